// =============================================================================
// center_sampling.sv : center loads of the tile sums at stage[5]
// =============================================================================

module center_sampling (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       dist_act_valid,
  input  logic                                       dist_act_phase,
  input  logic                                       dist_act_first,
  input  logic [gemm_pkg::ACT_W-1:0]                 dist_act_data,
  input  logic                                       dist_wgt_valid,
  input  logic                                       dist_wgt_scale,
  input  logic [gemm_pkg::WGT_W-1:0]                 dist_wgt_data,
  input  logic [gemm_pkg::TILES-1:0]                 sum_valid,
  input  logic [gemm_pkg::TILES-1:0]                 sum_phase,
  input  logic [gemm_pkg::TILES*gemm_pkg::SUM_W-1:0] sum_data,
  input  logic [gemm_pkg::TILES*3-1:0]               sum_nan,
  input  logic                                       inject_persistent,
  input  logic                                       inject_once,
  input  logic [2:0]                                 inject_tile,
  input  logic [2:0]                                 inject_sum,
  input  logic [5:0]                                 inject_bit
);

  // ---------------------------------------------------------------------------
  // Center
  // ---------------------------------------------------------------------------
  center_reduction u_center (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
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
    .inject_persistent   (inject_persistent),
    .inject_once         (inject_once),
    .inject_tile         (inject_tile),
    .inject_sum          (inject_sum),
    .inject_bit          (inject_bit),
    .lane_top_valid      (),
    .lane_top            (),
    .lane_valid          (),
    .lane_result         (),
    .lane_carry          (),
    .lane_check_sign     (),
    .lane_check_mantissa (),
    .lane_check_top      (),
    .lane_first          (),
    .lane_exponent       (),
    .lane_activation     ()
  );

  // ---------------------------------------------------------------------------
  // Register probes
  // ---------------------------------------------------------------------------
  // Left undriven here and connected by the proof script to the registers of
  // the same name in the flattened center, as in the tile miter.
  logic [10:1]           stage;
  logic [1:0][5:0][50:0] column_rows;
  logic [1:0]            column_sum_nan;
  logic [5:0][50:0]      check_rows;

  // ---------------------------------------------------------------------------
  // Previous solver step
  // ---------------------------------------------------------------------------
  logic                  stepped = 1'b0;
  logic                  previous_clk;
  logic                  previous_sample;
  logic [1:0][5:0][50:0] previous_column_rows;
  logic [1:0]            previous_column_sum_nan;
  logic [5:0][50:0]      previous_check_rows;
  logic                  sample_edge;

  always @($global_clock) begin
    stepped <= 1'b1;
    previous_clk <= clk;
    previous_sample <= stage[5];
    previous_column_rows <= column_rows;
    previous_column_sum_nan <= column_sum_nan;
    previous_check_rows <= check_rows;
  end

  // a rising edge of clk that ends a cycle with stage[5] high
  assign sample_edge = clk && !previous_clk && previous_sample;

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  // The sums are free in every step, so a register that loaded them at any
  // other edge could be given a new value there.
  always_comb begin
    if (stepped) begin
      column_rows_held:    assert (sample_edge || column_rows == previous_column_rows);
      column_sum_nan_held: assert (sample_edge || column_sum_nan == previous_column_sum_nan);
      check_rows_held:     assert (sample_edge || check_rows == previous_check_rows);

      // reached in the cover task, to show that each register does load
      column_rows_loaded:    cover (column_rows != previous_column_rows);
      column_sum_nan_loaded: cover (column_sum_nan != previous_column_sum_nan);
      check_rows_loaded:     cover (check_rows != previous_check_rows);
    end
  end

endmodule
