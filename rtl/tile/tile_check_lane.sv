// =============================================================================
// tile_check_lane.sv : products and block sum of the check column
// =============================================================================

module tile_check_lane
  import gemm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    product_enable,
  input  logic                                    tree_enable,
  input  logic                                    half_enable,
  input  logic                                    block_enable,
  input  logic [TILE_ACT_W-1:0]                   activations,
  input  logic [BEAT_ELEMENTS-1:0][CHK_VEC_W-1:0] check,
  output logic [CHK_SUM_W-1:0]                    block_sum
);

  localparam int PRODUCT_W = CHK_VEC_W + 4;
  localparam int ROW_W = PRODUCT_W + 14;

  logic                                    product_clk;
  logic                                    tree_clk;
  logic [BEAT_ELEMENTS-1:0][PRODUCT_W-1:0] product;
  logic [BEAT_ELEMENTS-1:0][3:0]           exponent;
  logic [BEAT_ELEMENTS-1:0][PRODUCT_W-1:0] product_q;
  logic [BEAT_ELEMENTS-1:0][3:0]           exponent_q;
  logic [BEAT_ELEMENTS-1:0][CHK_SUM_W-1:0] rows;
  logic [CHK_SUM_W-1:0]                    row_sum;
  logic [CHK_SUM_W-1:0]                    row_carry;
  logic [CHK_SUM_W-1:0]                    tree_sum;
  logic [CHK_SUM_W-1:0]                    tree_carry;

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
    check_product u_product (
      .activation (activations[ELEM_W*m +: ELEM_W]),
      .check      (check[m]),
      .product    (product[m]),
      .exponent   (exponent[m])
    );
  end

  always_ff @(posedge product_clk) begin
    product_q <= product;
    exponent_q <= exponent;
  end

  // fixed-point rows, biased to unsigned
  for (genvar m = 0; m < BEAT_ELEMENTS; m++) begin : g_row
    logic [ROW_W-1:0] aligned;

    assign aligned = {{(ROW_W-PRODUCT_W){product_q[m][PRODUCT_W-1]}}, product_q[m]} << exponent_q[m];
    assign rows[m] = {{(CHK_SUM_W-ROW_W){1'b0}}, ~aligned[ROW_W-1], aligned[ROW_W-2:0]};
  end

  // carry-save tree
  carry_save_tree #(.WIDTH(CHK_SUM_W)) u_tree (
    .rows  (rows),
    .sum   (row_sum),
    .carry (row_carry)
  );

  always_ff @(posedge tree_clk) begin
    tree_sum <= row_sum;
    tree_carry <= row_carry;
  end

  // half-block and block sums
  block_accumulator #(.WIDTH(CHK_SUM_W)) u_accumulator (
    .clk          (clk),
    .scan_en      (scan_en),
    .half_enable  (half_enable),
    .block_enable (block_enable),
    .row_sum      (tree_sum),
    .row_carry    (tree_carry),
    .block_sum    (block_sum)
  );

endmodule
