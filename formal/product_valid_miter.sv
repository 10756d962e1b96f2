// =============================================================================
// product_valid_miter.sv : tile against its product_valid stuck-at-1 mutant
// =============================================================================

module product_valid_miter #(
  parameter bit STRENGTHEN = 1'b1,
  parameter bit GAP_PHASE  = 1'b1
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            act_valid,
  input  logic                            act_phase,
  input  logic [gemm_pkg::TILE_ACT_W-1:0] act_data,
  input  logic                            wgt_valid,
  input  logic                            wgt_scale,
  input  logic [1:0]                      wgt_column,
  input  logic [gemm_pkg::WGT_W-1:0]      wgt_data,
  input  logic                            scan_en,
  input  logic [7:0]                      scan_in
);

  localparam int COL_SUM_W = gemm_pkg::COL_SUM_W;
  localparam int CHK_SUM_W = gemm_pkg::CHK_SUM_W;
  localparam int SUM_W     = gemm_pkg::SUM_W;
  localparam int COL_LOW   = COL_SUM_W / 2;
  localparam int COL_HIGH  = COL_SUM_W - COL_LOW;
  localparam int CHK_LOW   = CHK_SUM_W / 2;
  localparam int CHK_HIGH  = CHK_SUM_W - CHK_LOW;

  // ---------------------------------------------------------------------------
  // Design and mutant
  // ---------------------------------------------------------------------------
  logic             original_sum_valid;
  logic             original_sum_phase;
  logic [SUM_W-1:0] original_sum_data;
  logic [2:0]       original_sum_nan;
  logic [7:0]       original_scan_out;
  logic             mutant_sum_valid;
  logic             mutant_sum_phase;
  logic [SUM_W-1:0] mutant_sum_data;
  logic [2:0]       mutant_sum_nan;
  logic [7:0]       mutant_scan_out;

  gemm_tile original (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (act_valid),
    .act_phase  (act_phase),
    .act_data   (act_data),
    .wgt_valid  (wgt_valid),
    .wgt_scale  (wgt_scale),
    .wgt_column (wgt_column),
    .wgt_data   (wgt_data),
    .sum_valid  (original_sum_valid),
    .sum_phase  (original_sum_phase),
    .sum_data   (original_sum_data),
    .sum_nan    (original_sum_nan),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (original_scan_out)
  );

  gemm_tile_mutant mutant (
    .clk        (clk),
    .rst        (rst),
    .act_valid  (act_valid),
    .act_phase  (act_phase),
    .act_data   (act_data),
    .wgt_valid  (wgt_valid),
    .wgt_scale  (wgt_scale),
    .wgt_column (wgt_column),
    .wgt_data   (wgt_data),
    .sum_valid  (mutant_sum_valid),
    .sum_phase  (mutant_sum_phase),
    .sum_data   (mutant_sum_data),
    .sum_nan    (mutant_sum_nan),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out)
  );

  // ---------------------------------------------------------------------------
  // Register probes
  // ---------------------------------------------------------------------------
  // These are left undriven here. The proof script connects each one to the
  // register of the same name in the flattened instance, because Yosys does
  // not resolve hierarchical references. Lanes 0 and 1 are the weight
  // columns and the check lane is named apart.
  logic                      original_act_valid_q;
  logic                      original_act_phase_q;
  logic                      original_product_valid;
  logic                      original_product_phase;
  logic                      original_tree_valid;
  logic                      original_tree_phase;
  logic                      original_block_valid;
  logic                      original_half_nan;
  logic                      original_block_nan;
  logic [1:0][COL_SUM_W-1:0] original_tree_sum;
  logic [1:0][COL_SUM_W-1:0] original_tree_carry;
  logic [1:0][COL_SUM_W-1:0] original_half_sum;
  logic [1:0][COL_SUM_W-1:0] original_half_carry;
  logic [1:0][COL_LOW-1:0]   original_block_low;
  logic [1:0]                original_block_low_carry;
  logic [1:0][COL_HIGH-1:0]  original_block_high_sum;
  logic [1:0][COL_HIGH-1:0]  original_block_high_carry;
  logic [CHK_SUM_W-1:0]      original_check_tree_sum;
  logic [CHK_SUM_W-1:0]      original_check_tree_carry;
  logic [CHK_SUM_W-1:0]      original_check_half_sum;
  logic [CHK_SUM_W-1:0]      original_check_half_carry;
  logic [CHK_LOW-1:0]        original_check_block_low;
  logic                      original_check_block_low_carry;
  logic [CHK_HIGH-1:0]       original_check_block_high_sum;
  logic [CHK_HIGH-1:0]       original_check_block_high_carry;

  logic                      mutant_tree_valid;
  logic                      mutant_block_valid;
  logic                      mutant_half_nan;
  logic                      mutant_block_nan;
  logic [1:0][COL_SUM_W-1:0] mutant_tree_sum;
  logic [1:0][COL_SUM_W-1:0] mutant_tree_carry;
  logic [1:0][COL_SUM_W-1:0] mutant_half_sum;
  logic [1:0][COL_SUM_W-1:0] mutant_half_carry;
  logic [1:0][COL_LOW-1:0]   mutant_block_low;
  logic [1:0]                mutant_block_low_carry;
  logic [1:0][COL_HIGH-1:0]  mutant_block_high_sum;
  logic [1:0][COL_HIGH-1:0]  mutant_block_high_carry;
  logic [CHK_SUM_W-1:0]      mutant_check_tree_sum;
  logic [CHK_SUM_W-1:0]      mutant_check_tree_carry;
  logic [CHK_SUM_W-1:0]      mutant_check_half_sum;
  logic [CHK_SUM_W-1:0]      mutant_check_half_carry;
  logic [CHK_LOW-1:0]        mutant_check_block_low;
  logic                      mutant_check_block_low_carry;
  logic [CHK_HIGH-1:0]       mutant_check_block_high_sum;
  logic [CHK_HIGH-1:0]       mutant_check_block_high_carry;

  // ---------------------------------------------------------------------------
  // Row tracking
  // ---------------------------------------------------------------------------
  // functional is set by a reset edge and cleared by an edge with scan_en
  // high. row_open is high between a beat 0 and its beat 1 at the tile's
  // inputs, and tree_open the same at the tree stage. stage repeats the
  // center's row schedule, which samples the tile's sums at stage[5].
  // row_stalled marks a row with an idle cycle between its beats.
  logic       functional = 1'b0;
  logic       row_open;
  logic       tree_open;
  logic [5:1] stage;
  logic       row_stalled;

  // row state after the tree, product and input register stages in turn
  logic after_tree;
  logic after_product;
  logic after_input;

  assign after_tree = original_tree_valid ? !original_tree_phase : tree_open;
  assign after_product = original_product_valid ? !original_product_phase : after_tree;
  assign after_input = original_act_valid_q ? !original_act_phase_q : after_product;

  always_ff @(posedge clk) begin
    functional <= !scan_en && (functional || rst);

    if (rst) begin
      row_open <= 1'b0;
      tree_open <= 1'b0;
      stage <= '0;
    end else begin
      row_open <= act_valid ? !act_phase : row_open;
      tree_open <= after_tree;
      stage <= {stage[4:1], act_valid && act_phase};
    end

    if (rst || (act_valid && !act_phase)) begin
      row_stalled <= 1'b0;
    end else if (row_open && !act_valid) begin
      row_stalled <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------
  // The engine's distribution bus sends beat 1 only after its beat 0, and
  // while a row is open every idle cycle carries phase 1.
  always_comb begin
    if (functional) begin
      beat_order: assume (!(act_valid && act_phase) || row_open);

      if (GAP_PHASE) begin
        gap_phase: assume (rst || act_valid || act_phase || !row_open);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  logic [10:0] related;

  // pipeline against the row tracking
  assign related[0] = row_open == after_input;
  assign related[1] = stage[1] == (original_act_valid_q && original_act_phase_q) &&
                      stage[2] == (original_product_valid && original_product_phase) &&
                      stage[3] == (original_tree_valid && original_tree_phase) &&
                      stage[4] == original_block_valid;

  // beat 1 only in an open row, idle cycles of an open row at phase 1
  assign related[2] = (!(original_tree_valid && original_tree_phase) || tree_open) &&
                      (!(original_product_valid && original_product_phase) || after_tree) &&
                      (!(original_act_valid_q && original_act_phase_q) || after_product);
  assign related[3] = (original_tree_valid || !tree_open || original_tree_phase) &&
                      (original_product_valid || !after_tree || original_product_phase) &&
                      (original_act_valid_q || !after_product || original_act_phase_q);

  // the mutant's tree stage is valid wherever the original's is
  assign related[4] = !original_tree_valid || mutant_tree_valid;

  // a valid tree stage holds the same carry-save sums in both
  assign related[5] = !original_tree_valid || (mutant_tree_sum == original_tree_sum &&
                                               mutant_tree_carry == original_tree_carry &&
                                               mutant_check_tree_sum == original_check_tree_sum &&
                                               mutant_check_tree_carry == original_check_tree_carry);

  // an open row holds the same half-block sums and NaN flag in both
  assign related[6] = !tree_open || (mutant_half_sum == original_half_sum &&
                                     mutant_half_carry == original_half_carry &&
                                     mutant_check_half_sum == original_check_half_sum &&
                                     mutant_check_half_carry == original_check_half_carry &&
                                     mutant_half_nan == original_half_nan);

  // a valid block stage holds the same block sums in both
  assign related[7] = !original_block_valid || mutant_block_valid;
  assign related[8] = !original_block_valid || (mutant_block_low == original_block_low &&
                                                mutant_block_low_carry == original_block_low_carry &&
                                                mutant_block_high_sum == original_block_high_sum &&
                                                mutant_block_high_carry == original_block_high_carry);
  assign related[9] = !original_block_valid || (mutant_check_block_low == original_check_block_low &&
                                                mutant_check_block_low_carry == original_check_block_low_carry &&
                                                mutant_check_block_high_sum == original_check_block_high_sum &&
                                                mutant_check_block_high_carry == original_check_block_high_carry);
  assign related[10] = !original_block_valid || mutant_block_nan == original_block_nan;

  // ---------------------------------------------------------------------------
  // Start state
  // ---------------------------------------------------------------------------
  // Registers are free at the start, except that the mutant takes the
  // original's outside the fan-out of product_valid. The checks on the sums
  // wait for a reset. Starting with clk low keeps the solver's first step from
  // being taken as a rising edge.
  always_comb begin
    if ($initstate) begin
      assume (!clk);
    end
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  // The center reads sum_data and sum_nan at stage[5] only. sum_valid and
  // sum_phase feed its assertions alone and are not compared.
  always_comb begin
    scan_out_equal: assert (mutant_scan_out == original_scan_out);

    if (functional) begin
      sum_data_equal: assert (!stage[5] || mutant_sum_data == original_sum_data);
      sum_nan_equal:  assert (!stage[5] || mutant_sum_nan == original_sum_nan);

      if (STRENGTHEN) begin
        state_related: assert (&related);
      end

      // reached in the cover task, to show that the assumptions leave rows
      // and stalls inside them
      sample_reached: cover (stage[5]);
      stall_reached:  cover (stage[1] && row_stalled);
    end
  end

endmodule
