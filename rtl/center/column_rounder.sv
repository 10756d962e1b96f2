// =============================================================================
// column_rounder.sv : normalization and FP32 rounding of one lane
// =============================================================================

module column_rounder (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        normalize,
  input  logic [50:0] total,
  input  logic [8:0]  limit,
  input  logic [9:0]  top_base,
  input  logic        nan,
  output logic [9:0]  top,
  output logic [31:0] result,
  output logic        carry
);

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;
  localparam logic [31:0] INFINITY  = 32'h7F80_0000;

  logic        normalize_clk;
  logic [50:0] stop;
  logic [5:0]  shift;
  logic [51:0] normal_next;
  logic [8:0]  field_next;
  logic [51:0] normal;
  logic [8:0]  field;
  logic        invalid;
  logic        negative;
  logic        low_zero;
  logic        guard;
  logic        sticky;
  logic        least;
  logic        increment;
  logic [24:0] upper;
  logic [24:0] rounded;
  logic [31:0] encoded;
  logic        overflow;

  clock_gate u_normalize_gate (
    .clk         (clk),
    .enable      (normalize),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  // normalize
  // The limit is the lane exponent less the floor. A one placed at bit
  // 50 - limit stops the count there, so a result below 2^-126 keeps the
  // floor's exponent and its subnormal significand.
  assign stop = |limit[8:6] ? 51'd0 : {1'b1, 50'd0} >> limit[5:0];

  leading_zeros u_leading (
    .value ((total ^ {51{total[50]}}) | stop),
    .count (shift)
  );

  // The sign bits of the two's complement sum are shifted out, which leaves
  // a negative power of two at -2^51.
  assign normal_next = {total[50], total} << shift;
  assign field_next = total == 51'd0 ? 9'd0 : limit - {3'd0, shift};
  assign top = top_base - {4'd0, shift};

  always_ff @(posedge normalize_clk) begin
    normal <= normal_next;
    field <= field_next;
    invalid <= nan;
  end

  // Round to nearest even on the magnitude. For a negative sum the magnitude
  // is the inverse plus one, and that one reaches the significand only when
  // every lower bit is zero, in which case no rounding increment is due.
  assign negative = normal[51];
  assign low_zero = normal[25:0] == 26'd0;
  assign sticky = ~low_zero;
  assign guard = normal[26] ^ (negative & sticky);
  assign upper = negative ? ~normal[51:27] : normal[51:27];
  assign least = upper[0];
  assign increment = (negative & ~normal[26] & low_zero) | (guard & (sticky | least));
  assign rounded = upper + {24'd0, increment};

  // a significand carry raises the exponent field
  assign encoded = {field, 23'd0} + {7'd0, rounded};
  assign overflow = encoded >= INFINITY;
  assign carry = rounded[24];

  always_comb begin
    if (invalid) begin
      result = QUIET_NAN;
    end else if (overflow) begin
      result = {negative, INFINITY[30:0]};
    end else begin
      result = {negative, encoded[30:0]};
    end
  end

endmodule
