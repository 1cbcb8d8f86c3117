// Fuse and accumulate. Each slot's samples of both maps are multiplied by their
// attention weights and added into one 32-bit accumulator a channel, and the first
// slot of a group reloads the accumulator whatever the window flags say. When a
// group's fourth slot is in, the sums are shifted, rounded and saturated into the
// result FIFO. The intake never overfills it, because a head starts only with four
// free beats reserved.
module das_fuse #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          activity,

  input  logic                          in_valid,
  input  logic                          in_context,
  input  logic [4:0]                    in_slot,

  input  logic [1:0][63:0]              context_weights,
  input  logic [1:0][4:0]               context_shift,
  input  logic [1:0][15:0]              context_tag,

  input  logic                          cur_row_active,
  input  logic                          cur_active,
  input  logic [LANES-1:0][19:0]        cur_sample,
  input  logic                          hist_row_active,
  input  logic                          hist_active,
  input  logic [LANES-1:0][19:0]        hist_sample,

  input  logic                          res_ready,
  output logic                          res_valid,
  output logic                          res_last,
  output logic [127:0]                  res_data,
  output logic [15:0]                   res_tag,
  output logic                          beat_taken
);

  localparam int CHUNKS = 8 / LANES;
  localparam int ENTRIES = 8;

  // Slot tags follow the slot from the address stage (5 edges after issue) to the
  // accumulator (11 edges after issue).
  logic                                 tag_clk;
  logic [11:5]                          tag_valid;
  logic [11:5]                          tag_context;
  logic [11:5][4:0]                     tag_slot;

  das_clock_gate u_cg_tag (
    .clk         (clk),
    .enable      (activity | rst),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[10:5], in_valid};
    end
    tag_context <= {tag_context[10:5], in_context};
    tag_slot <= {tag_slot[10:5], in_slot};
  end

  // weight select
  // Each lane multiplies by its own copy of the weights, kept apart in synthesis,
  // because one register would drive the multipliers of every lane. A map's copy
  // loads only for a slot that the map samples: its flag is still in the row stage of
  // that map's interpolation when the weights load, one edge ahead of the product.
  // The weights of a held slot are never used, since its product is not loaded and
  // the accumulator adds only flagged products.
  logic                                 weight_cur_clk;
  logic                                 weight_hist_clk;
  logic [63:0]                          weights;
  (* keep *) logic [LANES-1:0][7:0]    weight_cur;
  (* keep *) logic [LANES-1:0][7:0]    weight_hist;

  assign weights = tag_context[8] ? context_weights[1] : context_weights[0];

  das_clock_gate u_cg_weight_cur (
    .clk         (clk),
    .enable      (cur_row_active | rst),
    .test_enable (scan_en),
    .gated_clk   (weight_cur_clk)
  );

  always_ff @(posedge weight_cur_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      weight_cur[lane] <= weights[8 * tag_slot[8][1:0] +: 8];
    end
  end

  das_clock_gate u_cg_weight_hist (
    .clk         (clk),
    .enable      (hist_row_active | rst),
    .test_enable (scan_en),
    .gated_clk   (weight_hist_clk)
  );

  always_ff @(posedge weight_hist_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      weight_hist[lane] <= weights[8 * tag_slot[8][1:0] + 32 +: 8];
    end
  end

  // weight multiply
  logic                                 product_cur_clk;
  logic                                 product_hist_clk;
  logic [LANES-1:0][27:0]               product_cur;
  logic [LANES-1:0][27:0]               product_hist;

  das_clock_gate u_cg_product_cur (
    .clk         (clk),
    .enable      (cur_active | rst),
    .test_enable (scan_en),
    .gated_clk   (product_cur_clk)
  );

  always_ff @(posedge product_cur_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_cur[lane] <= $signed({1'b0, weight_cur[lane]}) * $signed(cur_sample[lane]);
    end
  end

  das_clock_gate u_cg_product_hist (
    .clk         (clk),
    .enable      (hist_active | rst),
    .test_enable (scan_en),
    .gated_clk   (product_hist_clk)
  );

  always_ff @(posedge product_hist_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_hist[lane] <= $signed({1'b0, weight_hist[lane]}) * $signed(hist_sample[lane]);
    end
  end

  // rounding step
  logic                                 product_clk;
  logic [4:0]                           product_shift;
  logic [31:0]                          rounding;

  assign product_shift = context_shift[tag_context[9]];

  das_clock_gate u_cg_product (
    .clk         (clk),
    .enable      (tag_valid[9] | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  // The rounding half step is loaded with the first sample of a group, so the output
  // stage only shifts. The sum of eight weighted samples stays below 2^30 in
  // magnitude and the half step is at most 2^30, so the total still fits 32 bits.
  always_ff @(posedge product_clk) begin
    rounding <= (product_shift == 5'd0) ? 32'd0 : 32'd1 << (product_shift - 5'd1);
  end

  // accumulate controls
  // A product register keeps its old value when its map was not sampled, so the use
  // flags, clocked with the tags, tell the accumulator which products to add. The
  // first-of-group flag is decoded a cycle early. All three are kept once a lane.
  (* keep *) logic [LANES-1:0]         use_cur;
  (* keep *) logic [LANES-1:0]         use_hist;
  (* keep *) logic [LANES-1:0]         group_first;

  always_ff @(posedge tag_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        use_cur[lane] <= 1'b0;
        use_hist[lane] <= 1'b0;
      end else begin
        use_cur[lane] <= cur_active;
        use_hist[lane] <= hist_active;
      end
      group_first[lane] <= tag_slot[9][1:0] == 2'd0;
    end
  end

  // accumulate
  logic                                 accumulate_clk;
  logic [LANES-1:0][31:0]               accumulator;

  das_clock_gate u_cg_accumulate (
    .clk         (clk),
    .enable      (tag_valid[10] | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      accumulator[lane] <= (group_first[lane] ? rounding : accumulator[lane]) + (use_cur[lane] ? 32'($signed(product_cur[lane])) : 32'd0) + (use_hist[lane] ? 32'($signed(product_hist[lane])) : 32'd0);
    end
  end

  // shift and saturate
  // The shift of the slot leaving the accumulator is selected a cycle early, into one
  // kept copy a lane. The head's context entry cannot change in between.
  (* keep *) logic [LANES-1:0][4:0]    output_shift;
  logic [LANES*16-1:0]                  chunk_data;

  always_ff @(posedge tag_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      output_shift[lane] <= context_shift[tag_context[10]];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    logic [31:0] shifted;
    logic        fits;

    assign shifted = $signed(accumulator[lane]) >>> output_shift[lane];
    assign fits = shifted[31:15] == {17{shifted[31]}};
    assign chunk_data[16*lane +: 16] = fits ? shifted[15:0] : (shifted[31] ? 16'h8000 : 16'h7fff);
  end

  // FIFO writes
  logic [2:0]                           write_pointer;
  logic [2:0]                           write_pointer_next;
  logic                                 chunk_now;
  logic                                 chunk_next;
  logic                                 chunk_done;
  logic                                 chunk_done_next;
  logic                                 beat_done;
  logic                                 beat_last;
  logic [ENTRIES-1:0][CHUNKS-1:0]       entry_load;
  logic [ENTRIES-1:0][CHUNKS-1:0]       entry_load_next;

  // With four lanes a beat is written in two chunks of four channels.
  assign chunk_now = (LANES == 8) ? 1'b0 : tag_slot[11][2];
  assign chunk_next = (LANES == 8) ? 1'b0 : tag_slot[10][2];
  assign chunk_done = tag_valid[11] & (tag_slot[11][1:0] == 2'd3);
  assign chunk_done_next = tag_valid[10] & (tag_slot[10][1:0] == 2'd3);
  assign beat_done = chunk_done & ((LANES == 8) | chunk_now);
  assign beat_last = (LANES == 8) ? (tag_slot[11][3:2] == 2'd3) : (tag_slot[11][4:3] == 2'd3);
  assign write_pointer_next = write_pointer + {2'd0, beat_done};

  for (genvar e = 0; e < ENTRIES; e++) begin : g_load
    for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
      assign entry_load_next[e][k] = chunk_done_next & (write_pointer_next == 3'(e)) & (chunk_next == 1'(k));
    end
  end

  always_ff @(posedge tag_clk) begin
    if (rst) begin
      entry_load <= '0;
    end else begin
      entry_load <= entry_load_next;
    end
  end

  // FIFO entries
  logic [ENTRIES-1:0][CHUNKS-1:0]       entry_clk;
  logic [ENTRIES-1:0][CHUNKS-1:0][LANES*16-1:0] entry_data;
  logic [ENTRIES-1:0][15:0]             entry_tag;
  logic [ENTRIES-1:0]                   entry_last;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar k = 0; k < CHUNKS; k++) begin : g_chunk
      das_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (entry_load[e][k] | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[e][k])
      );

      logic [LANES*16-1:0] chunk_entry;

      always_ff @(posedge entry_clk[e][k]) begin
        chunk_entry <= chunk_data;
      end

      assign entry_data[e][k] = chunk_entry;

      if (k == CHUNKS - 1) begin : g_tag
        logic [15:0] tag_entry;
        logic        last_entry;

        // The entry gates open in reset, which clears the last flag, so res_last is
        // never unknown while res_valid is 0.
        always_ff @(posedge entry_clk[e][k]) begin
          tag_entry <= context_tag[tag_context[11]];
          last_entry <= beat_last & ~rst;
        end

        assign entry_tag[e] = tag_entry;
        assign entry_last[e] = last_entry;
      end
    end
  end

  // FIFO control, not gated, because res_ready can take a beat in any cycle
  // res_ready arrives late in the cycle, so the next count and valid flag are formed
  // for both outcomes and the taken beat only selects between them.
  logic [3:0]                           count;
  logic [3:0]                           count_kept;
  logic [3:0]                           count_next;
  logic                                 res_valid_reg;
  logic                                 res_valid_next;

  assign res_valid = res_valid_reg & ~rst;
  assign beat_taken = res_valid & res_ready;
  assign count_kept = count + {3'd0, beat_done};
  assign count_next = beat_taken ? count_kept - 4'd1 : count_kept;
  assign res_valid_next = beat_taken ? (count_kept != 4'd1) : (count_kept != 4'd0);

  // The read pointer is one-hot, with one kept copy for each slice of the result
  // word, so that the output multiplexer is one AND-OR level and no select register
  // drives all 145 result bits.
  localparam int READ_COPIES = 4;
  localparam int RESULT_BITS = 145;
  localparam int SLICE_BITS = (RESULT_BITS + READ_COPIES - 1) / READ_COPIES;

  (* keep *) logic [READ_COPIES-1:0][ENTRIES-1:0] read_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      count <= 4'd0;
      res_valid_reg <= 1'b0;
      for (int copy = 0; copy < READ_COPIES; copy++) begin
        read_select[copy] <= ENTRIES'(1);
      end
    end else begin
      write_pointer <= write_pointer_next;
      count <= count_next;
      res_valid_reg <= res_valid_next;
      if (beat_taken) begin
        for (int copy = 0; copy < READ_COPIES; copy++) begin
          read_select[copy] <= {read_select[copy][ENTRIES-2:0], read_select[copy][ENTRIES-1]};
        end
      end
    end
  end

  // result port
  logic [ENTRIES-1:0][RESULT_BITS-1:0]  entry_result;
  logic [RESULT_BITS-1:0]               result;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_result
    assign entry_result[e] = {entry_last[e], entry_tag[e], entry_data[e]};
  end

  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read
    localparam int LOW = copy * SLICE_BITS;
    localparam int WIDTH = (LOW + SLICE_BITS > RESULT_BITS) ? RESULT_BITS - LOW : SLICE_BITS;

    logic [WIDTH-1:0] slice;

    always_comb begin
      slice = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        slice = slice | (entry_result[e][LOW +: WIDTH] & {WIDTH{read_select[copy][e]}});
      end
    end

    assign result[LOW +: WIDTH] = slice;
  end

  assign {res_last, res_tag, res_data} = result;

endmodule
