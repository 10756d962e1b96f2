// =============================================================================
// tile_beat_select.sv : weight and check halves of the next beat
// =============================================================================

module tile_beat_select
  import gemm_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    act_valid,
  input  logic                                    act_phase,
  input  logic                                    beat_taken,
  input  logic                                    panel_start,
  input  logic                                    store_write,
  input  logic [COLUMNS-1:0][WGT_W-1:0]           weights,
  input  logic [BLOCK-1:0][CHK_VEC_W-1:0]         check,
  output logic [COLUMNS-1:0][TILE_ACT_W-1:0]      beat_weights,
  output logic [BEAT_ELEMENTS-1:0][CHK_VEC_W-1:0] beat_check
);

  logic next_phase;
  logic refresh;
  logic select_clk;

  // phase of the next beat
  // Beats alternate and every row starts with phase 0, so the phase is known
  // a cycle ahead and the halves are selected before the beat arrives.
  always_ff @(posedge clk) begin
    if (rst | panel_start) begin
      next_phase <= 1'b0;
    end else if (act_valid) begin
      next_phase <= ~next_phase;
    end
  end

  // The check waits for the first reset, since a gate-level run starts from
  // random register states; the flag feeds nothing else and is not built.
  logic phase_armed = 1'b0;

  always_ff @(posedge clk) begin
    phase_armed <= phase_armed | rst;
  end

  phase_predicted : assert property (@(posedge clk) disable iff (rst || !phase_armed) !act_valid || act_phase == next_phase);

  // selected halves
  // The halves are reloaded in the cycle after the phase or the store changes,
  // which is always before the next beat reaches the input register.
  always_ff @(posedge clk) begin
    refresh <= rst | panel_start | store_write;
  end

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (beat_taken | refresh),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar j = 0; j < COLUMNS; j++) begin : g_weights
    always_ff @(posedge select_clk) begin
      beat_weights[j] <= next_phase ? weights[j][WGT_W-1:TILE_ACT_W] : weights[j][TILE_ACT_W-1:0];
    end
  end

  always_ff @(posedge select_clk) begin
    beat_check <= next_phase ? check[BLOCK-1:BEAT_ELEMENTS] : check[BEAT_ELEMENTS-1:0];
  end

endmodule
