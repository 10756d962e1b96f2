// =============================================================================
// block_accumulator.sv : half-block and block sums of one column
// =============================================================================

module block_accumulator #(
  parameter int WIDTH = 42
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             half_enable,
  input  logic             block_enable,
  input  logic [WIDTH-1:0] row_sum,
  input  logic [WIDTH-1:0] row_carry,
  output logic [WIDTH-1:0] block_sum
);

  localparam int LOW = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;

  logic             half_clk;
  logic             block_clk;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] half_carry;
  logic [WIDTH-1:0] merged_sum;
  logic [WIDTH-1:0] merged_carry;
  logic [LOW:0]     low_total;
  logic [LOW-1:0]   block_low;
  logic             block_low_carry;
  logic [HIGH-1:0]  block_high_sum;
  logic [HIGH-1:0]  block_high_carry;
  logic [HIGH:0]    high_total;

  // clock gates
  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_enable),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  // first beat, held in carry-save form
  always_ff @(posedge half_clk) begin
    half_sum <= row_sum;
    half_carry <= row_carry;
  end

  // second beat, merged with the first and added in two halves
  compressor_4to2 #(.WIDTH(WIDTH)) u_merge (
    .first  (row_sum),
    .second (row_carry),
    .third  (half_sum),
    .fourth (half_carry),
    .sum    (merged_sum),
    .carry  (merged_carry)
  );

  assign low_total = {1'b0, merged_sum[LOW-1:0]} + {1'b0, merged_carry[LOW-1:0]};

  always_ff @(posedge block_clk) begin
    block_low <= low_total[LOW-1:0];
    block_low_carry <= low_total[LOW];
    block_high_sum <= merged_sum[WIDTH-1:LOW];
    block_high_carry <= merged_carry[WIDTH-1:LOW];
  end

  // The high half is added in the output stage, which has no other logic.
  // The low carry enters through the appended bit.
  assign high_total = {block_high_sum, 1'b1} + {block_high_carry, block_low_carry};

  // Every row of the tree carries a bias of half its range, and the 32 rows
  // of a block together carry exactly 2^(WIDTH-1), which is removed by
  // inverting the top bit.
  assign block_sum = {~high_total[HIGH], high_total[HIGH-1:1], block_low};

endmodule
