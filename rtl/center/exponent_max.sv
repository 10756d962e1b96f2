// =============================================================================
// exponent_max.sv : largest of several four-bit exponent fields
// =============================================================================

module exponent_max #(
  parameter int COUNT = 16
) (
  input  logic [COUNT-1:0][3:0] fields,
  output logic [3:0]            largest
);

  logic [3:0][COUNT-1:0] bits;
  logic [COUNT-1:0]      candidate3;
  logic [COUNT-1:0]      candidate2;
  logic [COUNT-1:0]      candidate1;

  for (genvar i = 0; i < COUNT; i++) begin : g_bits
    assign bits[3][i] = fields[i][3];
    assign bits[2][i] = fields[i][2];
    assign bits[1][i] = fields[i][1];
    assign bits[0][i] = fields[i][0];
  end

  // Each bit of the maximum is decided from the most significant down, and a
  // field stays a candidate while it matches every bit decided so far.
  assign largest[3] = |bits[3];
  assign candidate3 = bits[3] | {COUNT{~largest[3]}};
  assign largest[2] = |(candidate3 & bits[2]);
  assign candidate2 = candidate3 & (bits[2] | {COUNT{~largest[2]}});
  assign largest[1] = |(candidate2 & bits[1]);
  assign candidate1 = candidate2 & (bits[1] | {COUNT{~largest[1]}});
  assign largest[0] = |(candidate1 & bits[0]);

endmodule
