// =============================================================================
// gemm_engine.sv : engine top, eight tiles around the spine
// =============================================================================

module gemm_engine
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,

  // activations
  input  logic             act_valid,
  input  logic [ACT_W-1:0] act_data,
  output logic             act_ready,

  // weights
  input  logic             wgt_valid,
  input  logic [WGT_W-1:0] wgt_data,
  output logic             wgt_ready,

  // results
  output logic             res_valid,
  output logic [RES_W-1:0] res_data,
  output logic [3:0]       res_status,
  input  logic             res_ready,
  output logic             fault_flag,

  // register ring
  input  logic [RING_W-1:0] ring_in,
  output logic [RING_W-1:0] ring_out,

  // scan
  input  logic             scan_en,
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out
);

  // reset
  logic                         rst_n_sync;
  logic                         rst;

  // input stage and replay buffer
  logic                         rows_enabled;
  logic                         start_allowed;
  logic                         credit;
  logic                         credit_after_pop;
  logic                         alloc_half;
  logic [5:0]                   alloc_slot;
  logic                         row_start;
  logic                         row_started;
  logic                         load_seen;
  logic                         mid_row;
  logic                         captured;
  logic                         captured_beat;
  logic                         captured_half;
  logic [5:0]                   captured_slot;
  logic [ACT_W-1:0]             captured_data;
  logic                         replay_start;
  logic                         read_enable;
  logic                         read_beat;
  logic                         read_half;
  logic [5:0]                   read_slot;
  logic                         replay_valid;
  logic                         replay_beat;
  logic                         replay_half;
  logic [5:0]                   replay_slot;
  logic [TILES*TILE_ACT_W-1:0]  element_data;
  logic [TILES*SCALE_W-1:0]     scale_data;
  logic                         all_retired;

  // distribution bus
  logic                         dist_act_valid;
  logic                         dist_act_phase;
  logic                         dist_act_first;
  logic [ACT_W-1:0]             dist_act_data;
  logic                         dist_half;
  logic                         dist_replayed;

  // weights
  logic                         wgt_accept;
  logic [5:0]                   wgt_beat;
  logic                         dist_wgt_valid;
  logic                         dist_wgt_scale;
  logic [WGT_W-1:0]             dist_wgt_data;
  logic [TILES-1:0]             tile_wgt_valid;
  logic [1:0]                   tile_wgt_column;
  logic [TILES-1:0][31:0]       tile_scale_word;

  // tile sums
  logic [TILES-1:0]             sum_valid;
  logic [TILES-1:0]             sum_phase;
  logic [TILES*SUM_W-1:0]       sum_data;
  logic [TILES*3-1:0]           sum_nan;

  // center to checker
  logic                         lane_top_valid;
  logic [39:0]                  lane_top;
  logic                         lane_valid;
  logic [127:0]                 lane_result;
  logic [3:0]                   lane_carry;
  logic                         lane_check_sign;
  logic [31:0]                  lane_check_mantissa;
  logic [9:0]                   lane_check_top;
  logic                         lane_first;
  logic [8:0]                   lane_exponent;
  logic [3:0]                   lane_activation;

  // checker
  logic                         check_valid;
  logic [127:0]                 check_results;
  logic [1:0]                   check_outcome;
  logic                         row_first;
  logic                         row_replayed;
  logic [2:0]                   row_outcome;

  // ring
  logic                         cfg_valid;
  logic [3:0]                   cfg_miss_limit;
  logic                         cfg_clear_flag;
  logic                         cfg_inject_persistent;
  logic                         cfg_inject_once;
  logic [2:0]                   cfg_inject_tile;
  logic [2:0]                   cfg_inject_sum;
  logic [5:0]                   cfg_inject_bit;
  logic                         flag;
  logic                         replay_active;
  logic [3:0]                   consecutive_misses;
  logic [15:0]                  miss_count;
  logic [15:0]                  replay_count;

  // scan
  logic [TILES-1:0][7:0]        tile_scan_in;
  logic [TILES-1:0][7:0]        tile_scan_out;
  logic [TILES*8-1:0]           chain_in;
  logic [TILES*8-1:0]           chain_out;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  reset_distribution u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_n_sync (rst_n_sync),
    .rst        (rst)
  );

  assign fault_flag = flag & rst_n_sync;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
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

  replay_buffer u_replay_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (captured),
    .write_beat   (captured_beat),
    .write_half   (captured_half),
    .write_slot   (captured_slot),
    .write_data   (captured_data),
    .read_enable  (read_enable),
    .read_beat    (read_beat),
    .read_half    (read_half),
    .read_slot    (read_slot),
    .element_data (element_data),
    .scale_data   (scale_data)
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

  // ---------------------------------------------------------------------------
  // Weight load
  // ---------------------------------------------------------------------------
  weight_load_control u_weight_control (
    .clk          (clk),
    .rst          (rst),
    .rst_n_sync   (rst_n_sync),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .mid_row      (mid_row),
    .all_retired  (all_retired),
    .wgt_accept   (wgt_accept),
    .wgt_beat     (wgt_beat),
    .rows_enabled (rows_enabled)
  );

  weight_register u_weight_register (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .wgt_ready       (wgt_ready),
    .wgt_accept      (wgt_accept),
    .wgt_data        (wgt_data),
    .wgt_beat        (wgt_beat),
    .dist_wgt_valid  (dist_wgt_valid),
    .dist_wgt_scale  (dist_wgt_scale),
    .dist_wgt_data   (dist_wgt_data),
    .tile_wgt_valid  (tile_wgt_valid),
    .tile_wgt_column (tile_wgt_column),
    .tile_scale_word (tile_scale_word)
  );

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  gemm_tile u_tile_0 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[127:0]),
    .wgt_valid  (tile_wgt_valid[0]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[0]}),
    .sum_valid  (sum_valid[0]),
    .sum_phase  (sum_phase[0]),
    .sum_data   (sum_data[131:0]),
    .sum_nan    (sum_nan[2:0]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[0]),
    .scan_out   (tile_scan_out[0])
  );

  gemm_tile u_tile_1 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[255:128]),
    .wgt_valid  (tile_wgt_valid[1]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[1]}),
    .sum_valid  (sum_valid[1]),
    .sum_phase  (sum_phase[1]),
    .sum_data   (sum_data[263:132]),
    .sum_nan    (sum_nan[5:3]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[1]),
    .scan_out   (tile_scan_out[1])
  );

  gemm_tile u_tile_2 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[383:256]),
    .wgt_valid  (tile_wgt_valid[2]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[2]}),
    .sum_valid  (sum_valid[2]),
    .sum_phase  (sum_phase[2]),
    .sum_data   (sum_data[395:264]),
    .sum_nan    (sum_nan[8:6]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[2]),
    .scan_out   (tile_scan_out[2])
  );

  gemm_tile u_tile_3 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[511:384]),
    .wgt_valid  (tile_wgt_valid[3]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[3]}),
    .sum_valid  (sum_valid[3]),
    .sum_phase  (sum_phase[3]),
    .sum_data   (sum_data[527:396]),
    .sum_nan    (sum_nan[11:9]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[3]),
    .scan_out   (tile_scan_out[3])
  );

  gemm_tile u_tile_4 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[639:512]),
    .wgt_valid  (tile_wgt_valid[4]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[4]}),
    .sum_valid  (sum_valid[4]),
    .sum_phase  (sum_phase[4]),
    .sum_data   (sum_data[659:528]),
    .sum_nan    (sum_nan[14:12]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[4]),
    .scan_out   (tile_scan_out[4])
  );

  gemm_tile u_tile_5 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[767:640]),
    .wgt_valid  (tile_wgt_valid[5]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[5]}),
    .sum_valid  (sum_valid[5]),
    .sum_phase  (sum_phase[5]),
    .sum_data   (sum_data[791:660]),
    .sum_nan    (sum_nan[17:15]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[5]),
    .scan_out   (tile_scan_out[5])
  );

  gemm_tile u_tile_6 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[895:768]),
    .wgt_valid  (tile_wgt_valid[6]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[6]}),
    .sum_valid  (sum_valid[6]),
    .sum_phase  (sum_phase[6]),
    .sum_data   (sum_data[923:792]),
    .sum_nan    (sum_nan[20:18]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[6]),
    .scan_out   (tile_scan_out[6])
  );

  gemm_tile u_tile_7 (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (dist_act_valid),
    .act_phase  (dist_act_phase),
    .act_data   (dist_act_data[1023:896]),
    .wgt_valid  (tile_wgt_valid[7]),
    .wgt_scale  (dist_wgt_scale),
    .wgt_column (tile_wgt_column),
    .wgt_data   ({dist_wgt_data[WGT_W-1:32], tile_scale_word[7]}),
    .sum_valid  (sum_valid[7]),
    .sum_phase  (sum_phase[7]),
    .sum_data   (sum_data[1055:924]),
    .sum_nan    (sum_nan[23:21]),
    .scan_en    (scan_en),
    .scan_in    (tile_scan_in[7]),
    .scan_out   (tile_scan_out[7])
  );

  // ---------------------------------------------------------------------------
  // Center reduction and checker
  // ---------------------------------------------------------------------------
  center_reduction u_center (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .dist_act_valid      (dist_act_valid),
    .dist_act_phase      (dist_act_phase),
    .dist_act_first      (dist_act_first),
    .dist_act_data       (dist_act_data),
    .dist_wgt_valid      (dist_wgt_valid),
    .dist_wgt_scale      (dist_wgt_scale),
    .dist_wgt_data       (dist_wgt_data),
    .sum_valid           (sum_valid),
    .sum_phase           (sum_phase),
    .sum_data            (sum_data),
    .sum_nan             (sum_nan),
    .inject_persistent   (cfg_inject_persistent),
    .inject_once         (cfg_inject_once),
    .inject_tile         (cfg_inject_tile),
    .inject_sum          (cfg_inject_sum),
    .inject_bit          (cfg_inject_bit),
    .lane_top_valid      (lane_top_valid),
    .lane_top            (lane_top),
    .lane_valid          (lane_valid),
    .lane_result         (lane_result),
    .lane_carry          (lane_carry),
    .lane_check_sign     (lane_check_sign),
    .lane_check_mantissa (lane_check_mantissa),
    .lane_check_top      (lane_check_top),
    .lane_first          (lane_first),
    .lane_exponent       (lane_exponent),
    .lane_activation     (lane_activation)
  );

  row_checker u_checker (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .lane_top_valid      (lane_top_valid),
    .lane_top            (lane_top),
    .lane_valid          (lane_valid),
    .lane_result         (lane_result),
    .lane_carry          (lane_carry),
    .lane_check_sign     (lane_check_sign),
    .lane_check_mantissa (lane_check_mantissa),
    .lane_check_top      (lane_check_top),
    .lane_first          (lane_first),
    .lane_exponent       (lane_exponent),
    .lane_activation     (lane_activation),
    .check_valid         (check_valid),
    .check_results       (check_results),
    .check_outcome       (check_outcome)
  );

  // ---------------------------------------------------------------------------
  // Replay control
  // ---------------------------------------------------------------------------
  // A weight load closes the open block the cycle after wgt_valid is seen,
  // so that the port does not reach the block state in its own cycle. No row
  // starts in that cycle: act_ready is then low, or high only for the beat 1
  // of a row that started with wgt_valid, whose half is the one closed.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_seen <= 1'b0;
    end else begin
      load_seen <= wgt_valid;
    end
  end

  replay_control u_replay_control (
    .clk                (clk),
    .rst                (rst),
    .row_start          (row_start),
    .mid_row            (mid_row),
    .captured           (captured),
    .block_close        (load_seen),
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
    .fault_flag         (flag),
    .replay_active      (replay_active),
    .consecutive_misses (consecutive_misses),
    .miss_count         (miss_count),
    .replay_count       (replay_count)
  );

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  output_queue u_output_queue (
    .clk              (clk),
    .rst              (rst),
    .rst_n_sync       (rst_n_sync),
    .scan_en          (scan_en),
    .row_start        (row_started | replay_start),
    .row_pending      (row_started),
    .credit           (credit),
    .credit_after_pop (credit_after_pop),
    .push             (check_valid),
    .push_results     (check_results),
    .push_first       (row_first),
    .push_replayed    (row_replayed),
    .push_outcome     (row_outcome),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_status       (res_status),
    .res_ready        (res_ready)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  ring_node u_ring (
    .ring_clk               (ring_clk),
    .ring_rst_n             (ring_rst_n),
    .ring_in                (ring_in),
    .ring_out               (ring_out),
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .cfg_valid              (cfg_valid),
    .cfg_miss_limit         (cfg_miss_limit),
    .cfg_clear_flag         (cfg_clear_flag),
    .cfg_inject_persistent  (cfg_inject_persistent),
    .cfg_inject_once        (cfg_inject_once),
    .cfg_inject_tile        (cfg_inject_tile),
    .cfg_inject_sum         (cfg_inject_sum),
    .cfg_inject_bit         (cfg_inject_bit),
    .sts_fault_flag         (flag),
    .sts_replay_active      (replay_active),
    .sts_consecutive_misses (consecutive_misses),
    .sts_miss_count         (miss_count),
    .sts_replay_count       (replay_count)
  );

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  // The 64 tile chains run in order, five on chains 0 to 3 and four on chains
  // 4 to 14. Chain 15 is stitched by the physical flow through the ring_clk
  // registers.
  assign tile_scan_in = chain_in;
  assign chain_out = tile_scan_out;

  for (genvar i = 0; i < 15; i++) begin : g_chain
    localparam int FIRST = 4 * i + ((i < 4) ? i : 4);
    localparam int LENGTH = (i < 4) ? 5 : 4;

    assign chain_in[FIRST] = scan_in[i];
    for (genvar n = 1; n < LENGTH; n++) begin : g_link
      assign chain_in[FIRST + n] = chain_out[FIRST + n - 1];
    end
    assign scan_out[i] = chain_out[FIRST + LENGTH - 1];
  end

  assign scan_out[15] = 1'b0;

endmodule
