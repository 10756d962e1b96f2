// =============================================================================
// e4m3_product.sv : signed E4M3 product with split exponent
// =============================================================================

module e4m3_product (
  input  logic [7:0]  activation,
  input  logic [7:0]  weight,
  output logic [11:0] significand,
  output logic [2:0]  exponent
);

  logic [3:0] activation_significand;
  logic [3:0] weight_significand;
  logic [4:0] activation_exponent;
  logic [4:0] weight_exponent;
  logic [7:0] magnitude;
  logic       negative;
  logic [8:0] signed_product;
  logic [4:0] shift;

  // operand fields, subnormals at exponent one
  assign activation_significand = {activation[6:3] != 4'd0, activation[2:0]};
  assign weight_significand = {weight[6:3] != 4'd0, weight[2:0]};
  assign activation_exponent = (activation[6:3] == 4'd0) ? 5'd1 : {1'b0, activation[6:3]};
  assign weight_exponent = (weight[6:3] == 4'd0) ? 5'd1 : {1'b0, weight[6:3]};

  // signed significand product
  assign magnitude = activation_significand * weight_significand;
  assign negative = activation[7] ^ weight[7];
  assign signed_product = negative ? -{1'b0, magnitude} : {1'b0, magnitude};

  // The two low exponent bits are applied here, so the tree stage only
  // places the significand at a multiple of four.
  assign shift = activation_exponent + weight_exponent - 5'd2;
  assign significand = {{3{signed_product[8]}}, signed_product} << shift[1:0];
  assign exponent = shift[4:2];

endmodule
