// =============================================================================
// product_valid_environment.sv : engine row order at the tile inputs
// =============================================================================

module product_valid_environment #(
  parameter bit RESET_EXEMPT = 1'b1
) (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic                                              act_valid,
  input  logic [gemm_pkg::ACT_W-1:0]                        act_data,
  input  logic                                              rows_enabled,
  input  logic                                              cfg_valid,
  input  logic                                              credit,
  input  logic                                              credit_after_pop,
  input  logic                                              block_close,
  input  logic [gemm_pkg::TILES*gemm_pkg::TILE_ACT_W-1:0]   element_data,
  input  logic [gemm_pkg::TILES*gemm_pkg::SCALE_W-1:0]      scale_data,
  input  logic                                              check_valid,
  input  logic [1:0]                                        check_outcome,
  input  logic [3:0]                                        cfg_miss_limit,
  input  logic                                              cfg_clear_flag
);

  // ---------------------------------------------------------------------------
  // Engine row control
  // ---------------------------------------------------------------------------
  // The units that drive the tiles' act_valid, act_phase and rst, connected
  // as in gemm_engine.sv. The output queue, weight control, ring and checker
  // are left out, and their signals into these units are free inputs.
  logic                       rst_n_sync;
  logic                       rst;
  logic                       act_ready;
  logic                       start_allowed;
  logic                       alloc_half;
  logic [5:0]                 alloc_slot;
  logic                       row_start;
  logic                       row_started;
  logic                       mid_row;
  logic                       captured;
  logic                       captured_beat;
  logic                       captured_half;
  logic [5:0]                 captured_slot;
  logic [gemm_pkg::ACT_W-1:0] captured_data;
  logic                       replay_start;
  logic                       read_enable;
  logic                       read_beat;
  logic                       read_half;
  logic [5:0]                 read_slot;
  logic                       replay_valid;
  logic                       replay_beat;
  logic                       replay_half;
  logic [5:0]                 replay_slot;
  logic                       all_retired;
  logic                       dist_act_valid;
  logic                       dist_act_phase;
  logic                       dist_act_first;
  logic [gemm_pkg::ACT_W-1:0] dist_act_data;
  logic                       dist_half;
  logic                       dist_replayed;
  logic                       row_first;
  logic                       row_replayed;
  logic [2:0]                 row_outcome;
  logic                       fault_flag;
  logic                       replay_active;
  logic [3:0]                 consecutive_misses;
  logic [15:0]                miss_count;
  logic [15:0]                replay_count;

  reset_distribution u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync),
    .rst        (rst)
  );

  input_stage u_input (
    .clk              (clk),
    .rst              (rst),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .act_valid        (act_valid),
    .act_data         (act_data),
    .act_ready        (act_ready),
    .rows_enabled     (rows_enabled),
    .cfg_valid        (cfg_valid),
    .start_allowed    (start_allowed),
    .credit_after_pop (credit_after_pop),
    .alloc_half       (alloc_half),
    .alloc_slot       (alloc_slot),
    .row_start        (row_start),
    .row_started      (row_started),
    .mid_row          (mid_row),
    .captured         (captured),
    .captured_beat    (captured_beat),
    .captured_half    (captured_half),
    .captured_slot    (captured_slot),
    .captured_data    (captured_data)
  );

  replay_mux u_replay_mux (
    .clk            (clk),
    .rst            (rst),
    .captured       (captured),
    .captured_beat  (captured_beat),
    .captured_half  (captured_half),
    .captured_slot  (captured_slot),
    .captured_data  (captured_data),
    .read_enable    (read_enable),
    .read_valid     (replay_valid),
    .read_beat      (replay_beat),
    .read_half      (replay_half),
    .read_slot      (replay_slot),
    .element_data   (element_data),
    .scale_data     (scale_data),
    .dist_act_valid (dist_act_valid),
    .dist_act_phase (dist_act_phase),
    .dist_act_first (dist_act_first),
    .dist_act_data  (dist_act_data),
    .dist_half      (dist_half),
    .dist_replayed  (dist_replayed)
  );

  replay_control u_replay_control (
    .clk                (clk),
    .rst                (rst),
    .row_start          (row_start),
    .mid_row            (mid_row),
    .captured           (captured),
    .block_close        (block_close),
    .alloc_half         (alloc_half),
    .alloc_slot         (alloc_slot),
    .start_allowed      (start_allowed),
    .all_retired        (all_retired),
    .issue_valid        (dist_act_valid),
    .issue_phase        (dist_act_phase),
    .issue_first        (dist_act_first),
    .issue_half         (dist_half),
    .issue_replayed     (dist_replayed),
    .credit             (credit),
    .replay_start       (replay_start),
    .read_enable        (read_enable),
    .read_beat          (read_beat),
    .read_half          (read_half),
    .read_slot          (read_slot),
    .replay_valid       (replay_valid),
    .replay_beat        (replay_beat),
    .replay_half        (replay_half),
    .replay_slot        (replay_slot),
    .check_valid        (check_valid),
    .check_outcome      (check_outcome),
    .row_first          (row_first),
    .row_replayed       (row_replayed),
    .row_outcome        (row_outcome),
    .cfg_miss_limit     (cfg_miss_limit),
    .cfg_clear_flag     (cfg_clear_flag),
    .fault_flag         (fault_flag),
    .replay_active      (replay_active),
    .consecutive_misses (consecutive_misses),
    .miss_count         (miss_count),
    .replay_count       (replay_count)
  );

  // ---------------------------------------------------------------------------
  // Register probes
  // ---------------------------------------------------------------------------
  // Left undriven here and connected by the proof script, as in
  // product_valid_miter.sv.
  logic ready_q;
  logic replay_rows;

  // ---------------------------------------------------------------------------
  // Row tracking at the tile inputs
  // ---------------------------------------------------------------------------
  // The same rules as product_valid_miter.sv, on the signals that every tile
  // receives.
  logic functional = 1'b0;
  logic row_open;
  logic row_next;

  assign row_next = dist_act_valid ? !dist_act_phase : row_open;

  always_ff @(posedge clk) begin
    functional <= !scan_en && (functional || rst);

    if (rst) begin
      row_open <= 1'b0;
    end else begin
      row_open <= row_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------
  always_comb begin
    if ($initstate) begin
      assume (!clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  // The input register and the row control must agree with the harness row,
  // which makes the induction close.
  always_comb begin
    if (functional) begin
      beat_order: assert (!(dist_act_valid && dist_act_phase) || row_open);
      gap_phase:  assert ((RESET_EXEMPT && rst) || dist_act_valid || dist_act_phase || !row_open);
      row_state:  assert (rst || row_next == (mid_row || (replay_valid && !replay_beat)));
      ready_rule: assert (!ready_q || mid_row || !replay_rows);
      row_ready:  assert (!mid_row || ready_q);
      one_source: assert (!(captured && replay_valid));
      read_pair:  assert (!(replay_valid && !replay_beat) || (!ready_q && !mid_row));
    end
  end

endmodule
