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

  longint beat1_edges [$];
  bit     act_second;
  bit     res_second;
  bit     replayed;

  initial begin
    act_second = 1'b0;
    res_second = 1'b0;
    replayed = 1'b0;
  end

  // The limit holds with res_ready high and the output queue empty, so a row
  // is timed only if the queue had drained from the last stall before its
  // beat 1 arrived, and no stall followed.
  function automatic bit timed(longint beat1_edge);
    return res_stall_edge < 0 || (res_stall_edge < res_idle_edge && res_idle_edge <= beat1_edge);
  endfunction

  always @(posedge clk) begin
    longint latency;
    longint beat1_edge;

    if (!rst_n) begin
      beat1_edges.delete();
      act_second = 1'b0;
      res_second = 1'b0;
    end else begin
      if (act_valid && act_ready) begin
        if (act_second) begin
          beat1_edges.push_back(edge_count);
        end
        act_second = !act_second;
      end

      // Every accepted row leaves once with the replayed bit clear, as pass,
      // miss, kept miss, unchecked or discarded.
      if (res_valid && res_ready) begin
        if (!res_second) begin
          replayed = res_status[1];
        end else if (!replayed) begin
          if (beat1_edges.size() == 0) begin
            check(1'b0, "a row left with the replayed bit clear but no row is in flight");
          end else begin
            beat1_edge = beat1_edges.pop_front();
            latency = edge_count - beat1_edge;
            if (timed(beat1_edge)) begin
              latency_rows++;
              if (latency > latency_max) begin
                latency_max = int'(latency);
              end
              check(latency <= latency_limit,
                    $sformatf("latency %0d edges from beat 1 at edge %0d, limit %0d", latency, beat1_edge, latency_limit));
            end else begin
              latency_skipped++;
            end
          end
        end
        res_second = !res_second;
      end
    end
  end

endmodule
