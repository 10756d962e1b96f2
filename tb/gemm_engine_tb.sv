// =============================================================================
// gemm_engine_tb.sv : self-checking engine testbench
// =============================================================================

module gemm_engine_tb;

  import gemm_pkg::*;
  import bench_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  localparam real RING_PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  real period_ns = 0.889;
  real high_ns;
  real low_ns;
  int  seed = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
    end
    // whole picoseconds, so that the period is exact
    high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  real ring_start_ns;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    ring_start_ns = 1.0 + real'($urandom_range(4000)) / 1000.0;
    #(ring_start_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Engine
  // ---------------------------------------------------------------------------
  logic              act_valid;
  logic [ACT_W-1:0]  act_data;
  logic              act_ready;
  logic              wgt_valid;
  logic [WGT_W-1:0]  wgt_data;
  logic              wgt_ready;
  logic              res_valid;
  logic [RES_W-1:0]  res_data;
  logic [3:0]        res_status;
  logic              res_ready;
  logic              fault_flag;
  logic [RING_W-1:0] ring_in;
  logic [RING_W-1:0] ring_out;
  logic [15:0]       scan_out;

  gemm_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .act_valid  (act_valid),
    .act_data   (act_data),
    .act_ready  (act_ready),
    .wgt_valid  (wgt_valid),
    .wgt_data   (wgt_data),
    .wgt_ready  (wgt_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_status (res_status),
    .res_ready  (res_ready),
    .fault_flag (fault_flag),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench units
  // ---------------------------------------------------------------------------
  activation_driver u_act (
    .clk       (clk),
    .rst_n     (rst_n),
    .act_ready (act_ready),
    .wgt_valid (wgt_valid),
    .act_valid (act_valid),
    .act_data  (act_data)
  );

  weight_driver u_wgt (
    .clk       (clk),
    .rst_n     (rst_n),
    .wgt_ready (wgt_ready),
    .act_ready (act_ready),
    .wgt_valid (wgt_valid),
    .wgt_data  (wgt_data)
  );

  result_receiver u_res (
    .clk        (clk),
    .rst_n      (rst_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_status (res_status),
    .fault_flag (fault_flag),
    .res_ready  (res_ready)
  );

  ring_controller u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_out   (ring_out),
    .ring_in    (ring_in)
  );

  scoreboard u_score (
    .clk (clk)
  );

  latency_monitor u_latency (
    .clk        (clk),
    .rst_n      (rst_n),
    .act_valid  (act_valid),
    .act_ready  (act_ready),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_status (res_status)
  );

  // ---------------------------------------------------------------------------
  // Edge count, fault flag and reset rules
  // ---------------------------------------------------------------------------
  logic   flag_before = 1'b0;
  bit     started = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst_n) begin
      check(!fault_flag, "fault_flag high during rst_n");
    end
    // fault_flag is sampled ahead of this edge, so it rose at the one before
    if (fault_flag && !flag_before) begin
      flag_rises++;
      flag_edges.push_back(edge_count - 1);
    end
    if (!fault_flag && flag_before && rst_n) begin
      flag_falls++;
    end
    flag_before <= fault_flag;
  end

  // Outputs are forced low from the moment a reset is asserted.
  always @(negedge rst_n) begin
    if (started) begin
      #0.001;
      check(!act_ready && !wgt_ready && !res_valid && !fault_flag,
            $sformatf("1 ps after rst_n fell: act_ready %b wgt_ready %b res_valid %b fault_flag %b",
                      act_ready, wgt_ready, res_valid, fault_flag));
    end
  end

  always @(negedge ring_rst_n) begin
    if (started) begin
      #0.001;
      check(!ring_out[31], "ring_out valid 1 ps after ring_rst_n fell");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencing tasks
  // ---------------------------------------------------------------------------
  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // The clk side holds the ring registers within 16 ring_clk cycles.
  task automatic config_settle();
    ring_cycles(20);
  endtask

  function automatic void summary();
    $display("SUMMARY checks %0d failures %0d rows compared %0d latency rows %0d (not timed %0d) largest latency %0d",
             checks, failures, rows_compared, latency_rows, latency_skipped, latency_max);
    if (replayed_rows > 0) begin
      $display("SUMMARY replayed rows timed %0d, smallest latency %0d", replayed_rows, replayed_min);
    end
    $display("SUMMARY outcomes pass %0d miss %0d discarded %0d unchecked %0d kept miss %0d",
             outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3], outcome_count[4]);
  endfunction

  // Each fall of act_ready without a transfer and with wgt_valid low must
  // come from a miss, which then leaves the engine.
  function automatic void match_ready_falls();
    bit found;
    foreach (ready_falls[i]) begin
      found = 1'b0;
      foreach (result_rows[j]) begin
        if (result_rows[j].outcome == MISS && result_rows[j].edge_number >= ready_falls[i] - 4
            && result_rows[j].edge_number <= ready_falls[i] + 400) begin
          found = 1'b1;
        end
      end
      check(found, $sformatf("act_ready fell at edge %0d without a transfer, a weight load or a miss", ready_falls[i]));
    end
  endfunction

  task automatic finish_run();
    match_ready_falls();
    summary();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failed checks)", failures);
    end
    $finish;
  endtask

  task automatic give_up(input string what);
    check(1'b0, what);
    finish_run();
  endtask

  task automatic wait_settled(input string what, input int limit = 40000);
    int cycles;
    cycles = 0;
    while (!rows_settled()) begin
      @(negedge clk);
      cycles++;
      if (cycles >= limit) begin
        give_up($sformatf("%s: traffic not finished after %0d cycles (%0d queued, %0d accepted, %0d taken, panel queue %0d)",
                          what, limit, act_queue.size(), accepted.size(), taken, panel_queue.size()));
      end
    end
    clk_cycles(2);
  endtask

  task automatic wait_accepted(input int count, input string what, input int limit = 20000);
    int cycles;
    cycles = 0;
    while (accepted.size() < count || (accepted.size() == count && accepted[count - 1].beat1_edge < 0)) begin
      @(negedge clk);
      cycles++;
      if (cycles >= limit) begin
        give_up($sformatf("%s: %0d rows accepted after %0d cycles, %0d wanted", what, accepted.size(), limit, count));
      end
    end
  endtask

  task automatic wait_panel(input int set, input string what);
    int cycles;
    cycles = 0;
    while (loaded_panel != set || wgt_busy || panel_queue.size() > 0) begin
      @(negedge clk);
      cycles++;
      if (cycles >= 20000) begin
        give_up($sformatf("%s: panel %s not loaded", what, set_name(set)));
      end
    end
  endtask

  task automatic wait_outcome(input logic [2:0] outcome, input int from, input string what, input int limit = 20000);
    int cycles;
    cycles = 0;
    while (count_outcome(from, outcome) == 0) begin
      @(negedge clk);
      cycles++;
      if (cycles >= limit) begin
        give_up($sformatf("%s: no row with outcome %0d after %0d cycles", what, outcome, limit));
      end
    end
  endtask

  task automatic wait_flag(input bit level, input string what, input int limit = 20000);
    int cycles;
    cycles = 0;
    while (fault_flag !== level) begin
      @(negedge clk);
      cycles++;
      if (cycles >= limit) begin
        give_up($sformatf("%s: fault_flag not %0d after %0d cycles", what, level, limit));
      end
    end
  endtask

  task automatic load(input int set);
    panel_queue.push_back(set);
    wait_panel(set, {"load ", set_name(set)});
  endtask

  task automatic queue_rows(input int set, input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      act_queue.push_back(row_of(set, i));
    end
  endtask

  // Rows of one set with a NaN activation scale at the listed positions.
  task automatic queue_rows_nan(input int set, input int first, input int count, input int nan_every, input int nan_offset);
    for (int i = first; i < first + count; i++) begin
      act_queue.push_back(row_of(set, i, nan_every > 0 && (i - first) % nan_every == nan_offset, i % TILES));
    end
  endtask

  // Presents the next queued row's beat 0 on the edge at which wgt_valid rises
  // with the given panel. act_ready is high and act_valid low at the negedge
  // before, so by the port rules act_ready is still high at the next edge but one.
  task automatic couple_load(input row_ref_t row, input int set, input string what);
    int cycles;
    act_couple = 1'b1;
    wgt_couple = 1'b1;
    act_queue.push_back(row);
    panel_queue.push_back(set);
    cycles = 0;
    while (!(act_ready && !act_valid && !act_busy)) begin
      @(negedge clk);
      cycles++;
      if (cycles >= 20000) begin
        give_up({what, ": act_ready never rose for the coupled row"});
      end
    end
    couple_go = 1'b1;
    @(negedge clk);
    couple_go = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(accepted.size() > 0 && accepted[accepted.size() - 1].row == row
          && accepted[accepted.size() - 1].beat0_edge == load_seen_edge,
          {what, ": beat 0 was not accepted on the edge at which wgt_valid rose"});
  endtask

  function automatic logic [15:0] inject_word(bit persistent, bit once, int tile, int sum, int position);
    return {persistent, once, 3'(tile), 3'(sum), 2'b00, 6'(position)};
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // last release of ring_rst_n, and the label of the first clk edge after it
  real    ring_release_ns = -1.0;
  longint ring_release_edge = -1;

  function automatic real phase(real time_ns, real start_ns, real cycle_ns);
    return time_ns - start_ns - cycle_ns * $floor((time_ns - start_ns) / cycle_ns);
  endfunction

  function automatic bit near_edge(real time_ns);
    real clk_phase;
    real ring_phase;
    clk_phase = phase(time_ns, 0.0, period_ns / 2.0);
    ring_phase = phase(time_ns, ring_start_ns, RING_PERIOD_NS / 2.0);
    return clk_phase <= 0.05 || clk_phase >= period_ns / 2.0 - 0.05 || ring_phase <= 0.05
        || ring_phase >= RING_PERIOD_NS / 2.0 - 0.05;
  endfunction

  // A reset never changes in the time step of a clock edge, which would race.
  // The later changes, given as delays from now, are kept off the edges too.
  task automatic away_from_edges(input real first_ns = -1.0, input real second_ns = -1.0,
                                 input real third_ns = -1.0);
    while (near_edge($realtime) || (first_ns >= 0.0 && near_edge($realtime + first_ns))
           || (second_ns >= 0.0 && near_edge($realtime + second_ns))
           || (third_ns >= 0.0 && near_edge($realtime + third_ns))) begin
      #0.037;
    end
  endtask

  // Asserted between clock edges and held for the given number of periods,
  // which is the specification's minimum when it is 4.
  task automatic main_reset(input int cycles = 4);
    away_from_edges();
    rst_n = 1'b0;
    main_reset_clear();
    #(real'(cycles) * period_ns);
    rst_n = 1'b1;
  endtask

  // The interface's minimum of ring_rst_n: one ring_clk cycle and 4 clk cycles.
  function automatic real ring_reset_min_ns();
    return RING_PERIOD_NS + 4.0 * period_ns;
  endfunction

  function automatic void ring_released();
    ring_release_ns = $realtime;
    ring_release_edge = edge_count;
  endfunction

  task automatic ring_reset_for(input real length_ns);
    away_from_edges(length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_released();
  endtask

  task automatic ring_reset();
    ring_reset_for(ring_reset_min_ns());
  endtask

  // Both resets at their minimum lengths. With ring_first clear, rst_n falls
  // with ring_rst_n or up to 9.1 ns later and rises at least one clk cycle
  // ahead of it. With ring_first set, rst_n falls late enough to rise 0.2 to
  // 2.7 clk cycles after ring_rst_n.
  task automatic both_resets(input bit ring_first);
    real ring_ns;
    real main_ns;
    real delay_ns;
    ring_ns = ring_reset_min_ns();
    main_ns = 4.0 * period_ns;
    if (ring_first) begin
      delay_ns = ring_ns - main_ns + period_ns * (0.2 + 2.5 * real'($urandom_range(1000)) / 1000.0);
    end else if ($urandom_range(1)) begin
      delay_ns = 0.0;
    end else begin
      delay_ns = (ring_ns - main_ns - period_ns) * real'($urandom_range(1000)) / 1000.0;
    end
    away_from_edges(delay_ns, delay_ns + main_ns, ring_ns);

    ring_rst_n = 1'b0;
    if (delay_ns > 0.0) begin
      #(delay_ns);
    end
    rst_n = 1'b0;
    main_reset_clear();
    if (ring_first) begin
      #(ring_ns - delay_ns);
      ring_rst_n = 1'b1;
      ring_released();
      #(delay_ns + main_ns - ring_ns);
      rst_n = 1'b1;
    end else begin
      #(main_ns);
      rst_n = 1'b1;
      #(ring_ns - delay_ns - main_ns);
      ring_rst_n = 1'b1;
      ring_released();
    end
  endtask

  // Runs beside a reset task and starts at the release of ring_rst_n
  // (interface, section 8.2). Writes of the miss limit sampled at the first
  // and second ring_clk edges after the release are lost, and a read of it
  // sampled at the third edge is served with the reset value.
  task automatic release_frames(input string what);
    int                taken_before;
    int                reads_before;
    logic [RING_W-1:0] frames [$];
    @(posedge ring_rst_n);
    taken_before = u_ring.frames_taken;
    reads_before = u_ring.reads_seen;
    frames.push_back(u_ring.frame(1'b1, 0, REG_MISS_LIMIT, 16'h0009));
    frames.push_back(u_ring.frame(1'b1, 0, REG_MISS_LIMIT, 16'h000A));
    frames.push_back(u_ring.frame(1'b0, 0, REG_MISS_LIMIT, 16'h0000));
    u_ring.send_after_release(frames);
    check(u_ring.frames_taken == taken_before + 1 && u_ring.reads_seen == reads_before + 1,
          $sformatf("%s: %0d frames and %0d reads served from the first three ring_clk edges after the release, 1 read expected",
                    what, u_ring.frames_taken - taken_before, u_ring.reads_seen - reads_before));
    check(u_ring.read_data == 16'h0003,
          $sformatf("%s: the miss limit read at the third ring_clk edge after the release is %h, 0003 expected", what,
                    u_ring.read_data));
  endtask

  // First reset of a run, from whatever state the engine starts in.
  task automatic start();
    #0.1;
    started = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    main_reset_clear();
    #(45.0 + real'($urandom_range(1000)) / 100.0);
    if ($urandom_range(1)) begin
      ring_rst_n = 1'b1;
      ring_released();
      #(real'($urandom_range(2000)) / 100.0);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #(real'($urandom_range(2000)) / 100.0);
      ring_rst_n = 1'b1;
      ring_released();
    end
    ring_cycles(4);
  endtask

  // Moves the next action off the clock edge by a random part of a period,
  // so that a reset never falls in the time step of a clk edge.
  task automatic off_edge();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'($urandom_range(1000)) / 1000.0));
  endtask

  // ---------------------------------------------------------------------------
  // Ring registers
  // ---------------------------------------------------------------------------
  logic [15:0] identity_value;
  assign identity_value = {REVISION, 4'h0, 4'(COLUMNS)};

  task automatic ring_write(input logic [4:0] address, input logic [15:0] data);
    u_ring.write(address, data);
  endtask

  task automatic ring_expect(input logic [4:0] address, input logic [15:0] mask, input logic [15:0] value,
                             input string what);
    u_ring.expect_read(address, mask, value, what);
  endtask

  task automatic ring_read(input logic [4:0] address, output logic [15:0] data);
    u_ring.read(address, data);
  endtask

  // Fault state back to defaults: injection off, limit 3, flag clear.
  task automatic quiet_faults();
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_MISS_LIMIT, 16'h0003);
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    fault_policy = FAULTS_NONE;
  endtask

  // ===========================================================================
  // Run 1: sustained workload
  // ===========================================================================
  task automatic test_workload();
    real cycles_per_row;

    start();
    load(SET_WORKLOAD);
    queue_rows(SET_WORKLOAD, 0, set_rows[SET_WORKLOAD]);
    wait_settled("workload");

    // steady state: from row 16 to the last row
    cycles_per_row = real'(accepted[accepted.size() - 1].beat0_edge - accepted[16].beat0_edge)
                   / real'(accepted.size() - 17);
    check(accepted.size() == set_rows[SET_WORKLOAD], "workload: not every row was accepted");
    check(outcome_count[PASS] == set_rows[SET_WORKLOAD], "workload: not every row passed");
    check(latency_rows == set_rows[SET_WORKLOAD], $sformatf("workload: %0d rows timed", latency_rows));
    check(cycles_per_row <= 2.0, $sformatf("workload: %0.3f cycles per row", cycles_per_row));
    ring_expect(REG_MISSES, 16'hFFFF, 16'h0000, "workload miss count");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0000, "workload replay count");
    $display("FIGURE cycles_per_row %0.3f", cycles_per_row);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // ===========================================================================
  // Run 2: random and special operands
  // ===========================================================================
  task automatic test_operands();
    start();
    load(SET_RANDOM);
    queue_rows(SET_RANDOM, 0, set_rows[SET_RANDOM]);
    wait_settled("random");
    load(SET_SPECIAL);
    queue_rows(SET_SPECIAL, 0, set_rows[SET_SPECIAL]);
    wait_settled("special");
    check(outcome_count[UNCHECKED] > 0, "special: no unchecked row");
    ring_expect(REG_MISSES, 16'hFFFF, 16'h0000, "operands miss count");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0000, "operands replay count");
  endtask

  // ===========================================================================
  // Run 3: stalls on both sides
  // ===========================================================================
  task automatic test_stalls();
    int timed_before;
    int accepted_then;

    start();
    load(SET_RANDOM);

    // input gaps and gaps between the beats, receiver always ready
    act_gap_percent = 30;
    act_split_percent = 40;
    act_gap_max = 4;
    queue_rows(SET_RANDOM, 0, set_rows[SET_RANDOM]);
    wait_settled("input stalls");
    check(latency_rows == set_rows[SET_RANDOM], $sformatf("input stalls: %0d of %0d rows timed", latency_rows,
                                                          set_rows[SET_RANDOM]));

    // receiver stalls as well
    load(SET_WORKLOAD);
    act_gap_percent = 20;
    act_split_percent = 20;
    res_ready_percent = 60;
    res_low_max = 12;
    queue_rows(SET_WORKLOAD, 0, set_rows[SET_WORKLOAD]);
    wait_settled("stalls on both sides");

    // a long receiver stall fills the output queue and stops input
    act_gap_percent = 0;
    act_split_percent = 0;
    res_ready_percent = 100;
    res_hold_low = 1'b1;
    queue_rows(SET_WORKLOAD, 0, 64);
    clk_cycles(300);
    accepted_then = accepted.size();
    clk_cycles(100);
    check(accepted.size() == accepted_then, "input did not stop while the output queue was full");
    check(act_queue.size() > 0, "the output queue took 64 rows with res_ready low");
    note($sformatf("%0d rows accepted with res_ready held low", accepted_then - (accepted.size() - 64 + act_queue.size())));
    res_hold_low = 1'b0;
    wait_settled("long receiver stall");

    // timed again once the queue has drained
    timed_before = latency_rows;
    clk_cycles(4);
    queue_rows(SET_WORKLOAD, 64, 64);
    wait_settled("after the stalls");
    check(latency_rows - timed_before == 64, $sformatf("after the stalls: %0d of 64 rows timed", latency_rows - timed_before));
  endtask

  // ===========================================================================
  // Run 4: weight loads
  // ===========================================================================
  task automatic test_weights();
    int     index;

    start();
    load(SET_RANDOM);

    // a load inside a block, with rows waiting, and the same panel
    queue_rows(SET_RANDOM, 0, 40);
    wait_accepted(20, "load inside a block");
    panel_queue.push_back(SET_RANDOM);
    wait_settled("load inside a block");
    index = -1;
    foreach (accepted[i]) begin
      if (index < 0 && accepted[i].beat0_edge > last_load_edge) begin
        index = i;
      end
    end
    check(index > 0 && accepted[index].beat0_edge == last_load_edge + 20,
          $sformatf("rows waiting during a load resumed %0d edges after its last beat",
                    index > 0 ? accepted[index].beat0_edge - last_load_edge : -1));

    // a load between blocks, with a scale per tile and column
    queue_rows(SET_RANDOM, 40, 24);
    wait_settled("rows before a load between blocks");
    load(SET_TILE_SCALES);
    queue_rows(SET_TILE_SCALES, 0, set_rows[SET_TILE_SCALES]);
    wait_settled("tile scales");

    // scale bytes of absent columns are ignored
    wgt_fill_ignored = 1'b1;
    load(SET_RANDOM);
    wgt_fill_ignored = 1'b0;
    queue_rows(SET_RANDOM, 0, 32);
    wait_settled("panel with scales in the ignored bytes");

    // two panels back to back
    panel_queue.push_back(SET_RANDOM);
    panel_queue.push_back(SET_SECOND_PANEL);
    wait_panel(SET_SECOND_PANEL, "panels back to back");
    queue_rows(SET_SECOND_PANEL, 0, 32);
    wait_settled("after panels back to back");

    // wgt_valid on the edge of a beat 0: that row uses the old panel
    queue_rows(SET_SECOND_PANEL, 32, 8);
    wait_settled("rows before the coupled load");
    couple_load(row_of(SET_SECOND_PANEL, 40), SET_RANDOM, "wgt_valid with beat 0");
    wait_panel(SET_RANDOM, "coupled load");
    queue_rows(SET_RANDOM, 0, 64);
    wait_settled("rows after the coupled load");
  endtask

  // ===========================================================================
  // Run 5: fault injection once
  // ===========================================================================
  task automatic test_inject_once();
    int tile;
    int mark;

    start();
    load(SET_WORKLOAD);
    tile = strongest_tile(SET_WORKLOAD);
    fault_policy = FAULTS_POSSIBLE;

    // one injected row in a stream with gaps between beats
    act_split_percent = 25;
    act_gap_max = 3;
    queue_rows(SET_WORKLOAD, 0, set_rows[SET_WORKLOAD]);
    wait_accepted(40, "stream before the injection");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    wait_settled("single injection");
    check(count_outcome(0, MISS) == 1, $sformatf("single injection: %0d misses", count_outcome(0, MISS)));
    check(count_outcome(0, KEPT_MISS) == 0, "single injection: kept miss");
    check(count_outcome(0, DISCARD) > 0, "single injection: no row was in flight behind the miss");
    config_settle();
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0001, "single injection replay count");
    ring_expect(REG_MISSES, 16'hFFFF, 16'h0001, "single injection miss count");
    ring_expect(REG_STATUS, 16'h00F3, 16'h0000, "single injection status");
    ring_expect(REG_INJECT, 16'hFFFF, inject_word(1'b0, 1'b0, tile, 4, 47), "once bit reads 0");

    // a weight load raised during the replay waits for it
    act_split_percent = 0;
    queue_rows(SET_WORKLOAD, 0, 20);
    wait_settled("rows before the aimed injection");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    config_settle();
    mark = result_rows.size();
    queue_rows(SET_WORKLOAD, 20, 5);
    wait_outcome(MISS, mark, "aimed injection");
    check(result_rows[mark].outcome == MISS && result_rows[mark].id == accepted.size() - 5,
          "aimed injection: the first row after the command did not miss");
    panel_queue.push_back(SET_SECOND_PANEL);
    wait_panel(SET_SECOND_PANEL, "load during a replay");
    queue_rows(SET_SECOND_PANEL, 0, 16);
    wait_settled("rows after the load during a replay");
    config_settle();
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0002, "replay count after the aimed injection");
    check(latency_skipped == 0 && replayed_rows > 0,
          $sformatf("single injection: %0d rows not timed, %0d replayed rows timed", latency_skipped, replayed_rows));

    inject_meet();
  endtask

  // ---------------------------------------------------------------------------
  // Single injections that meet at one row
  // ---------------------------------------------------------------------------
  // Interface, section 7.2: every single injection that arrives before a row
  // acts on that row with the fields of the word that carried it, and a bit
  // named more than once is inverted once. Each case writes its commands 60 ns
  // apart, when no row flows, and sends four exact rows 60 ns after the last
  // action. The inverted column bits stay below the bound of the exact set,
  // so every row passes and carries the bits that were inverted in its sums.
  typedef struct {
    int tile;
    int sum;
    int position;
  } inversion_t;

  function automatic inversion_t inversion(int tile, int sum, int position);
    inversion_t item;
    item.tile = tile;
    item.sum = sum;
    item.position = position;
    return item;
  endfunction

  // Expected results of an exact row with the listed bits inverted; a sum
  // beyond the columns selects nothing.
  function automatic logic [127:0] inverted_results(int row, inversion_t items [$]);
    logic [TILES-1:0][COL_SUM_W-1:0] flips [4];
    logic [ACT_W-1:0]                beat0;
    logic [ACT_W-1:0]                beat1;
    logic [127:0]                    results;
    foreach (flips[j]) flips[j] = '0;
    foreach (items[i]) begin
      if (items[i].sum < COLUMNS && items[i].position < COL_SUM_W) begin
        flips[items[i].sum][items[i].tile][items[i].position] = 1'b1;
      end
    end
    beat0 = row_beats[(SET_EXACT * MAX_ROWS + row) * 2];
    beat1 = row_beats[(SET_EXACT * MAX_ROWS + row) * 2 + 1];
    results = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      results[32 * j +: 32] = column_result(SET_EXACT, beat0, beat1, j, flips[j]);
    end
    return results;
  endfunction

  // Commands written 60 ns apart (a ring reset of the minimum length in
  // place of a write when reset_after is set), then rows 0 to 3 of the exact
  // set; row 0 must carry the items, rows 1 to 3 nothing.
  task automatic meet_case(input string what, input logic [15:0] words [$], input bit reset_after,
                           input inversion_t items [$]);
    logic [131:0] saved [4];
    inversion_t   none [$];
    int           mark;

    // the exact set's outcomes assume the check-sum injection of run nan_bound
    for (int row = 0; row < 4; row++) begin
      saved[row] = expected_rows[SET_EXACT * MAX_ROWS + row];
      expected_rows[SET_EXACT * MAX_ROWS + row][131:128] = 4'(PASS);
    end
    expected_rows[SET_EXACT * MAX_ROWS][127:0] = inverted_results(0, items);
    check(inverted_results(0, items) != inverted_results(0, none) || items.size() == 0
          || items[0].sum >= COLUMNS, {what, ": the inverted bits do not change row 0"});
    foreach (words[i]) begin
      ring_write(REG_INJECT, words[i]);
      #60.0;
    end
    if (reset_after) begin
      ring_reset_for(ring_reset_min_ns());
      #60.0;
    end
    mark = result_rows.size();
    queue_rows(SET_EXACT, 0, 4);
    wait_settled(what);
    check(result_rows.size() == mark + 4 && count_outcome(mark, PASS) == 4,
          $sformatf("%s: %0d rows out, %0d passed, 4 wanted", what, result_rows.size() - mark, count_outcome(mark, PASS)));
    for (int row = 0; row < 4; row++) begin
      expected_rows[SET_EXACT * MAX_ROWS + row] = saved[row];
    end
    ring_write(REG_INJECT, 16'h0000);
    config_settle();
  endtask

  task automatic inject_meet();
    logic [15:0] words [$];
    inversion_t  items [$];

    ring_write(REG_MISS_LIMIT, 16'h000F);
    config_settle();
    check(build_exact() == 0, "the exact set is not exact");
    load(SET_EXACT);

    // two commands: both act on row 0
    words = '{16'h480D, 16'h510E};
    items = '{inversion(1, 0, 13), inversion(2, 1, 14)};
    meet_case("two single injections", words, 1'b0, items);

    // a plain write of the fields after the command: row 0 keeps the command's
    words = '{16'h480D, 16'h110E};
    items = '{inversion(1, 0, 13)};
    meet_case("a single injection, then a plain write", words, 1'b0, items);

    // a ring reset after the command has reached the clk domain
    words = '{16'h480D};
    items = '{inversion(1, 0, 13)};
    meet_case("a single injection, then a ring reset", words, 1'b1, items);

    // the same bit named twice is inverted once
    words = '{16'h480D, 16'h480D};
    items = '{inversion(1, 0, 13)};
    meet_case("one bit named twice", words, 1'b0, items);

    // a single injection into a column of the second pass and one of the
    // first, both in lane 0; at two columns sum 2 selects nothing
    words = '{16'h620C, 16'h400B};
    items = '{inversion(4, 2, 12), inversion(0, 0, 11)};
    meet_case("single injections into both passes of lane 0", words, 1'b0, items);
  endtask

  // ===========================================================================
  // Run 6: persistent fault injection
  // ===========================================================================
  // Checks the flag against the rows from mark on: limit - 1 misses with the
  // flag low, then a kept miss with the flag high.
  function automatic void check_flag_sequence(int mark, int limit, string what);
    int misses;
    int first_kept;
    misses = 0;
    first_kept = -1;
    for (int i = mark; i < result_rows.size(); i++) begin
      if (result_rows[i].outcome == MISS) begin
        check(first_kept < 0, $sformatf("%s: miss after the flag rose", what));
        check(!result_rows[i].flag, $sformatf("%s: miss with fault_flag high", what));
        misses++;
      end
      if (result_rows[i].outcome == KEPT_MISS && first_kept < 0 && (misses > 0 || limit <= 1)) begin
        first_kept = i;
        check(result_rows[i].flag, $sformatf("%s: first kept miss leaves with fault_flag low", what));
      end
    end
    check(misses == limit - 1, $sformatf("%s: %0d misses before the flag, limit %0d", what, misses, limit));
    check(first_kept >= 0, $sformatf("%s: no kept miss", what));
  endfunction

  task automatic test_inject_persistent();
    int tile;
    int mark;
    int falls;
    logic [15:0] misses;

    start();
    load(SET_WORKLOAD);
    tile = strongest_tile(SET_WORKLOAD);

    // NaN row in a block, two more blocks and a load, injection off
    queue_rows_nan(SET_WORKLOAD, 0, 192, 192, 10);
    wait_settled("blocks after a NaN row");
    load(SET_WORKLOAD);
    queue_rows(SET_WORKLOAD, 192, 64);
    wait_settled("rows after the load behind a NaN row");

    // limit 3: two replays, then the flag
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
    config_settle();
    fault_policy = FAULTS_CERTAIN;
    mark = result_rows.size();
    queue_rows(SET_WORKLOAD, 0, 128);
    wait_settled("persistent injection, limit 3");
    check_flag_sequence(mark, 3, "limit 3");
    check(fault_flag, "limit 3: fault_flag low at the end");
    config_settle();
    // Block 0 fails three attempts and block 1 one more, with the flag high.
    // The 4-bit counter saturates at 15, not at the limit.
    ring_expect(REG_STATUS, 16'h00F1, 16'h0041, "limit 3 status");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0002, "limit 3 replay count");
    ring_read(REG_MISSES, misses);
    check(misses == 16'(count_outcome(0, MISS) + count_outcome(0, KEPT_MISS)),
          $sformatf("limit 3: miss count %0d, %0d rows missed", misses, count_outcome(0, MISS) + count_outcome(0, KEPT_MISS)));

    // clear with the injection still on: the flag rises again after 3 misses
    mark = result_rows.size();
    falls = flag_falls;
    ring_write(REG_CONTROL, 16'h0001);
    queue_rows(SET_WORKLOAD, 128, 128);
    wait_settled("clear with injection on");
    check(flag_falls == falls + 1, $sformatf("clear: fault_flag fell %0d times", flag_falls - falls));
    for (int i = mark; i < result_rows.size(); i++) begin
      if (result_rows[i].outcome == MISS) begin
        mark = i;
        break;
      end
    end
    check_flag_sequence(mark, 3, "after the clear");
    check(fault_flag, "after the clear: fault_flag low at the end");
    config_settle();
    ring_expect(REG_STATUS, 16'h00F1, 16'h0041, "status after the clear");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0004, "replay count after the clear");

    // limit 1: the first miss raises the flag
    ring_write(REG_MISS_LIMIT, 16'h0001);
    config_settle();
    falls = flag_falls;
    ring_write(REG_CONTROL, 16'h0001);
    wait_flag(1'b0, "clear for limit 1");
    mark = result_rows.size();
    queue_rows(SET_WORKLOAD, 0, 64);
    wait_settled("limit 1");
    check_flag_sequence(mark, 1, "limit 1");
    config_settle();
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0004, "replay count with limit 1");
    ring_expect(REG_STATUS, 16'h00F1, 16'h0011, "status with limit 1");

    // three blocks with NaN rows after the flag, then a load and a block
    queue_rows_nan(SET_WORKLOAD, 0, 192, 60, 7);
    wait_settled("three blocks after the flag");
    load(SET_WORKLOAD);
    queue_rows(SET_WORKLOAD, 192, 64);
    wait_settled("block after the load with the flag high");
    check(fault_flag, "fault_flag fell without a clear");

    quiet_faults();
    queue_rows(SET_WORKLOAD, 0, 16);
    wait_settled("rows after the injection is off");
    check(latency_skipped == 0 && replayed_rows > 0,
          $sformatf("persistent injection: %0d rows not timed, %0d replayed rows timed", latency_skipped, replayed_rows));
  endtask

  // ===========================================================================
  // Run 7: a NaN scale does not widen the bound
  // ===========================================================================
  task automatic test_nan_bound();
    int mark;

    start();
    load(SET_NAN_BLOCK);

    // one miss aimed at row 4, after the NaN row 0 of the block
    queue_rows(SET_NAN_BLOCK, 0, 4);
    wait_settled("NaN row and three rows");
    check(result_rows[0].outcome == UNCHECKED, "NaN row 0 is not unchecked");
    fault_policy = FAULTS_POSSIBLE;
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, 0, 4, 47));
    config_settle();
    mark = result_rows.size();
    queue_rows(SET_NAN_BLOCK, 4, set_rows[SET_NAN_BLOCK] - 4);
    wait_settled("injection after the NaN row");
    check(count_outcome(0, MISS) == 1 && result_rows[mark].outcome == MISS && result_rows[mark].id == 4,
          "the injected row after the NaN row did not miss");
    config_settle();
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0001, "replay count after the NaN block");

    // persistent injection with limit 1 over a new block: every checked row misses
    ring_write(REG_MISS_LIMIT, 16'h0001);
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, 0, 4, 47));
    config_settle();
    load(SET_NAN_BLOCK);
    fault_policy = FAULTS_CERTAIN;
    mark = result_rows.size();
    queue_rows(SET_NAN_BLOCK, 0, set_rows[SET_NAN_BLOCK]);
    wait_settled("persistent injection after the NaN row");
    check(count_outcome(mark, KEPT_MISS) == set_rows[SET_NAN_BLOCK] - 1,
          $sformatf("%0d kept misses behind the NaN row, %0d expected", count_outcome(mark, KEPT_MISS),
                    set_rows[SET_NAN_BLOCK] - 1));
    quiet_faults();
  endtask

  // ===========================================================================
  // Run 8: resets
  // ===========================================================================
  // Called in the cycle before the edge of a transfer: offset 0 resets in
  // that cycle, offset k in the k-th cycle after it.
  task automatic reset_after(input int offset);
    if (offset > 0) begin
      repeat (offset - 1) @(posedge clk);
      off_edge();
    end
    main_reset();
  endtask

  task automatic test_resets();
    string       what;
    int          kind;
    logic [15:0] limit;

    start();
    load(SET_RANDOM);
    act_hold_in_reset = 1'b1;

    // rst_n in each cycle of a row, beats one cycle apart
    act_split_percent = 100;
    act_gap_max = 1;
    for (int offset = 0; offset < 20; offset++) begin
      queue_rows(SET_RANDOM, offset, 3);
      while (!(act_valid && act_ready && !u_act.second)) @(negedge clk);
      reset_after(offset);
      panel_queue.push_back(SET_RANDOM);
      wait_settled($sformatf("rst_n %0d cycles into a row", offset));
    end
    act_split_percent = 0;

    // rst_n in each cycle of a panel load and of the wait for its check vectors
    for (int offset = 0; offset < WGT_BEATS + 22; offset++) begin
      queue_rows(SET_RANDOM, 20 + offset, 2);
      panel_queue.push_back(SET_RANDOM);
      while (!(wgt_valid && wgt_ready)) @(negedge clk);
      reset_after(offset);
      if (!wgt_busy) begin
        panel_queue.push_back(SET_RANDOM);
      end
      wait_settled($sformatf("rst_n %0d cycles into a panel load", offset));
    end

    // ring_rst_n alone in mid-traffic, for 4 ring_clk cycles and for its
    // minimum: a write during it and the frames of the first two cycles
    // after it are lost, and the frame at the third edge is served
    act_gap_percent = 20;
    res_ready_percent = 70;
    res_low_max = 6;
    for (int length = 0; length < 2; length++) begin
      what = length == 0 ? "ring_rst_n for 4 ring_clk cycles" : "ring_rst_n at its minimum";
      ring_write(REG_MISS_LIMIT, 16'h0005);
      config_settle();
      queue_rows(SET_RANDOM, 0, set_rows[SET_RANDOM]);
      wait_accepted(accepted.size() + 20, {what, ": traffic before the reset"});
      fork
        ring_reset_for(length == 0 ? 4.0 * RING_PERIOD_NS : ring_reset_min_ns());
        begin
          @(negedge ring_rst_n);
          u_ring.drive = u_ring.frame(1'b1, 0, REG_MISS_LIMIT, 16'h0009);
          @(posedge ring_clk);
          #1.0;
          u_ring.drive = u_ring.idle_frame();
        end
        release_frames(what);
      join
      wait_settled({what, ": traffic across the reset"});
      ring_expect(REG_MISS_LIMIT, 16'hFFFF, 16'h0003, {what, ": miss limit"});
      ring_expect(REG_IDENTITY, 16'hFFFF, identity_value, {what, ": identity"});
    end

    // Each reset at its minimum from random traffic, just after ring writes:
    // both resets with rst_n released first, rst_n alone, both with
    // ring_rst_n released first, and ring_rst_n alone.
    for (int trial = 0; trial < 24; trial++) begin
      kind = trial % 4;
      what = $sformatf("random reset trial %0d", trial);
      act_gap_percent = $urandom_range(40);
      act_split_percent = $urandom_range(40);
      act_gap_max = $urandom_range(4, 1);
      res_ready_percent = $urandom_range(100, 50);
      queue_rows(SET_RANDOM, 0, set_rows[SET_RANDOM]);
      clk_cycles($urandom_range(300, 20));
      limit = 16'($urandom_range(15, 1));
      ring_write(REG_MISS_LIMIT, limit);
      ring_write(REG_CONTROL, 16'h0001);
      #(real'($urandom_range(600)) / 10.0);
      off_edge();
      case (kind)
        0: begin
          fork
            both_resets(1'b0);
            release_frames(what);
          join
        end
        1: begin
          main_reset();
        end
        2: begin
          fork
            both_resets(1'b1);
            release_frames(what);
          join
        end
        default: begin
          fork
            ring_reset();
            release_frames(what);
          join
        end
      endcase
      if (kind != 3) begin
        act_queue.delete();
        if (!wgt_busy) begin
          panel_queue.push_back(SET_RANDOM);
        end
      end
      queue_rows(SET_RANDOM, 0, 8);
      wait_settled(what);
      ring_expect(REG_MISS_LIMIT, 16'hFFFF, kind == 1 ? limit : 16'h0003, {what, ": miss limit"});
      ring_expect(REG_IDENTITY, 16'hFFFF, identity_value, {what, ": identity"});
      ring_expect(REG_MISSES, 16'hFFFF, 16'h0000, {what, ": miss count"});
    end
    act_hold_in_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Resets across the transfer between clocks
  // ---------------------------------------------------------------------------
  localparam int RESET_RING       = 0;
  localparam int RESET_MAIN_FIRST = 1;
  localparam int RESET_RING_FIRST = 2;

  int sweep_old_words;

  function automatic string reset_name(int kind);
    case (kind)
      RESET_RING:       return "ring_rst_n alone";
      RESET_MAIN_FIRST: return "both resets, rst_n released first,";
      default:          return "both resets, ring_rst_n released first,";
    endcase
  endfunction

  // The ring side loads its holding register at the third ring_clk edge after
  // the release of ring_rst_n and at every third edge after that, because at
  // these clocks each acknowledge is back within two ring_clk edges (ring
  // node, sections 4.1 and 5.1). The first ring_clk edge comes half a period
  // after ring_start_ns.
  function automatic real next_load_ns(real after_ns);
    real first_edge_ns;
    real load_ns;
    first_edge_ns = ring_start_ns + RING_PERIOD_NS / 2.0;
    load_ns = first_edge_ns + RING_PERIOD_NS * ($ceil((ring_release_ns - first_edge_ns) / RING_PERIOD_NS) + 2.0);
    if (after_ns > load_ns) begin
      load_ns += 3.0 * RING_PERIOD_NS * $ceil((after_ns - load_ns) / (3.0 * RING_PERIOD_NS));
    end
    return load_ns;
  endfunction

  // The clk side captures the word and answers at its third edge after a
  // load. A clk edge in the time step of the load samples the old request,
  // so the rounding is kept from moving it before the load.
  function automatic real answer_ns(real load_ns);
    return low_ns + period_ns * ($floor((load_ns - low_ns) / period_ns + 0.0001) + 3.0);
  endfunction

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) begin
      #(time_ns - $realtime);
    end
  endtask

  // One reset, started step clk periods after a ring load or after the clk
  // side's answer to it.
  task automatic transfer_reset(input int kind, input bit from_answer, input int step);
    string      what;
    real        start_ns;
    int         mark;
    int         falls;
    int         kept;
    int         early_rows;
    int         late_rows;
    longint     beat1;
    longint     old_limit;
    longint     new_limit;
    logic [2:0] outcome;

    what = $sformatf("%s %0d clk cycles after a %s", reset_name(kind), step, from_answer ? "clk-side answer" : "ring load");

    // limit 1, persistent injection, both toggles set and the flag high
    ring_write(REG_MISS_LIMIT, 16'h0001);
    ring_write(REG_INJECT, inject_word(1'b1, 1'b1, 0, 4, 47));
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    queue_rows(SET_EXACT, 0, 1);
    wait_settled({what, ": row that raises the flag"});
    check(fault_flag, {what, ": fault_flag low before the reset"});

    // exact rows from 25 ns ahead of the reset
    start_ns = next_load_ns($realtime + 30.0);
    if (from_answer) begin
      start_ns = answer_ns(start_ns);
    end
    start_ns += 0.1 + real'(step) * period_ns;
    wait_until(start_ns - 25.0);
    mark = result_rows.size();
    falls = flag_falls;
    for (int i = 0; i < 4; i++) begin
      queue_rows(SET_EXACT, 0, EXACT_ROWS);
    end
    wait_until(start_ns);

    // reset and the frames after the release
    fork
      case (kind)
        RESET_RING:       ring_reset();
        RESET_MAIN_FIRST: both_resets(1'b0);
        default:          both_resets(1'b1);
      endcase
      release_frames(what);
    join

    // Rows that left before rst_n fell passed the aligners with the old
    // configuration. Later rows are numbered from 0 again.
    if (kind != RESET_RING) begin
      for (int i = mark; i < result_rows.size(); i++) begin
        check(result_rows[i].outcome == KEPT_MISS,
              $sformatf("%s: row %0d left ahead of rst_n with outcome %0d, kept miss expected", what,
                        result_rows[i].id, result_rows[i].outcome));
      end
      mark = result_rows.size();
      if (!wgt_busy) begin
        panel_queue.push_back(SET_EXACT);
      end
    end
    wait_settled(what);

    // No word from after the release reaches the clk side before the third
    // ring_clk edge and two clk edges of synchronizer, and a row leaves 15
    // edges after its beat 1, so a row whose beat 1 comes up to 2 Tr less 15
    // edges after the release has passed the aligners with the old
    // configuration. The reset values hold at the clk side within
    // 3 Tr + 4 Tc, and at the aligners two edges later.
    old_limit = ring_release_edge + longint'($floor(2.0 * RING_PERIOD_NS / period_ns)) - LATENCY_EDGES;
    new_limit = ring_release_edge + longint'($ceil((3.0 * RING_PERIOD_NS + 4.0 * period_ns) / period_ns)) + 2;
    kept = 0;
    early_rows = 0;
    late_rows = 0;
    for (int i = mark; i < result_rows.size(); i++) begin
      outcome = result_rows[i].outcome;
      beat1 = accepted[result_rows[i].id].beat1_edge;
      check(outcome == PASS || outcome == KEPT_MISS,
            $sformatf("%s: row %0d (beat 1 at edge %0d, release at %0d) has outcome %0d", what, result_rows[i].id,
                      beat1, ring_release_edge, outcome));
      if (kind == RESET_RING && beat1 < old_limit) begin
        early_rows++;
        check(outcome == KEPT_MISS,
              $sformatf("%s: row %0d with beat 1 at edge %0d, %0d edges after the release, passed: the clk side dropped its configuration",
                        what, result_rows[i].id, beat1, beat1 - ring_release_edge));
      end
      if (beat1 >= new_limit) begin
        late_rows++;
        check(outcome == PASS,
              $sformatf("%s: row %0d with beat 1 at edge %0d, %0d edges after the release, has outcome %0d: the reset values had not arrived",
                        what, result_rows[i].id, beat1, beat1 - ring_release_edge, outcome));
      end
      if (outcome == KEPT_MISS) begin
        kept++;
      end
    end
    check(late_rows > 0 && (kind != RESET_RING || early_rows > 0),
          $sformatf("%s: %0d rows ahead of the new word and %0d after it", what, early_rows, late_rows));

    // A clear from the toggles of the first words would lower the flag. A
    // single injection from them would use the reset fields (tile 0, sum 0,
    // bit 0) and change an exact result in the scoreboard.
    if (kind == RESET_RING) begin
      check(flag_falls == falls && fault_flag, $sformatf("%s: fault_flag fell", what));
    end else begin
      check(fault_flag == (kept > 0), $sformatf("%s: fault_flag %0d after %0d kept misses", what, fault_flag, kept));
      if (kept > 0) begin
        sweep_old_words++;
      end
    end
  endtask

  // ring_rst_n at its minimum, alone and with rst_n at its own in either
  // order of release, started at every clk period across two round trips of
  // the transfer, from a ring load and from the clk side's answer
  task automatic transfer_sweep();
    int                steps;
    inversion_t        none [$];
    inversion_t        reset_fields [$];

    // exact rows that show an injection into the reset fields
    check(build_exact() == 0, "the exact set is not exact");
    reset_fields.push_back(inversion(0, 0, 0));
    for (int row = 0; row < EXACT_ROWS; row++) begin
      check(inverted_results(row, reset_fields) != inverted_results(row, none),
            $sformatf("an injection into bit 0 of column 0 of tile 0 does not change exact row %0d", row));
    end
    load(SET_EXACT);

    fault_policy = FAULTS_POSSIBLE;
    sweep_old_words = 0;
    steps = int'($ceil(6.0 * RING_PERIOD_NS / period_ns));
    for (int kind = RESET_RING; kind <= RESET_RING_FIRST; kind++) begin
      for (int aligned = 0; aligned < 2; aligned++) begin
        for (int step = 0; step < steps; step++) begin
          transfer_reset(kind, aligned == 1, step);
        end
      end
    end
    note($sformatf("%0d steps per sweep, and after %0d of %0d resets of both the first rows kept the old configuration",
                   steps, sweep_old_words, 4 * steps));
    quiet_faults();
  endtask

  // ===========================================================================
  // Run 9: configuration crossing
  // ===========================================================================
  task automatic test_crossings();
    int tile;
    int mark;

    start();
    load(SET_WORKLOAD);
    tile = strongest_tile(SET_WORKLOAD);

    // rst_n after odd and even numbers of ring writes
    for (int writes = 2; writes <= 5; writes++) begin
      ring_reset();
      ring_cycles(3);
      for (int i = 0; i < writes - 2; i++) begin
        ring_write(REG_MISS_LIMIT, 16'h0002);
      end
      ring_write(REG_MISS_LIMIT, 16'h0001);
      ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
      config_settle();
      off_edge();
      main_reset();
      fault_policy = FAULTS_CERTAIN;
      mark = result_rows.size();
      panel_queue.push_back(SET_WORKLOAD);
      queue_rows(SET_WORKLOAD, 0, 4);
      wait_settled($sformatf("rst_n after %0d ring writes", writes));
      check(result_rows.size() > mark && result_rows[mark].outcome == KEPT_MISS,
            $sformatf("rst_n after %0d ring writes: the first row did not see limit 1 and the injection", writes));
    end

    // rst_n in each clk cycle of a transfer; the first row sees limit 1 and
    // the injection
    for (int offset = 0; offset < 64; offset++) begin
      wait_until(next_load_ns($realtime));
      repeat (offset) @(posedge clk);
      off_edge();
      main_reset();
      mark = result_rows.size();
      panel_queue.push_back(SET_WORKLOAD);
      queue_rows(SET_WORKLOAD, offset, 2);
      wait_settled($sformatf("rst_n %0d clk cycles after a ring load", offset));
      check(result_rows.size() > mark && result_rows[mark].outcome == KEPT_MISS,
            $sformatf("rst_n %0d cycles after a ring load: the first row did not see the configuration", offset));
    end

    // rst_n in each clk cycle of a transfer with a once command pending: the
    // toggle is adopted without action
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_MISS_LIMIT, 16'h0003);
    config_settle();
    fault_policy = FAULTS_NONE;
    for (int offset = 0; offset < 64; offset++) begin
      ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
      wait_until(next_load_ns($realtime));
      repeat (offset) @(posedge clk);
      off_edge();
      main_reset();
      panel_queue.push_back(SET_WORKLOAD);
      queue_rows(SET_WORKLOAD, offset, 2);
      wait_settled($sformatf("rst_n %0d clk cycles after a once command", offset));
    end

    // A clear written twice in adjacent ring cycles gives two actions. With
    // limit 2 and every row failing, each clear is followed by exactly one
    // replayed miss, whereas the flag itself may rise again in the cycle of
    // the clear and never show the fall.
    ring_write(REG_MISS_LIMIT, 16'h0002);
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
    config_settle();
    fault_policy = FAULTS_CERTAIN;
    queue_rows(SET_WORKLOAD, 0, set_rows[SET_WORKLOAD]);
    wait_flag(1'b1, "flag before the double clear");
    clk_cycles(20);
    mark = result_rows.size();
    u_ring.send_pair(u_ring.frame(1'b1, 0, REG_CONTROL, 16'h0001), u_ring.frame(1'b1, 0, REG_CONTROL, 16'h0001));
    wait_settled("double clear");
    check(count_outcome(mark, MISS) == 2, $sformatf("a clear written twice gave %0d replayed misses, 2 expected",
                                                     count_outcome(mark, MISS)));
    check(fault_flag, "double clear: fault_flag low at the end");

    // a once command written twice in adjacent ring cycles gives two misses
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_MISS_LIMIT, 16'h000F);
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    fault_policy = FAULTS_POSSIBLE;
    mark = result_rows.size();
    queue_rows(SET_WORKLOAD, 0, set_rows[SET_WORKLOAD]);
    wait_accepted(accepted.size() + 20, "stream before the double once command");
    u_ring.send_pair(u_ring.frame(1'b1, 0, REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47)),
                     u_ring.frame(1'b1, 0, REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47)));
    wait_settled("double once command");
    check(count_outcome(mark, MISS) == 2, $sformatf("a once command written twice gave %0d misses",
                                                     count_outcome(mark, MISS)));
    quiet_faults();

    transfer_sweep();
  endtask

  // ===========================================================================
  // Run 10: ring access
  // ===========================================================================
  task automatic test_ring();
    int tile;
    int mark;
    logic [15:0] value;
    logic [15:0] misses;
    logic [15:0] early_status;
    logic [15:0] early_misses;
    logic [RING_W-1:0] seen [$];

    start();

    // reset values and unused addresses
    ring_expect(REG_IDENTITY, 16'hFFFF, identity_value, "identity");
    ring_expect(REG_CONTROL, 16'hFFFF, 16'h0000, "control");
    ring_expect(REG_MISS_LIMIT, 16'hFFFF, 16'h0003, "miss limit reset value");
    ring_expect(REG_INJECT, 16'hFFFF, 16'h0000, "fault injection reset value");
    ring_expect(REG_STATUS, 16'hFFFF, 16'h0000, "status reset value");
    ring_expect(REG_MISSES, 16'hFFFF, 16'h0000, "miss count reset value");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0000, "replay count reset value");
    for (int address = 7; address < 32; address++) begin
      ring_write(5'(address), 16'hFFFF);
      ring_expect(5'(address), 16'hFFFF, 16'h0000, "unused address");
    end

    // fields read back as written
    ring_write(REG_MISS_LIMIT, 16'h000A);
    ring_expect(REG_MISS_LIMIT, 16'h000F, 16'h000A, "miss limit");
    ring_write(REG_MISS_LIMIT, 16'hFFF5);
    ring_read(REG_MISS_LIMIT, value);
    check(value[3:0] == 4'h5, "miss limit field");
    note($sformatf("miss limit written FFF5 reads %h; the register table gives no other bits", value));
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, 5, 7, 33));
    ring_expect(REG_INJECT, 16'hFF3F, inject_word(1'b0, 1'b0, 5, 7, 33), "fault injection with once");
    ring_write(REG_INJECT, 16'hFFFF);
    ring_read(REG_INJECT, value);
    check(value[15] && !value[14] && value[13:8] == 6'h3F && value[5:0] == 6'h3F, "fault injection fields");
    ring_write(REG_CONTROL, 16'h0001);
    ring_expect(REG_CONTROL, 16'hFFFF, 16'h0000, "control reads 0");
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_MISS_LIMIT, 16'h0003);

    // read-only registers ignore writes
    ring_write(REG_IDENTITY, 16'h5A5A);
    ring_expect(REG_IDENTITY, 16'hFFFF, identity_value, "identity after a write");
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_MISSES, 16'hFFFF);
    ring_write(REG_REPLAYS, 16'hFFFF);
    config_settle();
    ring_expect(REG_STATUS, 16'hFFFF, 16'h0000, "status after a write");
    ring_expect(REG_MISSES, 16'hFFFF, 16'h0000, "miss count after a write");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0000, "replay count after a write");

    // a frame for a later node passes with its hop count reduced
    u_ring.send(u_ring.frame(1'b1, 5, REG_MISS_LIMIT, 16'h0009));
    ring_expect(REG_MISS_LIMIT, 16'hFFFF, 16'h0003, "miss limit after a frame for another node");

    // injection that has no effect: sum 5, and bits beyond a sum's width
    load(SET_WORKLOAD);
    tile = strongest_tile(SET_WORKLOAD);
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 5, 47));
    config_settle();
    queue_rows(SET_WORKLOAD, 0, 8);
    wait_settled("injection into sum 5");
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 48));
    config_settle();
    queue_rows(SET_WORKLOAD, 8, 8);
    wait_settled("injection into check sum bit 48");
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 0, 42));
    config_settle();
    queue_rows(SET_WORKLOAD, 16, 8);
    wait_settled("injection into column sum bit 42");

    // status and counters under persistent injection
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
    config_settle();
    fault_policy = FAULTS_CERTAIN;
    queue_rows(SET_WORKLOAD, 24, 40);
    wait_settled("status under injection");
    config_settle();
    ring_expect(REG_STATUS, 16'hFFFF, 16'h0031, "status with the flag");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0002, "replay count");
    ring_read(REG_MISSES, misses);
    check(misses == 16'(count_outcome(0, MISS) + count_outcome(0, KEPT_MISS)),
          $sformatf("miss count %0d, %0d rows missed", misses, count_outcome(0, MISS) + count_outcome(0, KEPT_MISS)));
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    ring_expect(REG_STATUS, 16'hFFFF, 16'h0000, "status after the clear");

    // Status reads return 0 until the second transfer after ring_rst_n. The
    // first frames served, at the third and fourth edges after the release,
    // come before it.
    ring_reset();
    @(posedge ring_clk);
    @(posedge ring_clk);
    u_ring.read_pair(REG_STATUS, REG_MISSES, early_status, early_misses);
    check(early_status == 16'h0000 && early_misses == 16'h0000,
          $sformatf("status %h and miss count %h read at the third and fourth edges after ring_rst_n", early_status,
                    early_misses));

    // counters belong to the clk domain and survive ring_rst_n
    ring_cycles(4);
    config_settle();
    ring_expect(REG_MISSES, 16'hFFFF, misses, "miss count after ring_rst_n");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0002, "replay count after ring_rst_n");

    // replay pending while the receiver holds the queue full
    fault_policy = FAULTS_POSSIBLE;
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    config_settle();
    res_hold_low = 1'b1;
    queue_rows(SET_WORKLOAD, 64, 8);
    ring_cycles(30);
    ring_expect(REG_STATUS, 16'h0003, 16'h0002, "status while a replay waits");
    res_hold_low = 1'b0;
    wait_settled("replay after the receiver stall");
    config_settle();
    ring_expect(REG_STATUS, 16'h0003, 16'h0000, "status after the replay");

    // two nodes in a chain: hop 1 passes once and is taken the second time
    u_ring.circulate(u_ring.frame(1'b0, 1, REG_IDENTITY, 16'h0000), 4, seen);
    check(seen[0] == u_ring.frame(1'b0, 0, REG_IDENTITY, 16'h0000), $sformatf("first pass %h", seen[0]));
    check(seen[1] == u_ring.frame(1'b0, 511, REG_IDENTITY, identity_value), $sformatf("second pass %h", seen[1]));
    check(seen[2] == u_ring.frame(1'b0, 510, REG_IDENTITY, identity_value), $sformatf("third pass %h", seen[2]));
    u_ring.circulate(u_ring.frame(1'b1, 1, REG_MISS_LIMIT, 16'h0007), 4, seen);
    ring_expect(REG_MISS_LIMIT, 16'hFFFF, 16'h0007, "miss limit written through the chain");

    // a taken once command passes the node again and acts once
    mark = result_rows.size();
    u_ring.circulate(u_ring.frame(1'b1, 1, REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47)), 6, seen);
    check(seen[1][29:21] == HOP_TAKEN && seen[2][29:21] == HOP_TAKEN - 1, "once command through the chain");
    config_settle();
    queue_rows(SET_WORKLOAD, 72, 40);
    wait_settled("once command through the chain");
    check(count_outcome(mark, MISS) == 1, $sformatf("a once command taken in a chain gave %0d misses",
                                                     count_outcome(mark, MISS)));
    quiet_faults();
  endtask

  // ===========================================================================
  // Run 11: directed rules
  // ===========================================================================
  task automatic test_directed();
    int tile;
    int mark;
    int first_block;
    logic [15:0] replays_before;
    logic [15:0] replays_after;

    start();

    // range ends, injection off: no miss and no replay
    load(SET_RANGE_TOP);
    queue_rows(SET_RANGE_TOP, 0, set_rows[SET_RANGE_TOP]);
    wait_settled("range ends, top");
    load(SET_RANGE_BOTTOM);
    queue_rows(SET_RANGE_BOTTOM, 0, set_rows[SET_RANGE_BOTTOM]);
    wait_settled("range ends, bottom");
    load(SET_RANGE_SIGNS);
    queue_rows(SET_RANGE_SIGNS, 0, set_rows[SET_RANGE_SIGNS]);
    wait_settled("range ends, signs");
    config_settle();
    ring_expect(REG_MISSES, 16'hFFFF, 16'h0000, "range ends miss count");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0000, "range ends replay count");

    // discarded rows neither count as misses nor complete a block: rows 0 to
    // 62 NaN, row 63 checked, rows 64 and 65 of the next block discarded
    load(SET_WORKLOAD);
    tile = strongest_tile(SET_WORKLOAD);
    ring_write(REG_MISS_LIMIT, 16'h0002);
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
    config_settle();
    fault_policy = FAULTS_CERTAIN;
    mark = result_rows.size();
    first_block = accepted.size();
    queue_rows_nan(SET_WORKLOAD, 0, 63, 1, 0);
    queue_rows(SET_WORKLOAD, 63, 1);
    act_queue.push_back(row_of(SET_WORKLOAD, 64, 1'b1, 2));
    wait_accepted(first_block + 65, "rows before the weight load");
    couple_load(row_of(SET_WORKLOAD, 65, 1'b1, 5), SET_WORKLOAD, "load closing a discarded block");
    wait_settled("discarded block");
    check(count_outcome(mark, MISS) == 1, $sformatf("discarded block: %0d misses before the flag",
                                                     count_outcome(mark, MISS)));
    check(count_outcome(mark, KEPT_MISS) == 1, "discarded block: the replayed row 63 is not a kept miss");
    check(count_outcome(mark, DISCARD) >= 2, "discarded block: rows 64 and 65 were not discarded");
    config_settle();
    ring_expect(REG_MISSES, 16'hFFFF, 16'h0002, "discarded rows are not counted as misses");
    ring_expect(REG_REPLAYS, 16'hFFFF, 16'h0001, "discarded block replay count");

    // kept miss after the flag
    mark = result_rows.size();
    queue_rows(SET_WORKLOAD, 100, 16);
    wait_settled("kept misses after the flag");
    check(count_outcome(mark, KEPT_MISS) == 16, "rows after the flag are not all kept misses");
    quiet_faults();

    // P1a: an injected miss on the last rows of a block, the next block's row
    // 0 with wgt_valid, the receiver stalled until the queue is full
    load(SET_WORKLOAD);
    queue_rows(SET_WORKLOAD, 0, 62);
    wait_settled("rows before the P1a injection");
    fault_policy = FAULTS_POSSIBLE;
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    config_settle();
    ring_read(REG_REPLAYS, replays_before);
    mark = result_rows.size();
    res_hold_low = 1'b1;
    queue_rows(SET_WORKLOAD, 62, 2);
    wait_accepted(accepted.size() + 2, "P1a last rows");
    couple_load(row_of(SET_WORKLOAD, 64), SET_SECOND_PANEL, "P1a");
    clk_cycles(60);
    res_hold_low = 1'b0;
    res_ready_percent = 50;
    res_low_max = 4;
    wait_panel(SET_SECOND_PANEL, "P1a load");
    queue_rows(SET_SECOND_PANEL, 0, 16);
    wait_settled("P1a");
    res_ready_percent = 100;
    check(count_outcome(mark, MISS) == 1 && result_rows[mark].outcome == MISS,
          "P1a: the first row after the command did not miss");
    config_settle();
    ring_read(REG_REPLAYS, replays_after);
    check(replays_after == replays_before + 1, $sformatf("P1a: %0d replays", replays_after - replays_before));

    // P1b: row 0 of a block misses again after input has resumed, with a
    // weight load raised in between; only row 0 is checked
    ring_write(REG_MISS_LIMIT, 16'h0003);
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    load(SET_WORKLOAD);
    fault_policy = FAULTS_CERTAIN;
    ring_read(REG_REPLAYS, replays_before);
    mark = result_rows.size();
    first_block = accepted.size();
    queue_rows(SET_WORKLOAD, 0, 1);
    act_queue.push_back(row_of(SET_WORKLOAD, 1, 1'b1, 0));
    wait_outcome(MISS, mark, "P1b first miss");
    act_queue.push_back(row_of(SET_WORKLOAD, 2, 1'b1, 1));
    wait_accepted(first_block + 3, "P1b row after the replay");
    if (count_outcome(mark, MISS) > 1) begin
      note("P1b: the replayed row 0 missed before wgt_valid could be raised");
    end
    couple_load(row_of(SET_WORKLOAD, 3, 1'b1, 2), SET_SECOND_PANEL, "P1b");
    wait_panel(SET_SECOND_PANEL, "P1b load");
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    ring_read(REG_REPLAYS, replays_after);
    check(replays_after == replays_before + 2, $sformatf("P1b: %0d replays before the load", replays_after - replays_before));
    check(count_outcome(mark, MISS) == 2 && count_outcome(mark, KEPT_MISS) == 1,
          $sformatf("P1b: %0d misses and %0d kept misses", count_outcome(mark, MISS), count_outcome(mark, KEPT_MISS)));
    fault_policy = FAULTS_NONE;
    queue_rows(SET_SECOND_PANEL, 0, 16);
    wait_settled("P1b rows of the new panel");
    quiet_faults();

    // rows made by the bench, first against the case sets
    check(build_directed() == 0, "the bench's column model disagrees with the case sets");
    load(SET_DIRECTED);
    tile = strongest_tile(SET_DIRECTED);

    // column sums of a few units, from blocks far below the largest
    queue_rows(SET_DIRECTED, DIRECTED_LIFTED, 4);
    wait_settled("column sums of a few units");

    // The largest exponent field of 7 sits at byte 94 of beat 0 and the rest
    // are at most 3. An injection of B / 8 then passes, and a bound taken
    // from a field of 3 would miss it.
    load(SET_DIRECTED);
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, DIRECTED_BIT));
    config_settle();
    queue_rows(SET_DIRECTED, DIRECTED_PEAK, 1);
    wait_settled("largest element at byte 94");

    // The running maxima cover the block so far: a narrow row after a wide
    // one in its block passes the same injection.
    load(SET_DIRECTED);
    queue_rows(SET_DIRECTED, DIRECTED_WIDE, 1);
    wait_settled("wide row before a narrow one");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, DIRECTED_BIT));
    config_settle();
    queue_rows(SET_DIRECTED, DIRECTED_NARROW, 1);
    wait_settled("narrow row after a wide one in its block");

    // A first row starts them afresh: the narrow row after a load misses.
    queue_rows(SET_DIRECTED, DIRECTED_WIDE, 1);
    wait_settled("wide row before the block closes");
    load(SET_DIRECTED);
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, DIRECTED_BIT));
    config_settle();
    fault_policy = FAULTS_POSSIBLE;
    mark = result_rows.size();
    queue_rows(SET_DIRECTED, DIRECTED_NARROW, 1);
    wait_settled("narrow first row after a wide block");
    check(result_rows.size() == mark + 2 && result_rows[mark].outcome == MISS && result_rows[mark + 1].outcome == PASS,
          "a narrow first row did not miss an injection of 2B and pass its replay");
    quiet_faults();

    // Exact rows with an injection of exactly B into the check sum of tile 0
    // sit on the ends of the pass range, so each outcome depends on every
    // bit of that check sum. Limit 1 keeps every miss and replays nothing.
    ring_write(REG_MISS_LIMIT, 16'h0001);
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, 0, 4, EXACT_BIT));
    config_settle();
    mark = result_rows.size();
    for (int draw = 0; draw < EXACT_DRAWS; draw++) begin
      check(build_exact() == 0, $sformatf("draw %0d of the exact set is not exact", draw));
      load(SET_EXACT);
      queue_rows(SET_EXACT, 0, set_rows[SET_EXACT]);
      wait_settled($sformatf("exact rows on the ends of the pass range, draw %0d", draw));
    end
    check(count_outcome(mark, PASS) > 0 && count_outcome(mark, KEPT_MISS) > 0,
          $sformatf("exact rows: %0d passes and %0d kept misses, both ends wanted", count_outcome(mark, PASS),
                    count_outcome(mark, KEPT_MISS)));
    quiet_faults();
  endtask

  // ===========================================================================
  // Run 12: random traffic with injections, loads and resets
  // ===========================================================================
  task automatic test_mixed();
    int set;
    int commands;
    int action;
    int rows;
    int first;

    start();
    set = SET_WORKLOAD;
    load(set);
    fault_policy = FAULTS_POSSIBLE;
    commands = 0;
    for (int round = 0; round < 24; round++) begin
      act_gap_percent = $urandom_range(30);
      act_split_percent = $urandom_range(30);
      act_gap_max = $urandom_range(4, 1);
      res_ready_percent = $urandom_range(3) == 0 ? $urandom_range(100, 40) : 100;
      res_low_max = $urandom_range(10, 1);
      act_hold_in_reset = $urandom_range(1);
      rows = $urandom_range(90, 10);
      first = $urandom_range(set_rows[set] - rows);
      action = $urandom_range(5);
      queue_rows(set, first, rows);
      clk_cycles($urandom_range(2 * rows, 1));
      case (action)
        0: begin
          ring_write(REG_INJECT, inject_word(1'b0, 1'b1, strongest_tile(set), 4, 47));
          commands++;
        end
        1: begin
          panel_queue.push_back(set);
        end
        2: begin
          off_edge();
          main_reset();
          act_queue.delete();
          if (!wgt_busy) begin
            panel_queue.push_back(set);
          end
        end
        3: begin
          ring_reset();
        end
        4: begin
          wait_settled($sformatf("mixed round %0d", round));
          set = set == SET_WORKLOAD ? SET_RANDOM : SET_WORKLOAD;
          load(set);
        end
        default: begin
        end
      endcase
      wait_settled($sformatf("mixed round %0d", round));
    end
    res_ready_percent = 100;
    check(count_outcome(0, MISS) + count_outcome(0, KEPT_MISS) <= commands,
          $sformatf("%0d misses from %0d once commands", count_outcome(0, MISS) + count_outcome(0, KEPT_MISS), commands));
    check(count_outcome(0, KEPT_MISS) == 0, "kept miss with the default limit and single injections");
  endtask

  // ===========================================================================
  // Acceptance: fault injection against the latency limit
  // ===========================================================================
  // The outcome of a miss, and with it fault_flag, is registered 13 edges
  // after the row's beat 1 (interface, section 5.2).
  localparam int FLAG_EDGES = 13;

  int miss_limit;
  int flag_count;

  function automatic int time_index(longint done_edge);
    for (int i = row_times.size() - 1; i >= 0; i--) begin
      if (row_times[i].done_edge == done_edge) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string outcome_name(logic [2:0] outcome);
    case (outcome)
      PASS:      return "pass";
      MISS:      return "miss";
      DISCARD:   return "discarded";
      UNCHECKED: return "unchecked";
      KEPT_MISS: return "kept_miss";
      default:   return "unused";
    endcase
  endfunction

  function automatic string row_label(int id);
    if (id < 0 || id >= accepted.size()) begin
      return "none";
    end
    return $sformatf("%s:%0d", set_name(int'(accepted[id].row.set)), accepted[id].row.index);
  endfunction

  // One line for every row that left since mark, then the phase's figures.
  // Rows behind a res_ready stall are not timed, and only phases with
  // stalls may have them.
  function automatic void report_phase(string phase, int mark, bit stalls);
    int        index;
    int        fresh;
    int        replayed;
    int        untimed;
    int        fresh_max;
    int        replayed_max;
    string     kind;
    row_time_t record;

    fresh = 0;
    replayed = 0;
    untimed = 0;
    fresh_max = 0;
    replayed_max = 0;
    for (int i = mark; i < result_rows.size(); i++) begin
      index = time_index(result_rows[i].edge_number);
      if (index < 0) begin
        check(1'b0, $sformatf("%s: row %0d left at edge %0d with no latency record", phase, result_rows[i].id,
                              result_rows[i].edge_number));
        continue;
      end
      record = row_times[index];
      kind = record.replayed ? "replayed" : "fresh";
      $display("ROW phase=%s id=%0d row=%s kind=%s outcome=%s beat1=%0d last=%0d latency=%0d timed=%0d flag=%0d",
               phase, result_rows[i].id, row_label(result_rows[i].id), kind,
               outcome_name(result_rows[i].outcome), record.beat1_edge, record.done_edge, record.latency,
               record.timed, result_rows[i].flag);
      if (!record.timed) begin
        untimed++;
        check(stalls, $sformatf("%s: row %0d not timed with res_ready high", phase, result_rows[i].id));
      end else if (record.replayed) begin
        replayed++;
        replayed_max = record.latency > replayed_max ? record.latency : replayed_max;
      end else begin
        fresh++;
        fresh_max = record.latency > fresh_max ? record.latency : fresh_max;
      end
    end
    $display("PHASE name=%s rows=%0d fresh=%0d replayed=%0d untimed=%0d fresh_max=%0d replayed_max=%0d misses=%0d kept_misses=%0d discarded=%0d unchecked=%0d",
             phase, result_rows.size() - mark, fresh, replayed, untimed, fresh_max, replayed_max,
             count_outcome(mark, MISS), count_outcome(mark, KEPT_MISS), count_outcome(mark, DISCARD),
             count_outcome(mark, UNCHECKED));
  endfunction

  // fault_flag must stay low below the set count and be high from it on.
  function automatic void check_flag_level(string phase, int attempts, int rises_before);
    if (attempts >= flag_count) begin
      check(fault_flag, $sformatf("%s: fault_flag low after %0d consecutive failed attempts, set count %0d (late)",
                                  phase, attempts, flag_count));
    end else begin
      check(flag_edges.size() == rises_before && !fault_flag,
            $sformatf("%s: fault_flag rose with %0d consecutive failed attempts, set count %0d (early)", phase,
                      attempts, flag_count));
    end
  endfunction

  // Every failed attempt below the set count leaves one miss and a replay.
  // The attempt that reaches it leaves a kept miss, and the flag rises 13
  // edges after that row's beat 1. Behind a res_ready stall the read of a
  // replayed row can come later than the bench's estimate, so the rise is
  // then only held between that estimate and the row's first beat.
  function automatic void check_flag_rise(string phase, int mark, int rises_before, bit exact);
    int     misses;
    int     flag_row;
    int     index;
    longint rise;
    longint expected;
    longint done_edge;

    misses = 0;
    flag_row = -1;
    for (int i = mark; i < result_rows.size() && flag_row < 0; i++) begin
      if (result_rows[i].outcome == MISS) begin
        misses++;
      end
      if (result_rows[i].outcome == KEPT_MISS) begin
        flag_row = i;
      end
    end
    if (flag_row < 0 || flag_edges.size() <= rises_before) begin
      $display("FLAG phase=%s rise=none attempts=%0d set_count=%0d", phase, misses, flag_count);
      check(1'b0, $sformatf("%s: fault_flag did not rise after %0d failed attempts, set count %0d (late)", phase,
                            misses, flag_count));
      return;
    end

    rise = flag_edges[rises_before];
    index = time_index(result_rows[flag_row].edge_number);
    expected = index >= 0 ? row_times[index].beat1_edge + FLAG_EDGES : -1;
    done_edge = result_rows[flag_row].edge_number;
    $display("FLAG phase=%s rise=%0d row=%0d label=%s beat1=%0d expected=%0d last=%0d attempts=%0d set_count=%0d exact=%0d",
             phase, rise, result_rows[flag_row].id, row_label(result_rows[flag_row].id),
             index >= 0 ? row_times[index].beat1_edge : -1, expected, done_edge, misses + 1, flag_count, exact);
    check(flag_edges.size() == rises_before + 1,
          $sformatf("%s: fault_flag rose %0d times", phase, flag_edges.size() - rises_before));
    check(misses + 1 >= flag_count, $sformatf("%s: fault_flag rose at failed attempt %0d, set count %0d (early)", phase,
                                              misses + 1, flag_count));
    check(misses + 1 <= flag_count, $sformatf("%s: fault_flag rose at failed attempt %0d, set count %0d (late)", phase,
                                              misses + 1, flag_count));
    if (exact) begin
      check(rise == expected, $sformatf("%s: fault_flag rose at edge %0d, %0d expected", phase, rise, expected));
    end else begin
      check(rise >= expected && rise <= done_edge - 2,
            $sformatf("%s: fault_flag rose at edge %0d, outside %0d to %0d", phase, rise, expected, done_edge - 2));
    end
  endfunction

  task automatic test_acceptance();
    int          tile;
    int          mark;
    int          first;
    int          rises;
    longint      replay_end;
    logic [15:0] limit_word;

    void'($value$plusargs("latency_limit=%d", latency_limit));
    if (!$value$plusargs("miss_limit=%d", miss_limit)) begin
      miss_limit = 3;
    end
    if (!$value$plusargs("flag_count=%d", flag_count)) begin
      flag_count = miss_limit;
    end
    $display("SETTINGS latency_limit=%0d miss_limit=%0d flag_count=%0d", latency_limit, miss_limit, flag_count);
    limit_word = 16'(miss_limit);

    // The repeated phase leaves two failed attempts in a row.
    check(miss_limit >= 3 && miss_limit <= 15, $sformatf("miss limit %0d, 3 to 15 wanted", miss_limit));

    start();
    ring_write(REG_MISS_LIMIT, limit_word);
    load(SET_WORKLOAD);
    tile = strongest_tile(SET_WORKLOAD);
    config_settle();
    ring_expect(REG_MISS_LIMIT, 16'hFFFF, limit_word, "miss limit");

    // single injection aimed at row 20, rows in flight behind it
    fault_policy = FAULTS_POSSIBLE;
    mark = result_rows.size();
    rises = flag_edges.size();
    queue_rows(SET_WORKLOAD, 0, 20);
    wait_settled("rows ahead of the single injection");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    config_settle();
    first = accepted.size();
    queue_rows(SET_WORKLOAD, 20, 44);
    wait_settled("single injection");
    check(count_outcome(mark, MISS) == 1 && count_outcome(mark, KEPT_MISS) == 0,
          $sformatf("single: %0d misses and %0d kept misses", count_outcome(mark, MISS), count_outcome(mark, KEPT_MISS)));
    check(count_outcome(mark, DISCARD) > 0, "single: no row was in flight behind the miss");
    foreach (result_rows[i]) begin
      if (i >= mark && result_rows[i].outcome == MISS) begin
        check(result_rows[i].id == first, $sformatf("single: row %0d missed, %0d aimed at", result_rows[i].id, first));
      end
    end
    check_flag_level("single", 1, rises);
    report_phase("single", mark, 1'b0);

    // Repeated: two failed attempts of one block, which then completes, and
    // a third miss in the next block. The counter clears in between.
    mark = result_rows.size();
    queue_rows(SET_WORKLOAD, 64, 10);
    wait_settled("rows ahead of the first repeated injection");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    config_settle();
    queue_rows(SET_WORKLOAD, 74, 10);
    wait_settled("first repeated injection");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    config_settle();
    queue_rows(SET_WORKLOAD, 84, 10);
    wait_settled("second repeated injection");
    check(count_outcome(mark, MISS) + count_outcome(mark, KEPT_MISS) == 2,
          $sformatf("repeated: %0d rows missed in the block, 2 injected", count_outcome(mark, MISS) + count_outcome(mark, KEPT_MISS)));
    config_settle();
    ring_expect(REG_STATUS, 16'h00F0, 16'h0020, "repeated: consecutive misses after two failed attempts");
    check_flag_level("repeated", 2, rises);
    queue_rows(SET_WORKLOAD, 94, 34);
    wait_settled("rest of the block after two failed attempts");
    config_settle();
    ring_expect(REG_STATUS, 16'h00F0, 16'h0000, "repeated: consecutive misses after the block completed");
    queue_rows(SET_WORKLOAD, 128, 10);
    wait_settled("rows ahead of the third repeated injection");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    config_settle();
    queue_rows(SET_WORKLOAD, 138, 54);
    wait_settled("third repeated injection");
    check(count_outcome(mark, MISS) + count_outcome(mark, KEPT_MISS) == 3,
          $sformatf("repeated: %0d rows missed, 3 injected", count_outcome(mark, MISS) + count_outcome(mark, KEPT_MISS)));
    check_flag_level("repeated", 1, rises);
    report_phase("repeated", mark, 1'b0);

    // A NaN row 0 ahead of the injected row 1, and a weight load requested
    // while the replay runs. The replayed rows must keep the old panel.
    load(SET_NAN_BLOCK);
    mark = result_rows.size();
    queue_rows(SET_NAN_BLOCK, 0, 1);
    wait_settled("NaN row ahead of the injection");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, 0, 4, 47));
    config_settle();
    first = accepted.size();
    queue_rows(SET_NAN_BLOCK, 1, 5);
    wait_outcome(MISS, mark, "row behind the NaN row");
    check(act_queue.size() == 0 && !act_busy, "nan_load: rows still waiting when the load was requested");
    panel_queue.push_back(SET_WORKLOAD);
    wait_panel(SET_WORKLOAD, "load requested during the replay");
    wait_settled("replay ahead of the load");
    replay_end = -1;
    for (int i = mark; i < result_rows.size(); i++) begin
      if (result_rows[i].outcome == MISS) begin
        check(result_rows[i].id == first, $sformatf("nan_load: row %0d missed, %0d aimed at", result_rows[i].id, first));
      end
      if (result_rows[i].replayed) begin
        replay_end = result_rows[i].edge_number;
        if (result_rows[i].id == first - 1) begin
          check(result_rows[i].outcome == UNCHECKED, "nan_load: the replayed NaN row is not unchecked");
        end
      end
    end
    check(count_outcome(mark, MISS) == 1, $sformatf("nan_load: %0d misses", count_outcome(mark, MISS)));
    check(replay_end >= 0 && load_seen_edge < replay_end && last_load_edge > replay_end,
          $sformatf("nan_load: load requested at edge %0d and ended at %0d, replay ended at %0d", load_seen_edge,
                    last_load_edge, replay_end));
    $display("LOAD phase=nan_load requested=%0d last_beat=%0d replay_last=%0d", load_seen_edge, last_load_edge,
             replay_end);
    check_flag_level("nan_load", 1, rises);
    queue_rows(SET_WORKLOAD, 0, 64);
    wait_settled("block after the load");
    config_settle();
    ring_expect(REG_STATUS, 16'h00F1, 16'h0000, "nan_load: status before the persistent injection");
    report_phase("nan_load", mark, 1'b0);

    // persistent injection: the flag after the set count
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
    config_settle();
    fault_policy = FAULTS_CERTAIN;
    mark = result_rows.size();
    rises = flag_edges.size();
    queue_rows(SET_WORKLOAD, 64, 64);
    wait_settled("persistent injection");
    check_flag_rise("persistent", mark, rises, 1'b1);
    config_settle();
    ring_expect(REG_STATUS, 16'h0001, 16'h0001, "persistent: status flag");
    report_phase("persistent", mark, 1'b0);

    // Back-pressure: random res_ready, a single injection in the stream,
    // and res_ready held low while its replay waits for the output queue
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    check(!fault_flag, "backpressure: fault_flag high after the clear");
    fault_policy = FAULTS_POSSIBLE;
    res_ready_percent = 60;
    res_low_max = 8;
    mark = result_rows.size();
    rises = flag_edges.size();
    first = accepted.size();
    queue_rows(SET_WORKLOAD, 128, 64);
    wait_accepted(first + 16, "stream ahead of the injection under back-pressure");
    ring_write(REG_INJECT, inject_word(1'b0, 1'b1, tile, 4, 47));
    wait_outcome(MISS, mark, "single injection under back-pressure");
    res_hold_low = 1'b1;
    clk_cycles(60);
    res_hold_low = 1'b0;
    wait_settled("single injection under back-pressure");
    check(count_outcome(mark, MISS) == 1 && count_outcome(mark, KEPT_MISS) == 0,
          $sformatf("backpressure: %0d misses and %0d kept misses", count_outcome(mark, MISS),
                    count_outcome(mark, KEPT_MISS)));
    check_flag_level("backpressure", 1, rises);
    report_phase("backpressure", mark, 1'b1);

    // persistent injection under back-pressure
    ring_write(REG_INJECT, inject_word(1'b1, 1'b0, tile, 4, 47));
    config_settle();
    fault_policy = FAULTS_CERTAIN;
    mark = result_rows.size();
    rises = flag_edges.size();
    queue_rows(SET_WORKLOAD, 192, 64);
    wait_settled("persistent injection under back-pressure");
    check_flag_rise("persistent_backpressure", mark, rises, 1'b0);
    report_phase("persistent_backpressure", mark, 1'b1);

    // injection off, receiver ready: every row timed again
    ring_write(REG_INJECT, 16'h0000);
    ring_write(REG_CONTROL, 16'h0001);
    config_settle();
    fault_policy = FAULTS_NONE;
    res_ready_percent = 100;
    mark = result_rows.size();
    queue_rows(SET_WORKLOAD, 0, 16);
    wait_settled("rows after the injections");
    check(!fault_flag, "fault_flag high after the last clear");
    report_phase("clean", mark, 1'b0);
    $display("ACCEPTANCE rows=%0d timed=%0d untimed=%0d replayed=%0d largest=%0d limit=%0d flag_rises=%0d",
             result_rows.size(), latency_rows, latency_skipped, replayed_rows, latency_max, latency_limit,
             flag_edges.size());
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  string test_name;
  real   watchdog_us;

  initial begin
    defaults();
    load_cases();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) begin
      watchdog_us = 400.0;
    end
    $display("RUN %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    for (int i = 0; i < CASE_SETS; i++) begin
      check(set_rows[i] > 0 && set_rows[i] <= MAX_ROWS, $sformatf("case set %s has %0d rows", set_name(i), set_rows[i]));
      check(panel_length_ok[i], $sformatf("case set %s is not for %0d columns (%0d weight beats, columns beyond read 0)",
                                           set_name(i), COLUMNS, WGT_BEATS));
    end
    case (test_name)
      "workload":           test_workload();
      "operands":           test_operands();
      "stalls":             test_stalls();
      "weights":            test_weights();
      "inject_once":        test_inject_once();
      "inject_persistent":  test_inject_persistent();
      "nan_bound":          test_nan_bound();
      "resets":             test_resets();
      "crossings":          test_crossings();
      "ring":               test_ring();
      "directed":           test_directed();
      "mixed":              test_mixed();
      "acceptance":         test_acceptance();
      default:              check(1'b0, {"unknown test ", test_name});
    endcase
    clk_cycles(20);
    check(rows_settled(), "traffic left at the end of the run");
    finish_run();
  end

  // a hung run ends here
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    give_up($sformatf("watchdog: run %s still going after %0.1f us", test_name, watchdog_us));
  end

endmodule
