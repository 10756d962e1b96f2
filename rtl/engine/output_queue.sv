// =============================================================================
// output_queue.sv : result queue, output register and row credits
// =============================================================================

module output_queue
  import gemm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_n_sync,
  input  logic             scan_en,

  // credits
  input  logic             row_start,
  input  logic             row_pending,
  output logic             credit,
  output logic             credit_after_pop,

  // checked rows
  input  logic             push,
  input  logic [127:0]     push_results,
  input  logic             push_first,
  input  logic             push_replayed,
  input  logic [2:0]       push_outcome,

  // result port
  output logic             res_valid,
  output logic [RES_W-1:0] res_data,
  output logic [3:0]       res_status,
  input  logic             res_ready
);

  // Every row from the acceptance of its beat 0 to the cycle after the load of
  // its beat 1 into the output register holds a credit, at most nine with
  // res_ready high. A fresh row is counted from the cycle after its beat 0,
  // and the credit for act_ready adds it while pending, so act_valid never
  // reaches the counter. The credit returns a cycle after the pop, so
  // res_ready does not cross the die to act_ready in one cycle.
  localparam int DEPTH = 9;
  localparam int ENTRY_W = 128 + 5;

  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   entry_clk;
  logic [DEPTH-1:0]   write_select;
  logic [DEPTH-1:0]   read_select;
  logic [3:0]         stored;
  logic [3:0]         in_flight;
  logic [3:0]         in_flight_next;
  logic [4:0]         head_status;
  logic [DEPTH-1:0]   first_select;
  logic [DEPTH-1:0]   second_select;
  logic               head_first;
  logic               head_replayed;
  logic [2:0]         head_outcome;
  logic               out_valid;
  logic               out_beat;
  logic               taken;
  logic               slot_free;
  logic               load_second;
  logic               load_first;
  logic               bypass;
  logic               pop;
  logic               popped;
  logic               output_clk;
  logic [RES_W-1:0]   next_data;
  logic [3:0]         next_status;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  assign in_flight_next = in_flight + 4'(row_start) - 4'(popped);
  assign credit = in_flight < 4'(DEPTH);
  assign credit_after_pop = (in_flight + 4'(row_pending) - 4'(popped)) < 4'(DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      popped    <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      popped    <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] row;

    always_ff @(posedge entry_clk[i]) begin
      row <= {push_outcome, push_replayed, push_first, push_results};
    end

    assign entry[i] = row;
  end

  // The pointers are one-hot, so the head's status is read through an
  // AND-OR tree.
  always_comb begin
    head_status = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_status = head_status | (entry[i][ENTRY_W-1:128] & {5{read_select[i]}});
    end
  end

  assign {head_outcome, head_replayed, head_first} = head_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      stored       <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      stored <= stored + 4'(push) - 4'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // A row stays queued until its beat 1 is loaded. Beat 0 of a row that
  // arrives at an empty queue goes straight to the output register.
  assign res_valid = out_valid & rst_n_sync;
  assign taken = res_valid & res_ready;
  assign slot_free = ~out_valid | taken;
  assign load_second = taken & ~out_beat;
  assign load_first = slot_free & ~load_second & ((stored != '0) | push);
  assign bypass = stored == '0;
  assign pop = load_second;

  // One AND-OR tree picks beat 0 or beat 1 of the head, or the bypass.
  assign first_select = read_select & {DEPTH{~load_second & ~bypass}};
  assign second_select = read_select & {DEPTH{load_second}};

  always_comb begin
    next_data = push_results[63:0] & {RES_W{~load_second & bypass}};
    for (int i = 0; i < DEPTH; i++) begin
      next_data = next_data | (entry[i][63:0] & {RES_W{first_select[i]}});
      next_data = next_data | (entry[i][127:64] & {RES_W{second_select[i]}});
    end
  end

  always_comb begin
    if (load_second) begin
      next_status = {1'b1, head_outcome};
    end else if (bypass) begin
      next_status = {1'b0, push_first, push_replayed, 1'b0};
    end else begin
      next_status = {1'b0, head_first, head_replayed, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (slot_free) begin
      out_valid <= load_second | load_first;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_second | load_first | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= next_data;
  end

  always_ff @(posedge output_clk) begin
    if (rst) begin
      res_status <= '0;
      out_beat   <= 1'b0;
    end else begin
      res_status <= next_status;
      out_beat   <= load_second;
    end
  end

endmodule
