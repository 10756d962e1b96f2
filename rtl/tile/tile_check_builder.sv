// =============================================================================
// tile_check_builder.sv : check vector from the stored columns
// =============================================================================

module tile_check_builder
  import gemm_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            scale_beat,
  input  logic                            column_beat,
  input  logic [1:0]                      column,
  input  logic [COLUMNS-1:0][WGT_W-1:0]   weights,
  input  logic [COLUMNS-1:0][4:0]         shifts,
  output logic                            check_write,
  output logic [BLOCK-1:0][CHK_VEC_W-1:0] check
);

  localparam int UNITS = 4;
  localparam int STEPS = BLOCK / UNITS;
  localparam int TERM_W = 23;

  logic                              fresh;
  logic                              busy;
  logic [2:0]                        step;
  logic [1:0]                        active_column;
  logic                              active_first;
  logic [WGT_W-1:0]                  active_weights;
  logic                              read_clk;
  logic                              read_valid;
  logic [UNITS-1:0][ELEM_W-1:0]      read_weight;
  logic [4:0]                        read_shift;
  logic                              read_first;
  logic                              form_clk;
  logic                              form_valid;
  logic [UNITS-1:0][TERM_W-1:0]      term;
  logic [UNITS-1:0][TERM_W-1:0]      form_term;
  logic                              form_first;
  logic                              ring_clk;

  // column sequencing
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (column_beat) begin
      busy <= 1'b1;
    end else if (step == 3'(STEPS - 1)) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 1'b0;
    end else if (scale_beat) begin
      fresh <= 1'b1;
    end else if (column_beat) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (column_beat) begin
      step <= 3'd0;
      active_column <= column;
      active_first <= fresh;
    end else if (busy) begin
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      form_valid <= 1'b0;
    end else begin
      read_valid <= busy;
      form_valid <= read_valid;
    end
  end

  // read one element per unit
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  assign active_weights = weights[active_column];

  for (genvar u = 0; u < UNITS; u++) begin : g_read
    always_ff @(posedge read_clk) begin
      read_weight[u] <= active_weights[ELEM_W*(STEPS*u + int'(step)) +: ELEM_W];
    end
  end

  always_ff @(posedge read_clk) begin
    read_shift <= shifts[active_column];
    read_first <= active_first;
  end

  // term: (W << 4) >>> shift, with W in units of 2^-9
  for (genvar u = 0; u < UNITS; u++) begin : g_term
    logic [3:0]        significand;
    logic [3:0]        exponent;
    logic [4:0]        signed_significand;
    logic [TERM_W-1:0] scaled;

    assign significand = {read_weight[u][6:3] != 4'd0, read_weight[u][2:0]};
    assign exponent = (read_weight[u][6:3] == 4'd0) ? 4'd0 : read_weight[u][6:3] - 4'd1;
    assign signed_significand = read_weight[u][7] ? -{1'b0, significand} : {1'b0, significand};
    assign scaled = {{(TERM_W-9){signed_significand[4]}}, signed_significand, 4'b0000} << exponent;
    assign term[u] = $signed(scaled) >>> read_shift;
  end

  clock_gate u_form_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (form_clk)
  );

  always_ff @(posedge form_clk) begin
    form_term <= term;
    form_first <= read_first;
  end

  // The check store is four rings of eight entries. Each unit adds its term
  // to the entry at the head of its ring and writes the tail, so after eight
  // steps every entry is back in place and no read or write multiplexer is
  // needed.
  assign check_write = form_valid;

  clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (form_valid),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  for (genvar u = 0; u < UNITS; u++) begin : g_ring
    logic [CHK_VEC_W-1:0] addend;
    logic [CHK_VEC_W-1:0] result;

    assign addend = form_first ? '0 : check[STEPS*u];
    assign result = {{(CHK_VEC_W-TERM_W){form_term[u][TERM_W-1]}}, form_term[u]} + addend;

    for (genvar i = 0; i < STEPS - 1; i++) begin : g_entry
      always_ff @(posedge ring_clk) begin
        check[STEPS*u+i] <= check[STEPS*u+i+1];
      end
    end

    always_ff @(posedge ring_clk) begin
      check[STEPS*u+STEPS-1] <= result;
    end
  end

endmodule
