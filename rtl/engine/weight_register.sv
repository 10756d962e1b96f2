// =============================================================================
// weight_register.sv : weight beat register and tile distribution
// =============================================================================

module weight_register
  import gemm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // accepted beat
  input  logic                   wgt_ready,
  input  logic                   wgt_accept,
  input  logic [WGT_W-1:0]       wgt_data,
  input  logic [5:0]             wgt_beat,

  // center
  output logic                   dist_wgt_valid,
  output logic                   dist_wgt_scale,
  output logic [WGT_W-1:0]       dist_wgt_data,

  // tiles
  output logic [TILES-1:0]       tile_wgt_valid,
  output logic [1:0]             tile_wgt_column,
  output logic [TILES-1:0][31:0] tile_scale_word
);

  logic             scale_beat;
  logic [4:0]       element_beat;
  logic [TILES-1:0] tile_select;
  logic             weight_clk;

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------
  // Element beat 1 + 8c + t carries column c of tile t.
  assign scale_beat = wgt_beat == 6'd0;
  assign element_beat = 5'(wgt_beat - 6'd1);

  // ---------------------------------------------------------------------------
  // Weight register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dist_wgt_valid <= 1'b0;
    end else begin
      dist_wgt_valid <= wgt_accept;
    end
  end

  // The register loads whenever wgt_ready is high, so that the port's valid
  // never reaches the clock gate. A beat loaded without wgt_valid is never
  // marked valid and is not used.
  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      (wgt_ready),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    dist_wgt_data   <= wgt_data;
    dist_wgt_scale  <= scale_beat;
    tile_wgt_column <= element_beat[4:3];
    for (int t = 0; t < TILES; t++) begin
      tile_select[t] <= scale_beat | (element_beat[2:0] == 3'(t));
    end
  end

  // ---------------------------------------------------------------------------
  // Tile distribution
  // ---------------------------------------------------------------------------
  // The tiles are copies of one macro, so each gets its own four scale bytes
  // in the low word of the scale beat.
  assign tile_wgt_valid = {TILES{dist_wgt_valid}} & tile_select;

  for (genvar t = 0; t < TILES; t++) begin : g_scale_word
    assign tile_scale_word[t] = dist_wgt_scale ? dist_wgt_data[32*t +: 32] : dist_wgt_data[31:0];
  end

endmodule
