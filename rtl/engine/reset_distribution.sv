// =============================================================================
// reset_distribution.sv : main reset synchronizer and distribution register
// =============================================================================

module reset_distribution (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync,
  output logic rst
);

  reset_sync u_sync (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  // distribution register
  always_ff @(posedge clk) begin
    rst <= ~rst_n_sync;
  end

endmodule
