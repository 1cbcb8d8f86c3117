// Crossings between the register port on clk_cfg and the core on clk_core. The settings
// travel as one held set with a four-phase request and acknowledge, and the core loads its
// current-settings register on every request that rises while it is out of reset. After a
// core reset the core asks for the held set again and, until it has settings, loads only a
// request that rises at least SETTINGS_WAIT cycles after the reset ends. After a clk_cfg
// reset the reset set is sent. The out-of-window count comes back as a snapshot that
// clk_cfg requests over and over.
module das_cfg_cdc
  import das_pkg::*;
(
  // clk_cfg side
  input  logic        clk_cfg,
  input  logic        rst_cfg,
  input  settings_t   cfg_settings,
  input  logic        apply_cmd,
  input  logic        clear_cmd,
  output logic        apply_pending,
  output logic [31:0] oow_count,
  output logic        oow_count_valid,

  // clk_core side
  input  logic        clk_core,
  input  logic        rst_core,
  output settings_t   core_settings,
  output logic        core_settings_valid,
  input  logic [1:0]  oow_increment,

  input  logic        scan_en
);

  // clk_core cycles from the end of a core reset to the first cycle in which a core without
  // settings may load (see settings_load)
  localparam int SETTINGS_WAIT = 15;

  // clk_cfg side
  logic        apply_requested;
  logic        clear_requested;
  logic [3:0]  restart_hold;
  logic        settings_request;
  logic        settings_acknowledge_sync;
  logic        settings_needed_sync;
  logic        settings_missing_sync;
  logic        settings_needed;
  logic        settings_start;
  logic        held_clk;
  settings_t   held_settings;
  logic        held_clear;
  logic        snapshot_request;
  logic        snapshot_acknowledge_sync;
  logic        snapshot_load;
  logic        oow_count_clk;

  // clk_core side
  logic        settings_request_sync;
  logic        settings_acknowledge;
  logic        settings_load;
  logic        settings_missing;
  logic        settings_asking;
  logic [3:0]  settings_wait;
  logic        core_settings_clk;
  logic [1:0]  increment;
  logic        clear_count;
  logic        count_clk;
  logic [31:0] count;
  logic        snapshot_request_sync;
  logic        snapshot_acknowledge;
  logic        snapshot_capture;
  logic        snapshot_clk;
  logic [31:0] snapshot;

  // synchronizers
  das_sync u_sync_settings_request (
    .clk (clk_core),
    .d   (settings_request),
    .q   (settings_request_sync)
  );

  das_sync u_sync_settings_acknowledge (
    .clk (clk_cfg),
    .d   (settings_acknowledge),
    .q   (settings_acknowledge_sync)
  );

  das_sync u_sync_settings_needed (
    .clk (clk_cfg),
    .d   (settings_asking),
    .q   (settings_needed_sync)
  );

  das_sync u_sync_settings_missing (
    .clk (clk_cfg),
    .d   (settings_missing),
    .q   (settings_missing_sync)
  );

  das_sync u_sync_snapshot_request (
    .clk (clk_core),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  das_sync u_sync_snapshot_acknowledge (
    .clk (clk_cfg),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  // restart hold after a clk_cfg reset
  // A request dropped by the reset can still be acknowledged by the core, and that
  // acknowledge is seen here up to about 22 ns after the drop. Both handshakes wait four
  // cycles after the reset so that such a late acknowledge is never taken as the answer
  // to a new request.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      restart_hold <= '1;
    end else begin
      restart_hold <= {restart_hold[2:0], 1'b0};
    end
  end

  // requested flags
  // apply_requested resets to 1, so the reset set is sent after every clk_cfg reset.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      apply_requested <= 1'b1;
      clear_requested <= 1'b0;
    end else begin
      apply_requested <= apply_cmd || (apply_requested && !settings_start);
      clear_requested <= clear_cmd || (clear_requested && !settings_start);
    end
  end

  // core asking for the held set
  // settings_needed is the registered copy of settings_asking, which rises in the first
  // cycle after a core reset ends while the core has no settings, and it starts a transfer
  // of the held set. settings_missing is synchronized too, so that APPLY_PENDING stays 1
  // from the start of a core reset until the core has settings again.
  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      settings_needed <= 1'b0;
    end else begin
      settings_needed <= settings_needed_sync;
    end
  end

  // settings request
  assign settings_start = !settings_request && !settings_acknowledge_sync && !rst_cfg && !restart_hold[3]
                          && (apply_requested || clear_requested || settings_needed);

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      settings_request <= 1'b0;
    end else if (settings_start) begin
      settings_request <= 1'b1;
    end else if (settings_acknowledge_sync) begin
      settings_request <= 1'b0;
    end
  end

  assign apply_pending = apply_requested || clear_requested || settings_request
                         || settings_acknowledge_sync || settings_missing_sync;

  // held set
  das_clock_gate u_cg_held (
    .clk         (clk_cfg),
    .enable      (settings_start || rst_cfg),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // The held set has no reset and changes only while both request and acknowledge are
  // low, so it is steady whenever the core can load it.
  always_ff @(posedge held_clk) begin
    if (settings_start && apply_requested) begin
      held_settings <= cfg_settings;
    end
    if (settings_start) begin
      held_clear <= clear_requested;
    end
  end

  // The crossing is only safe if the held set stays put while the core may load it.
  held_steady: assert property (@(posedge clk_cfg) (settings_request || settings_acknowledge_sync) |=> $stable({held_settings, held_clear}));

  // core acknowledge and load
  // The acknowledge follows the request in reset too, so a request that is already up
  // when a core reset ends is answered without a load. While its settings are missing the
  // core loads only a request whose synchronized copy rises SETTINGS_WAIT cycles or more
  // after its reset ended (settings_wait at 0). At the functional clocks that is at least
  // 17.9 ns after the last fall of rst_core_n (the reset ends 4 cycles after it at the
  // earliest). A transfer that starts no later than the clk_cfg edge at which a
  // configuration reset starts, with rst_cfg_n fallen within 8 ns of rst_core_n, starts
  // within 12 ns of that fall, and its synchronized request rises within 4 clk_core cycles
  // (3.77 ns) of its start. So the core never takes a set from before such a configuration
  // reset, whatever resets came before. A request passed over is still acknowledged, and
  // settings_needed starts another transfer. That one begins after clk_cfg has registered
  // settings_asking, which rises only after the reset ends, so its synchronized request
  // rises no sooner than cycle SETTINGS_WAIT after the reset and is loaded.
  always_ff @(posedge clk_core) begin
    settings_acknowledge <= settings_request_sync;
  end

  assign settings_load = settings_request_sync && !settings_acknowledge && !rst_core
                         && (!settings_missing || settings_wait == '0);

  // current settings
  das_clock_gate u_cg_core_settings (
    .clk         (clk_core),
    .enable      (settings_load || rst_core),
    .test_enable (scan_en),
    .gated_clk   (core_settings_clk)
  );

  // the gate opens only for a load or a reset, so no hold path
  always_ff @(posedge core_settings_clk) begin
    if (rst_core) begin
      core_settings <= SETTINGS_RESET;
    end else begin
      core_settings <= held_settings;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settings_missing <= 1'b1;
    end else if (settings_load) begin
      settings_missing <= 1'b0;
    end
  end

  // settings_asking is 0 in reset, so clk_cfg registers a need only from the reset's end.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settings_asking <= 1'b0;
    end else begin
      settings_asking <= settings_missing;
    end
  end

  // cycles left after a core reset before a core without settings may load
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      settings_wait <= 4'(SETTINGS_WAIT);
    end else if (settings_wait != '0) begin
      settings_wait <= settings_wait - 4'd1;
    end
  end

  assign core_settings_valid = !settings_missing;

  // out-of-window count
  // The increment is registered first so that the count's gate enable starts at flops.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      increment <= '0;
    end else begin
      increment <= oow_increment;
    end
  end

  assign clear_count = settings_load && held_clear;

  das_clock_gate u_cg_count (
    .clk         (clk_core),
    .enable      ((|increment) || clear_count || rst_core),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst_core) begin
      count <= '0;
    end else if (clear_count) begin
      count <= 32'(increment);
    end else begin
      count <= count + 32'(increment);
    end
  end

  // count snapshot, core side
  // Here clk_cfg asks and the core answers, so the request that a reset can cut short
  // belongs to the side that loads the word. The core side has no reset and never drops
  // its half, so the snapshot stays steady until clk_cfg has taken it.
  always_ff @(posedge clk_core) begin
    snapshot_acknowledge <= snapshot_request_sync;
  end

  assign snapshot_capture = snapshot_request_sync && !snapshot_acknowledge;

  das_clock_gate u_cg_snapshot (
    .clk         (clk_core),
    .enable      (snapshot_capture || rst_core),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (snapshot_capture) begin
      snapshot <= count;
    end
  end

  snapshot_steady: assert property (@(posedge clk_core) snapshot_acknowledge |=> $stable(snapshot));

  // count snapshot, clk_cfg side
  assign snapshot_load = snapshot_request && snapshot_acknowledge_sync && !rst_cfg;

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_load) begin
      snapshot_request <= 1'b0;
    end else if (!snapshot_acknowledge_sync && !restart_hold[3]) begin
      snapshot_request <= 1'b1;
    end
  end

  das_clock_gate u_cg_oow_count (
    .clk         (clk_cfg),
    .enable      (snapshot_load || rst_cfg),
    .test_enable (scan_en),
    .gated_clk   (oow_count_clk)
  );

  always_ff @(posedge oow_count_clk) begin
    if (snapshot_load) begin
      oow_count <= snapshot;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst_cfg) begin
      oow_count_valid <= 1'b0;
    end else if (snapshot_load) begin
      oow_count_valid <= 1'b1;
    end
  end

endmodule
