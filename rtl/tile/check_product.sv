// =============================================================================
// check_product.sv : E4M3 activation times check vector entry
// =============================================================================

module check_product (
  input  logic [7:0]  activation,
  input  logic [24:0] check,
  output logic [28:0] product,
  output logic [3:0]  exponent
);

  logic [3:0]  activation_significand;
  logic        negative;
  logic [24:0] check_operand;
  logic [28:0] partial0;
  logic [28:0] partial1;
  logic [28:0] partial2;
  logic [28:0] partial3;
  logic [28:0] correction;
  logic [28:0] compressed_sum;
  logic [28:0] compressed_carry;
  logic [28:0] merged_sum;
  logic [27:0] merged_majority;
  logic [28:0] merged_carry;

  // activation fields
  assign activation_significand = {activation[6:3] != 4'd0, activation[2:0]};
  assign negative = activation[7];
  assign exponent = (activation[6:3] == 4'd0) ? 4'd0 : activation[6:3] - 4'd1;

  // A negative activation multiplies the inverted entry and adds the
  // significand once, because sig * ~c + sig equals -(sig * c).
  assign check_operand = check ^ {25{negative}};
  assign partial0 = activation_significand[0] ? {{4{check_operand[24]}}, check_operand} : 29'd0;
  assign partial1 = activation_significand[1] ? {{3{check_operand[24]}}, check_operand, 1'b0} : 29'd0;
  assign partial2 = activation_significand[2] ? {{2{check_operand[24]}}, check_operand, 2'b0} : 29'd0;
  assign partial3 = activation_significand[3] ? {check_operand[24], check_operand, 3'b0} : 29'd0;
  assign correction = negative ? {25'd0, activation_significand} : 29'd0;


  // partial products to two rows, then the correction
  compressor_4to2 #(.WIDTH(29)) u_compressor (
    .first  (partial0),
    .second (partial1),
    .third  (partial2),
    .fourth (partial3),
    .sum    (compressed_sum),
    .carry  (compressed_carry)
  );

  assign merged_sum = compressed_sum ^ compressed_carry ^ correction;
  assign merged_majority = (compressed_sum[27:0] & compressed_carry[27:0])
                         | (compressed_sum[27:0] & correction[27:0])
                         | (compressed_carry[27:0] & correction[27:0]);
  assign merged_carry = {merged_majority, 1'b0};
  assign product = merged_sum + merged_carry;

endmodule
