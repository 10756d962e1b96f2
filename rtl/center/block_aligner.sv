// =============================================================================
// block_aligner.sv : block sum shifted to the lane's exponent
// =============================================================================

module block_aligner #(
  parameter int SUM_WIDTH = 42,
  parameter int GUARD     = 6
) (
  input  logic [SUM_WIDTH-1:0]       block_sum,
  input  logic [SUM_WIDTH-1:0]       flip,
  input  logic [5:0]                 shift,
  output logic [SUM_WIDTH+GUARD-1:0] aligned
);

  logic [SUM_WIDTH-1:0]              faulty;
  logic signed [SUM_WIDTH+GUARD-1:0] extended;

  // injected fault, then guard bits below the sum
  assign faulty = block_sum ^ flip;
  assign extended = (SUM_WIDTH+GUARD)'(faulty) << GUARD;

  // the shift amount saturates at 63, which clears every bit but the sign
  assign aligned = extended >>> shift;

endmodule
