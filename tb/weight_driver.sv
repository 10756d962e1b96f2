// =============================================================================
// weight_driver.sv : loads weight panels on the weight port
// =============================================================================

module weight_driver
  import gemm_pkg::*;
  import bench_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             wgt_ready,
  input  logic             act_ready,
  output logic             wgt_valid,
  output logic [WGT_W-1:0] wgt_data
);

  int  panel;
  int  beat;
  bit  seen;
  bit  reset_seen;
  bit  ready_idle;

  initial begin
    wgt_valid = 1'b0;
    wgt_data = '0;
    panel = -1;
    beat = 0;
    seen = 1'b0;
    reset_seen = 1'b1;
    ready_idle = 1'b0;
  end

  // The scale bytes of columns beyond COLUMNS must be ignored by the engine,
  // so they can be filled with scales larger than any in the panel.
  function automatic logic [WGT_W-1:0] beat_data(int set, int number);
    logic [WGT_W-1:0] data;
    data = panel_beats[set * WGT_BEATS + number];
    if (number == 0 && wgt_fill_ignored) begin
      for (int t = 0; t < TILES; t++) begin
        for (int j = COLUMNS; j < 4; j++) begin
          data[8 * (4 * t + j) +: 8] = 8'hC0 + 8'(t);
        end
      end
    end
    return data;
  endfunction

  always @(posedge clk) begin
    bit transfer;
    transfer = wgt_valid && wgt_ready;

    if (!rst_n) begin
      // a load in progress restarts with the scale beat after the reset
      check(!wgt_ready, "wgt_ready high during rst_n");
      beat = 0;
      seen = 1'b0;
      reset_seen = 1'b1;
        wgt_valid <= wgt_busy;
      wgt_data <= wgt_busy ? beat_data(panel, 0) : '0;
    end else begin
      // port rules
      check(!(wgt_ready && act_ready), "wgt_ready and act_ready high together");
      if (!reset_seen && ready_idle) begin
        check(wgt_ready, "wgt_ready fell without a transfer");
      end
      ready_idle = wgt_ready && !wgt_valid;
      reset_seen = 1'b0;

      // Rows are accepted again 20 cycles after the last beat of a panel.
      if (last_load_edge >= 0 && edge_count > last_load_edge && edge_count < last_load_edge + 20) begin
        check(!act_ready, $sformatf("act_ready high %0d edges after the last weight beat", edge_count - last_load_edge));
      end

      if (wgt_valid && !seen) begin
        seen = 1'b1;
        load_seen_edge = edge_count;
      end

      if (transfer) begin
        if (beat == 0) begin
          loaded_panel = -1;
        end
        beat++;
        if (beat == WGT_BEATS) begin
          loaded_panel = panel;
          last_load_edge = edge_count;
          loads_done++;
          wgt_busy = 1'b0;
          beat = 0;
        end
      end

      // next beat
      if (!wgt_busy && panel_queue.size() > 0 && (!wgt_couple || couple_go)) begin
        panel = panel_queue.pop_front();
        wgt_busy = 1'b1;
        beat = 0;
        seen = 1'b0;
        if (wgt_couple) begin
          wgt_couple = 1'b0;
        end
      end
      wgt_valid <= wgt_busy;
      wgt_data <= wgt_busy ? beat_data(panel, beat) : wgt_data;
    end
  end

endmodule
