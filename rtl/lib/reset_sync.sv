// =============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2;

endmodule
