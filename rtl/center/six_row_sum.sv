// =============================================================================
// six_row_sum.sv : six carry-save rows added to one sum
// =============================================================================

module six_row_sum (
  input  logic [5:0][50:0] rows,
  output logic [50:0]      total
);

  logic [3:0][50:0] level1;
  logic [1:0][50:0] level2;
  logic [1:0][50:0] level3;

  // six rows to four
  carry_save_adder #(.WIDTH(51)) u_level1a (
    .first  (rows[0]),
    .second (rows[1]),
    .third  (rows[2]),
    .sum    (level1[0]),
    .carry  (level1[1])
  );

  carry_save_adder #(.WIDTH(51)) u_level1b (
    .first  (rows[3]),
    .second (rows[4]),
    .third  (rows[5]),
    .sum    (level1[2]),
    .carry  (level1[3])
  );

  // four rows to three, then two
  carry_save_adder #(.WIDTH(51)) u_level2 (
    .first  (level1[0]),
    .second (level1[1]),
    .third  (level1[2]),
    .sum    (level2[0]),
    .carry  (level2[1])
  );

  carry_save_adder #(.WIDTH(51)) u_level3 (
    .first  (level2[0]),
    .second (level2[1]),
    .third  (level1[3]),
    .sum    (level3[0]),
    .carry  (level3[1])
  );

  assign total = level3[0] + level3[1];

endmodule
