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

  // the tiles present their sums on the same schedule
  assert property (@(posedge clk) disable iff (rst) sum_valid == {TILES{stage[5] | stage[6]}});
  assert property (@(posedge clk) disable iff (rst) !(stage[5] | stage[6]) || sum_phase == {TILES{stage[6]}});

  // ---------------------------------------------------------------------------
  // Weight scales of the panel
  // ---------------------------------------------------------------------------
  logic                          scale_clk;
  logic                          largest_clk;
  logic                          scale_loaded;
  logic [TILES-1:0][3:0][7:0]    weight_scale;
  logic [TILES-1:0][1:0][7:0]    pair_largest;
  logic [TILES-1:0][7:0]         largest_next;
  logic [TILES-1:0][7:0]         largest_scale;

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

  always_ff @(posedge scale_clk) begin
    weight_scale <= dist_wgt_data;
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
    assign pair_largest[t][0] = weight_scale[t][0] > weight_scale[t][1] ? weight_scale[t][0] : weight_scale[t][1];
    assign pair_largest[t][1] = weight_scale[t][2] > weight_scale[t][3] ? weight_scale[t][2] : weight_scale[t][3];
    assign largest_next[t] = pair_largest[t][0] > pair_largest[t][1] ? pair_largest[t][0] : pair_largest[t][1];
  end

  always_ff @(posedge largest_clk) begin
    largest_scale <= largest_next;
  end

  // ---------------------------------------------------------------------------
  // Activation scales and largest element exponent
  // ---------------------------------------------------------------------------
  logic [3:0][7:0]           low_scale;
  logic [TILES-1:0][7:0]     row_scale;
  logic                      row_first;
  logic [2*TILES-1:0][7:0][3:0] element_exponent;
  logic [2*TILES-1:0][3:0]   group_largest;
  logic [2*TILES-1:0][3:0]   beat_group_largest;
  logic                      beat_valid;
  logic                      beat_phase;
  logic [3:0]                beat_largest;
  logic [3:0]                low_largest;
  logic [3:0]                both_largest;
  logic [3:0]                row_activation;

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
  // The scales are copied once more at t1 + 3 so that they last until the
  // shifts of columns 2 and 3 are formed at t1 + 5.
  logic [TILES-1:0]      scale_nan;
  logic [TILES-1:0][7:0] align_scale;
  logic                  align_scale_nan;
  logic                  align_first;
  logic [3:0]            align_activation;
  logic                  exponent_phase;
  logic [TILES-1:0][8:0] even_exponent;
  logic [TILES-1:0][8:0] odd_exponent;
  logic [TILES-1:0][8:0] check_exponent;
  logic                  exponent_nan;
  logic [1:0][8:0]       even_half_next;
  logic [1:0][8:0]       odd_half_next;
  logic [1:0][8:0]       check_half_next;
  logic [1:0][8:0]       even_half;
  logic [1:0][8:0]       odd_half;
  logic [1:0][8:0]       check_half;
  logic [8:0]            even_largest;
  logic [8:0]            odd_largest;
  logic [8:0]            check_largest;
  logic [TILES-1:0][5:0] even_shift_next;
  logic [TILES-1:0][5:0] odd_shift_next;
  logic [TILES-1:0][5:0] check_shift_next;
  logic [TILES-1:0][5:0] even_shift;
  logic [TILES-1:0][5:0] odd_shift;
  logic [TILES-1:0][5:0] check_shift;
  logic [8:0]            even_align;
  logic [8:0]            odd_align;
  logic [8:0]            check_align;
  logic                  shift_nan;
  logic                  check_first;
  logic [3:0]            check_activation;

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

  // Columns 0 and 1 at t1 + 4, columns 2 and 3 at t1 + 5. The largest
  // exponent of each half of the blocks is found here too, to shorten the
  // next stage.
  logic [TILES-1:0][8:0] even_exponent_next;
  logic [TILES-1:0][8:0] odd_exponent_next;
  logic [TILES-1:0][8:0] check_exponent_next;

  assign exponent_phase = stage[4];

  for (genvar b = 0; b < TILES; b++) begin : g_combined
    assign even_exponent_next[b] = {1'b0, align_scale[b]} + {1'b0, weight_scale[b][{exponent_phase, 1'b0}]};
    assign odd_exponent_next[b] = {1'b0, align_scale[b]} + {1'b0, weight_scale[b][{exponent_phase, 1'b1}]};
    assign check_exponent_next[b] = {1'b0, align_scale[b]} + {1'b0, largest_scale[b]};
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    four_way_max u_even_half (
      .exponents (even_exponent_next[4*h+3:4*h]),
      .largest   (even_half_next[h])
    );

    four_way_max u_odd_half (
      .exponents (odd_exponent_next[4*h+3:4*h]),
      .largest   (odd_half_next[h])
    );

    four_way_max u_check_half (
      .exponents (check_exponent_next[4*h+3:4*h]),
      .largest   (check_half_next[h])
    );
  end

  always_ff @(posedge clk) begin
    if (stage[3] | stage[4]) begin
      exponent_nan <= align_scale_nan;
      even_exponent <= even_exponent_next;
      odd_exponent <= odd_exponent_next;
      even_half <= even_half_next;
      odd_half <= odd_half_next;
    end
    if (stage[3]) begin
      check_exponent <= check_exponent_next;
      check_half <= check_half_next;
    end
  end

  alignment_shifts #(.FLOOR(ALIGN_FLOOR)) u_even_shifts (
    .exponents (even_exponent),
    .halves    (even_half),
    .largest   (even_largest),
    .shifts    (even_shift_next)
  );

  alignment_shifts #(.FLOOR(ALIGN_FLOOR)) u_odd_shifts (
    .exponents (odd_exponent),
    .halves    (odd_half),
    .largest   (odd_largest),
    .shifts    (odd_shift_next)
  );

  alignment_shifts #(.FLOOR(9'd0)) u_check_shifts (
    .exponents (check_exponent),
    .halves    (check_half),
    .largest   (check_largest),
    .shifts    (check_shift_next)
  );

  // columns 0 and 1 at t1 + 5, columns 2 and 3 at t1 + 6
  always_ff @(posedge clk) begin
    if (stage[4] | stage[5]) begin
      even_shift <= even_shift_next;
      odd_shift <= odd_shift_next;
      even_align <= even_largest;
      odd_align <= odd_largest;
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
  // A single injection is taken by the next row to reach the aligners and is
  // held for that row's second sum cycle.
  logic        inject_armed;
  logic        inject_row;
  logic        inject_now;
  logic        even_hit;
  logic        odd_hit;
  logic        check_hit;
  logic [47:0] flip_mask;

  always_ff @(posedge clk) begin
    if (rst) begin
      inject_armed <= 1'b0;
      inject_row <= 1'b0;
    end else begin
      inject_armed <= inject_once | (inject_armed & ~stage[5]);
      if (stage[5]) begin
        inject_row <= inject_armed;
      end
    end
  end

  assign inject_now = inject_persistent | (stage[6] ? inject_row : inject_armed);
  assign even_hit = inject_now & ((stage[5] & inject_sum == 3'd0) | (stage[6] & inject_sum == 3'd2));
  assign odd_hit = inject_now & ((stage[5] & inject_sum == 3'd1) | (stage[6] & inject_sum == 3'd3));
  assign check_hit = inject_now & stage[5] & inject_sum == 3'd4;
  assign flip_mask = 48'd1 << inject_bit;

  // ---------------------------------------------------------------------------
  // Aligners
  // ---------------------------------------------------------------------------
  logic                   column_aligned_clk;
  logic                   check_aligned_clk;
  logic [TILES-1:0][47:0] even_aligned_next;
  logic [TILES-1:0][47:0] odd_aligned_next;
  logic [TILES-1:0][47:0] check_aligned_next;
  logic [5:0][50:0]       even_rows_next;
  logic [5:0][50:0]       odd_rows_next;
  logic [5:0][50:0]       check_rows_next;
  logic [5:0][50:0]       even_rows;
  logic [5:0][50:0]       odd_rows;
  logic [5:0][50:0]       check_rows;
  logic [TILES-1:0]       even_tile_nan;
  logic [TILES-1:0]       odd_tile_nan;
  logic [8:0]             even_sum_limit;
  logic [8:0]             odd_sum_limit;
  logic [9:0]             even_sum_top;
  logic [9:0]             odd_sum_top;
  logic [8:0]             check_sum_align;
  logic                   even_sum_nan;
  logic                   odd_sum_nan;

  clock_gate u_column_aligned_gate (
    .clk         (clk),
    .enable      (stage[5] | stage[6]),
    .test_enable (scan_en),
    .gated_clk   (column_aligned_clk)
  );

  clock_gate u_check_aligned_gate (
    .clk         (clk),
    .enable      (stage[5]),
    .test_enable (scan_en),
    .gated_clk   (check_aligned_clk)
  );

  // lane 0 takes columns 0 and 2, lane 1 columns 1 and 3
  for (genvar tile = 0; tile < TILES; tile++) begin : g_aligner
    logic [COL_SUM_W-1:0] even_sum;
    logic [COL_SUM_W-1:0] odd_sum;
    logic [CHK_SUM_W-1:0] check_sum;
    logic [COL_SUM_W-1:0] even_flip;
    logic [COL_SUM_W-1:0] odd_flip;
    logic [CHK_SUM_W-1:0] check_flip;
    logic [47:0]          even_out;
    logic [47:0]          odd_out;
    logic [47:0]          check_out;

    assign even_sum = sum_data[SUM_W*tile+COL_SUM_W-1:SUM_W*tile];
    assign odd_sum = sum_data[SUM_W*tile+2*COL_SUM_W-1:SUM_W*tile+COL_SUM_W];
    assign check_sum = sum_data[SUM_W*tile+SUM_W-1:SUM_W*tile+2*COL_SUM_W];
    assign even_flip = even_hit && inject_tile == tile ? flip_mask[COL_SUM_W-1:0] : '0;
    assign odd_flip = odd_hit && inject_tile == tile ? flip_mask[COL_SUM_W-1:0] : '0;
    assign check_flip = check_hit && inject_tile == tile ? flip_mask : '0;

    block_aligner #(.SUM_WIDTH(COL_SUM_W), .GUARD(6)) u_even (
      .block_sum (even_sum),
      .flip      (even_flip),
      .shift     (even_shift[tile]),
      .aligned   (even_out)
    );

    block_aligner #(.SUM_WIDTH(COL_SUM_W), .GUARD(6)) u_odd (
      .block_sum (odd_sum),
      .flip      (odd_flip),
      .shift     (odd_shift[tile]),
      .aligned   (odd_out)
    );

    block_aligner #(.SUM_WIDTH(CHK_SUM_W), .GUARD(0)) u_check (
      .block_sum (check_sum),
      .flip      (check_flip),
      .shift     (check_shift[tile]),
      .aligned   (check_out)
    );

    assign even_aligned_next[tile] = even_out;
    assign odd_aligned_next[tile] = odd_out;
    assign check_aligned_next[tile] = check_out;
    assign even_tile_nan[tile] = sum_nan[3*tile];
    assign odd_tile_nan[tile] = sum_nan[3*tile+1];
  end

  // the first carry-save level shares the aligners' cycle
  eight_to_six u_even_first (
    .operands (even_aligned_next),
    .rows     (even_rows_next)
  );

  eight_to_six u_odd_first (
    .operands (odd_aligned_next),
    .rows     (odd_rows_next)
  );

  eight_to_six u_check_first (
    .operands (check_aligned_next),
    .rows     (check_rows_next)
  );

  // the rounders get the subnormal limit and the window top's base ready made
  always_ff @(posedge column_aligned_clk) begin
    even_rows <= even_rows_next;
    odd_rows <= odd_rows_next;
    even_sum_limit <= even_align - ALIGN_FLOOR;
    odd_sum_limit <= odd_align - ALIGN_FLOOR;
    even_sum_top <= {1'b0, even_align} - 10'd226;
    odd_sum_top <= {1'b0, odd_align} - 10'd226;
    even_sum_nan <= shift_nan | |even_tile_nan;
    odd_sum_nan <= shift_nan | |odd_tile_nan;
  end

  always_ff @(posedge check_aligned_clk) begin
    check_rows <= check_rows_next;
    check_sum_align <= check_align;
  end

  // ---------------------------------------------------------------------------
  // Eight-way sums
  // ---------------------------------------------------------------------------
  logic        column_sum_clk;
  logic        check_sum_clk;
  logic [50:0] even_total_next;
  logic [50:0] odd_total_next;
  logic [50:0] check_total_next;
  logic [50:0] even_total;
  logic [50:0] odd_total;
  logic [50:0] check_total;
  logic [8:0]  even_round_limit;
  logic [8:0]  odd_round_limit;
  logic [9:0]  even_round_top;
  logic [9:0]  odd_round_top;
  logic [8:0]  check_normal_align;
  logic        even_round_nan;
  logic        odd_round_nan;
  logic        check_normal_first;
  logic [3:0]  check_normal_activation;

  clock_gate u_column_sum_gate (
    .clk         (clk),
    .enable      (stage[6] | stage[7]),
    .test_enable (scan_en),
    .gated_clk   (column_sum_clk)
  );

  clock_gate u_check_sum_gate (
    .clk         (clk),
    .enable      (stage[6]),
    .test_enable (scan_en),
    .gated_clk   (check_sum_clk)
  );

  six_row_sum u_even_sum (
    .rows  (even_rows),
    .total (even_total_next)
  );

  six_row_sum u_odd_sum (
    .rows  (odd_rows),
    .total (odd_total_next)
  );

  six_row_sum u_check_sum (
    .rows  (check_rows),
    .total (check_total_next)
  );

  always_ff @(posedge column_sum_clk) begin
    even_total <= even_total_next;
    odd_total <= odd_total_next;
    even_round_limit <= even_sum_limit;
    odd_round_limit <= odd_sum_limit;
    even_round_top <= even_sum_top;
    odd_round_top <= odd_sum_top;
    even_round_nan <= even_sum_nan;
    odd_round_nan <= odd_sum_nan;
  end

  always_ff @(posedge check_sum_clk) begin
    check_total <= check_total_next;
    check_normal_align <= check_sum_align;
    check_normal_first <= check_first;
    check_normal_activation <= check_activation;
  end

  // ---------------------------------------------------------------------------
  // Normalization and rounding
  // ---------------------------------------------------------------------------
  logic [3:0][9:0]  top;
  logic [3:0][31:0] result;

  column_rounder u_even_rounder (
    .clk              (clk),
    .scan_en          (scan_en),
    .first_normalize  (stage[7]),
    .second_normalize (stage[8]),
    .first_round      (stage[8]),
    .second_round     (stage[9]),
    .total            (even_total),
    .limit            (even_round_limit),
    .top_base         (even_round_top),
    .nan              (even_round_nan),
    .top_first        (top[0]),
    .top_second       (top[2]),
    .result_first     (result[0]),
    .result_second    (result[2]),
    .carry_first      (lane_carry[0]),
    .carry_second     (lane_carry[2])
  );

  column_rounder u_odd_rounder (
    .clk              (clk),
    .scan_en          (scan_en),
    .first_normalize  (stage[7]),
    .second_normalize (stage[8]),
    .first_round      (stage[8]),
    .second_round     (stage[9]),
    .total            (odd_total),
    .limit            (odd_round_limit),
    .top_base         (odd_round_top),
    .nan              (odd_round_nan),
    .top_first        (top[1]),
    .top_second       (top[3]),
    .result_first     (result[1]),
    .result_second    (result[3]),
    .carry_first      (lane_carry[1]),
    .carry_second     (lane_carry[3])
  );

  assign lane_top = top;
  assign lane_result = result;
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
