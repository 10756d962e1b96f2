// =============================================================================
// row_checker.sv : row results against the check sum and bound
// =============================================================================

module row_checker
  import gemm_pkg::*;
(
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
  input  logic [3:0]   lane_activation,

  output logic         check_valid,
  output logic [127:0] check_results,
  output logic [1:0]   check_outcome
);

  localparam logic signed [10:0] BOUND_OFFSET = 11'sd260;
  localparam logic signed [10:0] BOUND_FLOOR  = -11'sd145;
  localparam logic signed [11:0] WINDOW_LSB   = 12'sd60;

  // Operands 0 to COLUMNS - 1 are the results and operand COLUMNS is the
  // check sum. Result slots at or beyond COLUMNS are not read.
  localparam int OPERANDS   = COLUMNS + 1;
  localparam int CANDIDATES = COLUMNS;

  // ---------------------------------------------------------------------------
  // Window top and shifts, from the pre-rounding exponents
  // ---------------------------------------------------------------------------
  // The tops of columns 0 and 1 arrive a cycle ahead of the others, so their
  // larger one is registered on every edge and is current for the window
  // stage. The largest of the remaining candidates is picked by parallel
  // compares.
  logic                                  window_clk;
  logic signed [9:0]                     operand_top [OPERANDS];
  logic signed [9:0]                     early_top;
  logic signed [9:0]                     candidate [CANDIDATES];
  logic [CANDIDATES-1:0][CANDIDATES-1:0] beats;
  logic [CANDIDATES-1:0]                 select;
  logic [CANDIDATES-1:0][9:0]            selected;
  logic [CANDIDATES-1:0][9:0]            merged;
  logic signed [9:0]                     window_top_next;
  logic signed [10:0]                    distance [OPERANDS];
  logic [OPERANDS-1:0][5:0]              window_shift_next;
  logic signed [9:0]                     window_top;
  logic [OPERANDS-1:0][5:0]              window_shift;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (lane_top_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  for (genvar j = 0; j < COLUMNS; j++) begin : g_top
    assign operand_top[j] = lane_top[10*j+9:10*j];
  end

  assign operand_top[COLUMNS] = lane_check_top;

  always_ff @(posedge clk) begin
    early_top <= operand_top[0] > operand_top[1] ? operand_top[0] : operand_top[1];
  end

  assign candidate[0] = early_top;

  for (genvar i = 1; i < CANDIDATES; i++) begin : g_candidate
    assign candidate[i] = operand_top[i+1];
  end

  // A candidate is selected when it is larger than every earlier one and no
  // later one is larger, so exactly one is selected.
  for (genvar i = 0; i < CANDIDATES; i++) begin : g_select
    for (genvar k = 0; k < CANDIDATES; k++) begin : g_compare
      if (k < i) begin : g_earlier
        assign beats[i][k] = candidate[i] > candidate[k];
      end else if (k > i) begin : g_later
        assign beats[i][k] = !(candidate[k] > candidate[i]);
      end else begin : g_self
        assign beats[i][k] = 1'b1;
      end
    end

    assign select[i] = &beats[i];
    assign selected[i] = {10{select[i]}} & candidate[i];
  end

  assign merged[0] = selected[0];

  for (genvar i = 1; i < CANDIDATES; i++) begin : g_merge
    assign merged[i] = merged[i-1] | selected[i];
  end

  assign window_top_next = merged[CANDIDATES-1];

  // shifts saturate at 63, below which every operand has left the window
  for (genvar i = 0; i < OPERANDS; i++) begin : g_shift
    assign distance[i] = window_top_next - operand_top[i];
    assign window_shift_next[i] = |distance[i][10:6] ? 6'd63 : distance[i][5:0];
  end

  // ---------------------------------------------------------------------------
  // Bound
  // ---------------------------------------------------------------------------
  // The running maxima cover the rows of the block attempt so far. An
  // unchecked row is left out, and a first row starts them afresh. The
  // previous row has updated them by the window stage of this row.
  logic [8:0]         running_exponent;
  logic [3:0]         running_activation;
  logic [8:0]         base_exponent;
  logic [3:0]         base_activation;
  logic [8:0]         used_exponent_next;
  logic [3:0]         used_activation_next;
  logic signed [10:0] exponent_term;
  logic signed [10:0] activation_term;
  logic signed [10:0] bound_raw;
  logic signed [10:0] bound_next;
  logic signed [10:0] bound;
  logic [8:0]         used_exponent;
  logic [3:0]         used_activation;
  logic               first;

  assign base_exponent = lane_first ? 9'd0 : running_exponent;
  assign base_activation = lane_first ? 4'd0 : running_activation;
  assign used_exponent_next = lane_exponent > base_exponent ? lane_exponent : base_exponent;
  assign used_activation_next = lane_activation > base_activation ? lane_activation : base_activation;

  assign exponent_term = {2'd0, used_exponent_next};
  assign activation_term = {7'd0, used_activation_next};
  assign bound_raw = exponent_term + activation_term - BOUND_OFFSET;
  assign bound_next = bound_raw < BOUND_FLOOR ? BOUND_FLOOR : bound_raw;

  always_ff @(posedge window_clk) begin
    window_top <= window_top_next;
    window_shift <= window_shift_next;
    bound <= bound_next;
    used_exponent <= used_exponent_next;
    used_activation <= used_activation_next;
    first <= lane_first;
  end

  // ---------------------------------------------------------------------------
  // Window sum in carry-save form
  // ---------------------------------------------------------------------------
  // The rows are the results, the check sum and the count of inverted
  // operands, reduced by one carry-save adder per result.
  logic                     sum_clk;
  logic [COLUMNS-1:0][7:0]  exponent_field;
  logic [COLUMNS-1:0][24:0] significand;
  logic [COLUMNS-1:0][59:0] column_magnitude;
  logic signed [63:0]       check_placed;
  logic signed [63:0]       check_value;
  logic [COLUMNS-1:0]       negated;
  logic [OPERANDS:0][63:0]  operand;
  logic [COLUMNS:0][2:0]    negated_count;
  logic [COLUMNS-1:0][63:0] level_sum;
  logic [COLUMNS-1:0][63:0] level_carry;
  logic [COLUMNS-1:0]       not_finite;
  logic                     unchecked_next;
  logic signed [11:0]       bound_position;
  logic [5:0]               position_next;
  logic [63:0]              sum_vector;
  logic [63:0]              carry_vector;
  logic [5:0]               position;
  logic                     unchecked;
  logic [32*COLUMNS-1:0]    kept_results;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // A rounding carry leaves the significand at 2^24 on the pre-rounding
  // exponent, so the shift taken from that exponent still holds.
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    assign exponent_field[j] = lane_result[32*j+30:32*j+23];
    assign significand[j] = lane_carry[j] ? 25'h100_0000 : {1'b0, |exponent_field[j], lane_result[32*j+22:32*j]};
    assign column_magnitude[j] = {significand[j], 35'd0} >> window_shift[j];
    assign negated[j] = lane_result[32*j+31];
    assign not_finite[j] = &exponent_field[j];
    assign operand[j] = {64{negated[j]}} ^ {4'd0, column_magnitude[j]};
  end

  // the check sum is a two's complement mantissa, shifted with its sign
  assign check_placed = {{3{lane_check_sign}}, lane_check_sign, lane_check_mantissa, 28'd0};
  assign check_value = check_placed >>> window_shift[COLUMNS];
  assign operand[COLUMNS] = ~check_value;

  // Negation is the inverse here, and the count of inverted operands, the
  // check sum always among them, completes it.
  assign negated_count[0] = 3'd1;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_count
    assign negated_count[j+1] = negated_count[j] + {2'd0, negated[j]};
  end

  assign operand[OPERANDS] = {61'd0, negated_count[COLUMNS]};

  carry_save_adder #(.WIDTH(64)) u_first_level (
    .first  (operand[0]),
    .second (operand[1]),
    .third  (operand[2]),
    .sum    (level_sum[0]),
    .carry  (level_carry[0])
  );

  for (genvar i = 1; i < COLUMNS; i++) begin : g_level
    carry_save_adder #(.WIDTH(64)) u_level (
      .first  (level_sum[i-1]),
      .second (level_carry[i-1]),
      .third  (operand[i+2]),
      .sum    (level_sum[i]),
      .carry  (level_carry[i])
    );
  end

  assign unchecked_next = |not_finite;

  // bound in window units, clamped to the window
  assign bound_position = 12'(bound) - 12'(window_top) + WINDOW_LSB;
  assign position_next = bound_position < 12'sd0 ? 6'd0 : bound_position > 12'sd63 ? 6'd63 : bound_position[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      running_exponent <= '0;
      running_activation <= '0;
    end else if (lane_valid) begin
      if (!unchecked_next) begin
        running_exponent <= used_exponent;
        running_activation <= used_activation;
      end else if (first) begin
        running_exponent <= '0;
        running_activation <= '0;
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_vector <= level_sum[COLUMNS-1];
    carry_vector <= level_carry[COLUMNS-1];
    position <= position_next;
    unchecked <= unchecked_next;
    kept_results <= lane_result[32*COLUMNS-1:0];
  end

  // result slots at or beyond COLUMNS are 0
  assign check_results = 128'(kept_results);

  // ---------------------------------------------------------------------------
  // Final addition and comparison
  // ---------------------------------------------------------------------------
  logic        compare_valid;
  logic [63:0] difference;
  logic [63:0] folded;
  logic [63:0] above_bound;
  logic        miss;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lane_valid;
    end
  end

  // The row passes when every bit of the difference from the bound's
  // position up equals the sign, that is when -B <= D < B.
  assign difference = sum_vector + carry_vector;
  assign folded = difference ^ {64{difference[63]}};
  assign above_bound = {64{1'b1}} << position;
  assign miss = |(folded & above_bound);

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_outcome <= 2'd0;
    end else begin
      check_valid <= compare_valid;
      if (compare_valid) begin
        check_outcome <= unchecked ? 2'd2 : {1'b0, miss};
      end
    end
  end

endmodule
