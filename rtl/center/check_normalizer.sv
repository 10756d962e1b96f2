// =============================================================================
// check_normalizer.sv : check sum mantissa and window top
// =============================================================================

module check_normalizer (
  input  logic [50:0] total,
  input  logic [8:0]  align,
  output logic        sign,
  output logic [31:0] mantissa,
  output logic [9:0]  top
);

  logic [5:0]  leading;
  logic [51:0] normal;

  // Redundant sign bits are counted and shifted out of the two's complement
  // sum, so that no negation is needed. The check sum is truncated toward
  // minus infinity and never rounded.
  leading_zeros u_leading (
    .value (total ^ {51{total[50]}}),
    .count (leading)
  );

  assign normal = {total[50], total} << leading;
  assign sign = total[50];
  assign mantissa = normal[50:19];
  assign top = {1'b0, align} - 10'd225 - {4'd0, leading};

endmodule
