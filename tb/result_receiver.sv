// =============================================================================
// result_receiver.sv : takes result beats and applies the status rules
// =============================================================================

module result_receiver
  import gemm_pkg::*;
  import bench_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             res_valid,
  input  logic [RES_W-1:0] res_data,
  input  logic [3:0]       res_status,
  input  logic             fault_flag,
  output logic             res_ready
);

  bit               second;
  logic [RES_W-1:0] low_data;
  bit               first_bit;
  bit               replayed_bit;
  int               cursor;
  int               restart_id;
  longint           miss_edge;
  int               replay_until;
  bit               held;
  logic [67:0]      held_beat;
  bit               reset_seen;
  int               low_run;

  initial begin
    res_ready = 1'b0;
    second = 1'b0;
    cursor = 0;
    replay_until = 0;
    held = 1'b0;
    reset_seen = 1'b1;
    low_run = 0;
  end

  // Rows whose beat 0 was accepted up to the miss are re-issued by its replay.
  function automatic int accepted_by(longint edge_number);
    int count;
    count = 0;
    foreach (accepted[i]) begin
      if (accepted[i].beat0_edge <= edge_number) begin
        count = i + 1;
      end
    end
    return count;
  endfunction

  function automatic void take_row(logic [2:0] outcome, logic [127:0] data);
    int     id;
    result_row_t result_row;
    kept_t  row;

    check(outcome <= KEPT_MISS, $sformatf("outcome code %0d is unused", outcome));
    outcome_count[outcome]++;

    // identify the row
    if (outcome == DISCARD) begin
      check(after_miss, "discarded row with no miss ahead of it");
      id = cursor;
    end else if (after_miss) begin
      check(first_bit && replayed_bit,
            $sformatf("row after a miss is not row 0 of the replay (first %0d, replayed %0d)", first_bit, replayed_bit));
      id = restart_id;
      replay_until = accepted_by(miss_edge);
      after_miss = 1'b0;
    end else begin
      id = cursor;
    end
    cursor = id + 1;

    result_row.id = id;
    result_row.outcome = outcome;
    result_row.first = first_bit;
    result_row.replayed = replayed_bit;
    result_row.flag = fault_flag;
    result_row.edge_number = edge_count;
    result_rows.push_back(result_row);

    if (id >= accepted.size()) begin
      check(1'b0, $sformatf("result row %0d with no accepted row (%0d accepted)", id, accepted.size()));
      return;
    end
    check(first_bit == (accepted[id].slot == 0),
          $sformatf("first-row bit %0d on row %0d, slot %0d of its block", first_bit, id, accepted[id].slot));
    check(replayed_bit == (id < replay_until),
          $sformatf("replayed bit %0d on row %0d (replay covers rows below %0d)", replayed_bit, id, replay_until));

    // apply the outcome
    if (outcome != DISCARD) begin
      check(id == taken, $sformatf("row %0d taken out of order, %0d expected", id, taken));
      row.id = id;
      row.outcome = outcome;
      row.data = data;
      row.source = accepted[id];
      kept_rows.push_back(row);
      taken = id + 1;
    end
    if (outcome == MISS) begin
      after_miss = 1'b1;
      restart_id = accepted[id].block_first;
      miss_edge = edge_count;
      taken = accepted[id].block_first;
    end
  endfunction

  always @(posedge clk) begin
    bit transfer;
    transfer = res_valid && res_ready;

    if (!rst_n) begin
      check(!res_valid, "res_valid high during rst_n");
      second = 1'b0;
      cursor = 0;
      replay_until = 0;
      held = 1'b0;
      reset_seen = 1'b1;
    end else begin
      // a waiting beat stays put
      if (held && !reset_seen) begin
        check(res_valid && {res_status, res_data} == held_beat, "result beat changed while res_ready was low");
      end
      reset_seen = 1'b0;

      if (transfer) begin
        if (!second) begin
          check(!res_status[3] && !res_status[0], $sformatf("beat 0 status %b", res_status));
          first_bit = res_status[2];
          replayed_bit = res_status[1];
          low_data = res_data;
          second = 1'b1;
        end else begin
          check(res_status[3], $sformatf("beat 1 status %b lacks the last-beat bit", res_status));
          second = 1'b0;
          take_row(res_status[2:0], {res_data, low_data});
        end
      end

      // output queue state for the latency rule
      if (res_valid && !res_ready) begin
        res_stall_edge = edge_count;
      end
      if (!res_valid && res_ready && res_stall_edge >= 0 && res_idle_edge < res_stall_edge) begin
        res_idle_edge = edge_count;
      end
      held = res_valid && !res_ready;
      held_beat = {res_status, res_data};
    end

    // receiver pace
    if (res_hold_low) begin
      res_ready <= 1'b0;
    end else if (low_run > 0) begin
      low_run--;
      res_ready <= 1'b0;
    end else if (res_ready_percent < 100 && $urandom_range(99) >= res_ready_percent) begin
      low_run = $urandom_range(res_low_max, 1) - 1;
      res_ready <= 1'b0;
    end else begin
      res_ready <= 1'b1;
    end
  end

endmodule
