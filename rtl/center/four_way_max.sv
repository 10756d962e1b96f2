// =============================================================================
// four_way_max.sv : largest of four combined exponents
// =============================================================================

module four_way_max (
  input  logic [3:0][8:0] exponents,
  output logic [8:0]      largest
);

  logic [8:0] low;
  logic [8:0] high;

  assign low = exponents[0] > exponents[1] ? exponents[0] : exponents[1];
  assign high = exponents[2] > exponents[3] ? exponents[2] : exponents[3];
  assign largest = low > high ? low : high;

endmodule
