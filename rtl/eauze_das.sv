// Eauze-DAS temporal deformable attention sampler

// Lanes of the sampling datapath: four in releases 1.0 and 1.1. The eight-lane derivative defines
// EAUZE_DAS_LANES as 8 for every tool, since its bench instantiates the block without overrides.
`ifndef EAUZE_DAS_LANES
`define EAUZE_DAS_LANES 4
`endif

module eauze_das
  import das_pkg::*;
#(
  parameter int LANES = `EAUZE_DAS_LANES
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  input  logic         desc_valid,
  input  logic [367:0] desc_data,
  output logic         desc_ready,

  input  logic         fill_valid,
  input  logic [10:0]  fill_addr,
  input  logic [63:0]  fill_data,
  output logic         fill_ready,

  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  output logic [15:0]  res_tag,
  input  logic         res_ready,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the flow, which drives scan_out from the chain ends.
  assign scan_out = 16'd0;

  // resets
  logic rst_core;
  logic rst_cfg;

  das_reset_sync u_rst_core_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst       (rst_core)
  );

  das_reset_sync u_rst_cfg_sync (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .rst       (rst_cfg)
  );

  // register port and settings crossing
  settings_t   cfg_settings;
  settings_t   core_settings;
  logic        core_settings_valid;
  logic        apply_cmd;
  logic        clear_cmd;
  logic        apply_pending;
  logic [31:0] oow_count;
  logic        oow_count_valid;
  logic [1:0]  oow_increment;

  das_regs u_regs (
    .clk             (clk_cfg),
    .rst             (rst_cfg),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .settings        (cfg_settings),
    .apply_cmd       (apply_cmd),
    .clear_cmd       (clear_cmd),
    .apply_pending   (apply_pending),
    .oow_count       (oow_count),
    .oow_count_valid (oow_count_valid)
  );

  das_cfg_cdc u_cfg_cdc (
    .clk_cfg             (clk_cfg),
    .rst_cfg             (rst_cfg),
    .cfg_settings        (cfg_settings),
    .apply_cmd           (apply_cmd),
    .clear_cmd           (clear_cmd),
    .apply_pending       (apply_pending),
    .oow_count           (oow_count),
    .oow_count_valid     (oow_count_valid),
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .core_settings       (core_settings),
    .core_settings_valid (core_settings_valid),
    .oow_increment       (oow_increment),
    .scan_en             (scan_en)
  );

  // intake and sequencer
  settings_t [1:0]  context_settings;
  logic [1:0][63:0] context_weights;
  logic [1:0][15:0] context_tag;
  logic             fill_ready_reg;
  logic             activity;
  logic             points_in_flight;
  logic             beat_taken;
  logic             point_valid;
  logic             point_context;
  logic [4:0]       point_slot;
  logic             point_first;
  logic             point_hist_first;
  logic [15:0]      point_cosine;
  logic [15:0]      point_sine;
  logic [15:0]      point_cur_x;
  logic [15:0]      point_cur_y;
  logic             point_cur_out_of_range;
  logic             point_cur_use;
  logic [15:0]      point_hist_x;
  logic [15:0]      point_hist_y;
  logic             point_hist_out_of_range;
  logic             point_hist_use;

  das_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .desc_valid          (desc_valid),
    .desc_data           (desc_data),
    .desc_ready          (desc_ready),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_ready_reg      (fill_ready_reg),
    .core_settings       (core_settings),
    .core_settings_valid (core_settings_valid),
    .points_in_flight    (points_in_flight),
    .beat_taken          (beat_taken),
    .context_settings    (context_settings),
    .context_weights     (context_weights),
    .context_tag         (context_tag),
    .activity            (activity),
    .point_valid         (point_valid),
    .point_context           (point_context),
    .point_slot          (point_slot),
    .point_first         (point_first),
    .point_hist_first    (point_hist_first),
    .point_cosine        (point_cosine),
    .point_sine          (point_sine),
    .cur_x               (point_cur_x),
    .cur_y               (point_cur_y),
    .cur_out_of_range    (point_cur_out_of_range),
    .cur_use             (point_cur_use),
    .hist_x              (point_hist_x),
    .hist_y              (point_hist_y),
    .hist_out_of_range   (point_hist_out_of_range),
    .hist_use            (point_hist_use)
  );

  // head settings by context entry
  logic [1:0][15:0] context_translation_x;
  logic [1:0][15:0] context_translation_y;
  logic [1:0][9:0]  context_origin_cur_x;
  logic [1:0][9:0]  context_origin_cur_y;
  logic [1:0][9:0]  context_origin_hist_x;
  logic [1:0][9:0]  context_origin_hist_y;
  logic [1:0]       context_hist_en;
  logic [1:0][4:0]  context_shift;

  for (genvar i = 0; i < 2; i++) begin : g_context
    assign context_translation_x[i] = context_settings[i].trans_x;
    assign context_translation_y[i] = context_settings[i].trans_y;
    assign context_origin_cur_x[i] = context_settings[i].origin_cur_x;
    assign context_origin_cur_y[i] = context_settings[i].origin_cur_y;
    assign context_origin_hist_x[i] = context_settings[i].origin_hist_x;
    assign context_origin_hist_y[i] = context_settings[i].origin_hist_y;
    assign context_hist_en[i] = context_settings[i].hist_en;
    assign context_shift[i] = context_settings[i].shift;
  end

  // warp and point table
  logic        warp_valid;
  logic        warp_context;
  logic [4:0]  warp_slot;
  logic [15:0] warp_cur_x;
  logic [15:0] warp_cur_y;
  logic        warp_cur_out_of_range;
  logic        warp_cur_use;
  logic [15:0] warp_hist_x;
  logic [15:0] warp_hist_y;
  logic        warp_hist_out_of_range;
  logic        warp_hist_use;

  das_warp u_warp (
    .clk                   (clk_core),
    .rst                   (rst_core),
    .scan_en               (scan_en),
    .activity              (activity),
    .point_valid           (point_valid),
    .point_context             (point_context),
    .point_slot            (point_slot),
    .point_first           (point_first),
    .point_hist_first      (point_hist_first),
    .cur_x                 (point_cur_x),
    .cur_y                 (point_cur_y),
    .cur_out_of_range      (point_cur_out_of_range),
    .cur_use               (point_cur_use),
    .hist_x                (point_hist_x),
    .hist_y                (point_hist_y),
    .hist_out_of_range     (point_hist_out_of_range),
    .hist_use              (point_hist_use),
    .point_cosine          (point_cosine),
    .point_sine            (point_sine),
    .translation_x               (context_translation_x),
    .translation_y               (context_translation_y),
    .out_valid             (warp_valid),
    .out_context               (warp_context),
    .out_slot              (warp_slot),
    .out_cur_x             (warp_cur_x),
    .out_cur_y             (warp_cur_y),
    .out_cur_out_of_range  (warp_cur_out_of_range),
    .out_cur_use           (warp_cur_use),
    .out_hist_x            (warp_hist_x),
    .out_hist_y            (warp_hist_y),
    .out_hist_out_of_range (warp_hist_out_of_range),
    .out_hist_use          (warp_hist_use),
    .points_in_flight      (points_in_flight)
  );

  // address generators
  logic [3:0]      cur_bank_read;
  logic [3:0][7:0] cur_bank_address;
  logic            cur_address_active;
  logic            cur_outside;
  logic [5:0]      cur_address_fraction_x;
  logic [5:0]      cur_address_fraction_y;
  logic            cur_parity_x;
  logic            cur_parity_y;
  logic [1:0]      cur_column_inside;
  logic [1:0]      cur_row_inside;
  logic            cur_half;
  logic [3:0]      hist_bank_read;
  logic [3:0][7:0] hist_bank_address;
  logic            hist_address_active;
  logic            hist_outside;
  logic [5:0]      hist_address_fraction_x;
  logic [5:0]      hist_address_fraction_y;
  logic            hist_parity_x;
  logic            hist_parity_y;
  logic [1:0]      hist_column_inside;
  logic [1:0]      hist_row_inside;
  logic            hist_half;

  das_addrgen #(
    .LANES (LANES)
  ) u_addrgen_cur (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .activity        (activity),
    .in_valid        (warp_valid),
    .in_context          (warp_context),
    .in_slot         (warp_slot),
    .in_x            (warp_cur_x),
    .in_y            (warp_cur_y),
    .in_out_of_range (warp_cur_out_of_range),
    .in_use          (warp_cur_use),
    .origin_x        (context_origin_cur_x),
    .origin_y        (context_origin_cur_y),
    .map_enable      (2'b11),
    .bank_read       (cur_bank_read),
    .bank_address    (cur_bank_address),
    .active          (cur_address_active),
    .outside         (cur_outside),
    .fraction_x          (cur_address_fraction_x),
    .fraction_y          (cur_address_fraction_y),
    .parity_x        (cur_parity_x),
    .parity_y        (cur_parity_y),
    .column_inside   (cur_column_inside),
    .row_inside      (cur_row_inside),
    .half            (cur_half)
  );

  das_addrgen #(
    .LANES (LANES)
  ) u_addrgen_hist (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .activity        (activity),
    .in_valid        (warp_valid),
    .in_context          (warp_context),
    .in_slot         (warp_slot),
    .in_x            (warp_hist_x),
    .in_y            (warp_hist_y),
    .in_out_of_range (warp_hist_out_of_range),
    .in_use          (warp_hist_use),
    .origin_x        (context_origin_hist_x),
    .origin_y        (context_origin_hist_y),
    .map_enable      (context_hist_en),
    .bank_read       (hist_bank_read),
    .bank_address    (hist_bank_address),
    .active          (hist_address_active),
    .outside         (hist_outside),
    .fraction_x          (hist_address_fraction_x),
    .fraction_y          (hist_address_fraction_y),
    .parity_x        (hist_parity_x),
    .parity_y        (hist_parity_y),
    .column_inside   (hist_column_inside),
    .row_inside      (hist_row_inside),
    .half            (hist_half)
  );

  assign oow_increment = {1'b0, cur_outside} + {1'b0, hist_outside};

  // window fill
  logic [1:0]  write_valid;
  logic [1:0]  write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  das_fill u_fill (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_ready_reg (fill_ready_reg),
    .fill_addr      (fill_addr),
    .fill_data      (fill_data),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  // map windows
  logic [3:0][63:0] cur_read_data;
  logic [3:0][63:0] hist_read_data;

  das_window u_win_cur (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .sample_load    (warp_valid),
    .sample_read    (cur_bank_read),
    .sample_address (cur_bank_address),
    .write_valid    (write_valid[0]),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (cur_read_data)
  );

  das_window u_win_hist (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .sample_load    (warp_valid),
    .sample_read    (hist_bank_read),
    .sample_address (hist_bank_address),
    .write_valid    (write_valid[1]),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_data      (hist_read_data)
  );

  // corner routers
  logic                          cur_router_active;
  logic [LANES-1:0][7:0]         cur_pixel;
  logic [LANES-1:0][8:0]         cur_step_x;
  logic [LANES-1:0][8:0]         cur_step_y_even;
  logic [LANES-1:0][8:0]         cur_step_y_odd;
  logic [LANES-1:0][6:0]         cur_weight_x_even;
  logic [LANES-1:0][6:0]         cur_weight_x_odd;
  logic [6:0]                    cur_weight_y_odd;
  logic                          hist_router_active;
  logic [LANES-1:0][7:0]         hist_pixel;
  logic [LANES-1:0][8:0]         hist_step_x;
  logic [LANES-1:0][8:0]         hist_step_y_even;
  logic [LANES-1:0][8:0]         hist_step_y_odd;
  logic [LANES-1:0][6:0]         hist_weight_x_even;
  logic [LANES-1:0][6:0]         hist_weight_x_odd;
  logic [6:0]                    hist_weight_y_odd;

  das_corner_router #(
    .LANES (LANES)
  ) u_router_cur (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .activity         (activity),
    .in_active        (cur_address_active),
    .in_fraction_x        (cur_address_fraction_x),
    .in_fraction_y        (cur_address_fraction_y),
    .in_parity_x      (cur_parity_x),
    .in_parity_y      (cur_parity_y),
    .in_column_inside (cur_column_inside),
    .in_row_inside    (cur_row_inside),
    .in_half          (cur_half),
    .read_data        (cur_read_data),
    .active           (cur_router_active),
    .pixel            (cur_pixel),
    .step_x           (cur_step_x),
    .step_y_even      (cur_step_y_even),
    .step_y_odd       (cur_step_y_odd),
    .weight_x_even    (cur_weight_x_even),
    .weight_x_odd     (cur_weight_x_odd),
    .weight_y_odd     (cur_weight_y_odd)
  );

  das_corner_router #(
    .LANES (LANES)
  ) u_router_hist (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .activity         (activity),
    .in_active        (hist_address_active),
    .in_fraction_x        (hist_address_fraction_x),
    .in_fraction_y        (hist_address_fraction_y),
    .in_parity_x      (hist_parity_x),
    .in_parity_y      (hist_parity_y),
    .in_column_inside (hist_column_inside),
    .in_row_inside    (hist_row_inside),
    .in_half          (hist_half),
    .read_data        (hist_read_data),
    .active           (hist_router_active),
    .pixel            (hist_pixel),
    .step_x           (hist_step_x),
    .step_y_even      (hist_step_y_even),
    .step_y_odd       (hist_step_y_odd),
    .weight_x_even    (hist_weight_x_even),
    .weight_x_odd     (hist_weight_x_odd),
    .weight_y_odd     (hist_weight_y_odd)
  );

  // interpolation
  logic                          cur_row_active;
  logic                          cur_sample_active;
  logic [LANES-1:0][19:0]        cur_sample;
  logic                          hist_row_active;
  logic                          hist_sample_active;
  logic [LANES-1:0][19:0]        hist_sample;

  das_interp #(
    .LANES (LANES)
  ) u_interp_cur (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .activity      (activity),
    .in_active     (cur_router_active),
    .pixel         (cur_pixel),
    .step_x        (cur_step_x),
    .step_y_even   (cur_step_y_even),
    .step_y_odd    (cur_step_y_odd),
    .weight_x_even (cur_weight_x_even),
    .weight_x_odd  (cur_weight_x_odd),
    .weight_y_odd  (cur_weight_y_odd),
    .row_active    (cur_row_active),
    .active        (cur_sample_active),
    .sample        (cur_sample)
  );

  das_interp #(
    .LANES (LANES)
  ) u_interp_hist (
    .clk           (clk_core),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .activity      (activity),
    .in_active     (hist_router_active),
    .pixel         (hist_pixel),
    .step_x        (hist_step_x),
    .step_y_even   (hist_step_y_even),
    .step_y_odd    (hist_step_y_odd),
    .weight_x_even (hist_weight_x_even),
    .weight_x_odd  (hist_weight_x_odd),
    .weight_y_odd  (hist_weight_y_odd),
    .row_active    (hist_row_active),
    .active        (hist_sample_active),
    .sample        (hist_sample)
  );

  // fuse, accumulate and result FIFO
  das_fuse #(
    .LANES (LANES)
  ) u_fuse (
    .clk             (clk_core),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .activity        (activity),
    .in_valid        (warp_valid),
    .in_context          (warp_context),
    .in_slot         (warp_slot),
    .context_weights (context_weights),
    .context_shift   (context_shift),
    .context_tag     (context_tag),
    .cur_row_active  (cur_row_active),
    .cur_active      (cur_sample_active),
    .cur_sample      (cur_sample),
    .hist_row_active (hist_row_active),
    .hist_active     (hist_sample_active),
    .hist_sample     (hist_sample),
    .res_ready       (res_ready),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .res_tag         (res_tag),
    .beat_taken      (beat_taken)
  );

endmodule
