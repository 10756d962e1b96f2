// =============================================================================
// compressor_4to2.sv : four rows to sum and carry
// =============================================================================

module compressor_4to2 #(
  parameter int WIDTH = 42
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic [WIDTH-1:0] fourth,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] partial;
  logic [WIDTH-2:0] transfer;
  logic [WIDTH-1:0] transfer_in;
  logic [WIDTH-2:0] majority;

  // first full adder, its carry moves one column left
  assign partial = first ^ second ^ third;
  assign transfer = (first[WIDTH-2:0] & second[WIDTH-2:0])
                  | (first[WIDTH-2:0] & third[WIDTH-2:0])
                  | (second[WIDTH-2:0] & third[WIDTH-2:0]);
  assign transfer_in = {transfer, 1'b0};

  // second full adder
  assign sum = partial ^ fourth ^ transfer_in;
  assign majority = (partial[WIDTH-2:0] & fourth[WIDTH-2:0])
                  | (partial[WIDTH-2:0] & transfer_in[WIDTH-2:0])
                  | (fourth[WIDTH-2:0] & transfer_in[WIDTH-2:0]);
  assign carry = {majority, 1'b0};

endmodule
