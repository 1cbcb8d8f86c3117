`timescale 1ps/10fs
// Unit testbench of the register port and the settings crossing
module cfg_cdc_tb;
  import das_pkg::*;

  localparam int CORE_PS = 943;
  localparam int CFG_PS = 4000;
  localparam longint AGE_LIMIT_PS = 24 * CFG_PS;

  localparam logic [5:0] A_CTRL = 6'h00;
  localparam logic [5:0] A_COMMAND = 6'h01;
  localparam logic [5:0] A_STATUS = 6'h02;
  localparam logic [5:0] A_OOW = 6'h03;
  localparam logic [5:0] A_ORIGIN_CUR = 6'h04;
  localparam logic [5:0] A_ORIGIN_HIST = 6'h05;
  localparam logic [5:0] A_ROTATION = 6'h06;
  localparam logic [5:0] A_TRANSLATION = 6'h07;

  // ports
  logic        clk_core = 0;
  logic        clk_cfg = 0;
  logic        rst_core_n = 0;
  logic        rst_cfg_n = 0;
  logic        cfg_req = 0;
  logic        cfg_we = 0;
  logic [5:0]  cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [1:0]  oow_increment = 0;

  // internal
  logic        rst_core;
  logic        rst_cfg;
  settings_t   settings;
  settings_t   core_settings;
  logic        apply_cmd;
  logic        clear_cmd;
  logic        apply_pending;
  logic        core_settings_valid;
  logic [31:0] oow_count;
  logic        oow_count_valid;

  int phase_ps;
  int seed;
  int soak_steps;
  int errors = 0;
  bit monitor_on = 0;

  // clocks
  // We keep every stimulus off the clock edges, because Verilator 5.046 can lose an edge for
  // waiting processes when another process wakes from a delay at the same instant. clk_core
  // edges fall on a quarter and clk_cfg edges on a half picosecond, and settle() moves reset
  // changes to seven eighths.
  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    #(phase_ps);
    #0.25;
    forever begin
      clk_core = 1;
      #471;
      clk_core = 0;
      #472;
    end
  end

  initial begin
    #0.5;
    forever begin
      #(CFG_PS / 2);
      clk_cfg = 1;
      #(CFG_PS / 2);
      clk_cfg = 0;
    end
  end

  // design
  das_reset_sync u_rst_core_sync (.clk(clk_core), .rst_n(rst_core_n), .test_mode(1'b0), .rst(rst_core));
  das_reset_sync u_rst_cfg_sync (.clk(clk_cfg), .rst_n(rst_cfg_n), .test_mode(1'b0), .rst(rst_cfg));

  das_regs u_regs (
    .clk (clk_cfg), .rst (rst_cfg),
    .cfg_req, .cfg_we, .cfg_addr, .cfg_wdata, .cfg_ack, .cfg_rdata,
    .settings, .apply_cmd, .clear_cmd, .apply_pending, .oow_count, .oow_count_valid
  );

  das_cfg_cdc u_cfg_cdc (
    .clk_cfg, .rst_cfg, .cfg_settings (settings), .apply_cmd, .clear_cmd, .apply_pending,
    .oow_count, .oow_count_valid,
    .clk_core, .rst_core, .core_settings, .core_settings_valid, .oow_increment,
    .scan_en (1'b0)
  );

  task automatic settle();
    real fraction;
    fraction = $realtime - $floor($realtime);
    if (fraction < 0.874) #(0.875 - fraction);
    else if (fraction > 0.876) #(1.875 - fraction);
  endtask

  task automatic fail(input string message);
    $display("BENCH ERROR at %0d ps: %s", $time, message);
    errors++;
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // watchdog
  initial begin
    longint limit_ns;
    if (!$value$plusargs("limit_ns=%d", limit_ns)) limit_ns = 4000000;
    #(limit_ns * 1000);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // settings generations
  // Every value the settings registers take gets a generation number. The core may only
  // ever hold one of these values, with generations that never go back.
  settings_t set_list[$];
  int        core_gen = -1;
  int        required_gen = -1;
  int        apply_gen = 0;
  longint    apply_end_time = 0;
  longint    core_has_apply_time = -1;
  bit        expect_first_set = 0;
  bit        count_first_set = 0;
  int        first_set_misses = 0;
  settings_t expected_first_set;
  bit        valid_before = 0;
  int        loads = 0;

  function automatic int find_gen(settings_t value);
    for (int i = set_list.size() - 1; i >= 0; i--) begin
      if (set_list[i] == value) return i;
    end
    return -1;
  endfunction

  always @(posedge clk_cfg) begin
    #1;
    if (set_list.size() == 0 || settings != set_list[set_list.size() - 1]) begin
      set_list.push_back(settings);
    end
  end

  // reset set applied at the end of every clk_cfg reset
  // This is taken where rst_cfg falls, not where a test releases rst_cfg_n. In the overlap
  // soak a reset cut short by another sequence is released long after the reset has ended,
  // when the registers can hold later writes that were never applied.
  bit cfg_reset_before = 1;

  always @(posedge clk_cfg) begin
    #2;
    if (cfg_reset_before && !rst_cfg) begin
      apply_gen = set_list.size() - 1;
      apply_end_time = $time;
    end
    cfg_reset_before = rst_cfg;
  end

  always @(posedge clk_core) begin
    #1;
    if (core_settings_valid && monitor_on) begin
      int g;
      g = find_gen(core_settings);
      if (g < 0) begin
        fail($sformatf("core holds a set that the registers never held: %h", core_settings));
      end else begin
        if (g < core_gen) fail($sformatf("core went back from generation %0d to %0d", core_gen, g));
        if (g < required_gen) fail($sformatf("core uses generation %0d after APPLY_PENDING read 0 for %0d", g, required_gen));
        core_gen = g;
        if (g >= apply_gen) core_has_apply_time = $time;
      end
      if (!valid_before && expect_first_set && count_first_set) begin
        if (core_settings != expected_first_set) first_set_misses++;
        expect_first_set = 0;
      end
      if (!valid_before && expect_first_set) begin
        if (core_settings != expected_first_set) begin
          fail($sformatf("first set after reset is %h, expected %h", core_settings, expected_first_set));
        end
        expect_first_set = 0;
      end
    end
    valid_before = core_settings_valid;
  end

  // core loads counted on the clock edge
  always @(posedge clk_core) begin
    if (u_cfg_cdc.settings_load) loads++;
  end

  // register port monitor
  int access_cycles = 0;
  bit ack_before = 0;
  bit settings_write = 0;
  settings_t settings_before;

  always @(negedge clk_cfg) begin
    if (cfg_ack && !cfg_req) fail("cfg_ack without cfg_req");
    if (!cfg_ack && cfg_rdata != 0) fail("cfg_rdata not 0 outside cfg_ack");
    if (cfg_ack && ack_before) fail("cfg_ack high for two cycles");
    if (rst_cfg && cfg_ack) fail("cfg_ack in reset");
    if (cfg_req) access_cycles++;
    else access_cycles = 0;
    if (cfg_ack && access_cycles < 2) fail("cfg_ack in the first cycle of an access");
    ack_before = cfg_ack;
    if (cfg_ack) access_cycles = 0;
    settings_write = cfg_req && cfg_ack && cfg_we && (cfg_addr == A_CTRL || cfg_addr == A_ORIGIN_CUR
                     || cfg_addr == A_ORIGIN_HIST || cfg_addr == A_ROTATION || cfg_addr == A_TRANSLATION);
    settings_before = settings;
  end

  always @(posedge clk_cfg) begin
    bit in_reset;
    in_reset = rst_cfg;
    #1;
    if (monitor_on && settings != settings_before && !settings_write && !in_reset) fail("settings changed without a write");
  end

  // count model and history
  logic [1:0]  sample_increment;
  bit          sample_reset;
  bit          sample_clear;
  logic [1:0]  model_increment = 0;
  logic [31:0] model_count = 0;
  bit          model_on = 0;
  longint      driven_total = 0;
  int          increment_mode = 0;

  typedef struct {
    longint      t;
    logic [31:0] value;
  } count_entry_t;

  count_entry_t count_history[$];

  always @(posedge clk_core) begin
    #200;
    if (increment_mode == 1) oow_increment = 2'($urandom_range(0, 2));
    else if (increment_mode == 2) oow_increment = ($urandom_range(0, 7) == 0) ? 2'($urandom_range(1, 2)) : 2'd0;
    else oow_increment = 0;
  end

  longint negedges = 0;
  longint posedges = 0;
  always @(posedge clk_core) posedges++;

  always @(negedge clk_core) begin
    negedges++;
    if (posedges != negedges && monitor_on) begin
      fail($sformatf("bench missed a clk_core edge: %0d rising, %0d falling", posedges, negedges));
      negedges = posedges;
    end
    sample_increment = oow_increment;
    sample_reset = rst_core;
    sample_clear = u_cfg_cdc.clear_count;
    if (!rst_core) driven_total += oow_increment;
  end

  always @(posedge clk_core) begin
    if (sample_reset) begin
      model_count = 0;
      model_on = 1;
    end else if (sample_clear) begin
      model_count = 32'(model_increment);
    end else begin
      model_count = model_count + 32'(model_increment);
    end
    model_increment = sample_reset ? 2'd0 : sample_increment;
    #1;
    if (model_on && u_cfg_cdc.count !== model_count) begin
      fail($sformatf("count %0d, model %0d", u_cfg_cdc.count, model_count));
      model_count = u_cfg_cdc.count;
    end
    if (count_history.size() == 0 || count_history[count_history.size() - 1].value != u_cfg_cdc.count) begin
      count_history.push_back('{t: $time, value: u_cfg_cdc.count});
    end
    while (count_history.size() > 2 && count_history[1].t + 400000 < longint'($time)) begin
      void'(count_history.pop_front());
    end
  end

  longint max_age_ps = 0;
  longint last_snapshot = -1;
  int     oow_reads = 0;

  task automatic check_age(input logic [31:0] value, input longint read_end);
    longint age;
    int i;
    age = -1;
    for (i = count_history.size() - 1; i >= 0; i--) begin
      if (count_history[i].value == value) begin
        if (i == count_history.size() - 1) age = 0;
        else if (count_history[i + 1].t > read_end) age = 0;
        else age = read_end - count_history[i + 1].t;
        break;
      end
    end
    if (age < 0 && count_history.size() > 0 && count_history[0].t < read_end - 400000 + 1) begin
      age = 400000;
    end
    oow_reads++;
    if (age < 0) begin
      fail($sformatf("OOW_COUNT read %0d, a value the count never held", value));
      for (int j = 0; j < count_history.size() && j < 8; j++) $display("  history %0d at %0t", count_history[j].value, count_history[j].t);
    end else begin
      if (age > max_age_ps) max_age_ps = age;
      if (age > AGE_LIMIT_PS) begin
        fail($sformatf("OOW_COUNT read %0d is %0d ps old (last snapshot at %0t, count %0d)", value, age, last_snapshot, u_cfg_cdc.count));
        for (int j = 0; j < count_history.size() && j < 40; j++) $display("  history %0d at %0t", count_history[j].value, count_history[j].t);
      end
    end
  endtask

  // snapshot refresh and latency figures
  longint max_refresh_ps = 0;
  longint last_cfg_reset_end = 0;

  always @(posedge clk_cfg) begin
    if (u_cfg_cdc.snapshot_load) begin
      if (last_snapshot >= 0 && last_snapshot > last_cfg_reset_end && $time - last_snapshot > max_refresh_ps) begin
        max_refresh_ps = $time - last_snapshot;
      end
      last_snapshot = $time;
    end
  end

  longint core_reset_end = 0;
  longint cfg_reset_end = 0;
  bit     core_in_reset_before = 1;
  bit     cfg_in_reset_before = 1;
  bit     waiting_valid = 0;
  longint max_reset_to_valid_ps = 0;

  always @(posedge clk_core) begin
    #2;
    if (core_in_reset_before && !rst_core) begin
      core_reset_end = $time;
      waiting_valid = 1;
    end
    core_in_reset_before = rst_core;
    if (rst_core) waiting_valid = 0;
    if (waiting_valid && core_settings_valid) begin
      longint start;
      start = (core_reset_end > cfg_reset_end) ? core_reset_end : cfg_reset_end;
      if ($time - start > max_reset_to_valid_ps) max_reset_to_valid_ps = $time - start;
      waiting_valid = 0;
    end
  end

  always @(posedge clk_cfg) begin
    #2;
    if (cfg_in_reset_before && !rst_cfg) begin
      cfg_reset_end = $time;
      last_cfg_reset_end = $time;
      if (!core_settings_valid && !rst_core) waiting_valid = 1;
    end
    cfg_in_reset_before = rst_cfg;
  end

  // crossing data margins
  // Time between a change of the crossing data and the edge that loads it, both ways.
  longint held_change = 0;
  longint held_load = -1000000;
  longint snapshot_change = 0;
  longint snapshot_load_time = -1000000;
  longint min_held_before = 1000000;
  longint min_held_after = 1000000;
  longint min_snapshot_before = 1000000;
  longint min_snapshot_after = 1000000;

  // The limits leave room for a data path of up to one clk_core period and a first
  // synchronizer stage that resolves a cycle late, neither of which this simulation has.
  always @(u_cfg_cdc.held_settings or u_cfg_cdc.held_clear) begin
    held_change = $time;
    if (monitor_on && $time - held_load < min_held_after) min_held_after = $time - held_load;
    if (monitor_on && $time - held_load < 2000) fail($sformatf("held set changed %0d ps after a core load", $time - held_load));
  end

  always @(posedge clk_core) begin
    if (monitor_on && u_cfg_cdc.settings_load) begin
      held_load = $time;
      if ($time - held_change < min_held_before) min_held_before = $time - held_change;
      if ($time - held_change < 1800) fail($sformatf("core loaded the held set %0d ps after it changed", $time - held_change));
    end
  end

  always @(u_cfg_cdc.snapshot) begin
    snapshot_change = $time;
    if (monitor_on && $time - snapshot_load_time < min_snapshot_after) min_snapshot_after = $time - snapshot_load_time;
    if (monitor_on && $time - snapshot_load_time < 4000) fail($sformatf("snapshot changed %0d ps after a load", $time - snapshot_load_time));
  end

  always @(posedge clk_cfg) begin
    if (monitor_on && u_cfg_cdc.snapshot_load) begin
      snapshot_load_time = $time;
      if ($time - snapshot_change < min_snapshot_before) min_snapshot_before = $time - snapshot_change;
      if ($time - snapshot_change < 4000) fail($sformatf("snapshot loaded %0d ps after it changed", $time - snapshot_change));
    end
  end

  // register access
  longint last_access_end;

  // Starts right away (the caller is just after a clk_cfg edge) and gives up when rst_cfg_n falls.
  task automatic access_now(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    cfg_req = 1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    done = 0;
    rdata = 'x;
    forever begin
      @(negedge clk_cfg);
      if (!rst_cfg_n || rst_cfg) begin
        break;
      end
      if (cfg_ack) begin
        rdata = cfg_rdata;
        done = 1;
        break;
      end
    end
    @(posedge clk_cfg);
    last_access_end = $time;
    #100;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = $urandom();
    cfg_wdata = $urandom();
  endtask

  task automatic access(input bit we, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    if ($urandom_range(0, 3) == 0) begin
      repeat ($urandom_range(1, 3)) @(posedge clk_cfg);
    end else begin
      @(posedge clk_cfg);
    end
    #100;
    access_now(we, addr, wdata, rdata, done);
  endtask

  task automatic write_reg(input logic [5:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    access(1, addr, data, unused, done);
    if (done && addr == A_COMMAND && data[0]) begin
      apply_gen = set_list.size() - 1;
      apply_end_time = last_access_end;
    end
  endtask

  task automatic read_reg(input logic [5:0] addr, output logic [31:0] data, output bit done);
    access(0, addr, 0, data, done);
    if (done && addr == A_OOW) check_age(data, last_access_end);
    if (done && addr == A_STATUS && data[0] == 0) status_zero_read();
  endtask

  // Once APPLY_PENDING reads 0 the core must already hold the applied set, and it may never
  // load an older one after that.
  task automatic status_zero_read();
    if (apply_gen > required_gen) required_gen = apply_gen;
    if (core_has_apply_time < apply_end_time - 2 * CORE_PS) begin
      fail($sformatf("APPLY_PENDING read 0 before the core took generation %0d", apply_gen));
    end
  endtask

  function automatic settings_t random_settings();
    settings_t s;
    s.hist_en = 1'($urandom());
    s.shift = 5'($urandom());
    s.origin_cur_x = 10'($urandom());
    s.origin_cur_y = 10'($urandom());
    s.origin_hist_x = 10'($urandom());
    s.origin_hist_y = 10'($urandom());
    s.cosine = 16'($urandom());
    s.sine = 16'($urandom());
    s.trans_x = 16'($urandom());
    s.trans_y = 16'($urandom());
    return s;
  endfunction

  task automatic write_settings(input settings_t s);
    write_reg(A_CTRL, {19'd0, s.shift, 7'd0, s.hist_en});
    write_reg(A_ORIGIN_CUR, {6'd0, s.origin_cur_y, 6'd0, s.origin_cur_x});
    write_reg(A_ORIGIN_HIST, {6'd0, s.origin_hist_y, 6'd0, s.origin_hist_x});
    write_reg(A_ROTATION, {s.sine, s.cosine});
    write_reg(A_TRANSLATION, {s.trans_y, s.trans_x});
  endtask

  // poll STATUS until APPLY_PENDING reads 0
  task automatic wait_applied(input int limit_reads);
    logic [31:0] data;
    bit done;
    for (int i = 0; i < limit_reads; i++) begin
      read_reg(A_STATUS, data, done);
      if (done && data[0] == 0) return;
    end
    fail("APPLY_PENDING stuck at 1");
  endtask

  // A core reset that starts after the transfer has finished can leave APPLY_PENDING at 0 for
  // a cycle or two before the core's request for the set is seen, so wait for valid here.
  task automatic wait_core_valid();
    for (int i = 0; i < 200 && !core_settings_valid; i++) @(posedge clk_core);
    #2;
    if (!core_settings_valid) fail("core settings not valid 200 cycles after APPLY_PENDING read 0");
  endtask

  task automatic wait_cfg_reset_end();
    wait (rst_cfg == 1);
    wait (rst_cfg == 0);
    #100;
  endtask

  // APPLY_PENDING bound
  // The flag must be 0 within 20 clk_cfg cycles of the later of a COMMAND write of APPLY or
  // CLEAR_COUNT and the end of the last reset of either domain.
  longint pending_event_ps = 0;
  longint max_pending_ps = 0;

  always @(negedge rst_core) if ($time > pending_event_ps) pending_event_ps = $time;
  always @(negedge rst_cfg) if ($time > pending_event_ps) pending_event_ps = $time;

  always @(posedge clk_cfg) begin
    if (cfg_req && cfg_ack && cfg_we && cfg_addr == A_COMMAND && cfg_wdata[1:0] != 0) begin
      pending_event_ps = $time;
    end else if (!rst_cfg && !rst_core && apply_pending) begin
      if ($time - pending_event_ps > max_pending_ps) max_pending_ps = $time - pending_event_ps;
      if ($time - pending_event_ps >= 20 * CFG_PS && $time - pending_event_ps < 21 * CFG_PS) fail("APPLY_PENDING still 1 20 clk_cfg cycles after a write or reset");
    end
  end

  // apply latency
  longint max_apply_core_ps = 0;
  longint max_apply_pending_ps = 0;
  longint max_apply_busy_pending_ps = 0;

  task automatic apply_and_measure(input settings_t s);
    longint t_end;
    longint t_core;
    longint t_pending;
    bit busy;
    busy = apply_pending;
    write_reg(A_COMMAND, 32'h1);
    t_end = last_access_end;
    fork
      begin
        while (!(core_settings_valid && core_settings == s)) @(posedge clk_core);
        t_core = $time;
      end
      begin
        @(negedge clk_cfg);
        while (apply_pending) @(negedge clk_cfg);
        t_pending = $time;
      end
    join
    if (!busy && t_core - t_end > max_apply_core_ps) max_apply_core_ps = t_core - t_end;
    if (!busy && t_pending - t_end > max_apply_pending_ps) max_apply_pending_ps = t_pending - t_end;
    if (busy && t_pending - t_end > max_apply_busy_pending_ps) max_apply_busy_pending_ps = t_pending - t_end;
  endtask

  // tests
  task automatic check_reset_registers(input bit check_status);
    logic [31:0] data;
    bit done;
    read_reg(A_CTRL, data, done);
    if (done && data != 0) fail($sformatf("CTRL reset %h", data));
    read_reg(A_ORIGIN_CUR, data, done);
    if (done && data != 0) fail($sformatf("ORIGIN_CUR reset %h", data));
    read_reg(A_ORIGIN_HIST, data, done);
    if (done && data != 0) fail($sformatf("ORIGIN_HIST reset %h", data));
    read_reg(A_ROTATION, data, done);
    if (done && data != 32'h4000) fail($sformatf("ROTATION reset %h", data));
    read_reg(A_TRANSLATION, data, done);
    if (done && data != 0) fail($sformatf("TRANSLATION reset %h", data));
    read_reg(A_COMMAND, data, done);
    if (done && data != 0) fail($sformatf("COMMAND read %h", data));
    if (check_status) begin
      read_reg(A_STATUS, data, done);
      if (done && data != 1) fail($sformatf("STATUS after reset %h", data));
    end
  endtask

  task automatic register_test();
    logic [31:0] written [64];
    logic [31:0] data;
    logic [31:0] expected;
    bit done;
    check_reset_registers(0);
    for (int a = 0; a < 64; a++) begin
      read_reg(6'(a), data, done);
      if (!done) fail("read not acknowledged");
      if (a > 7 && data != 0) fail($sformatf("address %0d reads %h", a, data));
    end
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = 0; a < 64; a++) begin
        written[a] = $urandom();
        if (a == 1) written[a] = written[a] & 32'hFFFF_FFFC;
        write_reg(6'(a), written[a]);
      end
      for (int a = 0; a < 64; a++) begin
        read_reg(6'(a), data, done);
        case (a)
          0: expected = written[a] & 32'h0000_1F01;
          4, 5: expected = written[a] & 32'h03FF_03FF;
          6, 7: expected = written[a];
          2, 3: expected = data;
          default: expected = 0;
        endcase
        if (data != expected) fail($sformatf("address %0d reads %h, expected %h", a, data, expected));
      end
    end
  endtask

  task automatic apply_test(input int count);
    settings_t s;
    for (int i = 0; i < count; i++) begin
      s = random_settings();
      write_settings(s);
      apply_and_measure(s);
      wait_applied(40);
      if (!core_settings_valid || core_settings != s) fail("apply did not reach the core");
    end
  endtask

  // core reset in every phase of an apply
  task automatic core_reset_sweep(input int steps, input int step_ps);
    settings_t s;
    for (int k = 0; k < steps; k++) begin
      s = random_settings();
      write_settings(s);
      write_reg(A_COMMAND, 32'h1);
      #(k * step_ps);
      settle();
      rst_core_n = 0;
      #(($urandom_range(0, 3) == 0) ? $urandom_range(1886, 30000) : 1886);
      settle();
      rst_core_n = 1;
      wait_applied(60);
      wait_core_valid();
      if (core_settings != s) fail($sformatf("core reset during apply lost the set (step %0d)", k));
    end
  endtask

  // clk_cfg reset in every phase of an apply
  // An access starts in the first cycle after the reset ends. Some resets are shorter than
  // the minimum, which the design must still survive.
  bit side_access_busy = 0;

  task automatic cfg_reset_sweep(input int steps, input int step_ps);
    settings_t s;
    logic [31:0] data;
    bit done;
    for (int k = 0; k < steps; k++) begin
      s = random_settings();
      write_settings(s);
      write_reg(A_COMMAND, 32'h1);
      side_access_busy = ($urandom_range(0, 1) == 1);
      fork
        begin
          #(k * step_ps);
          settle();
          rst_cfg_n = 0;
          case ($urandom_range(0, 3))
            0: #($urandom_range(8000, 40000));
            1: #($urandom_range(100, 8000));
            default: #8000;
          endcase
          settle();
          rst_cfg_n = 1;
        end
        begin
          if (side_access_busy) begin
            logic [31:0] unused;
            bit unused_done;
            @(posedge clk_cfg);
            #100;
            access_now(1, 6'($urandom_range(0, 7)), $urandom(), unused, unused_done);
            side_access_busy = 0;
          end
        end
        begin
          wait (rst_cfg == 1);
          wait (rst_cfg == 0);
          #100;
          while (side_access_busy) @(posedge clk_cfg);
          if (side_access_busy == 0 && !cfg_req) begin
            apply_gen = set_list.size() - 1;
            apply_end_time = $time;
            if ($urandom_range(0, 1) == 1) begin
              access_now(0, A_OOW, 0, data, done);
              if (done) check_age(data, last_access_end);
            end else begin
              access_now(0, A_STATUS, 0, data, done);
              if (done && data != 1) fail("APPLY_PENDING not 1 in the first access after a clk_cfg reset");
            end
          end
        end
      join
      check_reset_registers(0);
      wait_applied(60);
      if (!core_settings_valid || core_settings != SETTINGS_RESET) fail("reset set not in the core after clk_cfg reset");
    end
  endtask

  // both resets in every phase of an apply
  // rst_core_n falls up to 8 ns before or 30 ns after rst_cfg_n, and each is released after
  // its own minimum or later.
  task automatic both_reset_sweep(input int steps, input int step_ps);
    settings_t s;
    for (int k = 0; k < steps; k++) begin
      int core_lead;
      int core_low;
      int cfg_low;
      s = random_settings();
      write_settings(s);
      write_reg(A_COMMAND, 32'h1);
      #(k * step_ps);
      core_lead = (k % 3 == 0) ? -$urandom_range(0, 30000) : $urandom_range(0, 8000);
      core_low = ($urandom_range(0, 1) == 0) ? 1886 : $urandom_range(1886, 40000);
      cfg_low = ($urandom_range(0, 1) == 0) ? 8000 : $urandom_range(8000, 40000);
      expected_first_set = SETTINGS_RESET;
      expect_first_set = 1;
      fork
        begin
          if (core_lead < 0) #(-core_lead);
          settle();
          rst_core_n = 0;
          #(core_low);
          settle();
          rst_core_n = 1;
        end
        begin
          if (core_lead > 0) #(core_lead);
          settle();
          rst_cfg_n = 0;
          #(cfg_low);
          settle();
          rst_cfg_n = 1;
        end
      join
      wait (rst_cfg == 0 && rst_core == 0);
      @(posedge clk_cfg);
      #100;
      apply_gen = set_list.size() - 1;
      apply_end_time = $time;
      wait_applied(60);
      wait_core_valid();
      if (expect_first_set) fail("no set reached the core after both resets");
      if (core_settings != SETTINGS_RESET) fail("reset set not in the core after both resets");
    end
  endtask

  // both resets asserted together, each at its minimum length
  task automatic both_short_sweep(input int steps, input int step_ps);
    settings_t s;
    count_first_set = 1;
    for (int k = 0; k < steps; k++) begin
      s = random_settings();
      write_settings(s);
      write_reg(A_COMMAND, 32'h1);
      #(k * step_ps);
      settle();
      rst_cfg_n = 0;
      settle();
      rst_core_n = 0;
      expected_first_set = SETTINGS_RESET;
      expect_first_set = 1;
      #1886;
      settle();
      rst_core_n = 1;
      #(8000 - 1886);
      settle();
      rst_cfg_n = 1;
      wait (rst_cfg == 0);
      @(posedge clk_cfg);
      #100;
      apply_gen = set_list.size() - 1;
      apply_end_time = $time;
      wait_applied(60);
    end
    if (first_set_misses != 0) fail($sformatf("first set after both resets not the reset set %0d times of %0d", first_set_misses, steps));
    count_first_set = 0;
  endtask

  // From the next clk_core edge, for up to 400 cycles until the core holds the reset set,
  // the first and last times at which it holds another set, and the first such set.
  task automatic watch_until_reset_set(inout longint wrong_from, inout longint wrong_until,
                                       inout settings_t wrong_set);
    @(posedge clk_core);
    for (int i = 0; i < 400; i++) begin
      #1;
      if (core_settings_valid && core_settings == SETTINGS_RESET) break;
      if (core_settings_valid && wrong_from < 0) begin
        wrong_from = $time;
        wrong_set = core_settings;
      end
      if (core_settings_valid) wrong_until = $time;
      @(posedge clk_core);
    end
  endtask

  // both resets around the end of a COMMAND write
  // rst_core_n falls up to 8 ns before the edge at which APPLY or CLEAR_COUNT alone is
  // written, and rst_cfg_n after that edge and no more than 8 ns after rst_core_n. The reset
  // delays carry 0.375 ps so that no reset changes at a clock edge, even at an offset of 0.
  task automatic command_reset_sweep(input int steps, input int step_ps);
    int misses = 0;
    for (int k = 0; k < steps; k++) begin
      for (int clear = 0; clear < 2; clear++) begin
        settings_t previous;
        settings_t written;
        settings_t held;
        int core_lead;
        int cfg_delay;
        real write_end;
        logic [31:0] unused;
        bit done;
        longint wrong_from;
        longint wrong_until;
        settings_t wrong_set;
        string kind;
        string wrong_name;

        // settings before the write
        if (clear) begin
          previous = random_settings();
          write_settings(previous);
          write_reg(A_COMMAND, 32'h1);
          wait_applied(40);
        end
        written = random_settings();
        write_settings(written);
        held = clear ? previous : written;

        // reset offsets against the end of the write
        core_lead = k * step_ps + $urandom_range(0, step_ps - 1);
        case ($urandom_range(0, 2))
          0: cfg_delay = 0;
          1: cfg_delay = 7999 - core_lead;
          default: cfg_delay = $urandom_range(0, 7999 - core_lead);
        endcase

        // The write starts after the next clk_cfg edge and ends two edges later.
        @(posedge clk_cfg);
        #100;
        write_end = $realtime + 3 * CFG_PS - 100;
        wrong_from = -1;
        wrong_until = -1;
        fork
          begin
            @(posedge clk_cfg);
            #100;
            access_now(1, A_COMMAND, clear ? 32'h2 : 32'h1, unused, done);
          end
          begin
            #(3 * CFG_PS - 100 - core_lead + 0.375);
            rst_core_n = 0;
            #1886;
            rst_core_n = 1;
          end
          begin
            #(3 * CFG_PS - 100 + cfg_delay + 0.375);
            rst_cfg_n = 0;
            #8000;
            rst_cfg_n = 1;
          end
          begin
            wait (rst_core == 1);
            watch_until_reset_set(wrong_from, wrong_until, wrong_set);
          end
        join

        // checks
        if (!done || last_access_end < write_end - 1 || last_access_end > write_end + 1) begin
          fail($sformatf("COMMAND write %0d ended at %0t, not at %0.1f ps", k, last_access_end, write_end));
        end
        if (wrong_from >= 0) begin
          misses++;
          kind = clear ? "CLEAR_COUNT" : "APPLY";
          if (wrong_set != held) wrong_name = "another set";
          else if (clear) wrong_name = "the set applied before";
          else wrong_name = "the set of the APPLY";
          $display("command_reset miss: %s written at %0d ps, rst_core_n fell %0d ps before and rst_cfg_n %0d ps after, core held %s from %0d to %0d ps",
                   kind, longint'(write_end), core_lead, cfg_delay, wrong_name, wrong_from, wrong_until);
        end
        wait_applied(60);
        wait_core_valid();
        if (core_settings != SETTINGS_RESET) fail($sformatf("reset set not in the core after COMMAND write %0d and both resets", k));
      end
    end
    if (misses != 0) fail($sformatf("core held a set other than the reset set before it arrived after %0d of %0d COMMAND writes", misses, 2 * steps));
  endtask

  // a second core reset while the first one's settings are on their way, with both resets
  // The first core reset falls 13 to 15.5 ns before a clk_cfg edge E. Across the steps
  // rst_cfg_n falls 8 ns before E to 4 ns after it, and rst_core_n falls again between 3 ns
  // after and 8 ns before rst_cfg_n, 5.6 to 14 ns after its first fall. The first three kinds
  // of round have nothing else, or an APPLY of new settings or a CLEAR_COUNT alone ending at
  // the edge before E. The fourth lets rst_core_n fall again 2.1 to 2.8 ns after its first
  // fall, before the first reset has ended, and rst_cfg_n 3 ns before to 8 ns after that.
  // Every reset is at its minimum length. From the start
  // of the second core reset the core may hold no set but the reset set until it arrives.
  task automatic second_core_reset_sweep(input int steps);
    int misses = 0;
    int rounds = 0;
    for (int k = 0; k < steps; k++) begin
      for (int kind = 0; kind < 4; kind++) begin
        settings_t applied;
        settings_t written;
        int first_ps;
        int cfg_ps;
        int second_ps;
        int lo;
        int hi;
        real write_end;
        logic [31:0] unused;
        bit done;
        longint wrong_from;
        longint wrong_until;
        settings_t wrong_set;
        string kind_name;
        string wrong_name;

        // a set other than the reset set is applied first
        applied = random_settings();
        write_settings(applied);
        write_reg(A_COMMAND, 32'h1);
        wait_applied(40);
        written = random_settings();
        if (kind == 1) write_settings(written);

        // times from the clk_cfg edge P0 below, in ps; E is P0 + 16 ns
        first_ps = 500 + $urandom_range(0, 2500);
        cfg_ps = 8000 + (k * 12000) / steps + $urandom_range(0, 12000 / steps - 1);
        if (kind == 3) begin
          second_ps = first_ps + 2100 + $urandom_range(0, 700);
          cfg_ps = second_ps - 3000 + $urandom_range(0, 11000);
          if (cfg_ps < 200) cfg_ps = 200;
        end else begin
          lo = cfg_ps - first_ps - 14000;
          hi = cfg_ps - first_ps - 5600;
          if (lo < -3000) lo = -3000;
          if (hi > 8000) hi = 8000;
          second_ps = cfg_ps - (lo + $urandom_range(0, hi - lo));
        end

        @(posedge clk_cfg);
        #100;
        write_end = $realtime + 3 * CFG_PS - 100;
        wrong_from = -1;
        wrong_until = -1;
        fork
          begin
            if (kind == 1 || kind == 2) begin
              @(posedge clk_cfg);
              #100;
              access_now(1, A_COMMAND, kind == 1 ? 32'h1 : 32'h2, unused, done);
              // the write is dropped when rst_cfg_n falls before the clk_cfg edge that ends it
              if (cfg_ps > 10000 && (!done || last_access_end < write_end - 1 || last_access_end > write_end + 1)) begin
                fail($sformatf("COMMAND write of round %0d ended at %0t, not at %0.1f ps", k, last_access_end, write_end));
              end
            end
          end
          begin
            #(first_ps - 100 + 0.375);
            rst_core_n = 0;
            #1886;
            rst_core_n = 1;
            #(second_ps - first_ps - 1886);
            rst_core_n = 0;
            #1886;
            rst_core_n = 1;
          end
          begin
            #(cfg_ps - 100 + 0.375);
            rst_cfg_n = 0;
            #8000;
            rst_cfg_n = 1;
          end
          begin
            // start of the second core reset: rst_core rises again after second_ps, or stays up
            #(second_ps - 100 + 1);
            if (!rst_core) wait (rst_core == 1);
            watch_until_reset_set(wrong_from, wrong_until, wrong_set);
          end
        join

        rounds++;
        if (wrong_from >= 0) begin
          misses++;
          case (kind)
            0: kind_name = "no write";
            1: kind_name = "APPLY";
            2: kind_name = "CLEAR_COUNT";
            default: kind_name = "second fall before the first reset ended";
          endcase
          if (wrong_set == applied) wrong_name = "the set applied before";
          else if (wrong_set == written) wrong_name = "the set of the APPLY";
          else wrong_name = "another set";
          $display("second_core_reset miss: %s, rst_core_n fell at %0d and %0d ps and rst_cfg_n at %0d ps after a clk_cfg edge, core held %s from %0d to %0d ps",
                   kind_name, first_ps - 100, second_ps - 100, cfg_ps - 100, wrong_name, wrong_from, wrong_until);
        end
        wait_applied(60);
        wait_core_valid();
        if (core_settings != SETTINGS_RESET) fail($sformatf("reset set not in the core after round %0d of the second core reset", k));
      end
    end
    if (misses != 0) fail($sformatf("core held a set other than the reset set before it arrived in %0d of %0d rounds", misses, rounds));
  endtask

  // core reset with nothing pending
  task automatic core_reset_idle_test(input int count);
    settings_t s;
    for (int i = 0; i < count; i++) begin
      s = random_settings();
      write_settings(s);
      write_reg(A_COMMAND, 32'h1);
      wait_applied(40);
      repeat ($urandom_range(0, 30)) @(posedge clk_core);
      #($urandom_range(0, 942));
      expected_first_set = s;
      expect_first_set = 1;
      settle();
      rst_core_n = 0;
      #(($urandom_range(0, 2) == 0) ? $urandom_range(1886, 600000) : 1886);
      settle();
      rst_core_n = 1;
      wait (rst_core == 1);
      wait (rst_core == 0);
      while (expect_first_set) @(posedge clk_core);
      wait_applied(60);
    end
  endtask

  // counter, age and clear
  task automatic counter_test();
    logic [31:0] data;
    bit done;
    longint total_at_write;
    increment_mode = 1;
    repeat (300) begin
      read_reg(A_OOW, data, done);
      repeat ($urandom_range(0, 20)) @(posedge clk_cfg);
    end
    // clear with the count stopped
    increment_mode = 0;
    repeat (30) @(posedge clk_cfg);
    read_reg(A_OOW, data, done);
    if (data == 0) fail("count did not run");
    write_reg(A_COMMAND, 32'h2);
    wait_applied(40);
    repeat (24) @(posedge clk_cfg);
    read_reg(A_OOW, data, done);
    if (data != 0) fail($sformatf("OOW_COUNT %0d after clear", data));
    // clear with the count running, with and without apply
    for (int i = 0; i < 40; i++) begin
      increment_mode = 1 + (i % 2);
      repeat ($urandom_range(5, 60)) @(posedge clk_cfg);
      if (i % 3 == 0) begin
        settings_t s;
        s = random_settings();
        write_settings(s);
        write_reg(A_COMMAND, 32'h3);
      end else begin
        write_reg(A_COMMAND, 32'h2);
      end
      total_at_write = driven_total;
      wait_applied(40);
      repeat (24) @(posedge clk_cfg);
      read_reg(A_OOW, data, done);
      if (longint'(data) > driven_total - total_at_write) fail($sformatf("OOW_COUNT %0d holds counts from before the clear", data));
    end
    // a clear alone keeps the applied set even when the registers hold another
    begin
      settings_t applied;
      settings_t unapplied;
      applied = random_settings();
      write_settings(applied);
      write_reg(A_COMMAND, 32'h1);
      wait_applied(40);
      unapplied = random_settings();
      write_settings(unapplied);
      write_reg(A_COMMAND, 32'h2);
      wait_applied(40);
      if (core_settings != applied) fail("clear alone changed the core's settings");
      write_reg(A_COMMAND, 32'h1);
      wait_applied(40);
      if (core_settings != unapplied) fail("apply after a clear did not reach the core");
    end
    // core reset clears the count
    increment_mode = 0;
    repeat (10) @(posedge clk_cfg);
    settle();
    rst_core_n = 0;
    #1886;
    settle();
    rst_core_n = 1;
    wait_applied(60);
    repeat (24) @(posedge clk_cfg);
    read_reg(A_OOW, data, done);
    if (data != 0) fail($sformatf("OOW_COUNT %0d after core reset", data));
  endtask

  // random mix of accesses, applies, clears and resets
  // At most one reset sequence runs at a time, unless +overlap lets a new one start while
  // others run, so that core and clk_cfg resets overlap in any order during traffic.
  int resets_running = 0;
  bit overlap = 0;

  task automatic soak(input int steps);
    logic [31:0] data;
    bit done;

    for (int i = 0; i < steps; i++) begin
      int choice;
      choice = $urandom_range(0, 99);
      if (i % 50 == 0) increment_mode = $urandom_range(0, 2);
      if (choice < 25) begin
        write_reg(6'($urandom_range(0, 7)), $urandom() & 32'hFFFF_FFFC);
      end else if (choice < 35) begin
        write_reg(A_COMMAND, 32'($urandom_range(1, 3)));
      end else if (choice < 60) begin
        read_reg(6'($urandom_range(0, 9)), data, done);
      end else if (choice < 70) begin
        read_reg(A_STATUS, data, done);
      end else if (choice < 76 && (resets_running == 0 || overlap)) begin
        resets_running++;
        fork
          begin
            #($urandom_range(0, 20000));
            settle();
            rst_core_n = 0;
            #(($urandom_range(0, 1) == 0) ? 1886 : $urandom_range(1886, 60000));
            settle();
            rst_core_n = 1;
            resets_running--;
          end
        join_none
      end else if (choice < 80 && (resets_running == 0 || overlap)) begin
        resets_running++;
        fork
          begin
            #($urandom_range(0, 20000));
            settle();
            rst_cfg_n = 0;
            #(($urandom_range(0, 1) == 0) ? 8000 : $urandom_range(8000, 60000));
            settle();
            rst_cfg_n = 1;
            resets_running--;
          end
        join_none
      end else if (choice < 82 && (resets_running == 0 || overlap)) begin
        resets_running++;
        fork
          begin
            #($urandom_range(0, 20000));
            settle();
            rst_cfg_n = 0;
            settle();
            rst_core_n = 0;
            #8000;
            settle();
            rst_cfg_n = 1;
            settle();
            rst_core_n = 1;
            resets_running--;
          end
        join_none
      end else begin
        repeat ($urandom_range(1, 40)) @(posedge clk_cfg);
      end
    end
    repeat (30) @(posedge clk_cfg);
    wait (resets_running == 0 && !rst_cfg && !rst_core);
    write_reg(A_COMMAND, 32'h1);
    wait_applied(80);
    wait_core_valid();
    if (core_settings != set_list[set_list.size() - 1]) fail("last apply of the soak not in the core");
  endtask

  // main
  initial begin
    string only;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("soak=%d", soak_steps)) soak_steps = 3000;
    if (!$value$plusargs("only=%s", only)) only = "";
    overlap = $test$plusargs("overlap");
    void'($urandom(seed));
    cfg_addr = 0;

    // power-up reset of both domains
    #($urandom_range(20000, 30000));
    settle();
    rst_cfg_n = 1;
    #($urandom_range(0, 5000));
    settle();
    rst_core_n = 1;
    wait_cfg_reset_end();
    monitor_on = 1;
    wait_applied(60);
    if (!core_settings_valid || core_settings != SETTINGS_RESET) fail("reset set not in the core after power-up");

    if (only == "" || only == "registers") begin
      $display("TEST %0t registers", $time);
      register_test();
    end
    if (only == "" || only == "apply") begin
      $display("TEST %0t apply", $time);
      apply_test(60);
    end
    if (only == "" || only == "counter") begin
      $display("TEST %0t counter", $time);
      counter_test();
    end
    increment_mode = 1;
    if (only == "" || only == "core_reset") begin
      $display("TEST %0t core_reset", $time);
      core_reset_sweep(140, 431);
    end
    if (only == "" || only == "cfg_reset") begin
      $display("TEST %0t cfg_reset", $time);
      cfg_reset_sweep(140, 431);
    end
    if (only == "" || only == "both_reset") begin
      $display("TEST %0t both_reset", $time);
      both_reset_sweep(100, 557);
    end
    if (only == "" || only == "core_reset_idle") begin
      $display("TEST %0t core_reset_idle", $time);
      core_reset_idle_test(60);
    end
    if (only == "" || only == "both_reset") begin
      $display("TEST %0t both_reset", $time);
      both_short_sweep(200, 331);
    end
    if (only == "" || only == "command_reset") begin
      $display("TEST %0t command_reset", $time);
      command_reset_sweep(50, 160);
    end
    if (only == "" || only == "second_core_reset") begin
      $display("TEST %0t second_core_reset", $time);
      second_core_reset_sweep(48);
    end
    if (only == "" || only == "soak") begin
      $display("TEST %0t soak", $time);
      soak(soak_steps);
    end
    increment_mode = 1;
    if (only == "" || only == "apply") begin
      $display("TEST %0t apply", $time);
      apply_test(20);
    end

    $display("FIGURE max_oow_age_cfg_cycles %0.2f (reads %0d)", real'(max_age_ps) / CFG_PS, oow_reads);
    $display("FIGURE max_refresh_cfg_cycles %0.2f", real'(max_refresh_ps) / CFG_PS);
    $display("FIGURE max_apply_to_core_ns %0.2f (%0.1f clk_core, %0.2f clk_cfg)", real'(max_apply_core_ps) / 1000.0,
             real'(max_apply_core_ps) / CORE_PS, real'(max_apply_core_ps) / CFG_PS);
    $display("FIGURE max_apply_to_pending_low_cfg_cycles %0.2f idle, %0.2f busy", real'(max_apply_pending_ps) / CFG_PS,
             real'(max_apply_busy_pending_ps) / CFG_PS);
    $display("FIGURE max_pending_after_write_or_reset_cfg_cycles %0.2f", real'(max_pending_ps) / CFG_PS);
    $display("FIGURE max_reset_end_to_valid_core_cycles %0.1f", real'(max_reset_to_valid_ps) / CORE_PS);
    $display("FIGURE core_loads %0d generations %0d", loads, set_list.size());
    $display("FIGURE held_set_margin_ps before %0d after %0d", min_held_before, min_held_after);
    $display("FIGURE snapshot_margin_ps before %0d after %0d", min_snapshot_before, min_snapshot_after);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
