// Bilinear interpolation of one map, LANES channels a slot, in bank order (see the
// corner router). With wx the weight of the odd bank column, the row stage forms the
// even row R = 64 P00 + wx (P10 - P00) and the difference D between the odd and even
// rows, the blend of the two y differences. The column stage forms 64 R + wy D,
// where wy is the weight of the odd row. Both stages are exact, so the sample is in
// units of 1/4096.
module das_interp #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          activity,

  input  logic                          in_active,
  input  logic [LANES-1:0][7:0]         pixel,
  input  logic [LANES-1:0][8:0]         step_x,
  input  logic [LANES-1:0][8:0]         step_y_even,
  input  logic [LANES-1:0][8:0]         step_y_odd,
  input  logic [LANES-1:0][6:0]         weight_x_even,
  input  logic [LANES-1:0][6:0]         weight_x_odd,
  input  logic [6:0]                    weight_y_odd,

  output logic                          row_active,
  output logic                          active,
  output logic [LANES-1:0][19:0]        sample
);

  logic                                 tag_clk;
  logic                                 row_clk;
  logic                                 column_clk;
  logic [LANES-1:0][14:0]               row_even;
  logic [LANES-1:0][14:0]               row_difference;

  // One copy of the y weight for each lane, kept apart in synthesis, so that no
  // register drives the multipliers of every lane.
  (* keep *) logic [LANES-1:0][6:0]    row_weight_y;

  das_clock_gate u_cg_tag (
    .clk         (clk),
    .enable      (activity | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      row_active <= 1'b0;
      active <= 1'b0;
    end else begin
      row_active <= in_active;
      active <= row_active;
    end
  end

  // row stage
  // The row difference is the blend of two pixel differences, so it lies within
  // 15 bits like the row itself.
  das_clock_gate u_cg_row (
    .clk         (clk),
    .enable      (in_active | rst),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_even[lane] <= (15'($signed(pixel[lane])) <<< 6) + $signed({1'b0, weight_x_odd[lane]}) * $signed(step_x[lane]);
      row_difference[lane] <= $signed({1'b0, weight_x_even[lane]}) * $signed(step_y_even[lane]) + $signed({1'b0, weight_x_odd[lane]}) * $signed(step_y_odd[lane]);
      row_weight_y[lane] <= weight_y_odd;
    end
  end

  // column stage
  das_clock_gate u_cg_column (
    .clk         (clk),
    .enable      (row_active | rst),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sample[lane] <= (20'($signed(row_even[lane])) <<< 6) + $signed({1'b0, row_weight_y[lane]}) * $signed(row_difference[lane]);
    end
  end

endmodule
