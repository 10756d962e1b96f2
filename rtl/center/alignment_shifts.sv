// =============================================================================
// alignment_shifts.sv : lane exponent and the eight shift amounts
// =============================================================================

module alignment_shifts #(
  parameter logic [8:0] FLOOR = 9'd0
) (
  input  logic [7:0][8:0] exponents,
  input  logic [1:0][8:0] halves,
  output logic [8:0]      largest,
  output logic [7:0][5:0] shifts
);

  logic [8:0]      both;
  logic [7:0][8:0] difference;

  // the halves are the largest exponents of blocks 0 to 3 and 4 to 7
  assign both = halves[0] > halves[1] ? halves[0] : halves[1];
  assign largest = both > FLOOR ? both : FLOOR;

  // shifts saturate at 63
  for (genvar b = 0; b < 8; b++) begin : g_shift
    assign difference[b] = largest - exponents[b];
    assign shifts[b] = |difference[b][8:6] ? 6'd63 : difference[b][5:0];
  end

endmodule
