// =============================================================================
// latency_monitor.sv : edges from beat 1 in to the last result beat
// =============================================================================

module latency_monitor
  import gemm_pkg::*;
  import bench_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       act_valid,
  input  logic       act_ready,
  input  logic       res_valid,
  input  logic       res_ready,
  input  logic [3:0] res_status
);

  // The outcome state is registered 13 edges after beat 1, and a replay's
  // first read comes at the next edge at the earliest.
  localparam int MISS_EDGES = 13;

  longint beat1_edges [$];
  bit     act_second;
  bit     res_second;
  bit     replayed;
  bit     first;
  longint replay_read;
  longint last_read;
  bit     miss_waiting;
  longint miss_edge;

  initial begin
    act_second = 1'b0;
    res_second = 1'b0;
    replayed = 1'b0;
    first = 1'b0;
    replay_read = -1;
    last_read = -1;
    miss_waiting = 1'b0;
    miss_edge = -1;
  end

  // The limit holds with res_ready high and the output queue empty, so a row
  // is timed only if the queue had drained from the last stall before its
  // beat 1 arrived, and no stall followed.
  function automatic bit timed(longint beat1_edge);
    return res_stall_edge < 0 || (res_stall_edge < res_idle_edge && res_idle_edge <= beat1_edge);
  endfunction

  // Earliest edge for beat 1 of row 0 of a replay whose miss took its outcome
  // at the given edge. Beat 0 is read one edge after that at the earliest, at
  // least two edges after the last accepted beat, which is beat 1 of the last
  // row whose beat 0 came by the miss, and after the last read of a previous
  // replay, whose half-read row still gets its beat 1.
  function automatic longint first_read(longint outcome_edge);
    longint earliest;
    earliest = outcome_edge + 1;
    foreach (accepted[i]) begin
      if (accepted[i].beat0_edge <= outcome_edge && accepted[i].beat1_edge + 2 > earliest) begin
        earliest = accepted[i].beat1_edge + 2;
      end
    end
    if (last_read + 1 > earliest) begin
      earliest = last_read + 1;
    end
    return earliest + 1;
  endfunction

  function automatic void time_row(longint beat1_edge, bit from_buffer);
    longint    latency;
    row_time_t record;
    latency = edge_count - beat1_edge;
    record.done_edge = edge_count;
    record.beat1_edge = beat1_edge;
    record.latency = int'(latency);
    record.replayed = from_buffer;
    record.timed = timed(beat1_edge);
    row_times.push_back(record);
    if (!record.timed) begin
      latency_skipped++;
      return;
    end
    latency_rows++;
    if (latency > latency_max) begin
      latency_max = int'(latency);
    end
    check(latency <= latency_limit,
          $sformatf("latency %0d edges from beat 1 at edge %0d, limit %0d", latency, beat1_edge, latency_limit));
    if (from_buffer) begin
      replayed_rows++;
      if (latency < replayed_min) begin
        replayed_min = int'(latency);
      end
      check(latency >= LATENCY_EDGES,
            $sformatf("replayed row left %0d edges after the earliest read of its beat 1 at edge %0d, %0d expected at least",
                      latency, beat1_edge, LATENCY_EDGES));
    end
  endfunction

  always @(posedge clk) begin
    longint beat1_edge;
    logic [2:0] outcome;

    if (!rst_n) begin
      beat1_edges.delete();
      act_second = 1'b0;
      res_second = 1'b0;
      replay_read = -1;
      last_read = -1;
      miss_waiting = 1'b0;
    end else begin
      if (act_valid && act_ready) begin
        if (act_second) begin
          beat1_edges.push_back(edge_count);
        end
        act_second = !act_second;
      end

      // Every accepted row leaves once with the replayed bit clear, as pass,
      // miss, kept miss, unchecked or discarded. Replayed rows are timed from
      // the earliest edge at which the buffer can read their beat 1, which
      // the ports give: reads follow the miss and the last accepted beat, and
      // the rows of one replay are read two edges apart.
      if (res_valid && res_ready) begin
        if (!res_second) begin
          replayed = res_status[1];
          first = res_status[2];
        end else begin
          outcome = res_status[2:0];
          beat1_edge = -1;
          if (!replayed) begin
            if (beat1_edges.size() == 0) begin
              check(1'b0, "a row left with the replayed bit clear but no row is in flight");
            end else begin
              beat1_edge = beat1_edges.pop_front();
              time_row(beat1_edge, 1'b0);
            end
          end else begin
            if (miss_waiting && first && outcome != DISCARD) begin
              replay_read = first_read(miss_edge);
              miss_waiting = 1'b0;
            end
            if (replay_read < 0) begin
              check(1'b0, "a replayed row left with no miss ahead of it");
            end else begin
              beat1_edge = replay_read;
              last_read = replay_read;
              replay_read += 2;
              time_row(beat1_edge, 1'b1);
            end
          end
          if (outcome == MISS && beat1_edge >= 0) begin
            miss_waiting = 1'b1;
            miss_edge = beat1_edge + MISS_EDGES;
          end
        end
        res_second = !res_second;
      end
    end
  end

endmodule
