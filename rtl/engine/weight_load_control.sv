// =============================================================================
// weight_load_control.sv : weight port flow control and panel state
// =============================================================================

module weight_load_control
  import gemm_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       rst_n_sync,

  // weight port
  input  logic       wgt_valid,
  output logic       wgt_ready,

  // row state
  input  logic       mid_row,
  input  logic       all_retired,

  // load progress
  output logic       wgt_accept,
  output logic [5:0] wgt_beat,
  output logic       rows_enabled
);

  // Rows may follow the last weight beat on the 20th edge after it, once the
  // tiles have built their check vectors. The count ends two edges earlier
  // because act_ready is a register.
  localparam logic [4:0] SETTLE_CYCLES = 5'd18;

  logic       loading;
  logic       load_pending;
  logic       load_start;
  logic       last_beat;
  logic       panel_valid;
  logic [4:0] settle;

  assign wgt_ready = loading & rst_n_sync;
  assign wgt_accept = wgt_valid & wgt_ready;
  assign last_beat = wgt_accept & (wgt_beat == 6'(WGT_BEATS - 1));

  // ---------------------------------------------------------------------------
  // Load request
  // ---------------------------------------------------------------------------
  // The load waits for the row in progress and for every accepted row to
  // retire, so the rows ahead of it use the old panel throughout.
  assign load_start = load_pending & ~mid_row & all_retired;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      loading      <= 1'b0;
    end else begin
      load_pending <= load_pending ? ~load_start : wgt_valid & ~loading;
      loading      <= loading ? ~last_beat : load_start;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      wgt_beat <= '0;
    end else if (wgt_accept) begin
      wgt_beat <= last_beat ? '0 : wgt_beat + 6'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Panel state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      panel_valid <= 1'b0;
      settle      <= '0;
    end else if (last_beat) begin
      panel_valid <= 1'b1;
      settle      <= SETTLE_CYCLES;
    end else if (settle != '0) begin
      settle      <= settle - 5'd1;
    end
  end

  assign rows_enabled = panel_valid & (settle == '0) & ~load_pending & ~loading & ~wgt_valid;

endmodule
