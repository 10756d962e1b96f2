// =============================================================================
// activation_driver.sv : sends rows on the activation port
// =============================================================================

module activation_driver
  import gemm_pkg::*;
  import bench_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             act_ready,
  input  logic             wgt_valid,
  output logic             act_valid,
  output logic [ACT_W-1:0] act_data
);

  row_ref_t current;
  bit       second;
  int       gap;
  bit       reset_seen;
  bit       ready_idle;
  bit       wgt_valid_before;

  initial begin
    act_valid = 1'b0;
    act_data = '0;
    second = 1'b0;
    gap = 0;
    reset_seen = 1'b1;
    ready_idle = 1'b0;
    wgt_valid_before = 1'b0;
  end

  function automatic int pick_gap(int percent);
    if (percent > 0 && $urandom_range(99) < percent) begin
      return $urandom_range(act_gap_max, 1);
    end
    return 0;
  endfunction

  // Block membership follows the interface: a block closes after 64 rows, at
  // a weight load seen after the previous row, and at rst_n.
  function automatic void record_beat0();
    accepted_t row;
    row.row = current;
    row.panel = loaded_panel;
    row.beat0_edge = edge_count;
    row.beat1_edge = -1;
    if (block_fresh || last_slot == ROWS_PER_BLOCK - 1
        || (load_seen_edge < edge_count && load_seen_edge >= last_beat0_edge)) begin
      row.slot = 0;
      row.block_first = accepted.size();
    end else begin
      row.slot = last_slot + 1;
      row.block_first = last_block_first;
    end
    check(loaded_panel >= 0, "beat 0 accepted with no complete weight panel");
    check(loaded_panel == int'(current.set),
          $sformatf("row of set %s accepted while panel %0d is loaded", set_name(int'(current.set)), loaded_panel));
    last_slot = row.slot;
    last_block_first = row.block_first;
    last_beat0_edge = edge_count;
    block_fresh = 1'b0;
    accepted.push_back(row);
  endfunction

  always @(posedge clk) begin
    bit transfer;
    transfer = act_valid && act_ready;

    if (!rst_n) begin
      // the row in progress is lost, and the sender restarts with its beat 0
      check(!act_ready, "act_ready high during rst_n");
      second = 1'b0;
      gap = 0;
      reset_seen = 1'b1;
      if (!act_busy && act_hold_in_reset && !act_pause && act_queue.size() > 0) begin
        current = act_queue.pop_front();
        act_busy = 1'b1;
      end
      act_valid <= act_busy && act_hold_in_reset;
      act_data <= act_busy ? row_beat(current, 1'b0) : '0;
    end else begin
      // port rules
      if (!reset_seen) begin
        if (second && !transfer) begin
          check(act_ready, "act_ready low between the two beats of a row");
        end
        // A fall after wgt_valid is allowed by the weight port's rules. Any
        // other fall must be explained later by a miss at the result port.
        if (ready_idle && !act_ready && !wgt_valid_before) begin
          ready_falls.push_back(edge_count);
        end
      end
      ready_idle = act_ready && !act_valid;
      wgt_valid_before = wgt_valid;
      reset_seen = 1'b0;

      if (transfer) begin
        if (!second) begin
          record_beat0();
          second = 1'b1;
          gap = pick_gap(act_split_percent);
        end else begin
          if (accepted.size() > 0) begin
            accepted[accepted.size() - 1].beat1_edge = edge_count;
          end
          second = 1'b0;
          act_busy = 1'b0;
          gap = pick_gap(act_gap_percent);
        end
      end

      // next beat
      if (gap > 0 && !(act_valid && !transfer)) begin
        gap--;
        act_valid <= 1'b0;
      end else if (second) begin
        act_valid <= 1'b1;
        act_data <= row_beat(current, 1'b1);
      end else begin
        if (!act_busy && !act_pause && act_queue.size() > 0 && (!act_couple || couple_go)) begin
          current = act_queue.pop_front();
          act_busy = 1'b1;
          if (act_couple) begin
            act_couple = 1'b0;
          end
        end
        act_valid <= act_busy;
        act_data <= act_busy ? row_beat(current, 1'b0) : act_data;
      end
    end
  end

endmodule
