// Self-checking top-level testbench of eauze_das
module eauze_das_tb;
  import das_reference_pkg::*;

  localparam real CFG_PERIOD_NS = 4.0;
  localparam real CFG_DRIVE_NS = 1.0;
  localparam int MAX_ERRORS = 25;

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  // Both reset ports start high and fall at time 0 (main, below): a declared 0 gives the
  // design no falling edge in a two-state simulation, so its asynchronous resets would not act
  // before the first clock edge, where in silicon they act on the level.
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic desc_valid = 1'b0;
  logic [367:0] desc_data = '0;
  wire desc_ready;
  logic fill_valid = 1'b0;
  logic [10:0] fill_addr = '0;
  logic [63:0] fill_data = '0;
  wire fill_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire [15:0] res_tag;
  logic res_ready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [5:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  eauze_das dut (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .res_valid  (res_valid),
    .res_last   (res_last),
    .res_data   (res_data),
    .res_tag    (res_tag),
    .res_ready  (res_ready),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "";
  int unsigned seed = 1;
  real period_ns = 0.943;
  real core_high_ns = 0.471;
  real core_low_ns = 0.472;
  real core_drive_ns = 0.236;
  real core_early_ns = 0.118;
  real core_late_ns = 0.825;
  real cfg_phase_ns = 0.0;
  int errors = 0;
  bit junk_when_idle = 1'b1;
  bit cfg_clock_held = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("BENCH FAIL %s: %s (time %0.3f ns)", test_name, message, $realtime);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL %s: stopping after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note %s: %s (time %0.3f ns)", test_name, message, $realtime);
  endfunction

  // clk_core port sampling
  // Inputs change a quarter period after each rising edge. We sample everything at the falling edge
  // and act on it at the next rising edge, where the transfer happens, so no sample races the design.

  typedef struct packed {
    logic desc_valid;
    logic desc_ready;
    logic [367:0] desc_data;
    logic fill_valid;
    logic fill_ready;
    logic [10:0] fill_addr;
    logic [63:0] fill_data;
    logic res_valid;
    logic res_ready;
    logic res_last;
    logic [15:0] res_tag;
    logic [127:0] res_data;
  } core_sample_t;

  typedef struct packed {
    logic desc_ready;
    logic fill_ready;
    logic res_valid;
    logic res_last;
    logic [15:0] res_tag;
    logic [127:0] res_data;
  } core_outputs_t;

  core_sample_t core_now;
  core_sample_t core_prev;
  bit core_now_ok = 1'b0;
  bit core_prev_ok = 1'b0;
  longint core_edge = 0;
  realtime core_edge_time = 0;

  bit core_rst_active = 1'b0;
  int core_rise_count = 0;
  realtime core_reset_start_time = -1.0;
  realtime core_reset_end_time = -1.0;
  longint core_reset_end_edge = -10;
  int core_resets = 0;

  // A reset ends three edges after its port rises, or one edge in test mode, where the
  // synchronizers are bypassed.
  function automatic int release_edges();
    return test_mode ? 1 : 3;
  endfunction

  // port falls, for the skew between the two resets
  realtime core_port_fall_time = -1.0;
  realtime cfg_port_fall_time = -1.0;

  always @(negedge rst_core_n) core_port_fall_time = $realtime;
  always @(negedge rst_cfg_n) cfg_port_fall_time = $realtime;

  // transfers at the latest edge
  bit desc_taken = 1'b0;
  bit fill_taken = 1'b0;

  function automatic core_outputs_t core_outputs();
    return {desc_ready, fill_ready, res_valid, res_last, res_tag, res_data};
  endfunction

  // outputs change only at rising edges
  always @(posedge clk_core) begin : core_output_timing
    core_outputs_t early;
    core_outputs_t middle;
    core_outputs_t late;
    #(core_early_ns) early = core_outputs();
    #(core_high_ns - core_early_ns) middle = core_outputs();
    #(core_late_ns - core_high_ns) late = core_outputs();
    if (early !== middle || middle !== late)
      fail($sformatf("a clk_core output changed between edges (%h %h %h)", early[146:144], middle[146:144], late[146:144]));
  end

  always @(negedge clk_core) begin : core_sampler
    core_prev = core_now;
    core_prev_ok = core_now_ok;
    core_now = {desc_valid, desc_ready, desc_data, fill_valid, fill_ready, fill_addr, fill_data,
                res_valid, res_ready, res_last, res_tag, res_data};
    core_now_ok = 1'b1;
    core_checks();
  end

  // Readies, res_valid and cfg_ack change only at a rising edge of their own clock. The edge times are
  // taken before the design's registers update, so a change caused by an edge sees its own time.
  realtime core_rise_time = -1.0;
  realtime cfg_rise_time = -1.0;

  always @(posedge clk_core) core_rise_time = $realtime;
  always @(posedge clk_cfg) cfg_rise_time = $realtime;

  always @(desc_ready or fill_ready or res_valid) begin
    if ($realtime > 0)
      assert ($realtime == core_rise_time)
      else fail($sformatf("desc_ready, fill_ready or res_valid changed %0.3f ns after a clk_core edge (now %b%b%b)",
                          $realtime - core_rise_time, desc_ready, fill_ready, res_valid));
  end

  always @(cfg_ack) begin
    if ($realtime > 0)
      assert ($realtime == cfg_rise_time)
      else fail($sformatf("cfg_ack changed %0.3f ns after a clk_cfg edge (now %b)", $realtime - cfg_rise_time, cfg_ack));
  end

  // clk_core protocol rules

  // ready and valid rules
  assert property (@(negedge clk_core) !(desc_ready && fill_ready))
    else fail("desc_ready and fill_ready are 1 together");
  assert property (@(negedge clk_core) core_rst_active |-> !desc_ready && !fill_ready && !res_valid)
    else fail("a clk_core ready or res_valid is 1 while the core is in reset");
  assert property (@(negedge clk_core) disable iff (core_rst_active)
                   res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_tag) && $stable(res_last))
    else fail("a result beat changed or vanished before its transfer");
  assert property (@(negedge clk_core) fill_valid |=> !desc_ready)
    else fail("desc_ready still 1 in the cycle after fill_valid was 1");

  // window image, settings history and scoreboard

  WindowImage window_now = new();
  bit window_shared = 1'b0;
  int fill_beats = 0;

  SettingsRecord sets [$];
  settings_words_t regs = SETTINGS_RESET_WORDS;
  int post_reset_floor = 0;
  int set_floor = 0;

  HeadRecord heads [$];
  HeadRecord done_heads [$];
  longint accept_edges [$];
  int heads_accepted = 0;
  int heads_checked = 0;
  int heads_lost = 0;
  int most_outstanding = 0;
  int last_latency = -1;
  int latency_seen [$];

  // out-of-window count bounds
  realtime count_anchor = 0;
  realtime count_sure = 0;
  realtime anchor_before_clear = 0;

  // APPLY_PENDING bookkeeping
  realtime pending_cause_time = 0;
  realtime last_apply_time = 0;
  realtime last_status_zero_time = -1.0;

  function automatic void window_write(logic [10:0] address, logic [63:0] data);
    if (window_shared) begin
      window_now = window_now.copy();
      window_shared = 1'b0;
    end
    window_now.word[address] = data;
    window_now.written[address] = 1'b1;
    fill_beats++;
  endfunction

  function automatic int lowest_set_now();
    int lowest;
    lowest = post_reset_floor;
    foreach (sets[k])
      if (sets[k].confirmed >= 0 && k > lowest)
        lowest = k;
    return lowest;
  endfunction

  function automatic void head_accept(logic [367:0] d);
    HeadRecord h;
    h = new();
    h.descriptor = d;
    h.accept_edge = core_edge;
    h.accept_time = $realtime;
    h.image = window_now;
    window_shared = 1'b1;
    h.lowest_set = lowest_set_now();
    h.resolved = 1'b0;
    h.beats = 0;
    h.failed = 1'b0;
    h.number = heads_accepted;
    heads_accepted++;
    heads.push_back(h);
    accept_edges.push_back(core_edge);
    if (heads.size() > most_outstanding)
      most_outstanding = heads.size();
    if (heads.size() > 5)
      fail($sformatf("%0d heads outstanding; the result FIFO of 8 beats allows at most 2 plus 3 more", heads.size()));
  endfunction

  // candidate sets at the first beat
  function automatic void resolve_head(HeadRecord h);
    int highest;
    int lowest;
    int unwritten;
    h.resolved = 1'b1;
    h.first_valid_edge = core_edge + 1;
    h.first_valid_time = core_edge_time;
    last_latency = int'(h.first_valid_edge - h.accept_edge);
    latency_seen.push_back(last_latency);
    highest = 0;
    foreach (sets[k])
      if (sets[k].written < h.first_valid_time)
        highest = k;
    lowest = h.lowest_set > set_floor ? h.lowest_set : set_floor;
    if (lowest > highest) begin
      fail($sformatf("head %0d (tag %h): no settings set is allowed (lowest %0d, highest %0d)",
                     h.number, h.descriptor[367:352], lowest, highest));
      lowest = highest;
    end
    unwritten = 0;
    for (int k = lowest; k <= highest; k++) begin
      int oow;
      int missing;
      h.candidate.push_back(k);
      h.expected.push_back(head_result(h.descriptor, sets[k].words, h.image, oow, missing));
      h.candidate_oow.push_back(oow);
      unwritten += missing;
    end
    if (unwritten != 0)
      fail($sformatf("head %0d samples pixels that the bench never wrote", h.number));
  endfunction

  // two sets mixed field by field
  function automatic settings_words_t mixed_settings(settings_words_t a, settings_words_t b, int mask);
    settings_words_t m;
    m = a;
    if (mask[0])
      m[0][0] = b[0][0];
    if (mask[1])
      m[0][12:8] = b[0][12:8];
    for (int i = 1; i < 5; i++)
      if (mask[i + 1])
        m[i] = b[i];
    return m;
  endfunction

  function automatic void report_mismatch(HeadRecord h, int beat, logic [127:0] seen);
    string text;
    int oow;
    int missing;
    int lowest;
    bit found;
    text = $sformatf("head %0d (tag %h, accepted at edge %0d) beat %0d: %h matches no allowed settings set;",
                     h.number, h.descriptor[367:352], h.accept_edge, beat, seen);
    foreach (h.candidate[i]) begin
      logic [127:0] want;
      want = h.expected[i][128 * beat +: 128];
      text = {text, $sformatf(" set %0d expects %h", h.candidate[i], want)};
    end
    fail(text);
    $display("  descriptor %h", h.descriptor);
    foreach (h.candidate[i])
      $display("  set %0d: %h %h %h %h %h", h.candidate[i], sets[h.candidate[i]].words[0], sets[h.candidate[i]].words[1],
               sets[h.candidate[i]].words[2], sets[h.candidate[i]].words[3], sets[h.candidate[i]].words[4]);

    // mixtures that explain the beat
    found = 1'b0;
    lowest = h.candidate.size() > 0 ? h.candidate[0] - 2 : 0;
    if (lowest < 0)
      lowest = 0;
    for (int a = lowest; a < sets.size() && !found; a++)
      for (int b = lowest; b < sets.size() && !found; b++)
        if (a != b)
          for (int mask = 1; mask < 63 && !found; mask++) begin
            logic [511:0] mixed;
            mixed = head_result(h.descriptor, mixed_settings(sets[a].words, sets[b].words, mask), h.image, oow, missing);
            if (mixed[128 * beat +: 128] === seen) begin
              $display("  the beat matches set %0d with fields %b (translation, rotation, origin_hist, origin_cur, shift, hist_en) from set %0d",
                       a, 6'(mask), b);
              found = 1'b1;
            end
          end
    for (int a = 0; a < sets.size() && !found; a++) begin
      logic [511:0] other;
      other = head_result(h.descriptor, sets[a].words, h.image, oow, missing);
      if (other[128 * beat +: 128] === seen) begin
        $display("  the beat matches set %0d, outside the allowed range", a);
        found = 1'b1;
      end
    end
  endfunction

  function automatic void beat_transfer(core_sample_t s);
    HeadRecord h;
    int beat;
    int keep_candidate [$];
    logic [511:0] keep_expected [$];
    int keep_oow [$];
    if (heads.size() == 0)
      return;
    h = heads[0];
    if (!h.resolved)
      resolve_head(h);
    beat = h.beats;
    if (s.res_last !== (beat == 3))
      fail($sformatf("head %0d beat %0d: res_last is %b", h.number, beat, s.res_last));
    if (s.res_tag !== h.descriptor[367:352])
      fail($sformatf("head %0d beat %0d: res_tag %h, expected %h", h.number, beat, s.res_tag, h.descriptor[367:352]));
    foreach (h.candidate[i]) begin
      if (h.expected[i][128 * beat +: 128] === s.res_data) begin
        keep_candidate.push_back(h.candidate[i]);
        keep_expected.push_back(h.expected[i]);
        keep_oow.push_back(h.candidate_oow[i]);
      end
    end
    if (keep_candidate.size() == 0) begin
      if (!h.failed)
        report_mismatch(h, beat, s.res_data);
      h.failed = 1'b1;
    end else begin
      h.candidate = keep_candidate;
      h.expected = keep_expected;
      h.candidate_oow = keep_oow;
    end
    h.beats++;
    if (h.beats == 4) begin
      void'(heads.pop_front());
      if (h.candidate.size() > 0) begin
        set_floor = h.candidate[0];
        h.oow_min = h.candidate_oow[0];
        h.oow_max = h.candidate_oow[0];
        foreach (h.candidate_oow[i]) begin
          if (h.candidate_oow[i] < h.oow_min)
            h.oow_min = h.candidate_oow[i];
          if (h.candidate_oow[i] > h.oow_max)
            h.oow_max = h.candidate_oow[i];
        end
      end else begin
        h.oow_min = 0;
        h.oow_max = 16;
      end
      h.image = null;
      h.expected.delete();
      done_heads.push_back(h);
      heads_checked++;
    end
  endfunction

  int unexpected_beats = 0;
  int valids_together = 0;

  function automatic void core_checks();
    if (core_prev_ok && !core_prev.desc_valid && !core_prev.fill_valid && core_now.desc_valid && core_now.fill_valid)
      valids_together++;

    // readies in the first two cycles after a core reset
    if (!core_rst_active && core_edge == core_reset_end_edge && (core_now.desc_ready || core_now.fill_ready))
      fail($sformatf("desc_ready %b, fill_ready %b in the first cycle after the core reset ended", core_now.desc_ready,
                     core_now.fill_ready));
    if (!core_rst_active && core_edge == core_reset_end_edge + 1 && core_prev_ok) begin
      if (core_now.desc_ready)
        fail("desc_ready is 1 at the first edge after the core reset ended, before any settings can have arrived");
      if (core_now.fill_ready !== core_prev.fill_valid)
        fail($sformatf("fill_ready is %b at the first edge after the core reset ended, with fill_valid %b in the cycle before",
                       core_now.fill_ready, core_prev.fill_valid));
    end
    if (core_prev_ok) begin
      if (core_prev.desc_ready && core_now.fill_ready)
        fail("fill_ready rose right after desc_ready, with no idle cycle between the modes");
      if (core_prev.fill_ready && core_now.desc_ready)
        fail("desc_ready rose right after fill_ready, with no idle cycle between the modes");
      if (!core_rst_active && core_prev.fill_ready && core_prev.fill_valid && !core_now.fill_ready)
        fail("fill_ready fell while fill_valid was held at 1");
      if (core_prev.fill_ready && !core_prev.fill_valid && core_now.fill_ready)
        fail("fill mode kept after an edge with fill_valid at 0");
    end

    if (core_now.res_valid) begin
      bit fresh;
      fresh = !(core_prev_ok && core_prev.res_valid && !core_prev.res_ready);
      if (heads.size() == 0) begin
        if (fresh) begin
          unexpected_beats++;
          fail($sformatf("res_valid with no head outstanding (tag %h, last %b)", core_now.res_tag, core_now.res_last));
        end
      end else if (heads[0].beats == 0 && !heads[0].resolved) begin
        resolve_head(heads[0]);
      end
    end
  endfunction

  function automatic void core_reset_started();
    heads_lost += heads.size();
    heads.delete();
    done_heads.delete();
    count_anchor = $realtime;
    count_sure = $realtime;
    core_reset_start_time = $realtime;
    pending_cause_time = $realtime;
    core_resets++;
  endfunction

  function automatic void core_reset_ended();
    core_reset_end_time = $realtime;
    // The core asks for its settings again, which can show as APPLY_PENDING for a while.
    pending_cause_time = $realtime + 200.0;
    foreach (sets[k]) begin
      if (sets[k].from_reset ? sets[k].written < core_reset_end_time : sets[k].written < core_reset_start_time)
        if (k > post_reset_floor)
          post_reset_floor = k;
    end
  endfunction

  always @(posedge clk_core) begin : core_monitor
    core_edge++;
    core_edge_time = $realtime;
    desc_taken = 1'b0;
    fill_taken = 1'b0;
    if (core_now_ok) begin
      if (core_now.fill_valid && core_now.fill_ready) begin
        fill_taken = 1'b1;
        window_write(core_now.fill_addr, core_now.fill_data);
      end
      if (core_now.desc_valid && core_now.desc_ready) begin
        desc_taken = 1'b1;
        head_accept(core_now.desc_data);
      end
      if (core_now.res_valid && core_now.res_ready) begin
        beat_transfer(core_now);
      end
    end

    // reset window of the port
    if (!rst_core_n) begin
      if (!core_rst_active) begin
        core_rst_active = 1'b1;
        core_reset_started();
      end
      core_rise_count = 0;
    end else if (core_rst_active) begin
      core_rise_count++;
      if (core_rise_count == release_edges()) begin
        core_rst_active = 1'b0;
        core_reset_end_edge = core_edge;
        core_reset_ended();
      end
    end
  end

  // register port sampling and model

  typedef struct packed {
    logic req;
    logic we;
    logic [5:0] addr;
    logic [31:0] wdata;
    logic ack;
    logic [31:0] rdata;
  } cfg_sample_t;

  cfg_sample_t cfg_now;
  bit cfg_now_ok = 1'b0;
  longint cfg_edge = 0;
  int cfg_access_cycle = 0;
  bit cfg_rst_active = 1'b0;
  int cfg_rise_count = 0;
  realtime cfg_reset_start_time = -1.0;
  realtime cfg_reset_end_time = -1.0;
  int cfg_resets = 0;

  bit cfg_ended = 1'b0;
  logic [31:0] cfg_end_rdata = '0;
  realtime cfg_end_time = 0;

  // accesses that mark a transfer between the clocks
  int command_writes = 0;
  int count_reads = 0;
  logic [31:0] last_oow_value = '0;

  always @(posedge clk_cfg) begin : cfg_output_timing
    logic [32:0] early;
    logic [32:0] middle;
    logic [32:0] late;
    #(0.4) early = {cfg_ack, cfg_rdata};
    #(1.6) middle = {cfg_ack, cfg_rdata};
    #(1.6) late = {cfg_ack, cfg_rdata};
    if (early !== middle || middle !== late)
      fail("a clk_cfg output changed between edges or followed an input");
  end

  assert property (@(negedge clk_cfg) cfg_rst_active |-> !cfg_ack)
    else fail("cfg_ack is 1 while the register port is in reset");
  assert property (@(negedge clk_cfg) cfg_ack |-> cfg_req)
    else fail("cfg_ack without cfg_req");
  assert property (@(negedge clk_cfg) !cfg_ack |-> cfg_rdata == 32'd0)
    else fail("cfg_rdata is not 0 without cfg_ack");

  // Only a read of OOW_COUNT may wait, and only after a configuration reset until the first count copy
  // has arrived. The copy arrives within 24 clk_cfg cycles of the reset's end and the acknowledge follows
  // one edge later, so by the falling edge 25.5 cycles after the end the read must have cfg_ack.
  localparam real COUNT_COPY_CYCLES = 24.0;
  bit oow_copy_seen = 1'b0;
  bit cfg_late_reported = 1'b0;

  function automatic bit count_read_may_wait(cfg_sample_t s);
    return !s.we && s.addr == ADDR_OOW_COUNT && !oow_copy_seen && cfg_reset_end_time >= 0
           && $realtime < cfg_reset_end_time + (COUNT_COPY_CYCLES + 1.4) * CFG_PERIOD_NS;
  endfunction

  always @(negedge clk_cfg) begin : cfg_sampler
    cfg_now = {cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata};
    cfg_now_ok = 1'b1;
    if (cfg_rst_active || !cfg_now.req) begin
      cfg_access_cycle = 0;
      cfg_late_reported = 1'b0;
    end else begin
      cfg_access_cycle++;
    end
    if (cfg_now.ack && cfg_now.req && cfg_access_cycle < 2)
      fail("cfg_ack in the first cycle of an access");
    if (cfg_now.req && !cfg_now.ack && cfg_access_cycle >= 2 && !cfg_late_reported && !count_read_may_wait(cfg_now)) begin
      cfg_late_reported = 1'b1;
      fail($sformatf("register access (we %b, address %h) not acknowledged in its second cycle", cfg_now.we, cfg_now.addr));
    end
  end

  function automatic logic [31:0] register_value(logic [5:0] address);
    case (address)
      ADDR_CTRL: return regs[0];
      ADDR_ORIGIN_CUR: return regs[1];
      ADDR_ORIGIN_HIST: return regs[2];
      ADDR_ROTATION: return regs[3];
      ADDR_TRANSLATION: return regs[4];
      default: return 32'd0;
    endcase
  endfunction

  function automatic void register_write(logic [5:0] address, logic [31:0] data);
    SettingsRecord record;
    case (address)
      ADDR_CTRL: regs[0] = data & SETTINGS_MASK[0];
      ADDR_ORIGIN_CUR: regs[1] = data & SETTINGS_MASK[1];
      ADDR_ORIGIN_HIST: regs[2] = data & SETTINGS_MASK[2];
      ADDR_ROTATION: regs[3] = data;
      ADDR_TRANSLATION: regs[4] = data;
      ADDR_COMMAND: begin
        if (data[0]) begin
          record = new(regs, $realtime, 1'b0);
          sets.push_back(record);
        end
        if (data[1]) begin
          if (count_sure >= 0)
            anchor_before_clear = count_anchor;
          count_anchor = $realtime;
          count_sure = -1.0;
        end
        if (data[0] || data[1]) begin
          pending_cause_time = $realtime;
          last_apply_time = $realtime;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void register_read(logic [5:0] address, logic [31:0] data);
    case (address)
      ADDR_STATUS: begin
        if (data[31:1] != 0)
          fail($sformatf("STATUS reads %h, unused bits set", data));
        if (!data[0] && core_rst_active && last_apply_time > core_reset_start_time + 2.0 * CFG_PERIOD_NS)
          fail("APPLY_PENDING reads 0 while the core is in reset and cannot have taken the set");
        if (data[0]) begin
          if (pending_cause_time < last_status_zero_time)
            fail("APPLY_PENDING reads 1 with no apply, clear or reset since it read 0");
        end else begin
          last_status_zero_time = $realtime;
          foreach (sets[k])
            if (sets[k].confirmed < 0 && sets[k].written < $realtime)
              sets[k].confirmed = $realtime;
          if (count_sure < 0 && count_anchor < $realtime)
            count_sure = $realtime;
        end
      end
      ADDR_OOW_COUNT: last_oow_value = data;
      default: begin
        if (data !== register_value(address))
          fail($sformatf("register %h reads %h, expected %h", address, data, register_value(address)));
      end
    endcase
  endfunction

  function automatic void cfg_reset_started();
    SettingsRecord record;
    regs = SETTINGS_RESET_WORDS;
    record = new(SETTINGS_RESET_WORDS, $realtime, 1'b1);
    sets.push_back(record);
    pending_cause_time = $realtime;
    last_apply_time = $realtime;
    cfg_reset_start_time = $realtime;
    oow_copy_seen = 1'b0;
    // a clear that has not reached the core yet can be lost
    if (count_sure < 0)
      count_anchor = anchor_before_clear;
    cfg_resets++;
  endfunction

  always @(posedge clk_cfg) begin : cfg_monitor
    bit reset_now;
    cfg_edge++;
    cfg_ended = 1'b0;
    reset_now = !rst_cfg_n || cfg_rst_active;
    if (cfg_now_ok && cfg_now.req && cfg_now.ack) begin
      cfg_ended = 1'b1;
      cfg_end_rdata = cfg_now.rdata;
      cfg_end_time = $realtime;
      cfg_access_cycle = 0;
      cfg_late_reported = 1'b0;
      if (!cfg_now.we && cfg_now.addr == ADDR_OOW_COUNT && !reset_now) begin
        oow_copy_seen = 1'b1;
        count_reads++;
      end
      if (cfg_now.we && cfg_now.addr == ADDR_COMMAND && !reset_now)
        command_writes++;
      // An access that ends at the edge at which the reset starts is dropped.
      if (cfg_now.we) begin
        if (!reset_now)
          register_write(cfg_now.addr, cfg_now.wdata);
      end else begin
        register_read(cfg_now.addr, cfg_now.rdata);
      end
    end

    if (!rst_cfg_n) begin
      if (!cfg_rst_active) begin
        cfg_rst_active = 1'b1;
        cfg_reset_started();
      end
      cfg_rise_count = 0;
    end else if (cfg_rst_active) begin
      cfg_rise_count++;
      if (cfg_rise_count == release_edges()) begin
        cfg_rst_active = 1'b0;
        cfg_reset_end_time = $realtime;
      end
    end
  end

  // drivers

  typedef struct {
    logic [367:0] data;
    int gap;
  } desc_item_t;

  typedef struct {
    logic [10:0] addr;
    logic [63:0] data;
    int gap;
  } fill_item_t;

  desc_item_t desc_queue [$];
  fill_item_t fill_queue [$];
  bit desc_holding = 1'b0;
  bit fill_holding = 1'b0;
  int fill_wait_cycles = 0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int res_mode = READY_HIGH;
  bit scan_toggle = 1'b0;
  int res_percent = 50;

  task automatic driver_step();
    @(posedge clk_core);
    #(core_drive_ns);
  endtask

  // The test thread acts just after the drivers, so items it queues are taken at the next edge.
  task automatic core_step();
    @(posedge clk_core);
    #(core_drive_ns + 0.004);
  endtask

  task automatic core_wait(int cycles);
    repeat (cycles) core_step();
  endtask

  task automatic cfg_step();
    @(posedge clk_cfg);
    #(CFG_DRIVE_NS);
  endtask

  task automatic cfg_wait(int cycles);
    repeat (cycles) cfg_step();
  endtask

  task automatic desc_driver();
    desc_item_t item;
    int gap_left;
    gap_left = 0;
    forever begin
      driver_step();
      if (desc_valid && desc_taken) begin
        desc_valid = 1'b0;
        if (junk_when_idle)
          desc_data = {12{32'($urandom)}};
      end
      if (!desc_valid) begin
        if (!desc_holding && desc_queue.size() > 0) begin
          item = desc_queue.pop_front();
          desc_holding = 1'b1;
          gap_left = item.gap;
        end
        if (desc_holding) begin
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            desc_valid = 1'b1;
            desc_data = item.data;
            desc_holding = 1'b0;
          end
        end
      end
    end
  endtask

  task automatic fill_driver();
    fill_item_t item;
    int gap_left;
    gap_left = 0;
    forever begin
      driver_step();
      if (fill_valid && fill_taken) begin
        fill_valid = 1'b0;
        if (junk_when_idle) begin
          fill_addr = 11'($urandom);
          fill_data = {2{32'($urandom)}};
        end
      end
      if (fill_valid) begin
        fill_wait_cycles++;
        if (fill_wait_cycles == 3000)
          fail("a fill beat has waited 3000 cycles for fill_ready");
      end else begin
        fill_wait_cycles = 0;
        if (!fill_holding && fill_queue.size() > 0) begin
          item = fill_queue.pop_front();
          fill_holding = 1'b1;
          gap_left = item.gap;
        end
        if (fill_holding) begin
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            fill_valid = 1'b1;
            fill_addr = item.addr;
            fill_data = item.data;
            fill_holding = 1'b0;
          end
        end
      end
    end
  endtask

  task automatic result_driver();
    forever begin
      driver_step();
      case (res_mode)
        READY_HIGH: res_ready = 1'b1;
        READY_LOW: res_ready = 1'b0;
        default: res_ready = int'($urandom % 100) < res_percent;
      endcase
      // scan_in is ignored in functional mode
      if (scan_toggle)
        scan_in = 16'($urandom);
    end
  endtask

  // register master
  // One process drives the port. Test threads queue accesses and wait for their ticket, which keeps the
  // inlined code at each call site small.
  typedef struct {
    bit we;
    logic [5:0] addr;
    logic [31:0] data;
    bit chained;
    int ticket;
  } cfg_item_t;

  cfg_item_t cfg_queue [$];
  int cfg_tickets = 0;
  int cfg_done = 0;
  logic [31:0] cfg_results [int];

  task automatic cfg_server();
    cfg_item_t item;
    int waited;
    forever begin
      cfg_step();
      while (cfg_queue.size() > 0) begin
        item = cfg_queue.pop_front();
        cfg_req = 1'b1;
        cfg_we = item.we;
        cfg_addr = item.addr;
        cfg_wdata = item.data;
        waited = 0;
        do begin
          cfg_step();
          waited++;
        end while (!cfg_ended && waited < 400);
        if (!cfg_ended)
          fail($sformatf("register access to %h not acknowledged in 400 cycles", item.addr));
        cfg_results[item.ticket] = cfg_end_rdata;
        cfg_done = item.ticket;
        // A chained access keeps cfg_req at 1, so it starts in the cycle after this one ends.
        if (cfg_queue.size() == 0 || !cfg_queue[0].chained)
          break;
      end
      cfg_req = 1'b0;
      if (junk_when_idle) begin
        cfg_we = 1'($urandom);
        cfg_addr = 6'($urandom);
        cfg_wdata = $urandom;
      end
    end
  endtask

  function automatic int cfg_enqueue(bit we, logic [5:0] address, logic [31:0] data, bit chained);
    cfg_item_t item;
    cfg_tickets++;
    item.we = we;
    item.addr = address;
    item.data = data;
    item.chained = chained;
    item.ticket = cfg_tickets;
    cfg_queue.push_back(item);
    return cfg_tickets;
  endfunction

  task automatic cfg_access(input bit we, input logic [5:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int ticket;
    ticket = cfg_enqueue(we, address, data, 1'b0);
    while (cfg_done < ticket)
      cfg_step();
    read_data = cfg_results[ticket];
    cfg_results.delete(ticket);
  endtask

  // accesses back to back
  task automatic cfg_burst(bit we [$], logic [5:0] address [$], logic [31:0] data [$]);
    int ticket;
    foreach (we[i])
      ticket = cfg_enqueue(we[i], address[i], data[i], i != 0);
    while (cfg_done < ticket)
      cfg_step();
  endtask

  task automatic cfg_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [5:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, data, data);
  endtask

  // test helpers

  task automatic send_descriptor(logic [367:0] d, int gap);
    desc_item_t item;
    item.data = d;
    item.gap = gap;
    desc_queue.push_back(item);
  endtask

  task automatic send_fill(logic [10:0] address, logic [63:0] data, int gap);
    fill_item_t item;
    item.addr = address;
    item.data = data;
    item.gap = gap;
    fill_queue.push_back(item);
  endtask

  function automatic logic [63:0] random_pixel_word();
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      int pick;
      pick = random_range(0, 9);
      word[8 * k +: 8] = pick == 0 ? 8'h80 : pick == 1 ? 8'h7F : 8'($urandom);
    end
    return word;
  endfunction

  task automatic wait_descriptors_sent(int limit);
    int waited;
    waited = 0;
    while ((desc_queue.size() != 0 || desc_holding || desc_valid) && waited < limit) begin
      core_step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("descriptors not accepted within %0d cycles (%0d queued)", limit, desc_queue.size()));
  endtask

  task automatic wait_fills_sent(int limit);
    int waited;
    waited = 0;
    while ((fill_queue.size() != 0 || fill_holding || fill_valid) && waited < limit) begin
      core_step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("fill beats not accepted within %0d cycles", limit));
  endtask

  // all traffic drained
  task automatic wait_quiescent(int limit);
    int waited;
    waited = 0;
    while ((desc_queue.size() != 0 || desc_holding || desc_valid || fill_queue.size() != 0 || fill_holding || fill_valid
            || heads.size() != 0) && waited < limit) begin
      core_step();
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain within %0d cycles (%0d heads outstanding)", limit, heads.size()));
    core_wait(2);
  endtask

  task automatic fill_everything(int limit);
    for (int a = 0; a < WINDOW_WORDS; a++)
      send_fill(11'(a), random_pixel_word(), 0);
    wait_fills_sent(limit);
  endtask

  task automatic wait_apply_done(int limit);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      cfg_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] && tries < limit);
    if (status[0])
      fail($sformatf("APPLY_PENDING still 1 after %0d reads", limit));
  endtask

  // settings writes, some with garbage in unused bits
  task automatic write_settings(settings_words_t s);
    bit garbage;
    garbage = chance(40);
    for (int i = 0; i < 5; i++)
      cfg_write(settings_address(i), garbage ? s[i] | ($urandom & ~SETTINGS_MASK[i]) : s[i]);
  endtask

  task automatic apply_settings(settings_words_t s);
    write_settings(s);
    cfg_write(ADDR_COMMAND, 32'd1);
    wait_apply_done(60);
  endtask

  // out-of-window count when quiet
  task automatic check_oow_count();
    logic [31:0] value;
    longint lower;
    longint upper;
    cfg_wait(21);
    cfg_read(ADDR_OOW_COUNT, value);
    if (count_sure < 0) begin
      note("OOW_COUNT not judged while a clear is unconfirmed");
      return;
    end
    lower = 0;
    upper = 0;
    foreach (done_heads[i]) begin
      if (done_heads[i].accept_time > count_sure)
        lower += done_heads[i].oow_min;
      if (done_heads[i].first_valid_time > count_anchor)
        upper += done_heads[i].oow_max;
    end
    if (longint'(value) < lower || longint'(value) > upper)
      fail($sformatf("OOW_COUNT reads %0d, expected %0d to %0d", value, lower, upper));
  endtask

  // out-of-window count during traffic
  // The read must count every head whose first beat left before aged, and nothing that had not
  // started when it was acknowledged.
  function automatic void judge_count(logic [31:0] value, realtime aged, realtime acknowledged, string where);
    longint lower;
    longint upper;
    if (count_sure < 0 || aged <= count_anchor || aged <= count_sure)
      return;
    lower = 0;
    upper = 0;
    foreach (done_heads[i]) begin
      if (done_heads[i].accept_time > count_sure && done_heads[i].first_valid_time < aged)
        lower += done_heads[i].oow_min;
      if (done_heads[i].first_valid_time > count_anchor)
        upper += done_heads[i].oow_max;
    end
    foreach (heads[i]) begin
      int most;
      int least;
      if (heads[i].resolved) begin
        most = 0;
        least = 16;
        foreach (heads[i].candidate_oow[k]) begin
          if (heads[i].candidate_oow[k] > most)
            most = heads[i].candidate_oow[k];
          if (heads[i].candidate_oow[k] < least)
            least = heads[i].candidate_oow[k];
        end
        if (heads[i].accept_time > count_sure && heads[i].first_valid_time < aged)
          lower += least;
      end else begin
        most = 8;
      end
      if (heads[i].accept_time < acknowledged)
        upper += most;
    end
    if (longint'(value) < lower || longint'(value) > upper)
      fail($sformatf("OOW_COUNT reads %0d %s, expected %0d to %0d", value, where, lower, upper));
  endfunction

  // Heads whose first beat appeared 24 clk_cfg cycles before the acknowledge must be in the count.
  task automatic check_oow_running();
    logic [31:0] value;
    cfg_read(ADDR_OOW_COUNT, value);
    judge_count(value, cfg_end_time - 24.0 * CFG_PERIOD_NS, cfg_end_time, "during traffic");
  endtask

  task automatic clear_count();
    cfg_write(ADDR_COMMAND, 32'd2);
    wait_apply_done(60);
  endtask

  task automatic expect_desc_ready_soon(string where);
    longint start;
    start = core_edge;
    while (!(core_now_ok && core_now.desc_ready) && core_edge - start < 80)
      core_step();
    if (!(core_now_ok && core_now.desc_ready))
      fail($sformatf("%s: desc_ready not 1 within 64 cycles after the reset ended", where));
    else if (core_edge - start > 64)
      fail($sformatf("%s: desc_ready rose %0d cycles after the reset ended", where, core_edge - start));
  endtask

  // reset pulses at a random phase
  // Reset ports never change near a clock edge, so the bench knows the edge at which a reset starts.
  task automatic core_reset_pulse(real low_ns);
    @(posedge clk_core);
    #(period_ns * (0.15 + 0.7 * real'($urandom % 1000) / 1000.0));
    rst_core_n = 1'b0;
    #(low_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(real low_ns);
    @(posedge clk_cfg);
    #(CFG_PERIOD_NS * (0.15 + 0.7 * real'($urandom % 1000) / 1000.0));
    rst_cfg_n = 1'b0;
    #(low_ns);
    rst_cfg_n = 1'b1;
  endtask

  // reset starting at a transfer edge
  task automatic core_reset_at_transfer(input int port, input int skip, output logic [10:0] address);
    int seen;
    int waited;
    seen = 0;
    waited = 0;
    address = '0;
    forever begin
      @(negedge clk_core);
      waited++;
      if (waited == 3000) begin
        fail($sformatf("no transfer on port %0d to start a reset at", port));
        break;
      end
      #(0.01);
      if (port == 0 && fill_valid && fill_ready) begin
        address = fill_addr;
        seen++;
      end
      if (port == 1 && desc_valid && desc_ready)
        seen++;
      if (port == 2 && res_valid && res_ready)
        seen++;
      if (seen == skip)
        break;
    end
    rst_core_n = 1'b0;
    #(2.0 * period_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_resets_over(int limit);
    int waited;
    waited = 0;
    while ((core_rst_active || cfg_rst_active || !rst_core_n || !rst_cfg_n) && waited < limit) begin
      core_step();
      waited++;
    end
  endtask

  task automatic bring_up(bit fill);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    #(16.0 + real'($urandom % 4000) / 1000.0);
    fork
      begin
        @(posedge clk_core);
        #(period_ns * (0.15 + 0.7 * real'($urandom % 1000) / 1000.0));
        rst_core_n = 1'b1;
      end
      begin
        @(posedge clk_cfg);
        #(CFG_PERIOD_NS * (0.15 + 0.7 * real'($urandom % 1000) / 1000.0));
        rst_cfg_n = 1'b1;
      end
    join
    wait_resets_over(100);
    expect_desc_ready_soon("bring-up");
    if (fill)
      fill_everything(5000);
  endtask

  // background descriptor feeder
  bit feeding = 1'b0;
  int feed_gap_max = 0;
  int feed_ring = 10;
  int feed_special = 10;

  task automatic feeder();
    forever begin
      driver_step();
      if (feeding && desc_queue.size() < 2)
        send_descriptor(random_descriptor(regs, feed_ring, feed_special), random_range(0, feed_gap_max));
    end
  endtask

  task automatic wait_accept(int limit);
    int start;
    int waited;
    start = heads_accepted;
    waited = 0;
    while (heads_accepted == start && waited < limit) begin
      core_step();
      waited++;
    end
  endtask

  // runs

  task automatic run_workload();
    settings_words_t s;
    int first;
    int interval;
    bit steady;
    longint start_edge;

    bring_up(1'b1);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    junk_when_idle = 1'b0;
    res_mode = READY_HIGH;

    // one head into an empty pipeline
    core_wait(30);
    send_descriptor(random_descriptor(s, 10, 10), 0);
    wait_quiescent(200);

    // sustained stream
    core_wait(20);
    $display("FIGURE load_start_ns %0.3f", $realtime);
    first = accept_edges.size();
    start_edge = core_edge;
    for (int i = 0; i < 260; i++)
      send_descriptor(random_descriptor(s, 12, 12), 0);
    wait_descriptors_sent(20000);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    if (core_edge - start_edge < 2000)
      fail($sformatf("sustained traffic lasted only %0d cycles", core_edge - start_edge));

    interval = int'(accept_edges[first + 1] - accept_edges[first]);
    steady = 1'b1;
    for (int i = first + 1; i < accept_edges.size(); i++)
      if (accept_edges[i] - accept_edges[i - 1] != interval)
        steady = 1'b0;
    if (!steady)
      fail("descriptors were not accepted at a constant interval with desc_valid and res_ready held at 1");
    if (interval != 16 && interval != 32)
      fail($sformatf("descriptors accepted every %0d cycles, expected 16 (LANES = 8) or 32 (LANES = 4)", interval));
    wait_quiescent(500);

    $display("FIGURE cycles_per_head %0d", interval);
    $display("FIGURE latency_cycles %0d", latency_seen[0]);
    if (latency_seen[0] > 20)
      fail($sformatf("first beat %0d cycles after accept, more than 20", latency_seen[0]));
    if (latency_seen[0] != (interval == 32 ? 20 : 16))
      note($sformatf("latency %0d differs from the interface table (%0d)", latency_seen[0], interval == 32 ? 20 : 16));
    check_oow_count();
  endtask

  task automatic run_idle();
    settings_words_t s;
    logic [31:0] value;
    bring_up(1'b0);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    junk_when_idle = 1'b0;
    res_mode = READY_HIGH;
    core_wait(20);

    $display("FIGURE load_start_ns %0.3f", $realtime);
    for (int i = 0; i < 4000; i++) begin
      core_step();
      if (!core_now.desc_ready || core_now.fill_ready || core_now.res_valid) begin
        fail($sformatf("idle: desc_ready %b, fill_ready %b, res_valid %b", core_now.desc_ready, core_now.fill_ready,
                       core_now.res_valid));
        break;
      end
    end
    $display("FIGURE load_end_ns %0.3f", $realtime);

    cfg_read(ADDR_STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS reads %h after a long idle", value));
    cfg_read(ADDR_OOW_COUNT, value);
    if (value != 0)
      fail($sformatf("OOW_COUNT reads %0d with no heads", value));
    begin
      bit we [$];
      logic [5:0] address [$];
      logic [31:0] data [$];
      for (int a = 0; a < 64; a++) begin
        if (a != int'(ADDR_COMMAND)) begin
          we.push_back(1'b1);
          address.push_back(6'(a));
          data.push_back($urandom);
        end
        we.push_back(1'b0);
        address.push_back(6'(a));
        data.push_back($urandom);
      end
      cfg_burst(we, address, data);
    end
    for (int a = 0; a < 64; a++)
      cfg_read(6'(a), value);

    // traffic after the idle stretch
    fill_everything(5000);
    for (int i = 0; i < 6; i++)
      send_descriptor(random_descriptor(s, 10, 10), random_range(0, 40));
    wait_quiescent(2000);
    check_oow_count();
  endtask

  task automatic run_sparse();
    settings_words_t s;
    int gaps [5] = '{300, 1000, 2500, 700, 1500};
    bring_up(1'b1);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    junk_when_idle = 1'b0;
    res_mode = READY_HIGH;
    core_wait(40);

    // one descriptor every 64 cycles
    $display("FIGURE load_start_ns %0.3f", $realtime);
    for (int i = 0; i < 70; i++)
      send_descriptor(random_descriptor(s, 12, 12), 63);
    wait_descriptors_sent(10000);
    core_wait(63);
    $display("FIGURE load_end_ns %0.3f", $realtime);
    for (int i = accept_edges.size() - 69; i < accept_edges.size(); i++)
      if (accept_edges[i] - accept_edges[i - 1] != 64)
        fail($sformatf("sparse descriptor %0d accepted %0d cycles after the previous one", i,
                       accept_edges[i] - accept_edges[i - 1]));
    wait_quiescent(500);

    // single transfers after long gaps
    foreach (gaps[i]) begin
      int x;
      int y;
      x = random_range(0, 14);
      y = random_range(0, 14);
      if (i % 2 == 1) begin
        send_fill(11'({1'b0, 4'(y), 4'(x), 2'(random_range(0, 3))}), random_pixel_word(), gaps[i]);
        wait_fills_sent(gaps[i] + 100);
        send_descriptor(descriptor_at_pixel(s, x, y, x, y), 0);
      end else begin
        send_descriptor(random_descriptor(s, 10, 10), gaps[i]);
      end
      wait_quiescent(gaps[i] + 300);
    end
    check_oow_count();
  endtask

  task automatic run_backpressure();
    settings_words_t s;
    bring_up(1'b1);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);

    for (int round = 0; round < 4; round++) begin
      int low_cycles;
      int burst;
      int accepted_before;
      bit ready_seen;

      // random ready
      res_mode = READY_RANDOM;
      res_percent = random_range(20, 80);
      for (int i = 0; i < 25; i++)
        send_descriptor(random_descriptor(s, 12, 12), random_range(0, 3));
      while (desc_queue.size() > 0) begin
        check_oow_running();
        cfg_wait(random_range(0, 20));
      end
      wait_descriptors_sent(6000);

      // long stall from an empty pipeline
      res_mode = READY_HIGH;
      wait_quiescent(4000);
      res_mode = READY_LOW;
      for (int i = 0; i < 10; i++)
        send_descriptor(random_descriptor(s, 12, 12), 0);
      low_cycles = random_range(200, 400);
      accepted_before = heads_accepted;
      core_wait(low_cycles - 60);
      ready_seen = 1'b0;
      for (int i = 0; i < 60; i++) begin
        core_step();
        if (core_now.desc_ready)
          ready_seen = 1'b1;
      end
      if (ready_seen)
        fail($sformatf("desc_ready still 1 after %0d cycles of res_ready at 0", low_cycles));
      if (heads.size() < 2)
        fail($sformatf("only %0d heads held while res_ready was 0 (the FIFO holds 8 beats)", heads.size()));
      if (!core_now.res_valid)
        fail("res_valid is 0 with a full result FIFO");

      // release, the 8 stored beats back to back
      res_mode = READY_HIGH;
      core_step();
      burst = 0;
      while (core_now.res_valid && burst < 100) begin
        core_step();
        burst++;
      end
      if (burst < 8)
        fail($sformatf("only %0d beats left back to back after a long stall", burst));
      wait_descriptors_sent(6000);

      // short stalls
      res_mode = READY_RANDOM;
      res_percent = random_range(5, 30);
      for (int i = 0; i < 12; i++)
        send_descriptor(random_descriptor(s, 12, 12), random_range(0, 20));
      wait_descriptors_sent(8000);
      res_mode = READY_HIGH;
      wait_quiescent(2000);
    end
    check_oow_count();
  endtask

  task automatic run_edges();
    settings_words_t s;
    int ring [6] = '{-2, -1, 0, 14, 15, 16};
    logic [7:0] weight [8];
    int cur_ix [4];
    int cur_iy [4];
    int hist_ix [4];
    int hist_iy [4];

    bring_up(1'b1);
    // rows 0 to 3 at the ends of the INT8 range
    for (int m = 0; m < 2; m++)
      for (int y = 0; y < 4; y++)
        for (int x = 0; x < 16; x++)
          for (int g = 0; g < 4; g++)
            send_fill(11'({1'(m), 4'(y), 4'(x), 2'(g)}), y < 2 ? {8{8'h7F}} : {8{8'h80}}, 0);
    wait_fills_sent(2000);
    res_mode = READY_HIGH;

    // window edges of both maps
    for (int round = 0; round < 4; round++) begin
      int ocx;
      int ocy;
      ocx = random_range(-300, 300);
      ocy = random_range(-300, 300);
      s = plain_settings(round % 2 == 0, random_range(12, 15), ocx, ocy, ocx + random_range(-20, 20),
                         ocy + random_range(-20, 20), random_range(-2000, 2000), random_range(-2000, 2000));
      apply_settings(s);
      for (int i = 0; i < 36; i += 2) begin
        for (int p = 0; p < 4; p++) begin
          int pick;
          pick = (i + p) % 36;
          cur_ix[p] = ring[pick % 6];
          cur_iy[p] = ring[pick / 6];
          hist_ix[p] = ring[(pick + 7) % 6];
          hist_iy[p] = ring[((pick + 7) / 6) % 6];
          if (p % 2 == 1) begin
            cur_iy[p] = random_range(0, 15);
            hist_ix[p] = random_range(0, 15);
          end
        end
        for (int k = 0; k < 8; k++)
          weight[k] = 8'(random_range(1, 255));
        send_descriptor(edge_descriptor(s, cur_ix, cur_iy, hist_ix, hist_iy, weight), random_range(0, 2));
      end

      // first and last slot of each group
      for (int i = 0; i < 24; i++)
        send_descriptor(random_descriptor(s, 20, 80), 0);
      wait_quiescent(3000);
      check_oow_count();
      if (round == 1) begin
        clear_count();
        check_oow_count();
      end
    end

    // extreme origins, points at the far end
    for (int round = 0; round < 4; round++) begin
      int o;
      o = round % 2 == 0 ? 511 : -512;
      s = plain_settings(1'b1, 14, o, round < 2 ? o : 0, o, round < 2 ? 0 : o, 0, 0);
      apply_settings(s);
      for (int i = 0; i < 10; i++) begin
        longint far;
        far = round % 2 == 0 ? longint'(random_range(-32768, -31809)) : longint'(random_range(32100, 32767));
        send_descriptor(exact_descriptor(s, far, far, far, 64 * (sext10(s[1][25:16]) + 4), far,
                                         64 * (sext10(s[2][25:16]) + 4), random_range(0, 3)), 0);
        send_descriptor(random_descriptor(s, 30, 40), 0);
      end
      wait_quiescent(3000);
      check_oow_count();
    end

    // sums outside the Q9.6 range
    // Wrapped to 16 bits, each of these points would land inside the window.
    for (int round = 0; round < 4; round++) begin
      bit low_end;
      int o;
      low_end = round % 2 == 0;
      o = low_end ? 500 : -510;
      if (round < 2)
        s = plain_settings(1'b1, 13, o, 0, o, 0, 0, 0);
      else
        s = plain_settings(1'b1, 13, 0, o, 0, o, 0, 0);
      apply_settings(s);
      for (int i = 0; i < 8; i++) begin
        longint base;
        longint offset;
        longint inner;
        base = low_end ? -32000 - random_range(0, 700) : 32000 + random_range(0, 700);
        offset = low_end ? -1000 - random_range(0, 100) : 1000 + random_range(0, 100);
        inner = 64 * 5 + random_range(0, 63);
        if (round < 2)
          send_descriptor(exact_descriptor(s, base, inner, base + offset, inner, base + offset, inner, random_range(0, 3)), 0);
        else
          send_descriptor(exact_descriptor(s, inner, base, inner, base + offset, inner, base + offset, random_range(0, 3)), 0);
      end
      wait_quiescent(2000);
    end

    // warp results outside the range
    s = plain_settings(1'b1, 13, -500, 0, -500, 0, 2000, 0);
    apply_settings(s);
    for (int i = 0; i < 6; i++)
      send_descriptor(exact_descriptor(s, 32000, 320, 32000, 320, 32000 + random_range(0, 700), 320, random_range(0, 3)), 0);
    s = plain_settings(1'b1, 13, 0, 484, 0, 484, 0, -2000);
    apply_settings(s);
    for (int i = 0; i < 6; i++)
      send_descriptor(exact_descriptor(s, 320, 32000, 320, 32000, 320, 33000 + random_range(0, 200), random_range(0, 3)), 0);
    wait_quiescent(2000);
    check_oow_count();

    // shift, saturation and rounding
    foreach (ring[i]) begin
      int shifts [6] = '{0, 31, 1, 13, 16, 24};
      int ocx;
      int ocy;
      ocx = random_range(-100, 100);
      ocy = random_range(-100, 100);
      s = plain_settings(i % 2 == 0, shifts[i], ocx, ocy, ocx, ocy, 0, 0);
      apply_settings(s);
      for (int j = 0; j < 8; j++) begin
        for (int p = 0; p < 4; p++) begin
          cur_ix[p] = random_range(0, 14);
          cur_iy[p] = j % 2 == 0 ? 0 : 2;
          hist_ix[p] = random_range(0, 14);
          hist_iy[p] = j % 2 == 0 ? 0 : 2;
        end
        for (int k = 0; k < 8; k++)
          weight[k] = j < 4 ? 8'd255 : 8'(random_range(0, 3));
        send_descriptor(edge_descriptor(s, cur_ix, cur_iy, hist_ix, hist_iy, weight), 0);
      end
      for (int j = 0; j < 8; j++) begin
        logic [367:0] d;
        d = descriptor_at_pixel(s, random_range(0, 15), random_range(4, 15), random_range(0, 15), random_range(4, 15));
        for (int p = 0; p < 4; p++) begin
          d[32 * p + 32 +: 16] = 16'd0;
          d[32 * p + 48 +: 16] = 16'd0;
        end
        d[351:288] = {8'd0, 8'd0, 8'd0, 8'(random_range(0, 1)), 8'd0, 8'd0, 8'd0, 8'(random_range(1, 3))};
        send_descriptor(d, 0);
      end
      wait_quiescent(2000);
    end
    check_oow_count();

    // clear together with an apply
    s = random_settings(1'b1, 12, 15);
    write_settings(s);
    cfg_write(ADDR_COMMAND, 32'd3);
    wait_apply_done(60);
    check_oow_count();
    for (int i = 0; i < 20; i++)
      send_descriptor(random_descriptor(s, 30, 60), 0);
    wait_quiescent(2000);
    check_oow_count();
  endtask

  // cases from the Python model
  logic [31:0] case_words [0:65535];

  task automatic run_vectors();
    int file;
    int cases;
    longint total_oow;
    logic [31:0] value;
    settings_words_t s;

    file = $fopen("tests/cases/vectors.memh", "r");
    if (file == 0) begin
      fail("tests/cases/vectors.memh is missing");
      return;
    end
    $fclose(file);
    foreach (case_words[i])
      case_words[i] = '0;
    $readmemh("tests/cases/vectors.memh", case_words);
    cases = int'(case_words[0]);
    if (cases < 1 || 4097 + 40 * cases > 65536) begin
      fail($sformatf("the case file gives %0d cases", cases));
      return;
    end

    bring_up(1'b0);
    for (int a = 0; a < WINDOW_WORDS; a++)
      send_fill(11'(a), {case_words[1 + 2 * a + 1], case_words[1 + 2 * a]}, 0);
    wait_fills_sent(5000);
    res_mode = READY_HIGH;
    clear_count();

    total_oow = 0;
    for (int c = 0; c < cases; c++) begin
      int base;
      logic [367:0] d;
      logic [511:0] want;
      logic [511:0] model;
      int model_oow;
      int missing;
      base = 4097 + 40 * c;
      for (int i = 0; i < 5; i++)
        s[i] = case_words[base + i];
      for (int i = 0; i < 11; i++)
        d[32 * i +: 32] = case_words[base + 8 + i];
      d[367:352] = case_words[base + 19][15:0];
      for (int i = 0; i < 16; i++)
        want[32 * i +: 32] = case_words[base + 20 + i];
      total_oow += case_words[base + 36];

      // bench model against case file
      model = head_result(d, s, window_now, model_oow, missing);
      if (model !== want || model_oow != int'(case_words[base + 36]))
        fail($sformatf("case %0d: the bench model gives %h (%0d outside), the case file %h (%0d outside)", c, model,
                       model_oow, want, case_words[base + 36]));

      apply_settings(s);
      send_descriptor(d, 0);
      wait_quiescent(500);
      if (done_heads.size() == 0 || done_heads[done_heads.size() - 1].failed)
        fail($sformatf("case %0d failed in the design", c));
    end
    cfg_wait(30);
    cfg_read(ADDR_OOW_COUNT, value);
    if (value != total_oow[31:0])
      fail($sformatf("OOW_COUNT reads %0d after the cases, the case file sums to %0d", value, total_oow));
    note($sformatf("%0d cases checked", cases));
  endtask

  task automatic run_fill();
    settings_words_t s;
    place_t current [4];
    place_t history [4];

    bring_up(1'b1);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    res_mode = READY_RANDOM;
    res_percent = 70;

    // fill bursts around each head
    for (int i = 0; i < 70; i++) begin
      logic [367:0] d;
      int burst;
      int order;
      d = random_descriptor(s, 10, 10);
      head_points(d, s, current, history);
      burst = random_range(1, 16);
      order = random_range(0, 3);
      if (order == 0) begin
        // both valids rise in the same cycle
        wait_quiescent(3000);
        send_descriptor(d, 3);
      end
      for (int b = 0; b < burst; b++) begin
        int p;
        int map;
        place_t point;
        int x;
        int y;
        p = random_range(0, 3);
        map = random_range(0, 1);
        point = map == 0 ? current[p] : history[p];
        x = point.ix + random_range(0, 1);
        y = point.iy + random_range(0, 1);
        if (x < 0 || x > 15)
          x = random_range(0, 15);
        if (y < 0 || y > 15)
          y = random_range(0, 15);
        send_fill(11'({1'(map), 4'(y), 4'(x), 2'(random_range(0, 3))}), random_pixel_word(),
                  b == 0 ? (order == 0 ? 3 : random_range(0, 12)) : (random_range(0, 3) == 0 ? random_range(1, 4) : 0));
        // two beats to one address, the later one wins
        if (random_range(0, 4) == 0)
          send_fill(fill_queue[fill_queue.size() - 1].addr, random_pixel_word(), 0);
      end
      if (order != 0)
        send_descriptor(d, random_range(0, 10));
      if (order == 3)
        send_descriptor(random_descriptor(s, 10, 10), random_range(0, 4));
      if (i % 10 == 9)
        core_wait(random_range(0, 40));
    end
    wait_quiescent(6000);

    // refill with other data
    res_mode = READY_HIGH;
    for (int a = 0; a < WINDOW_WORDS; a++)
      send_fill(11'(a), ~window_now.word[a], random_range(0, 20) == 0 ? 1 : 0);
    for (int i = 0; i < 30; i++)
      send_descriptor(random_descriptor(s, 10, 10), random_range(0, 6));
    wait_quiescent(8000);
    for (int i = 0; i < 30; i++)
      send_descriptor(random_descriptor(s, 10, 10), 0);
    wait_quiescent(3000);

    // long fill stream
    for (int i = 0; i < 4; i++)
      send_descriptor(random_descriptor(s, 10, 10), 0);
    for (int a = 0; a < 200; a++)
      send_fill(11'($urandom), random_pixel_word(), 0);
    wait_quiescent(3000);
    check_oow_count();
  endtask

  task automatic run_apply();
    settings_words_t s;
    logic [31:0] value;
    int sets_before;
    int interval;

    bring_up(1'b1);

    // every settings register read back after random writes, so that a read decoded at
    // the wrong address shows even where the reset values are zero
    for (int round = 0; round < 4; round++) begin
      s = random_settings(round % 2 == 0, 0, 31);
      write_settings(s);
      for (int i = 0; i < 5; i++)
        cfg_read(settings_address(i), value);
      cfg_read(ADDR_COMMAND, value);
      cfg_read(6'h3f, value);
    end

    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    res_mode = READY_HIGH;
    feed_gap_max = 0;
    feed_ring = 10;
    feed_special = 10;
    feeding = 1'b1;
    core_wait(40);

    // applies across a head boundary
    wait_accept(200);
    wait_accept(200);
    interval = int'(accept_edges[accept_edges.size() - 1] - accept_edges[accept_edges.size() - 2]);
    for (int offset = 0; offset < interval + 6; offset++) begin
      settings_words_t next;
      next = random_settings(random_range(0, 3) != 0, 11, 15);
      write_settings(next);
      wait_accept(200);
      core_wait(offset % interval);
      if (offset == 20)
        cfg_write(ADDR_COMMAND, 32'd3);
      else
        cfg_write(ADDR_COMMAND, 32'd1);
      if (offset == 25) begin
        // a second apply while the first is pending
        cfg_write(ADDR_COMMAND, 32'd1);
      end
      wait_apply_done(60);
      if (offset == 30) begin
        // a clear alone keeps the settings
        sets_before = sets.size();
        clear_count();
        if (sets.size() != sets_before)
          fail("bench: a clear added a settings set");
      end
    end
    feeding = 1'b0;
    wait_quiescent(3000);

    // apply with no traffic
    core_wait(50);
    s = random_settings(1'b1, 11, 15);
    write_settings(s);
    cfg_write(ADDR_COMMAND, 32'd1);
    wait_apply_done(40);
    for (int i = 0; i < 3; i++)
      send_descriptor(random_descriptor(s, 10, 10), 0);
    wait_quiescent(500);
    check_oow_count();
  endtask

  // offers on every clk_core port
  task automatic offer_everything_through_core_reset(bit with_fill);
    int x;
    int y;
    x = random_range(0, 15);
    y = random_range(0, 15);
    res_mode = READY_HIGH;
    if (with_fill)
      send_fill(11'({1'b0, 4'(y), 4'(x), 2'(random_range(0, 3))}), random_pixel_word(), 0);
    if (!feeding && desc_queue.size() == 0)
      send_descriptor(descriptor_at_pixel(regs, x, y, x, y), 0);
  endtask

  task automatic run_reset_core();
    settings_words_t s;
    logic [31:0] value;

    bring_up(1'b1);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    feed_gap_max = 0;
    feed_ring = 10;
    feed_special = 10;

    // core reset with the FIFO full
    for (int round = 0; round < 3; round++) begin
      real low_ns;
      res_mode = READY_LOW;
      feeding = 1'b1;
      core_wait(160);
      if (core_now.desc_ready || heads.size() < 2)
        fail("the intake did not stop with res_ready held at 0");
      low_ns = round == 0 ? 2.0 * period_ns : round == 1 ? 40.0 * period_ns : real'(random_range(2, 8)) * period_ns;
      fork
        core_reset_pulse(low_ns);
        begin
          // ports offered through the reset
          while (rst_core_n)
            #(0.05);
          offer_everything_through_core_reset(round != 0);
          if (round == 1) begin
            cfg_read(ADDR_CTRL, value);
            cfg_read(ADDR_STATUS, value);
            cfg_read(ADDR_ROTATION, value);
          end
        end
      join
      wait_resets_over(100);
      if (round == 0) begin
        feeding = 1'b0;
        desc_queue.delete();
      end
      if (round != 0)
        wait_fills_sent(200);
      expect_desc_ready_soon("core reset");
      feeding = 1'b0;
      wait_quiescent(3000);
      wait_apply_done(60);
      check_oow_count();
      for (int i = 0; i < 4; i++)
        send_descriptor(random_descriptor(regs, 10, 10), 0);
      wait_quiescent(1000);
      check_oow_count();
    end

    // core reset at a transfer edge
    for (int round = 0; round < 6; round++) begin
      int port;
      logic [10:0] address;
      port = round % 3;
      res_mode = READY_HIGH;
      if (port == 0) begin
        for (int i = 0; i < 12; i++)
          send_fill(11'($urandom), random_pixel_word(), 0);
      end else if (port == 1) begin
        for (int i = 0; i < 3; i++)
          send_descriptor(random_descriptor(regs, 10, 10), random_range(0, 3));
      end else begin
        res_mode = READY_RANDOM;
        res_percent = 50;
        for (int i = 0; i < 3; i++)
          send_descriptor(random_descriptor(regs, 10, 10), 0);
        core_wait(random_range(16, 30));
      end
      core_reset_at_transfer(port, random_range(1, 3), address);
      wait_resets_over(100);
      res_mode = READY_HIGH;
      wait_quiescent(3000);
      wait_apply_done(60);
      if (port == 0) begin
        send_descriptor(descriptor_at_pixel(regs, int'(address[5:2]), int'(address[9:6]), int'(address[5:2]),
                                            int'(address[9:6])), 0);
        wait_quiescent(500);
      end
    end

    // core reset from random traffic
    for (int round = 0; round < 6; round++) begin
      feed_gap_max = random_range(0, 6);
      feeding = 1'b1;
      res_mode = READY_RANDOM;
      res_percent = random_range(30, 90);
      for (int i = 0; i < random_range(0, 12); i++)
        send_fill(11'($urandom), random_pixel_word(), random_range(0, 30));
      core_wait(random_range(20, 300));
      core_reset_pulse(round % 2 == 0 ? 2.0 * period_ns : real'(random_range(2, 12)) * period_ns);
      wait_resets_over(100);
      core_wait(random_range(0, 50));
      feeding = 1'b0;
      res_mode = READY_HIGH;
      wait_quiescent(4000);
      check_oow_count();
    end

    // core reset with clk_cfg stopped
    // The settings cannot arrive while clk_cfg is stopped, so desc_ready must stay 0.
    begin
      bit ready_seen;
      res_mode = READY_HIGH;
      send_descriptor(random_descriptor(regs, 10, 10), 0);
      wait_quiescent(1000);
      cfg_step();
      cfg_clock_held = 1'b1;
      send_descriptor(random_descriptor(regs, 10, 10), 0);
      core_reset_pulse(3.0 * period_ns);
      wait_resets_over(100);
      ready_seen = 1'b0;
      for (int i = 0; i < 300; i++) begin
        core_step();
        if (core_now.desc_ready)
          ready_seen = 1'b1;
      end
      if (ready_seen)
        fail("desc_ready rose after a core reset while clk_cfg was stopped, before any settings could arrive");
      cfg_clock_held = 1'b0;
      wait_quiescent(1000);
      wait_apply_done(60);
    end

    // apply during a long core reset
    begin
      settings_words_t next;
      logic [31:0] status;
      next = random_settings(1'b1, 11, 15);
      res_mode = READY_HIGH;
      fork
        core_reset_pulse(300.0 * period_ns);
        begin
          cfg_wait(4);
          write_settings(next);
          cfg_write(ADDR_COMMAND, 32'd1);
          for (int i = 0; i < 8; i++)
            cfg_read(ADDR_STATUS, status);
        end
      join
      wait_resets_over(100);
      wait_apply_done(60);
      for (int i = 0; i < 3; i++)
        send_descriptor(random_descriptor(next, 10, 10), 0);
      wait_quiescent(1000);
    end

    // core reset in each cycle of an apply
    for (int offset = 0; offset < 52; offset++) begin
      settings_words_t next;
      next = random_settings(1'b1, 11, 15);
      feeding = offset % 2 == 1;
      feed_gap_max = 0;
      res_mode = READY_HIGH;
      write_settings(next);
      cfg_write(ADDR_COMMAND, 32'd1);
      core_wait(offset);
      core_reset_pulse(2.0 * period_ns);
      wait_resets_over(100);
      feeding = 1'b0;
      wait_apply_done(60);
      for (int i = 0; i < 2; i++)
        send_descriptor(random_descriptor(next, 10, 10), 0);
      wait_quiescent(2000);
      if (post_reset_floor != sets.size() - 1)
        fail("bench: the apply before the core reset is not the floor");
    end
    check_oow_count();
  endtask

  task automatic check_registers_reset();
    logic [31:0] value;
    for (int i = 0; i < 5; i++) begin
      cfg_read(settings_address(i), value);
    end
    cfg_read(ADDR_COMMAND, value);
  endtask

  task automatic run_reset_cfg();
    settings_words_t s;
    logic [31:0] value;

    bring_up(1'b1);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    feed_ring = 10;
    feed_special = 10;

    // configuration reset in mid-traffic
    for (int round = 0; round < 4; round++) begin
      real low_ns;
      int accepted_before;
      s = random_settings(1'b1, 11, 15);
      apply_settings(s);
      feed_gap_max = round;
      feeding = 1'b1;
      res_mode = round == 3 ? READY_RANDOM : READY_HIGH;
      res_percent = 60;
      core_wait(random_range(30, 100));
      low_ns = round == 0 ? 2.0 * CFG_PERIOD_NS : real'(random_range(2, 6)) * CFG_PERIOD_NS;
      if (round == 1)
        low_ns = 160.0 * period_ns > 30.0 * CFG_PERIOD_NS ? 160.0 * period_ns : 30.0 * CFG_PERIOD_NS;
      accepted_before = heads_accepted;
      if (round == 0) begin
        // write dropped at the reset edge
        fork
          cfg_write(ADDR_CTRL, 32'h0000_0A01);
          begin
            do
              @(negedge clk_cfg);
            while (!(cfg_req && cfg_ack));
            #(0.5);
            rst_cfg_n = 1'b0;
            #(low_ns);
            rst_cfg_n = 1'b1;
          end
        join
      end else begin
        // read held across the reset
        fork
          cfg_reset_pulse(low_ns);
          begin
            cfg_wait(random_range(0, 2));
            cfg_read(ADDR_CTRL, value);
          end
        join
      end
      wait_resets_over(200);
      if (round == 1 && heads_accepted - accepted_before < 2)
        fail("descriptor traffic stopped during a configuration reset");
      // a count read right after the reset may wait for the first copy
      check_oow_running();
      check_registers_reset();
      wait_apply_done(60);
      core_wait(60);
      feeding = 1'b0;
      res_mode = READY_HIGH;
      wait_quiescent(3000);
      check_oow_count();
    end

    // configuration reset in each cycle of an apply
    for (int offset = 0; offset < 14; offset++) begin
      settings_words_t next;
      next = random_settings(1'b1, 11, 15);
      feeding = offset % 2 == 0;
      feed_gap_max = 0;
      write_settings(next);
      // every third one also clears the count, which the reset can lose
      cfg_write(ADDR_COMMAND, offset % 3 == 2 ? 32'd3 : 32'd1);
      cfg_wait(offset);
      cfg_reset_pulse(2.0 * CFG_PERIOD_NS);
      wait_resets_over(200);
      check_registers_reset();
      wait_apply_done(60);
      for (int i = 0; i < 2; i++)
        send_descriptor(random_descriptor(SETTINGS_RESET_WORDS, 10, 10), 0);
      feeding = 1'b0;
      wait_quiescent(3000);
    end

    // minimum length from random traffic
    for (int round = 0; round < 4; round++) begin
      s = random_settings(1'b1, 11, 15);
      apply_settings(s);
      feed_gap_max = random_range(0, 5);
      feeding = 1'b1;
      res_mode = READY_RANDOM;
      res_percent = random_range(40, 90);
      for (int i = 0; i < 6; i++)
        send_fill(11'($urandom), random_pixel_word(), random_range(0, 30));
      core_wait(random_range(10, 200));
      fork
        cfg_reset_pulse(2.0 * CFG_PERIOD_NS);
        if (round % 2 == 0)
          cfg_read(ADDR_ORIGIN_CUR, value);
      join
      wait_resets_over(200);
      check_registers_reset();
      wait_apply_done(60);
      feeding = 1'b0;
      res_mode = READY_HIGH;
      for (int i = 0; i < 3; i++)
        send_descriptor(random_descriptor(SETTINGS_RESET_WORDS, 10, 10), 0);
      wait_quiescent(3000);
      check_oow_count();
    end
  endtask

  task automatic run_reset_both();
    settings_words_t s;
    logic [31:0] value;

    bring_up(1'b1);
    feed_ring = 10;
    feed_special = 10;

    // both resets from random traffic
    for (int round = 0; round < 8; round++) begin
      real skew;
      bit offered_fill;
      s = random_settings(1'b1, 11, 15);
      apply_settings(s);
      feed_gap_max = random_range(0, 4);
      feeding = 1'b1;
      res_mode = round % 3 == 0 ? READY_LOW : READY_RANDOM;
      res_percent = random_range(30, 90);
      offered_fill = round % 2 == 1;
      if (offered_fill)
        for (int i = 0; i < 8; i++)
          send_fill(11'($urandom), random_pixel_word(), random_range(0, 20));
      core_wait(random_range(30, 250));
      skew = real'(random_range(-6000, 6000)) / 1000.0;
      fork
        begin
          if (skew > 0)
            #(skew);
          core_reset_pulse(round < 4 ? 2.0 * period_ns : real'(random_range(2, 10)) * period_ns);
        end
        begin
          if (skew < 0)
            #(-skew);
          cfg_reset_pulse(round < 4 ? 2.0 * CFG_PERIOD_NS : real'(random_range(2, 5)) * CFG_PERIOD_NS);
        end
        begin
          // access held across the reset
          cfg_read(ADDR_TRANSLATION, value);
        end
      join
      feeding = 1'b0;
      desc_queue.delete();
      res_mode = READY_HIGH;
      wait_resets_over(200);
      if (!offered_fill)
        expect_desc_ready_soon("both resets");
      // offers right after the resets
      send_descriptor(random_descriptor(SETTINGS_RESET_WORDS, 10, 10), 0);
      check_registers_reset();
      wait_apply_done(60);
      wait_quiescent(3000);
      check_oow_count();
    end

    // both resets in each cycle of an apply
    for (int offset = 0; offset < 26; offset++) begin
      settings_words_t next;
      next = random_settings(1'b1, 11, 15);
      write_settings(next);
      cfg_write(ADDR_COMMAND, 32'd1);
      cfg_wait(offset / 2);
      if (offset % 2 == 1)
        #(CFG_PERIOD_NS / 2.0);
      fork
        core_reset_pulse(2.0 * period_ns);
        cfg_reset_pulse(2.0 * CFG_PERIOD_NS);
      join
      wait_resets_over(200);
      expect_desc_ready_soon("both resets during an apply");
      check_registers_reset();
      wait_apply_done(60);
      for (int i = 0; i < 2; i++)
        send_descriptor(random_descriptor(SETTINGS_RESET_WORDS, 10, 10), 0);
      wait_quiescent(2000);
    end
    check_oow_count();
  endtask

  // traffic, fills, applies and resets mixed
  task automatic run_random();
    settings_words_t s;
    logic [31:0] value;

    bring_up(1'b1);
    s = random_settings(1'b1, 11, 15);
    apply_settings(s);
    feed_ring = 15;
    feed_special = 30;
    scan_toggle = 1'b1;

    for (int round = 0; round < 40; round++) begin
      int action;
      feed_gap_max = random_range(0, 8);
      feeding = random_range(0, 4) != 0;
      res_mode = random_range(0, 2);
      res_percent = random_range(20, 95);
      action = random_range(0, 9);
      case (action)
        0, 1: begin
          s = random_settings(random_range(0, 3) != 0, 10, 16);
          write_settings(s);
          cfg_write(ADDR_COMMAND, (random_range(0, 3) == 0 ? 32'd3 : 32'd1) | ($urandom & 32'hFFFF_FFFC));
          wait_apply_done(60);
        end
        7: begin
          bit we [$];
          logic [5:0] address [$];
          logic [31:0] data [$];
          for (int i = 0; i < random_range(2, 8); i++) begin
            we.push_back(1'(random_range(0, 1)));
            address.push_back(6'(random_range(0, 3) == 0 ? random_range(8, 63) : random_range(2, 3)));
            data.push_back($urandom);
          end
          cfg_burst(we, address, data);
        end
        2: begin
          for (int i = 0; i < random_range(1, 30); i++)
            send_fill(11'($urandom), random_pixel_word(), random_range(0, 3) == 0 ? random_range(0, 20) : 0);
        end
        3: core_reset_pulse(real'(random_range(2, 6)) * period_ns);
        4: begin
          cfg_reset_pulse(real'(random_range(2, 4)) * CFG_PERIOD_NS);
          wait_resets_over(200);
          wait_apply_done(60);
        end
        5: begin
          // unlisted registers
          logic [5:0] address;
          address = 6'(random_range(8, 63));
          cfg_write(address, $urandom);
          cfg_read(address, value);
          cfg_read(6'(random_range(0, 7)), value);
        end
        6: begin
          for (int i = 0; i < 6; i++) begin
            check_oow_running();
            cfg_wait(random_range(0, 30));
          end
        end
        default: core_wait(random_range(10, 200));
      endcase
      core_wait(random_range(10, 150));
      if (round % 10 == 9) begin
        feeding = 1'b0;
        res_mode = READY_HIGH;
        wait_resets_over(200);
        wait_quiescent(5000);
        wait_apply_done(60);
        check_oow_count();
      end
    end
    feeding = 1'b0;
    res_mode = READY_HIGH;
    wait_quiescent(5000);
  endtask

  // resets at their minimum length, at known edges

  // The port falls just after the drivers act, so the reset starts at the next edge, and rises
  // after exactly the given number of cycles.
  task automatic core_reset_cycles(int cycles);
    core_step();
    rst_core_n = 1'b0;
    core_wait(cycles);
    rst_core_n = 1'b1;
  endtask

  // The port changes half a nanosecond after the register master has acted.
  task automatic cfg_reset_cycles(int cycles);
    cfg_step();
    #(0.5);
    rst_cfg_n = 1'b0;
    #(real'(cycles) * CFG_PERIOD_NS);
    rst_cfg_n = 1'b1;
  endtask

  // Called just after a core reset port rose. Items queued on return are offered from the
  // edge at which the reset ends, which is the first cycle the ports can take them.
  task automatic core_wait_reset_end();
    core_wait(release_edges() - 1);
  endtask

  // Called just after a configuration reset port rose. An access queued on return starts
  // in the first clk_cfg cycle after the reset ends.
  task automatic cfg_wait_reset_end();
    repeat (release_edges() - 1) @(posedge clk_cfg);
    #(2.0);
  endtask

  // heads still in flight, beats still in the result FIFO
  task automatic stop_feeding_in_flight();
    feeding = 1'b0;
    wait_fills_sent(3000);
    wait_descriptors_sent(600);
    core_wait(random_range(0, 12));
  endtask

  // the first head after a reset must have used the given set
  task automatic check_first_head_set(realtime after, int set, string where);
    foreach (done_heads[i]) begin
      if (done_heads[i].accept_time > after) begin
        bit found;
        found = 1'b0;
        foreach (done_heads[i].candidate[k])
          if (done_heads[i].candidate[k] == set)
            found = 1'b1;
        if (!found)
          fail($sformatf("%s: the first head after the resets did not use the reset set", where));
        return;
      end
    end
    fail($sformatf("%s: no head completed after the resets", where));
  endtask

  // Core reset at its minimum length in mid-traffic. Offers wait for the first cycle after the
  // reset ends, except a fill beat that is offered through the reset, and an apply follows on
  // the register port.
  task automatic core_reset_first_access();
    for (int round = 0; round < 8; round++) begin
      settings_words_t next;
      int offer;
      int ticket;
      logic [10:0] address;
      offer = round % 4;
      next = random_settings(1'b1, 11, 15);
      write_settings(next);

      feed_gap_max = random_range(0, 3);
      res_mode = READY_RANDOM;
      res_percent = 60;
      feeding = 1'b1;
      for (int i = 0; i < 6; i++)
        send_fill(11'($urandom), random_pixel_word(), random_range(0, 40));
      core_wait(random_range(60, 200));
      stop_feeding_in_flight();
      // beats held in the result FIFO
      if (round >= 4)
        res_mode = READY_LOW;

      address = 11'($urandom);
      core_step();
      rst_core_n = 1'b0;
      core_step();
      if (offer == 3)
        send_fill(address, random_pixel_word(), 0);
      core_step();
      rst_core_n = 1'b1;
      core_wait_reset_end();
      if (offer != 1)
        send_descriptor(random_descriptor(regs, 20, 20), 0);
      if (offer == 1 || offer == 2)
        send_fill(address, random_pixel_word(), 0);
      core_step();
      if (round % 2 == 0) begin
        ticket = cfg_enqueue(1'b1, ADDR_COMMAND, 32'd1, 1'b0);
      end else begin
        ticket = cfg_enqueue(1'b0, ADDR_STATUS, 32'd0, 1'b0);
        ticket = cfg_enqueue(1'b0, ADDR_OOW_COUNT, 32'd0, 1'b1);
        ticket = cfg_enqueue(1'b1, ADDR_COMMAND, 32'd1, 1'b1);
      end
      res_mode = READY_HIGH;
      if (offer == 0)
        expect_desc_ready_soon("core reset, descriptor in the first cycle after it");
      while (cfg_done < ticket)
        cfg_step();
      wait_apply_done(60);

      // the new set, and the beat offered after the reset
      send_descriptor(descriptor_at_pixel(regs, int'(address[5:2]), int'(address[9:6]), int'(address[5:2]),
                                          int'(address[9:6])), 0);
      send_descriptor(random_descriptor(regs, 10, 10), 0);
      wait_quiescent(2000);
      check_oow_count();
    end
  endtask

  // Configuration reset at its minimum length in mid-traffic, with an access in the first
  // cycle after it ends. Descriptor traffic must carry on through it.
  task automatic cfg_reset_first_access();
    for (int round = 0; round < 6; round++) begin
      settings_words_t s;
      logic [31:0] value;
      int accepted_before;
      realtime reset_start;
      s = random_settings(1'b1, 11, 15);
      apply_settings(s);
      feed_gap_max = 0;
      feeding = 1'b1;
      res_mode = READY_HIGH;
      core_wait(random_range(40, 120));

      accepted_before = heads_accepted;
      cfg_reset_cycles(2);
      reset_start = cfg_reset_start_time;
      cfg_wait_reset_end();
      case (round % 3)
        0: cfg_read(ADDR_CTRL, value);
        // Settings registers are written only once APPLY_PENDING is 0, so the first access
        // is a second apply of the reset set, with a clear.
        1: cfg_write(ADDR_COMMAND, 32'd3);
        default: begin
          cfg_read(ADDR_OOW_COUNT, value);
          judge_count(value, reset_start, cfg_end_time, "in the first read after a configuration reset");
        end
      endcase
      core_wait(40);
      if (heads_accepted == accepted_before)
        fail("no descriptor accepted during a configuration reset");
      check_registers_reset();
      wait_apply_done(60);
      feeding = 1'b0;
      wait_quiescent(3000);
      if (heads_lost != 0)
        fail($sformatf("%0d heads lost with no core reset", heads_lost));
      check_oow_count();
    end
  endtask

  // Both resets at their minimum lengths in mid-traffic, rst_cfg_n falling before rst_core_n or
  // up to about 10 ns after it, with offers in the first cycle after each ends. Where it falls
  // at most 8 ns after, the first head must use the reset set.
  task automatic both_resets_first_access();
    for (int round = 0; round < 6; round++) begin
      settings_words_t s;
      logic [31:0] value;
      real skew;
      int reset_set;
      realtime core_start;
      s = random_settings(1'b1, 11, 15);
      apply_settings(s);
      feed_gap_max = random_range(0, 3);
      feeding = 1'b1;
      res_mode = READY_RANDOM;
      res_percent = 70;
      core_wait(random_range(40, 160));
      stop_feeding_in_flight();

      skew = round % 3 == 0 ? 0.0 : real'(random_range(round % 3 == 1 ? 0 : -6000, 4000)) / 1000.0;
      core_start = $realtime;
      reset_set = -1;
      fork
        begin
          if (skew < 0)
            #(-skew);
          core_reset_cycles(2);
          core_wait_reset_end();
          send_descriptor(random_descriptor(SETTINGS_RESET_WORDS, 10, 10), 0);
        end
        begin
          if (skew > 0)
            #(skew);
          cfg_reset_cycles(2);
          reset_set = sets.size() - 1;
          cfg_wait_reset_end();
          cfg_read(round % 2 == 0 ? ADDR_STATUS : ADDR_ROTATION, value);
        end
      join
      res_mode = READY_HIGH;
      wait_resets_over(200);
      check_registers_reset();
      wait_apply_done(60);
      wait_quiescent(3000);
      if (!sets[reset_set].from_reset)
        fail("bench: the reset set is not where it was recorded");
      else if (cfg_port_fall_time - core_port_fall_time <= 8.0)
        check_first_head_set(core_start, reset_set, "both resets");
      check_oow_count();
    end
  endtask

  // Reset start swept over every cycle of an apply transfer. Edges count from the clk_cfg edge
  // at which the COMMAND write ends. Core resets (alone or with a configuration reset) step by
  // one clk_core cycle, configuration resets alone by one clk_cfg cycle, and offset 0 of a
  // configuration reset starts at the edge that ends the write, which drops it.
  task automatic sweep_resets_over_apply(bit core, bit cfg, int steps);
    for (int offset = 0; offset < steps; offset++) begin
      settings_words_t next;
      int writes;
      next = random_settings(1'b1, 11, 15);
      feeding = offset % 2 == 1;
      feed_gap_max = 0;
      res_mode = READY_HIGH;
      write_settings(next);
      writes = command_writes;
      fork
        cfg_write(ADDR_COMMAND, 32'd1);
        begin
          if (!core && offset == 0) begin
            do
              @(negedge clk_cfg);
            while (!(cfg_req && cfg_ack));
            #(0.5);
          end else begin
            wait (command_writes != writes);
            if (core) begin
              repeat (offset + 1) @(posedge clk_core);
              #(core_drive_ns + 0.004);
            end else begin
              repeat (offset - 1) @(posedge clk_cfg);
              #(1.5);
            end
          end
          fork
            if (core) begin
              rst_core_n = 1'b0;
              core_wait(2);
              rst_core_n = 1'b1;
            end
            if (cfg) begin
              rst_cfg_n = 1'b0;
              #(2.0 * CFG_PERIOD_NS);
              rst_cfg_n = 1'b1;
            end
          join
        end
      join
      wait_resets_over(200);
      feeding = 1'b0;
      if (core)
        expect_desc_ready_soon("reset swept over an apply");
      if (cfg)
        check_registers_reset();
      wait_apply_done(60);
      for (int i = 0; i < 2; i++)
        send_descriptor(random_descriptor(regs, 10, 10), 0);
      wait_quiescent(2000);
    end
    check_oow_count();
  endtask

  // Reset start swept over every cycle of the transfer in which the core asks for its settings
  // again after a core reset. A second core reset falls one to 38 cycles after the first one's
  // port rose, and a configuration reset at each clk_cfg edge from the first one's start.
  task automatic sweep_resets_over_resend(bit core, bit cfg, int steps);
    for (int offset = 0; offset < steps; offset++) begin
      feeding = offset % 2 == 1;
      feed_gap_max = 0;
      res_mode = READY_HIGH;
      core_wait(random_range(20, 60));
      fork
        core_reset_cycles(2);
        begin
          @(negedge rst_core_n);
          if (core) begin
            @(posedge rst_core_n);
            core_wait(offset);
            core_reset_cycles(2);
          end else begin
            repeat (offset) @(posedge clk_cfg);
            #(1.5);
            rst_cfg_n = 1'b0;
            #(2.0 * CFG_PERIOD_NS);
            rst_cfg_n = 1'b1;
          end
        end
      join
      wait_resets_over(200);
      feeding = 1'b0;
      expect_desc_ready_soon("reset swept over a settings request");
      wait_apply_done(60);
      for (int i = 0; i < 2; i++)
        send_descriptor(random_descriptor(regs, 10, 10), 0);
      wait_quiescent(2000);
    end
    check_oow_count();
  endtask

  // Reset start swept over every cycle of a count snapshot transfer. A configuration reset
  // restarts the snapshot handshake, and a read of OOW_COUNT issued right after it is
  // acknowledged two clk_cfg edges after the first copy lands, so edges count from that
  // acknowledge. The next transfer runs within the following nine clk_cfg cycles.
  task automatic sweep_resets_over_snapshot(bit core, bit cfg, int steps);
    for (int offset = 0; offset < steps; offset++) begin
      logic [31:0] value;
      realtime aligned_start;
      int reads;
      res_mode = READY_HIGH;
      for (int i = 0; i < 2; i++)
        send_descriptor(random_descriptor(regs, 60, 60), 0);
      wait_quiescent(1000);

      cfg_reset_cycles(2);
      aligned_start = cfg_reset_start_time;
      cfg_wait_reset_end();
      reads = count_reads;
      fork
        cfg_read(ADDR_OOW_COUNT, value);
        begin
          wait (count_reads != reads);
          judge_count(cfg_end_rdata, aligned_start, cfg_end_time, "in the first read after a configuration reset");
          if (core) begin
            repeat (offset + 1) @(posedge clk_core);
            #(core_drive_ns + 0.004);
          end else begin
            repeat (offset) @(posedge clk_cfg);
            #(1.5);
          end
          fork
            if (core) begin
              rst_core_n = 1'b0;
              core_wait(2);
              rst_core_n = 1'b1;
            end
            if (cfg) begin
              rst_cfg_n = 1'b0;
              #(2.0 * CFG_PERIOD_NS);
              rst_cfg_n = 1'b1;
            end
          join
        end
      join

      // count rules after the reset
      wait_resets_over(200);
      if (cfg) begin
        realtime reset_start;
        reset_start = cfg_reset_start_time;
        cfg_read(ADDR_OOW_COUNT, value);
        judge_count(value, reset_start, cfg_end_time, "in the first read after a configuration reset");
      end
      if (core) begin
        while ($realtime < core_reset_start_time + 25.0 * CFG_PERIOD_NS)
          cfg_step();
        check_oow_running();
      end
      wait_apply_done(60);
      for (int i = 0; i < 2; i++)
        send_descriptor(random_descriptor(regs, 60, 60), 0);
      wait_quiescent(1000);
      check_oow_count();
    end
  endtask

  // Reset synchronizers bypassed in test mode. Each reset then ends one edge after its port
  // rises, which the fill_ready and cfg_ack checks follow through release_edges().
  task automatic reset_bypass();
    logic [31:0] value;
    core_step();
    test_mode = 1'b1;
    for (int round = 0; round < 6; round++) begin
      logic [10:0] address;
      feed_gap_max = random_range(0, 3);
      feeding = 1'b1;
      res_mode = READY_RANDOM;
      res_percent = 70;
      core_wait(random_range(40, 120));
      stop_feeding_in_flight();
      address = 11'($urandom);
      case (round % 3)
        // fill beat held through a core reset
        0: begin
          core_step();
          rst_core_n = 1'b0;
          core_step();
          send_fill(address, random_pixel_word(), 0);
          core_step();
          rst_core_n = 1'b1;
          core_wait_reset_end();
          send_descriptor(random_descriptor(regs, 10, 10), 0);
        end
        // register access held through a configuration reset
        1: fork
          cfg_reset_cycles(2);
          begin
            cfg_wait(1);
            cfg_read(ADDR_ORIGIN_CUR, value);
          end
        join
        default: fork
          begin
            core_reset_cycles(3);
            core_wait_reset_end();
            send_fill(address, random_pixel_word(), 0);
          end
          begin
            cfg_reset_cycles(3);
            cfg_wait_reset_end();
            cfg_read(ADDR_CTRL, value);
          end
        join
      endcase
      res_mode = READY_HIGH;
      wait_resets_over(200);
      wait_fills_sent(200);
      if (round % 3 != 0)
        expect_desc_ready_soon("reset in test mode");
      wait_apply_done(60);
      send_descriptor(descriptor_at_pixel(regs, int'(address[5:2]), int'(address[9:6]), int'(address[5:2]),
                                          int'(address[9:6])), 0);
      wait_quiescent(2000);
      check_oow_count();
    end
    core_step();
    test_mode = 1'b0;
  endtask

`ifdef OPERAND_HOLD_CHECKS
  // operand holding, read inside the design
  // Sign-off builds leave this block out, because their netlists and mutants have no such
  // hierarchy. A slot whose point is outside the window, has a zero weight or is a history
  // point with history off carries an inactive flag, and every operand register that the flag
  // gates must keep its value at that edge. The weight registers of the fuse unit load one
  // edge ahead of the product, with the flag of the same slot still in the row stage.
  localparam int HOLD_GROUPS = 12;

  logic [1023:0] hold_value [HOLD_GROUPS];
  logic [1023:0] hold_value_before [HOLD_GROUPS];
  bit hold_load [HOLD_GROUPS];
  bit hold_load_before [HOLD_GROUPS];
  bit hold_reset_before = 1'b1;
  bit hold_sampled = 1'b0;
  int hold_failures [HOLD_GROUPS];
  longint active_slots [2] = '{0, 0};
  longint valid_slots = 0;

  function automatic string hold_group_name(int group);
    string stage [6] = '{"corner router weights", "corner router pixels", "row interpolation", "column interpolation",
                         "weight product", "fuse weights"};
    return $sformatf("%s of the %s map", stage[group % 6], group < 6 ? "current" : "history");
  endfunction

  always @(negedge clk_core) begin : operand_hold
    hold_value[0] = 1024'({dut.u_router_cur.access_weight_x_even, dut.u_router_cur.access_weight_x_odd,
                           dut.u_router_cur.access_weight_y_odd, dut.u_router_cur.access_take_low,
                           dut.u_router_cur.access_take_high});
    hold_load[0] = dut.u_router_cur.in_active;
    hold_value[1] = 1024'({dut.u_router_cur.pixel, dut.u_router_cur.step_x, dut.u_router_cur.step_y_even,
                           dut.u_router_cur.step_y_odd, dut.u_router_cur.lane_weight_x_even,
                           dut.u_router_cur.lane_weight_x_odd, dut.u_router_cur.weight_y_odd});
    hold_load[1] = dut.u_router_cur.access_active;
    hold_value[2] = 1024'({dut.u_interp_cur.row_even, dut.u_interp_cur.row_difference, dut.u_interp_cur.row_weight_y});
    hold_load[2] = dut.u_interp_cur.in_active;
    hold_value[3] = 1024'(dut.u_interp_cur.sample);
    hold_load[3] = dut.u_interp_cur.row_active;
    hold_value[4] = 1024'(dut.u_fuse.product_cur);
    hold_load[4] = dut.u_fuse.cur_active;
    hold_value[5] = 1024'(dut.u_fuse.weight_cur);
    hold_load[5] = dut.u_interp_cur.row_active;

    hold_value[6] = 1024'({dut.u_router_hist.access_weight_x_even, dut.u_router_hist.access_weight_x_odd,
                           dut.u_router_hist.access_weight_y_odd, dut.u_router_hist.access_take_low,
                           dut.u_router_hist.access_take_high});
    hold_load[6] = dut.u_router_hist.in_active;
    hold_value[7] = 1024'({dut.u_router_hist.pixel, dut.u_router_hist.step_x, dut.u_router_hist.step_y_even,
                           dut.u_router_hist.step_y_odd, dut.u_router_hist.lane_weight_x_even,
                           dut.u_router_hist.lane_weight_x_odd, dut.u_router_hist.weight_y_odd});
    hold_load[7] = dut.u_router_hist.access_active;
    hold_value[8] = 1024'({dut.u_interp_hist.row_even, dut.u_interp_hist.row_difference, dut.u_interp_hist.row_weight_y});
    hold_load[8] = dut.u_interp_hist.in_active;
    hold_value[9] = 1024'(dut.u_interp_hist.sample);
    hold_load[9] = dut.u_interp_hist.row_active;
    hold_value[10] = 1024'(dut.u_fuse.product_hist);
    hold_load[10] = dut.u_fuse.hist_active;
    hold_value[11] = 1024'(dut.u_fuse.weight_hist);
    hold_load[11] = dut.u_interp_hist.row_active;

    if (hold_sampled && !hold_reset_before)
      for (int group = 0; group < HOLD_GROUPS; group++)
        if (!hold_load_before[group] && hold_value[group] !== hold_value_before[group]) begin
          hold_failures[group]++;
          if (hold_failures[group] <= 2)
            fail($sformatf("operands of a held slot changed: %s", hold_group_name(group)));
        end

    // slots that the address stages flag active
    if (!dut.rst_core) begin
      active_slots[0] += longint'(dut.u_addrgen_cur.active);
      active_slots[1] += longint'(dut.u_addrgen_hist.active);
      valid_slots += longint'(dut.u_addrgen_cur.in_valid);
    end

    hold_value_before = hold_value;
    hold_load_before = hold_load;
    hold_reset_before = dut.rst_core;
    hold_sampled = 1'b1;
  end

  // Every point in use and inside the window is active in each of its slots, and no other is.
  function automatic void check_active_slots();
    longint used [2];
    longint per_point;
    if (heads_lost != 0 || core_resets != 1 || heads_checked != heads_accepted) begin
      note("active slots not counted in a run with core resets after bring-up");
      return;
    end
    if (heads_accepted == 0 || valid_slots % (4 * heads_accepted) != 0) begin
      fail($sformatf("%0d valid slots for %0d heads", valid_slots, heads_accepted));
      return;
    end
    per_point = valid_slots / (4 * heads_accepted);
    used = '{0, 0};
    foreach (done_heads[i]) begin
      place_t current [4];
      place_t history [4];
      settings_words_t s;
      s = sets[done_heads[i].candidate.size() > 0 ? done_heads[i].candidate[0] : 0].words;
      head_points(done_heads[i].descriptor, s, current, history);
      for (int p = 0; p < 4; p++) begin
        if (done_heads[i].descriptor[288 + 8 * p +: 8] != 0 && !current[p].outside)
          used[0]++;
        if (s[0][0] && done_heads[i].descriptor[320 + 8 * p +: 8] != 0 && !history[p].outside)
          used[1]++;
      end
    end
    for (int map = 0; map < 2; map++)
      if (active_slots[map] != used[map] * per_point)
        fail($sformatf("%0d active slots in the %s map, expected %0d points in use times %0d slots", active_slots[map],
                       map == 0 ? "current" : "history", used[map], per_point));
    note($sformatf("operand holding checked, %0d and %0d active slots", active_slots[0], active_slots[1]));
  endfunction
`endif

  // main

  initial begin : main
    real limit_ns;
    SettingsRecord first;

    // power-up: both resets fall at time 0, before any clock edge
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($urandom(seed));

    core_high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_drive_ns = real'($rtoi(period_ns * 250.0)) / 1000.0;
    core_early_ns = real'($rtoi(period_ns * 125.0)) / 1000.0;
    core_late_ns = real'($rtoi(period_ns * 875.0)) / 1000.0;
    cfg_phase_ns = real'($urandom % 4000) / 1000.0;
    scan_in = 16'($urandom);

    first = new(SETTINGS_RESET_WORDS, 0.0, 1'b1);
    sets.push_back(first);

    fork
      forever begin
        #(core_low_ns) clk_core = 1'b1;
        #(core_high_ns) clk_core = 1'b0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          #(CFG_PERIOD_NS / 2.0);
          if (!cfg_clock_held)
            clk_cfg = 1'b1;
          #(CFG_PERIOD_NS / 2.0) clk_cfg = 1'b0;
        end
      end
      desc_driver();
      fill_driver();
      result_driver();
      feeder();
      cfg_server();
    join_none

    limit_ns = 60000.0 * period_ns > 60000.0 ? 60000.0 * period_ns : 60000.0;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: the run did not finish in %0.0f ns", limit_ns));
        $finish;
      end
    join_none

    $display("run %s, seed %0d, clk_core %0.3f ns, clk_cfg phase %0.3f ns", test_name, seed, period_ns, cfg_phase_ns);
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "sparse": run_sparse();
      "backpressure": run_backpressure();
      "edges": run_edges();
      "vectors": run_vectors();
      "fill": run_fill();
      "apply": run_apply();
      "reset_core": begin
        run_reset_core();
        core_reset_first_access();
        sweep_resets_over_apply(1'b1, 1'b0, 38);
        sweep_resets_over_resend(1'b1, 1'b0, 38);
        reset_bypass();
      end
      "reset_cfg": begin
        run_reset_cfg();
        cfg_reset_first_access();
        sweep_resets_over_apply(1'b0, 1'b1, 10);
        sweep_resets_over_resend(1'b0, 1'b1, 10);
        sweep_resets_over_snapshot(1'b0, 1'b1, 10);
        sweep_resets_over_snapshot(1'b1, 1'b0, 36);
      end
      "reset_both": begin
        run_reset_both();
        both_resets_first_access();
        sweep_resets_over_apply(1'b1, 1'b1, 38);
        sweep_resets_over_snapshot(1'b1, 1'b1, 36);
      end
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiescent(5000);
`ifdef OPERAND_HOLD_CHECKS
    check_active_slots();
`endif
    if (unexpected_beats != 0)
      fail($sformatf("%0d result beats with no head", unexpected_beats));
    $display("%0d heads accepted, %0d checked, %0d lost to core resets, %0d core and %0d configuration resets, %0d settings sets",
             heads_accepted, heads_checked, heads_lost, core_resets, cfg_resets, sets.size());
    $display("at most %0d heads outstanding, %0d fill beats, %0d times desc_valid and fill_valid rose together, %0d clk_core cycles",
             most_outstanding, fill_beats, valids_together, core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
