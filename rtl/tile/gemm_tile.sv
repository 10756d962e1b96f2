// =============================================================================
// gemm_tile.sv : one K block of the engine, hardened
// =============================================================================

module gemm_tile
  import gemm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  act_valid,
  input  logic                  act_phase,
  input  logic [TILE_ACT_W-1:0] act_data,
  input  logic                  wgt_valid,
  input  logic                  wgt_scale,
  input  logic [1:0]            wgt_column,
  input  logic [WGT_W-1:0]      wgt_data,
  output logic                  sum_valid,
  output logic                  sum_phase,
  output logic [SUM_W-1:0]      sum_data,
  output logic [2:0]            sum_nan,
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic                                         act_valid_q;
  logic                                         act_phase_q;
  logic [TILE_ACT_W-1:0]                        act_data_q;
  logic                                         wgt_valid_q;
  logic                                         wgt_scale_q;
  logic [1:0]                                   wgt_column_q;
  logic [WGT_W-1:0]                             wgt_data_q;
  logic                                         scale_beat;
  logic [COLUMNS-1:0]                           column_beat;
  logic [COLUMNS-1:0][WGT_W-1:0]                weights;
  logic [COLUMNS-1:0][4:0]                      shifts;
  logic [COLUMNS-1:0]                           column_nan;
  logic [BLOCK-1:0][CHK_VEC_W-1:0]              check;
  logic                                         check_write;
  logic                                         store_write;
  logic [COLUMNS-1:0][TILE_ACT_W-1:0]           beat_weights;
  logic [BEAT_ELEMENTS-1:0][CHK_VEC_W-1:0]      beat_check;
  logic [BEAT_ELEMENTS-1:0]                     element_nan;
  logic                                         product_valid;
  logic                                         product_phase;
  logic                                         product_nan;
  logic                                         tree_valid;
  logic                                         tree_phase;
  logic                                         tree_nan;
  logic                                         half_enable;
  logic                                         block_enable;
  logic                                         half_nan;
  logic                                         block_valid;
  logic                                         block_nan;
  logic [3:0][COL_SUM_W-1:0]                    column_sum;
  logic [3:0]                                   column_flag;
  logic [CHK_SUM_W-1:0]                         check_sum;
  logic                                         check_flag;
  logic                                         second_beat;
  logic                                         output_clk;

  // input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      act_valid_q <= 1'b0;
      wgt_valid_q <= 1'b0;
    end else begin
      act_valid_q <= act_valid;
      wgt_valid_q <= wgt_valid;
    end
  end

  always_ff @(posedge clk) begin
    act_phase_q <= act_phase;
    act_data_q <= act_data;
    wgt_scale_q <= wgt_scale;
    wgt_column_q <= wgt_column;
    wgt_data_q <= wgt_data;
  end

  // weight load
  assign scale_beat = wgt_valid_q & wgt_scale_q;
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column_beat
    assign column_beat[j] = wgt_valid_q & ~wgt_scale_q & (wgt_column_q == 2'(j));
  end

  tile_weight_store u_weight_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scale_beat  (scale_beat),
    .column_beat (column_beat),
    .load_data   (wgt_data_q),
    .weights     (weights),
    .shifts      (shifts),
    .column_nan  (column_nan)
  );

  tile_check_builder u_check_builder (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scale_beat  (scale_beat),
    .column_beat (|column_beat),
    .column      (wgt_column_q),
    .weights     (weights),
    .shifts      (shifts),
    .check_write (check_write),
    .check       (check)
  );

  // operand halves of the next beat
  assign store_write = (|column_beat) | check_write;

  tile_beat_select u_beat_select (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .act_valid    (act_valid),
    .act_phase    (act_phase),
    .beat_taken   (act_valid_q),
    .panel_start  (scale_beat),
    .store_write  (store_write),
    .weights      (weights),
    .check        (check),
    .beat_weights (beat_weights),
    .beat_check   (beat_check)
  );

  // beat control and activation NaN
  for (genvar i = 0; i < BEAT_ELEMENTS; i++) begin : g_element_nan
    assign element_nan[i] = act_data_q[ELEM_W*i +: ELEM_W-1] == 7'h7F;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      tree_valid <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      product_valid <= act_valid_q;
      tree_valid <= product_valid;
      block_valid <= block_enable;
    end
  end

  always_ff @(posedge clk) begin
    product_phase <= act_phase_q;
    product_nan <= |element_nan;
    tree_phase <= product_phase;
    tree_nan <= product_nan;
  end

  assign half_enable = tree_valid & ~tree_phase;
  assign block_enable = tree_valid & tree_phase;

  always_ff @(posedge clk) begin
    if (half_enable) begin
      half_nan <= tree_nan;
    end
    if (block_enable) begin
      block_nan <= tree_nan | half_nan;
    end
  end

  // weight columns
  for (genvar j = 0; j < 4; j++) begin : g_lane
    if (j < COLUMNS) begin : g_used
      tile_column_lane u_lane (
        .clk            (clk),
        .scan_en        (scan_en),
        .product_enable (act_valid_q),
        .tree_enable    (product_valid),
        .half_enable    (half_enable),
        .block_enable   (block_enable),
        .activations    (act_data_q),
        .weights        (beat_weights[j]),
        .block_sum      (column_sum[j])
      );

      assign column_flag[j] = block_nan | column_nan[j];
    end else begin : g_unused
      assign column_sum[j] = '0;
      assign column_flag[j] = 1'b0;
    end
  end

  // check column
  tile_check_lane u_check_lane (
    .clk            (clk),
    .scan_en        (scan_en),
    .product_enable (act_valid_q),
    .tree_enable    (product_valid),
    .half_enable    (half_enable),
    .block_enable   (block_enable),
    .activations    (act_data_q),
    .check          (beat_check),
    .block_sum      (check_sum)
  );

  assign check_flag = block_nan | (|column_nan);

  // output register, columns 0, 1 and check, then columns 2 and 3
  assign second_beat = sum_valid & ~sum_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_phase <= 1'b0;
    end else begin
      sum_valid <= block_valid | second_beat;
      sum_phase <= ~block_valid & second_beat;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (block_valid | second_beat),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (block_valid) begin
      sum_data <= {check_sum, column_sum[1], column_sum[0]};
      sum_nan <= {check_flag, column_flag[1], column_flag[0]};
    end else begin
      sum_data <= {{CHK_SUM_W{1'b0}}, column_sum[3], column_sum[2]};
      sum_nan <= {1'b0, column_flag[3], column_flag[2]};
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
