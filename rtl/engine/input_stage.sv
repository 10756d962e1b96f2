// =============================================================================
// input_stage.sv : activation input register and row flow control
// =============================================================================

module input_stage
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_n_sync,
  input  logic             scan_en,

  // activation port
  input  logic             act_valid,
  input  logic [ACT_W-1:0] act_data,
  output logic             act_ready,

  // permission for the next row
  input  logic             rows_enabled,
  input  logic             cfg_valid,
  input  logic             start_allowed,
  input  logic             credit_after_pop,

  // buffer slot of the next row
  input  logic             alloc_half,
  input  logic [5:0]       alloc_slot,

  // row events
  output logic             row_start,
  output logic             row_started,
  output logic             mid_row,

  // input register
  output logic             captured,
  output logic             captured_beat,
  output logic             captured_half,
  output logic [5:0]       captured_slot,
  output logic [ACT_W-1:0] captured_data
);

  logic ready_q;
  logic accept;
  logic mid_row_next;
  logic input_clk;

  assign act_ready = ready_q & rst_n_sync;
  assign accept = act_valid & act_ready;
  assign row_start = accept & ~mid_row;
  assign row_started = captured & ~captured_beat;
  assign mid_row_next = mid_row ^ accept;

  // ---------------------------------------------------------------------------
  // Beat count and ready
  // ---------------------------------------------------------------------------
  // Once beat 0 is in, ready stays high for beat 1 whatever else is pending.
  // The credit ignores a row start in this cycle, which is a beat 0 and holds
  // ready for beat 1, and a replay start, which clears start_allowed, so
  // act_valid does not reach ready_q through the output queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      mid_row  <= 1'b0;
      ready_q  <= 1'b0;
      captured <= 1'b0;
    end else begin
      mid_row  <= mid_row_next;
      ready_q  <= mid_row_next | (rows_enabled & cfg_valid & start_allowed & credit_after_pop);
      captured <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  // The register loads whenever act_ready is high, so that the port's valid
  // never reaches the clock gate, which sits early in the clock tree. A beat
  // loaded without act_valid is never marked captured and is not used.
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (act_ready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    captured_data <= act_data;
    captured_beat <= mid_row;
    captured_half <= mid_row ? captured_half : alloc_half;
    captured_slot <= mid_row ? captured_slot : alloc_slot;
  end

endmodule
