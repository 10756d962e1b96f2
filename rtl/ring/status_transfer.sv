// =============================================================================
// status_transfer.sv : clk-domain status to the ring registers
// =============================================================================

module status_transfer (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        status_load,
  input  logic        sts_fault_flag,
  input  logic        sts_replay_active,
  input  logic [3:0]  sts_consecutive_misses,
  input  logic [15:0] sts_miss_count,
  input  logic [15:0] sts_replay_count,
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        status_take,
  output logic        fault_flag,
  output logic        replay_active,
  output logic [3:0]  consecutive_misses,
  output logic [15:0] miss_count,
  output logic [15:0] replay_count
);

  logic        hold_clk;
  logic [37:0] held_word;
  logic        copy_clk;

  // ---------------------------------------------------------------------------
  // clk side: holding register
  // ---------------------------------------------------------------------------
  // Loaded with each acknowledge of a configuration word, and stable until
  // the ring side has taken it and sent the next request.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_word <= {sts_replay_count, sts_miss_count, sts_consecutive_misses, sts_replay_active, sts_fault_flag};
  end

  // ---------------------------------------------------------------------------
  // Ring side: copy
  // ---------------------------------------------------------------------------
  clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (status_take | !ring_reset_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!ring_reset_n) begin
      fault_flag         <= 1'b0;
      replay_active      <= 1'b0;
      consecutive_misses <= 4'd0;
      miss_count         <= 16'd0;
      replay_count       <= 16'd0;
    end else begin
      fault_flag         <= held_word[0];
      replay_active      <= held_word[1];
      consecutive_misses <= held_word[5:2];
      miss_count         <= held_word[21:6];
      replay_count       <= held_word[37:22];
    end
  end

endmodule
