// =============================================================================
// ring_controller.sv : register ring frames on ring_clk
// =============================================================================

module ring_controller
  import gemm_pkg::*;
  import bench_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic [RING_W-1:0] ring_out,
  output logic [RING_W-1:0] ring_in
);

  logic [RING_W-1:0] drive;
  logic [RING_W-1:0] loop_frame;
  bit                loop_enable;
  bit                loop_insert;

  logic [RING_W-1:0] sent;
  bit                sent_live;
  int                live_edges;
  logic [15:0]       read_data;
  int                reads_seen;
  int                frames_taken;

  // In loop mode ring_out feeds ring_in, as two nodes in a chain would.
  assign ring_in = loop_enable ? (loop_insert ? loop_frame : ring_out) : drive;

  function automatic logic [RING_W-1:0] idle_frame();
    return {1'b0, 31'($urandom)};
  endfunction

  initial begin
    drive = idle_frame();
    loop_frame = '0;
    loop_enable = 1'b0;
    loop_insert = 1'b0;
    sent = '0;
    sent_live = 1'b0;
    live_edges = 0;
    read_data = '0;
    reads_seen = 0;
    frames_taken = 0;
  end

  // ---------------------------------------------------------------------------
  // Forwarding rules
  // ---------------------------------------------------------------------------
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      check(!ring_out[31], "valid frame on ring_out during ring_rst_n");
      live_edges = 0;
      sent_live = 1'b0;
    end else begin
      // no valid frame before the fourth cycle after the release
      if (live_edges < 3) begin
        check(!ring_out[31], $sformatf("valid frame on ring_out in cycle %0d after ring_rst_n", live_edges + 1));
      end
      if (sent_live) begin
        if (!sent[31]) begin
          check(ring_out == sent, $sformatf("invalid frame %h forwarded as %h", sent, ring_out));
        end else if (sent[29:21] != '0) begin
          check(ring_out == {sent[31:30], sent[29:21] - 9'd1, sent[20:0]},
                $sformatf("frame %h forwarded as %h, hop not reduced by one", sent, ring_out));
        end else begin
          frames_taken++;
          check(ring_out[31:16] == {sent[31:30], HOP_TAKEN, sent[20:16]},
                $sformatf("taken frame %h forwarded as %h", sent, ring_out));
          if (sent[30]) begin
            check(ring_out[15:0] == sent[15:0], $sformatf("write frame %h forwarded as %h", sent, ring_out));
          end else begin
            read_data = ring_out[15:0];
            reads_seen++;
          end
        end
      end
      live_edges++;
      sent = ring_in;
      sent_live = live_edges >= 3;
    end
  end

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------
  task automatic send(input logic [RING_W-1:0] frame);
    @(negedge ring_clk);
    drive = frame;
    @(negedge ring_clk);
    drive = idle_frame();
    @(negedge ring_clk);
  endtask

  // Called at the release of ring_rst_n: one frame for each ring_clk edge
  // after it, from the first edge on, then idle until the last frame has
  // left the node.
  task automatic send_after_release(input logic [RING_W-1:0] frames [$]);
    foreach (frames[i]) begin
      if (i > 0) begin
        @(negedge ring_clk);
      end
      drive = frames[i];
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    drive = idle_frame();
    @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic send_pair(input logic [RING_W-1:0] first, input logic [RING_W-1:0] second);
    @(negedge ring_clk);
    drive = first;
    @(negedge ring_clk);
    drive = second;
    @(negedge ring_clk);
    drive = idle_frame();
    @(negedge ring_clk);
  endtask

  function automatic logic [RING_W-1:0] frame(bit write, int hop, logic [4:0] address, logic [15:0] data);
    return {1'b1, write, 9'(hop), address, data};
  endfunction

  task automatic write(input logic [4:0] address, input logic [15:0] data);
    send(frame(1'b1, 0, address, data));
  endtask

  task automatic read(input logic [4:0] address, output logic [15:0] data);
    int reads_before;
    reads_before = reads_seen;
    send(frame(1'b0, 0, address, 16'h0000));
    check(reads_seen == reads_before + 1, $sformatf("no read response from address %h", address));
    data = read_data;
  endtask

  // Reads on two adjacent edges.
  task automatic read_pair(input logic [4:0] first, input logic [4:0] second, output logic [15:0] first_data,
                           output logic [15:0] second_data);
    int reads_before;
    reads_before = reads_seen;
    @(negedge ring_clk);
    drive = frame(1'b0, 0, first, 16'h0000);
    @(negedge ring_clk);
    drive = frame(1'b0, 0, second, 16'h0000);
    @(negedge ring_clk);
    drive = idle_frame();
    first_data = read_data;
    @(negedge ring_clk);
    second_data = read_data;
    check(reads_seen == reads_before + 2, $sformatf("%0d responses to reads of %h and %h", reads_seen - reads_before,
                                                    first, second));
  endtask

  task automatic expect_read(input logic [4:0] address, input logic [15:0] mask, input logic [15:0] value,
                             input string what);
    logic [15:0] data;
    read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Inserts one frame into the loop and returns ring_out after each pass.
  task automatic circulate(input logic [RING_W-1:0] first, input int passes, output logic [RING_W-1:0] seen [$]);
    seen.delete();
    @(negedge ring_clk);
    loop_frame = first;
    loop_insert = 1'b1;
    loop_enable = 1'b1;
    @(negedge ring_clk);
    loop_insert = 1'b0;
    seen.push_back(ring_out);
    repeat (passes - 1) begin
      @(negedge ring_clk);
      seen.push_back(ring_out);
    end
    drive = idle_frame();
    loop_enable = 1'b0;
    @(negedge ring_clk);
  endtask

endmodule
