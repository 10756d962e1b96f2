// =============================================================================
// tile_column_lane.sv : products and block sum of one weight column
// =============================================================================

module tile_column_lane
  import gemm_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  product_enable,
  input  logic                  tree_enable,
  input  logic                  half_enable,
  input  logic                  block_enable,
  input  logic [TILE_ACT_W-1:0] activations,
  input  logic [TILE_ACT_W-1:0] weights,
  output logic [COL_SUM_W-1:0]  block_sum
);

  localparam int ROW_W = 37;

  logic                                    product_clk;
  logic                                    tree_clk;
  logic [BEAT_ELEMENTS-1:0][11:0]          significand;
  logic [BEAT_ELEMENTS-1:0][2:0]           exponent;
  logic [BEAT_ELEMENTS-1:0][11:0]          product_significand;
  logic [BEAT_ELEMENTS-1:0][2:0]           product_exponent;
  logic [BEAT_ELEMENTS-1:0][COL_SUM_W-1:0] rows;
  logic [COL_SUM_W-1:0]                    row_sum;
  logic [COL_SUM_W-1:0]                    row_carry;
  logic [COL_SUM_W-1:0]                    tree_sum;
  logic [COL_SUM_W-1:0]                    tree_carry;

  // clock gates
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (tree_enable),
    .test_enable (scan_en),
    .gated_clk   (tree_clk)
  );

  // multipliers
  for (genvar m = 0; m < BEAT_ELEMENTS; m++) begin : g_multiplier
    e4m3_product u_product (
      .activation  (activations[ELEM_W*m +: ELEM_W]),
      .weight      (weights[ELEM_W*m +: ELEM_W]),
      .significand (significand[m]),
      .exponent    (exponent[m])
    );
  end

  always_ff @(posedge product_clk) begin
    product_significand <= significand;
    product_exponent <= exponent;
  end

  // fixed-point rows, biased to unsigned
  for (genvar m = 0; m < BEAT_ELEMENTS; m++) begin : g_row
    logic [ROW_W-1:0] aligned;

    assign aligned = {{(ROW_W-12){product_significand[m][11]}}, product_significand[m]} << {product_exponent[m], 2'b00};
    assign rows[m] = {{(COL_SUM_W-ROW_W){1'b0}}, ~aligned[ROW_W-1], aligned[ROW_W-2:0]};
  end

  // carry-save tree
  carry_save_tree #(.WIDTH(COL_SUM_W)) u_tree (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum <= row_sum;
    tree_carry <= row_carry;
  end

  // half-block and block sums
  block_accumulator #(.WIDTH(COL_SUM_W)) u_accumulator (
    .clk          (clk),
    .scan_en      (scan_en),
    .half_enable  (half_enable),
    .block_enable (block_enable),
    .row_sum      (tree_sum),
    .row_carry    (tree_carry),
    .block_sum    (block_sum)
  );

endmodule
