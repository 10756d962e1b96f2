// =============================================================================
// carry_save_tree.sv : sixteen rows to two, modulo 2^WIDTH
// =============================================================================

module carry_save_tree #(
  parameter int WIDTH = 42
) (
  input  logic [15:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  logic [7:0][WIDTH-1:0] level1;
  logic [3:0][WIDTH-1:0] level2;

  // sixteen to eight
  for (genvar i = 0; i < 4; i++) begin : g_level1
    compressor_4to2 #(.WIDTH(WIDTH)) u_compressor (
      .first  (rows[4*i]),
      .second (rows[4*i+1]),
      .third  (rows[4*i+2]),
      .fourth (rows[4*i+3]),
      .sum    (level1[2*i]),
      .carry  (level1[2*i+1])
    );
  end

  // eight to four
  for (genvar i = 0; i < 2; i++) begin : g_level2
    compressor_4to2 #(.WIDTH(WIDTH)) u_compressor (
      .first  (level1[4*i]),
      .second (level1[4*i+1]),
      .third  (level1[4*i+2]),
      .fourth (level1[4*i+3]),
      .sum    (level2[2*i]),
      .carry  (level2[2*i+1])
    );
  end

  // four to two
  compressor_4to2 #(.WIDTH(WIDTH)) u_level3 (
    .first  (level2[0]),
    .second (level2[1]),
    .third  (level2[2]),
    .fourth (level2[3]),
    .sum    (sum),
    .carry  (carry)
  );

endmodule
