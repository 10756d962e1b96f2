// =============================================================================
// center_reduction.sv : block sums aligned, added and rounded
// =============================================================================

module center_reduction
  import gemm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     dist_act_valid,
  input  logic                     dist_act_phase,
  input  logic                     dist_act_first,
  input  logic [ACT_W-1:0]         dist_act_data,
  input  logic                     dist_wgt_valid,
  input  logic                     dist_wgt_scale,
  input  logic [WGT_W-1:0]         dist_wgt_data,

  input  logic [TILES-1:0]         sum_valid,
  input  logic [TILES-1:0]         sum_phase,
  input  logic [TILES*SUM_W-1:0]   sum_data,
  input  logic [TILES*3-1:0]       sum_nan,

  input  logic                     inject_persistent,
  input  logic                     inject_once,
  input  logic [2:0]               inject_tile,
  input  logic [2:0]               inject_sum,
  input  logic [5:0]               inject_bit,

  output logic                     lane_top_valid,
  output logic [39:0]              lane_top,
  output logic                     lane_valid,
  output logic [127:0]             lane_result,
  output logic [3:0]               lane_carry,
  output logic                     lane_check_sign,
  output logic [31:0]              lane_check_mantissa,
  output logic [9:0]               lane_check_top,
  output logic                     lane_first,
  output logic [8:0]               lane_exponent,
  output logic [3:0]               lane_activation
);

  localparam logic [8:0] ALIGN_FLOOR = 9'd102;
  localparam int         LANES       = 2;

  // Lane l takes column l in its first pass and column l + 2 in a second
  // pass, which is built only when that column exists.
  localparam logic [LANES-1:0] SECOND_PASS = {COLUMNS > 3, COLUMNS > 2};
  localparam logic             ANY_SECOND  = COLUMNS > 2;

  // ---------------------------------------------------------------------------
  // Row schedule
  // ---------------------------------------------------------------------------
  // stage[k] is high in the cycle after the edge t1 + k, where t1 is the edge
  // that took the row's beat 1 into the input register.
  logic        row_start;
  logic [10:1] stage;

  assign row_start = dist_act_valid & dist_act_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[9:1], row_start};
    end
  end

  // The tiles present their sums on the same schedule. With two columns the
  // phase-1 beat carries no column and is ignored, whether it comes or not.
  // The checks wait for the first reset, since a gate-level run starts from
  // random register states; the flag feeds nothing else and is not built.
  logic schedule_armed = 1'b0;

  always_ff @(posedge clk) begin
    schedule_armed <= schedule_armed | rst;
  end

  assert property (@(posedge clk) disable iff (rst || !schedule_armed) !stage[5] || (sum_valid == '1 && sum_phase == '0));
  assert property (@(posedge clk) disable iff (rst || !schedule_armed) (stage[5] | stage[6]) || sum_valid == '0);

  if (ANY_SECOND) begin : g_second_schedule
    assert property (@(posedge clk) disable iff (rst || !schedule_armed) !stage[6] || (sum_valid == '1 && sum_phase == '1));
  end

  // ---------------------------------------------------------------------------
  // Weight scales of the panel
  // ---------------------------------------------------------------------------
  logic                               scale_clk;
  logic                               largest_clk;
  logic                               scale_loaded;
  logic [TILES-1:0][COLUMNS-1:0][7:0] scale_beat;
  logic [TILES-1:0][COLUMNS-1:0][7:0] weight_scale;
  logic [TILES-1:0][COLUMNS-1:0][7:0] scale_chain;
  logic [TILES-1:0][7:0]              largest_next;
  logic [TILES-1:0][7:0]              largest_scale;

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (dist_wgt_valid & dist_wgt_scale),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  clock_gate u_largest_gate (
    .clk         (clk),
    .enable      (scale_loaded),
    .test_enable (scan_en),
    .gated_clk   (largest_clk)
  );

  // tile t, column j at byte 4t + j, the other bytes unused
  for (genvar t = 0; t < TILES; t++) begin : g_scale_beat
    for (genvar j = 0; j < COLUMNS; j++) begin : g_column
      assign scale_beat[t][j] = dist_wgt_data[32*t+8*j+7:32*t+8*j];
    end
  end

  always_ff @(posedge scale_clk) begin
    weight_scale <= scale_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_loaded <= 1'b0;
    end else begin
      scale_loaded <= dist_wgt_valid & dist_wgt_scale;
    end
  end

  // largest scale of each tile, a cycle after the scale beat
  for (genvar t = 0; t < TILES; t++) begin : g_largest
    assign scale_chain[t][0] = weight_scale[t][0];

    for (genvar j = 1; j < COLUMNS; j++) begin : g_column
      assign scale_chain[t][j] = weight_scale[t][j] > scale_chain[t][j-1] ? weight_scale[t][j] : scale_chain[t][j-1];
    end

    assign largest_next[t] = scale_chain[t][COLUMNS-1];
  end

  always_ff @(posedge largest_clk) begin
    largest_scale <= largest_next;
  end

  // ---------------------------------------------------------------------------
  // Activation scales and largest element exponent
  // ---------------------------------------------------------------------------
  logic [3:0][7:0]              low_scale;
  logic [TILES-1:0][7:0]        row_scale;
  logic                         row_first;
  logic [2*TILES-1:0][7:0][3:0] element_exponent;
  logic [2*TILES-1:0][3:0]      group_largest;
  logic [2*TILES-1:0][3:0]      beat_group_largest;
  logic                         beat_valid;
  logic                         beat_phase;
  logic [3:0]                   beat_largest;
  logic [3:0]                   low_largest;
  logic [3:0]                   both_largest;
  logic [3:0]                   row_activation;

  always_ff @(posedge clk) begin
    if (dist_act_valid & ~dist_act_phase) begin
      low_scale <= dist_act_data[ACT_W-1:ACT_W-32];
    end
    if (row_start) begin
      row_scale <= {dist_act_data[ACT_W-1:ACT_W-32], low_scale};
      row_first <= dist_act_first;
    end
  end

  // largest exponent field of each group of eight elements in the beat
  for (genvar g = 0; g < 2 * TILES; g++) begin : g_group
    for (genvar i = 0; i < 8; i++) begin : g_element
      assign element_exponent[g][i] = dist_act_data[64*g+8*i+6:64*g+8*i+3];
    end

    exponent_max #(.COUNT(8)) u_group_max (
      .fields  (element_exponent[g]),
      .largest (group_largest[g])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= dist_act_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dist_act_valid) begin
      beat_group_largest <= group_largest;
      beat_phase <= dist_act_phase;
    end
  end

  exponent_max #(.COUNT(2 * TILES)) u_beat_max (
    .fields  (beat_group_largest),
    .largest (beat_largest)
  );

  // zero and subnormal elements count as exponent 1
  assign both_largest = low_largest > beat_largest ? low_largest : beat_largest;

  always_ff @(posedge clk) begin
    if (beat_valid & ~beat_phase) begin
      low_largest <= beat_largest;
    end
    if (stage[1]) begin
      row_activation <= both_largest == 4'd0 ? 4'd1 : both_largest;
    end
  end

  // ---------------------------------------------------------------------------
  // Combined exponents and shift amounts
  // ---------------------------------------------------------------------------
  // The scales are copied at t1 + 3 because the next row replaces row_scale
  // at t1 + 3, before the combined exponents are formed.
  logic [TILES-1:0]                  scale_nan;
  logic [TILES-1:0][7:0]             align_scale;
  logic                              align_scale_nan;
  logic                              align_first;
  logic [3:0]                        align_activation;
  logic                              exponent_nan;
  logic                              shift_nan;
  logic [LANES-1:0][TILES-1:0][7:0]  lane_scale;
  logic [LANES-1:0][TILES-1:0][8:0]  column_exponent_next;
  logic [LANES-1:0][1:0][8:0]        column_half_next;
  logic [LANES-1:0][TILES-1:0][8:0]  column_exponent;
  logic [LANES-1:0][1:0][8:0]        column_half;
  logic [LANES-1:0][8:0]             column_largest;
  logic [LANES-1:0][TILES-1:0][5:0]  column_shift_next;
  logic [LANES-1:0][TILES-1:0][5:0]  column_shift;
  logic [LANES-1:0][8:0]             column_align;
  logic [TILES-1:0][8:0]             check_exponent_next;
  logic [1:0][8:0]                   check_half_next;
  logic [TILES-1:0][8:0]             check_exponent;
  logic [1:0][8:0]                   check_half;
  logic [8:0]                        check_largest;
  logic [TILES-1:0][5:0]             check_shift_next;
  logic [TILES-1:0][5:0]             check_shift;
  logic [8:0]                        check_align;
  logic                              check_first;
  logic [3:0]                        check_activation;

  for (genvar b = 0; b < TILES; b++) begin : g_scale_nan
    assign scale_nan[b] = row_scale[b] == SCALE_NAN;
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      align_scale <= row_scale;
      align_first <= row_first;
      align_activation <= row_activation;
      align_scale_nan <= |scale_nan;
    end
  end

  // First pass at t1 + 4, second at t1 + 5. The largest exponent of each
  // half of the blocks is found here too, to shorten the next stage.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_exponent
    for (genvar b = 0; b < TILES; b++) begin : g_block
      if (SECOND_PASS[lane]) begin : g_two
        assign lane_scale[lane][b] = stage[4] ? weight_scale[b][lane+2] : weight_scale[b][lane];
      end else begin : g_one
        assign lane_scale[lane][b] = weight_scale[b][lane];
      end

      assign column_exponent_next[lane][b] = {1'b0, align_scale[b]} + {1'b0, lane_scale[lane][b]};
    end

    for (genvar h = 0; h < 2; h++) begin : g_half
      four_way_max u_half (
        .exponents (column_exponent_next[lane][4*h+3:4*h]),
        .largest   (column_half_next[lane][h])
      );
    end

    always_ff @(posedge clk) begin
      if (stage[3] | (SECOND_PASS[lane] & stage[4])) begin
        column_exponent[lane] <= column_exponent_next[lane];
        column_half[lane] <= column_half_next[lane];
      end
    end

    alignment_shifts #(.FLOOR(ALIGN_FLOOR)) u_shifts (
      .exponents (column_exponent[lane]),
      .halves    (column_half[lane]),
      .largest   (column_largest[lane]),
      .shifts    (column_shift_next[lane])
    );

    // first pass at t1 + 5, second at t1 + 6
    always_ff @(posedge clk) begin
      if (stage[4] | (SECOND_PASS[lane] & stage[5])) begin
        column_shift[lane] <= column_shift_next[lane];
        column_align[lane] <= column_largest[lane];
      end
    end
  end

  for (genvar b = 0; b < TILES; b++) begin : g_check_exponent
    assign check_exponent_next[b] = {1'b0, align_scale[b]} + {1'b0, largest_scale[b]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_check_half
    four_way_max u_half (
      .exponents (check_exponent_next[4*h+3:4*h]),
      .largest   (check_half_next[h])
    );
  end

  always_ff @(posedge clk) begin
    if (stage[3] | (ANY_SECOND & stage[4])) begin
      exponent_nan <= align_scale_nan;
    end
    if (stage[3]) begin
      check_exponent <= check_exponent_next;
      check_half <= check_half_next;
    end
  end

  alignment_shifts #(.FLOOR(9'd0)) u_check_shifts (
    .exponents (check_exponent),
    .halves    (check_half),
    .largest   (check_largest),
    .shifts    (check_shift_next)
  );

  always_ff @(posedge clk) begin
    if (stage[4] | (ANY_SECOND & stage[5])) begin
      shift_nan <= exponent_nan;
    end
    if (stage[4]) begin
      check_shift <= check_shift_next;
      check_align <= check_largest;
      check_first <= align_first;
      check_activation <= align_activation;
    end
  end

  // ---------------------------------------------------------------------------
  // Fault injection
  // ---------------------------------------------------------------------------
  // The target is decoded into registers here, next to the aligners, because
  // the ring's configuration registers are far away. The persistent bit is
  // registered with it, so a new target and mode reach the aligners together,
  // one edge after the configuration changes.
  logic                                         persistent;
  logic [TILES-1:0]                             target_tile;
  logic [COLUMNS-1:0]                           target_column;
  logic                                         target_check;
  logic [47:0]                                  flip_mask;
  logic                                         once_clk;
  logic [TILES-1:0][COLUMNS-1:0][COL_SUM_W-1:0] once_column;
  logic [TILES-1:0][CHK_SUM_W-1:0]              once_check;
  logic [LANES-1:0]                             lane_hit;
  logic                                         check_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      persistent <= 1'b0;
    end else begin
      persistent <= inject_persistent;
    end
  end

  // absent columns, sums 5 to 7 and bits 48 to 63 select nothing
  always_ff @(posedge clk) begin
    target_tile   <= TILES'(1) << inject_tile;
    target_column <= COLUMNS'(8'd1 << inject_sum);
    target_check  <= inject_sum == 3'd4;
    flip_mask     <= 48'(64'd1 << inject_bit);
  end

  // Single injections wait as bit masks, one for each sum of each tile. The
  // pulse comes one edge after the fields of the word that carries it, so the
  // target registers hold that word's fields when the pulse is taken. Every
  // pulse adds its bit, and the next row to reach the aligners takes all the
  // waiting bits; a bit named more than once is inverted once.
  clock_gate u_once_gate (
    .clk         (clk),
    .enable      (rst | inject_once | stage[5]),
    .test_enable (scan_en),
    .gated_clk   (once_clk)
  );

  for (genvar tile = 0; tile < TILES; tile++) begin : g_once
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      always_ff @(posedge once_clk) begin
        if (rst) begin
          once_column[tile][column] <= '0;
        end else begin
          once_column[tile][column] <= (stage[5] ? '0 : once_column[tile][column])
                                     | (inject_once && target_tile[tile] && target_column[column]
                                        ? flip_mask[COL_SUM_W-1:0] : '0);
        end
      end
    end

    always_ff @(posedge once_clk) begin
      if (rst) begin
        once_check[tile] <= '0;
      end else begin
        once_check[tile] <= (stage[5] ? '0 : once_check[tile])
                          | (inject_once && target_tile[tile] && target_check ? flip_mask : '0);
      end
    end
  end

  // The persistent injection acts on every row, in both passes.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
    if (SECOND_PASS[lane]) begin : g_two
      assign lane_hit[lane] = persistent & ((stage[5] & target_column[lane]) | (stage[6] & target_column[lane+2]));
    end else begin : g_one
      assign lane_hit[lane] = persistent & stage[5] & target_column[lane];
    end
  end

  assign check_hit = persistent & stage[5] & target_check;

  // ---------------------------------------------------------------------------
  // Aligners
  // ---------------------------------------------------------------------------
  logic                              column_aligned_clk;
  logic                              check_aligned_clk;
  logic [LANES-1:0][TILES-1:0][47:0] column_aligned_next;
  logic [TILES-1:0][47:0]            check_aligned_next;
  logic [LANES-1:0][TILES-1:0]       column_tile_nan;
  logic [LANES-1:0][5:0][50:0]       column_rows_next;
  logic [5:0][50:0]                  check_rows_next;
  logic [LANES-1:0][5:0][50:0]       column_rows;
  logic [5:0][50:0]                  check_rows;
  logic [LANES-1:0][8:0]             column_sum_limit;
  logic [LANES-1:0][9:0]             column_sum_top;
  logic [LANES-1:0]                  column_sum_nan;
  logic [8:0]                        check_sum_align;

  clock_gate u_column_aligned_gate (
    .clk         (clk),
    .enable      (stage[5] | (ANY_SECOND & stage[6])),
    .test_enable (scan_en),
    .gated_clk   (column_aligned_clk)
  );

  clock_gate u_check_aligned_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gated_clk   (check_aligned_clk)
  );

  // lane l reads the column sum in slot l of the tile's sum beat
  for (genvar tile = 0; tile < TILES; tile++) begin : g_aligner
    logic [CHK_SUM_W-1:0] check_sum;
    logic [CHK_SUM_W-1:0] check_flip;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [COL_SUM_W-1:0] column_sum;
      logic [COL_SUM_W-1:0] column_flip;

      logic [COL_SUM_W-1:0] once_flip;

      assign column_sum = sum_data[SUM_W*tile+COL_SUM_W*lane+COL_SUM_W-1:SUM_W*tile+COL_SUM_W*lane];

      // A second pass takes the bits that waited for its column when the row
      // reached the aligners in its first pass.
      if (SECOND_PASS[lane]) begin : g_two
        logic                 once_row_clk;
        logic [COL_SUM_W-1:0] once_row;

        clock_gate u_once_row_gate (
          .clk         (clk),
          .enable      (stage[5]),
          .test_enable (scan_en),
          .gated_clk   (once_row_clk)
        );

        always_ff @(posedge once_row_clk) begin
          once_row <= once_column[tile][lane+2];
        end

        assign once_flip = stage[6] ? once_row : once_column[tile][lane];
      end else begin : g_one
        assign once_flip = once_column[tile][lane];
      end

      assign column_flip = (lane_hit[lane] && target_tile[tile] ? flip_mask[COL_SUM_W-1:0] : '0) | once_flip;

      block_aligner #(.SUM_WIDTH(COL_SUM_W), .GUARD(6)) u_column (
        .block_sum (column_sum),
        .flip      (column_flip),
        .shift     (column_shift[lane][tile]),
        .aligned   (column_aligned_next[lane][tile])
      );

      assign column_tile_nan[lane][tile] = sum_nan[3*tile+lane];
    end

    assign check_sum = sum_data[SUM_W*tile+SUM_W-1:SUM_W*tile+2*COL_SUM_W];
    assign check_flip = (check_hit && target_tile[tile] ? flip_mask : '0) | once_check[tile];

    block_aligner #(.SUM_WIDTH(CHK_SUM_W), .GUARD(0)) u_check (
      .block_sum (check_sum),
      .flip      (check_flip),
      .shift     (check_shift[tile]),
      .aligned   (check_aligned_next[tile])
    );
  end

  // the first carry-save level shares the aligners' cycle
  for (genvar lane = 0; lane < LANES; lane++) begin : g_column_first
    eight_to_six u_first (
      .operands (column_aligned_next[lane]),
      .rows     (column_rows_next[lane])
    );
  end

  eight_to_six u_check_first (
    .operands (check_aligned_next),
    .rows     (check_rows_next)
  );

  // the rounders get the subnormal limit and the window top's base ready made
  for (genvar lane = 0; lane < LANES; lane++) begin : g_column_aligned
    always_ff @(posedge column_aligned_clk) begin
      column_rows[lane] <= column_rows_next[lane];
      column_sum_limit[lane] <= column_align[lane] - ALIGN_FLOOR;
      column_sum_top[lane] <= {1'b0, column_align[lane]} - 10'd226;
      column_sum_nan[lane] <= shift_nan | |column_tile_nan[lane];
    end
  end

  always_ff @(posedge check_aligned_clk) begin
    check_rows <= check_rows_next;
    check_sum_align <= check_align;
  end

  // ---------------------------------------------------------------------------
  // Eight-way sums
  // ---------------------------------------------------------------------------
  logic                   column_sum_clk;
  logic                   check_sum_clk;
  logic [LANES-1:0][50:0] column_total_next;
  logic [50:0]            check_total_next;
  logic [LANES-1:0][50:0] column_total;
  logic [50:0]            check_total;
  logic [LANES-1:0][8:0]  column_round_limit;
  logic [LANES-1:0][9:0]  column_round_top;
  logic [LANES-1:0]       column_round_nan;
  logic [8:0]             check_normal_align;
  logic                   check_normal_first;
  logic [3:0]             check_normal_activation;

  clock_gate u_column_sum_gate (
    .clk         (clk),
    .enable      (stage[6] | (ANY_SECOND & stage[7])),
    .test_enable (scan_en),
    .gated_clk   (column_sum_clk)
  );

  clock_gate u_check_sum_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .gated_clk   (check_sum_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column_sum
    six_row_sum u_sum (
      .rows  (column_rows[lane]),
      .total (column_total_next[lane])
    );

    always_ff @(posedge column_sum_clk) begin
      column_total[lane] <= column_total_next[lane];
      column_round_limit[lane] <= column_sum_limit[lane];
      column_round_top[lane] <= column_sum_top[lane];
      column_round_nan[lane] <= column_sum_nan[lane];
    end
  end

  six_row_sum u_check_sum (
    .rows  (check_rows),
    .total (check_total_next)
  );

  always_ff @(posedge check_sum_clk) begin
    check_total <= check_total_next;
    check_normal_align <= check_sum_align;
    check_normal_first <= check_first;
    check_normal_activation <= check_activation;
  end

  // ---------------------------------------------------------------------------
  // Normalization and rounding
  // ---------------------------------------------------------------------------
  // Columns at or beyond COLUMNS have no registers and read as 0.
  logic [3:0][9:0]  top;
  logic [3:0][31:0] result;
  logic [3:0]       carry;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_round
    logic        first_clk;
    logic [9:0]  top_next;
    logic [31:0] result_next;
    logic        carry_next;
    logic [9:0]  first_top;
    logic [31:0] first_result;
    logic        first_carry;

    column_rounder u_rounder (
      .clk       (clk),
      .scan_en   (scan_en),
      .normalize (stage[7] | (SECOND_PASS[lane] & stage[8])),
      .total     (column_total[lane]),
      .limit     (column_round_limit[lane]),
      .top_base  (column_round_top[lane]),
      .nan       (column_round_nan[lane]),
      .top       (top_next),
      .result    (result_next),
      .carry     (carry_next)
    );

    clock_gate u_first_gate (
      .clk         (clk),
      .enable      (stage[8]),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge clk) begin
      if (stage[7]) begin
        first_top <= top_next;
      end
    end

    always_ff @(posedge first_clk) begin
      first_result <= result_next;
      first_carry <= carry_next;
    end

    assign top[lane] = first_top;
    assign result[lane] = first_result;
    assign carry[lane] = first_carry;

    if (SECOND_PASS[lane]) begin : g_second
      logic        second_clk;
      logic [9:0]  second_top;
      logic [31:0] second_result;
      logic        second_carry;

      clock_gate u_second_gate (
        .clk         (clk),
        .enable      (stage[9]),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
      );

      always_ff @(posedge clk) begin
        if (stage[8]) begin
          second_top <= top_next;
        end
      end

      always_ff @(posedge second_clk) begin
        second_result <= result_next;
        second_carry <= carry_next;
      end

      assign top[lane+2] = second_top;
      assign result[lane+2] = second_result;
      assign carry[lane+2] = second_carry;
    end else begin : g_absent
      assign top[lane+2] = '0;
      assign result[lane+2] = '0;
      assign carry[lane+2] = 1'b0;
    end
  end

  assign lane_top = top;
  assign lane_result = result;
  assign lane_carry = carry;
  assign lane_top_valid = stage[9];
  assign lane_valid = stage[10];

  // The check sum stays in its register from t1 + 7 to t1 + 9, so it is
  // normalized over two cycles and held until the checker has used it.
  logic        check_normal_clk;
  logic        check_sign_next;
  logic [31:0] check_mantissa_next;
  logic [9:0]  check_top_next;

  clock_gate u_check_normal_gate (
    .clk         (clk),
    .enable      (stage[8]),
    .test_enable (scan_en),
    .gated_clk   (check_normal_clk)
  );

  check_normalizer u_check_normalizer (
    .total     (check_total),
    .align     (check_normal_align),
    .sign      (check_sign_next),
    .mantissa  (check_mantissa_next),
    .top       (check_top_next)
  );

  always_ff @(posedge check_normal_clk) begin
    lane_check_sign <= check_sign_next;
    lane_check_mantissa <= check_mantissa_next;
    lane_check_top <= check_top_next;
    lane_first <= check_normal_first;
    lane_exponent <= check_normal_align;
    lane_activation <= check_normal_activation;
  end

endmodule
