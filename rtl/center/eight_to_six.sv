// =============================================================================
// eight_to_six.sv : first carry-save level of an eight-way sum
// =============================================================================

module eight_to_six (
  input  logic [7:0][47:0] operands,
  output logic [5:0][50:0] rows
);

  logic [7:0][50:0] extended;

  for (genvar b = 0; b < 8; b++) begin : g_extend
    assign extended[b] = {{3{operands[b][47]}}, operands[b]};
  end

  carry_save_adder #(.WIDTH(51)) u_low (
    .first  (extended[0]),
    .second (extended[1]),
    .third  (extended[2]),
    .sum    (rows[0]),
    .carry  (rows[1])
  );

  carry_save_adder #(.WIDTH(51)) u_high (
    .first  (extended[3]),
    .second (extended[4]),
    .third  (extended[5]),
    .sum    (rows[2]),
    .carry  (rows[3])
  );

  assign rows[4] = extended[6];
  assign rows[5] = extended[7];

endmodule
