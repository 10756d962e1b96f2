// =============================================================================
// leading_zeros.sv : leading zero count of a 51-bit magnitude
// =============================================================================

module leading_zeros (
  input  logic [50:0] value,
  output logic [5:0]  count
);

  logic [63:0]      padded;
  logic [15:0]      zero0;
  logic [15:0][1:0] count0;
  logic [7:0]       zero1;
  logic [7:0][2:0]  count1;
  logic [3:0]       zero2;
  logic [3:0][3:0]  count2;
  logic             upper_zero;
  logic [1:0][4:0]  count3;

  // a one below the value caps the count at 51 for a zero value
  assign padded = {value, 1'b1, 12'd0};

  // nibbles
  for (genvar i = 0; i < 16; i++) begin : g_nibble
    assign zero0[i] = ~|padded[4*i+3:4*i];
    assign count0[i][1] = ~padded[4*i+3] & ~padded[4*i+2];
    assign count0[i][0] = ~padded[4*i+3] & (padded[4*i+2] | ~padded[4*i+1]);
  end

  // pairs, upper half first
  for (genvar i = 0; i < 8; i++) begin : g_level1
    assign zero1[i] = zero0[2*i+1] & zero0[2*i];
    assign count1[i] = zero0[2*i+1] ? {1'b1, count0[2*i]} : {1'b0, count0[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_level2
    assign zero2[i] = zero1[2*i+1] & zero1[2*i];
    assign count2[i] = zero1[2*i+1] ? {1'b1, count1[2*i]} : {1'b0, count1[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_level3
    assign count3[i] = zero2[2*i+1] ? {1'b1, count2[2*i]} : {1'b0, count2[2*i+1]};
  end

  // the padding bit keeps the lower half from being all zero
  assign upper_zero = zero2[3] & zero2[2];
  assign count = upper_zero ? {1'b1, count3[0]} : {1'b0, count3[1]};

endmodule
