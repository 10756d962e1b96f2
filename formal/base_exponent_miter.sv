// =============================================================================
// base_exponent_miter.sv : row checker against its base exponent mutant
// =============================================================================

module base_exponent_miter #(
  parameter bit STRENGTHEN = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         lane_top_valid,
  input  logic [39:0]  lane_top,
  input  logic         lane_valid,
  input  logic [127:0] lane_result,
  input  logic [3:0]   lane_carry,
  input  logic         lane_check_sign,
  input  logic [31:0]  lane_check_mantissa,
  input  logic [9:0]   lane_check_top,
  input  logic         lane_first,
  input  logic [8:0]   lane_exponent,
  input  logic [3:0]   lane_activation
);

  // Base exponent of a first row in the mutant. The original uses 0.
  localparam logic [8:0] MUTANT_BASE = 9'd4;

  localparam int SHIFT_W  = 6 * (gemm_pkg::COLUMNS + 1);
  localparam int RESULT_W = 32 * gemm_pkg::COLUMNS;

  // ---------------------------------------------------------------------------
  // Design and mutant
  // ---------------------------------------------------------------------------
  logic                original_check_valid;
  logic [127:0]        original_check_results;
  logic [1:0]          original_check_outcome;
  logic                mutant_check_valid;
  logic [127:0]        mutant_check_results;
  logic [1:0]          mutant_check_outcome;

  row_checker original (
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
    .check_valid         (original_check_valid),
    .check_results       (original_check_results),
    .check_outcome       (original_check_outcome)
  );

  row_checker_mutant mutant (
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
    .check_valid         (mutant_check_valid),
    .check_results       (mutant_check_results),
    .check_outcome       (mutant_check_outcome)
  );

  // ---------------------------------------------------------------------------
  // Register probes
  // ---------------------------------------------------------------------------
  // These are left undriven here. The proof script connects each one to the
  // register of the same name in the flattened instance, because Yosys does
  // not resolve hierarchical references.
  logic signed [9:0]   original_early_top;
  logic signed [9:0]   original_window_top;
  logic [SHIFT_W-1:0]  original_window_shift;
  logic signed [10:0]  original_bound;
  logic [8:0]          original_used_exponent;
  logic [3:0]          original_used_activation;
  logic                original_first;
  logic [8:0]          original_running_exponent;
  logic [3:0]          original_running_activation;
  logic [63:0]         original_sum_vector;
  logic [63:0]         original_carry_vector;
  logic [5:0]          original_position;
  logic                original_unchecked;
  logic [RESULT_W-1:0] original_kept_results;
  logic                original_compare_valid;

  logic signed [9:0]   mutant_early_top;
  logic signed [9:0]   mutant_window_top;
  logic [SHIFT_W-1:0]  mutant_window_shift;
  logic signed [10:0]  mutant_bound;
  logic [8:0]          mutant_used_exponent;
  logic [3:0]          mutant_used_activation;
  logic                mutant_first;
  logic [8:0]          mutant_running_exponent;
  logic [3:0]          mutant_running_activation;
  logic [63:0]         mutant_sum_vector;
  logic [63:0]         mutant_carry_vector;
  logic [5:0]          mutant_position;
  logic                mutant_unchecked;
  logic [RESULT_W-1:0] mutant_kept_results;
  logic                mutant_compare_valid;

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  // The exponent maxima may differ only where the original is below
  // MUTANT_BASE and the mutant holds MUTANT_BASE. Every other register is
  // equal.
  function automatic logic tracks(input logic [8:0] original_value, input logic [8:0] mutant_value);
    tracks = original_value == mutant_value || (original_value < MUTANT_BASE && mutant_value == MUTANT_BASE);
  endfunction

  logic [16:0] related;

  assign related[0]  = mutant_early_top == original_early_top;
  assign related[1]  = mutant_window_top == original_window_top;
  assign related[2]  = mutant_window_shift == original_window_shift;
  assign related[3]  = mutant_bound == original_bound;
  assign related[4]  = tracks(original_used_exponent, mutant_used_exponent);
  assign related[5]  = mutant_used_activation == original_used_activation;
  assign related[6]  = mutant_first == original_first;
  assign related[7]  = tracks(original_running_exponent, mutant_running_exponent);
  assign related[8]  = mutant_running_activation == original_running_activation;
  assign related[9]  = mutant_sum_vector == original_sum_vector;
  assign related[10] = mutant_carry_vector == original_carry_vector;
  assign related[11] = mutant_position == original_position;
  assign related[12] = mutant_unchecked == original_unchecked;
  assign related[13] = mutant_kept_results == original_kept_results;
  assign related[14] = mutant_compare_valid == original_compare_valid;
  assign related[15] = mutant_check_valid == original_check_valid;
  assign related[16] = mutant_check_outcome == original_check_outcome;

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------
  // The register values are free but related as above, and rst is a free
  // input. Starting with clk low keeps the solver's first step from being
  // taken as a rising edge that loads unrelated values.
  always_comb begin
    if ($initstate) begin
      assume (!clk);
      assume (&related);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  always_comb begin
    check_valid_equal:   assert (mutant_check_valid == original_check_valid);
    check_results_equal: assert (mutant_check_results == original_check_results);
    check_outcome_equal: assert (mutant_check_outcome == original_check_outcome);

    if (STRENGTHEN) begin
      state_related: assert (&related);
    end
  end

endmodule
