// =============================================================================
// tile_weight_store.sv : weight columns, scales and alignment shifts
// =============================================================================

module tile_weight_store
  import gemm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          scale_beat,
  input  logic [COLUMNS-1:0]            column_beat,
  input  logic [WGT_W-1:0]              load_data,
  output logic [COLUMNS-1:0][WGT_W-1:0] weights,
  output logic [COLUMNS-1:0][4:0]       shifts,
  output logic [COLUMNS-1:0]            column_nan
);

  logic                            scale_clk;
  logic                            alignment_clk;
  logic                            scale_pending;
  logic [COLUMNS-1:0][SCALE_W-1:0] load_scales;
  logic [COLUMNS-1:0][SCALE_W-1:0] scales;
  logic [SCALE_W-1:0]              lower_pair;
  logic [SCALE_W-1:0]              upper_pair;
  logic [SCALE_W-1:0]              largest;
  logic [SCALE_W-1:0]              maximum;
  logic [BLOCK-1:0]                element_nan;
  logic                            load_nan;

  function automatic logic [SCALE_W-1:0] larger(input logic [SCALE_W-1:0] a, input logic [SCALE_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  // scales
  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_beat),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // The largest scale is taken with the scales, so that the shifts are ready
  // when the first element beat follows the scale beat at once.
  assign load_scales = load_data[SCALE_W*COLUMNS-1:0];
  assign lower_pair = larger(load_scales[0], load_scales[1]);
  if (COLUMNS == 4) begin : g_four
    assign upper_pair = larger(load_scales[2], load_scales[3]);
  end else if (COLUMNS == 3) begin : g_three
    assign upper_pair = load_scales[2];
  end else begin : g_two
    assign upper_pair = '0;
  end
  assign largest = larger(lower_pair, upper_pair);

  always_ff @(posedge scale_clk) begin
    scales <= load_scales;
    maximum <= largest;
  end

  // shifts, one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_pending <= 1'b0;
    end else begin
      scale_pending <= scale_beat;
    end
  end

  clock_gate u_alignment_gate (
    .clk         (clk),
    .enable      (scale_pending),
    .test_enable (scan_en),
    .gated_clk   (alignment_clk)
  );

  // Shifts of 31 and more give the same term, so the difference saturates.
  for (genvar j = 0; j < COLUMNS; j++) begin : g_shift
    logic [SCALE_W-1:0] difference;

    assign difference = maximum - scales[j];

    always_ff @(posedge alignment_clk) begin
      shifts[j] <= (difference > 8'd31) ? 5'd31 : difference[4:0];
    end
  end

  // weight columns
  for (genvar k = 0; k < BLOCK; k++) begin : g_element_nan
    assign element_nan[k] = load_data[ELEM_W*k +: ELEM_W-1] == 7'h7F;
  end
  assign load_nan = |element_nan;

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic             column_clk;
    logic [WGT_W-1:0] column_weights;
    logic             column_weight_nan;

    clock_gate u_column_gate (
      .clk         (clk),
      .enable      (column_beat[j]),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_weights <= load_data;
      column_weight_nan <= load_nan;
    end

    assign weights[j] = column_weights;
    assign column_nan[j] = column_weight_nan | (scales[j] == SCALE_NAN);
  end

endmodule
