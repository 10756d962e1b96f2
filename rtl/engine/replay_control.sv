// =============================================================================
// replay_control.sv : buffer halves, block replay, miss counter and status
// =============================================================================

module replay_control
  import gemm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // input stage
  input  logic        row_start,
  input  logic        mid_row,
  input  logic        captured,
  input  logic        block_close,
  output logic        alloc_half,
  output logic [5:0]  alloc_slot,
  output logic        start_allowed,
  output logic        all_retired,

  // rows on the distribution bus
  input  logic        issue_valid,
  input  logic        issue_phase,
  input  logic        issue_first,
  input  logic        issue_half,
  input  logic        issue_replayed,

  // replay reads
  input  logic        credit,
  output logic        replay_start,
  output logic        read_enable,
  output logic        read_beat,
  output logic        read_half,
  output logic [5:0]  read_slot,
  output logic        replay_valid,
  output logic        replay_beat,
  output logic        replay_half,
  output logic [5:0]  replay_slot,

  // checker
  input  logic        check_valid,
  input  logic [1:0]  check_outcome,
  output logic        row_first,
  output logic        row_replayed,
  output logic [2:0]  row_outcome,

  // configuration and status
  input  logic [3:0]  cfg_miss_limit,
  input  logic        cfg_clear_flag,
  output logic        fault_flag,
  output logic        replay_active,
  output logic [3:0]  consecutive_misses,
  output logic [15:0] miss_count,
  output logic [15:0] replay_count
);

  localparam int INFLIGHT = 8;

  // buffer halves
  logic            newest;
  logic            newest_next;
  logic [1:0]      closed;
  logic [1:0]      closed_next;
  logic [1:0]      missed;
  logic [1:0]      missed_next;
  logic [1:0][6:0] count;
  logic [1:0][6:0] count_next;
  logic [1:0][6:0] retired;
  logic [1:0][6:0] retired_next;
  logic [1:0]      done;
  logic [1:0]      done_idle;
  logic [1:0]      target;
  logic [1:0]      complete_without_row;
  logic [1:0]      complete_with_row;
  logic            newest_with_row;
  logic [1:0]      closed_without_row;
  logic [1:0]      closed_with_row;
  logic [1:0]      missed_without_row;
  logic [1:0]      missed_with_row;
  logic [1:0][6:0] count_with_row;
  logic [1:0][6:0] retired_without_row;
  logic [1:0][6:0] retired_with_row;
  logic [3:0]      misses_without_row;
  logic [3:0]      misses_with_row;
  logic [3:0]      misses_next;
  logic            open_new;
  logic [5:0]      newest_slot;
  logic            other_free;

  // replay sequence
  logic            replay_rows;
  logic            replay_new;
  logic            pointer_half;
  logic [5:0]      pointer_slot;
  logic            pointer_second;
  logic            read_second;
  logic            last_in_half;

  // rows between the distribution bus and the checker
  logic [3:0]      row_tag [INFLIGHT];
  logic [2:0]      tag_write;
  logic [2:0]      tag_read;
  logic            issue_tag;
  logic            check_tag;
  logic            head_tag;
  logic            head_half;

  // check result
  logic            checked;
  logic            row_missed;
  logic            first_miss;
  logic            miss_replay;
  logic            retire;
  logic            flag_kept;
  logic [3:0]      counter_kept;
  logic [3:0]      counter_after;
  logic [3:0]      limit;
  logic            reach;

  // ---------------------------------------------------------------------------
  // Row allocation
  // ---------------------------------------------------------------------------
  // A row goes into the newest half while its block is open. Otherwise it
  // opens a new block in the other half, once every row there has retired.
  assign open_new = closed[newest];
  assign alloc_half = newest ^ open_new;
  assign newest_slot = 6'(count[newest]);
  assign alloc_slot = open_new ? 6'd0 : newest_slot;
  assign other_free = closed[~newest] & (retired[~newest] == count[~newest]);

  // Input waits from a replaying miss until the replay's last beat-0 read.
  assign start_allowed = (~closed[newest] | other_free) & ~miss_replay & ~replay_rows;

  assign all_retired = (retired[0] == count[0]) & (retired[1] == count[1]) & ~replay_rows & ~replay_valid;

  // ---------------------------------------------------------------------------
  // Half state
  // ---------------------------------------------------------------------------
  // row_start arrives late from act_valid, so every next value is formed both
  // for a row taken into the half and for none, and row_start selects last.
  // The select is a module of its own, so that synthesis cannot fold
  // row_start into the counters and comparators ahead of it.
  assign newest_with_row = newest ^ open_new;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       opened;
    logic       retire_here;
    logic       restart_here;
    logic       miss_here;
    logic       attempt_here;
    logic [6:0] count_row;
    logic       closed_idle;
    logic       closed_row;
    logic [6:0] retired_idle;
    logic [6:0] retired_row;
    logic       missed_idle;
    logic       missed_row;

    assign target[h] = alloc_half == 1'(h);
    assign opened = open_new & target[h];
    assign retire_here = retire & (head_half == 1'(h));
    assign restart_here = miss_replay & (head_half == 1'(h));
    assign miss_here = row_missed & (head_half == 1'(h));
    assign attempt_here = replay_start & replay_new & (pointer_half == 1'(h));

    // row count
    assign count_row = opened ? 7'd1 : count[h] + 7'd1;
    assign count_with_row[h] = target[h] ? count_row : count[h];

    // block closed after 64 rows or by a weight load
    assign closed_idle = closed[h] | (block_close & (newest == 1'(h)));
    assign closed_row = block_close | (~open_new & (count[h] == 7'(ROWS_PER_BLOCK - 1)));
    assign closed_without_row[h] = closed_idle;
    assign closed_with_row[h] = target[h] ? closed_row : closed_idle;

    // retired rows
    always_comb begin
      if (restart_here) begin
        retired_idle = '0;
      end else if (retire_here) begin
        retired_idle = retired[h] + 7'd1;
      end else begin
        retired_idle = retired[h];
      end
    end

    assign retired_row = (opened & ~retire_here) ? '0 : retired_idle;
    assign retired_without_row[h] = retired_idle;
    assign retired_with_row[h] = target[h] ? retired_row : retired_idle;

    // miss seen in the current attempt
    always_comb begin
      if (miss_here) begin
        missed_idle = 1'b1;
      end else if (attempt_here) begin
        missed_idle = 1'b0;
      end else begin
        missed_idle = missed[h] & ~cfg_clear_flag;
      end
    end

    assign missed_row = (opened & ~miss_here) ? 1'b0 : missed_idle;
    assign missed_without_row[h] = missed_idle;
    assign missed_with_row[h] = target[h] ? missed_row : missed_idle;

    // A half that takes a row cannot be done on the next edge, since its count
    // then exceeds its retired count. When the row opens the other half, a
    // weight load's close falls on a half that is closed either way, so
    // completion is found without row_start and masked at the end.
    assign done[h] = closed[h] & (retired[h] == count[h]);
    assign done_idle[h] = closed_idle & (retired_idle == count[h]);
    assign complete_without_row[h] = done_idle[h] & ~done[h] & ~missed_idle;
    assign complete_with_row[h] = complete_without_row[h] & ~target[h];
  end

  assign misses_without_row = (|complete_without_row) ? 4'd0 : counter_after;
  assign misses_with_row = (|complete_with_row) ? 4'd0 : counter_after;

  row_start_select #(
    .WIDTH (37)
  ) u_row_start_select (
    .row_start   (row_start),
    .without_row ({newest, closed_without_row, missed_without_row, count, retired_without_row, misses_without_row}),
    .with_row    ({newest_with_row, closed_with_row, missed_with_row, count_with_row, retired_with_row, misses_with_row}),
    .selected    ({newest_next, closed_next, missed_next, count_next, retired_next, misses_next})
  );

  // The first row after reset goes to half 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      newest  <= 1'b1;
      closed  <= 2'b11;
      missed  <= 2'b00;
      count   <= '0;
      retired <= '0;
    end else begin
      newest  <= newest_next;
      closed  <= closed_next;
      missed  <= missed_next;
      count   <= count_next;
      retired <= retired_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Replay reads
  // ---------------------------------------------------------------------------
  // Beat 0 of a row waits for the row in progress at the input and for its
  // buffer write, then both beats are read on consecutive edges.
  assign read_second = replay_valid & ~replay_beat;
  assign replay_start = replay_rows & ~read_second & ~mid_row & ~captured & credit;
  assign read_enable = replay_start | read_second;
  assign read_beat = read_second;
  assign read_half = read_second ? replay_half : pointer_half;
  assign read_slot = read_second ? replay_slot : pointer_slot;
  assign last_in_half = {1'b0, pointer_slot} + 7'd1 == count[pointer_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_rows  <= 1'b0;
      replay_new   <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      replay_valid <= read_enable;
      if (miss_replay) begin
        replay_rows <= 1'b1;
        replay_new  <= 1'b1;
      end else if (replay_start) begin
        replay_rows <= ~last_in_half | pointer_second;
        replay_new  <= 1'b0;
      end
    end
  end

  // A replay reads the failed block from row 0, then the newer block if
  // there is one.
  always_ff @(posedge clk) begin
    if (miss_replay) begin
      pointer_half   <= head_half;
      pointer_slot   <= '0;
      pointer_second <= head_half != newest_next;
    end else if (replay_start && !last_in_half) begin
      pointer_slot   <= pointer_slot + 6'd1;
    end else if (replay_start) begin
      pointer_half   <= ~pointer_half;
      pointer_slot   <= '0;
      pointer_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      replay_beat <= read_beat;
      replay_half <= read_half;
      replay_slot <= read_slot;
    end
  end

  assign replay_active = replay_rows | replay_valid;

  // ---------------------------------------------------------------------------
  // Rows in flight
  // ---------------------------------------------------------------------------
  // Each row carries a one-bit attempt tag. A replay's miss flips the check
  // tag and the replay's first read flips the issue tag, so rows issued in
  // between, and rows still in flight, arrive with the old tag and are
  // discarded.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_tag <= 1'b0;
      check_tag <= 1'b0;
      tag_write <= '0;
      tag_read  <= '0;
    end else begin
      issue_tag <= issue_tag ^ (replay_start & replay_new);
      check_tag <= check_tag ^ miss_replay;
      tag_write <= tag_write + 3'(issue_valid & issue_phase);
      tag_read  <= tag_read + 3'(check_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid && issue_phase) begin
      row_tag[tag_write] <= {issue_tag, issue_replayed, issue_first, issue_half};
    end
  end

  assign {head_tag, row_replayed, row_first, head_half} = row_tag[tag_read];

  // ---------------------------------------------------------------------------
  // Check result
  // ---------------------------------------------------------------------------
  // A clear from the ring takes effect ahead of the row checked in the same
  // cycle.
  assign flag_kept = fault_flag & ~cfg_clear_flag;
  assign counter_kept = cfg_clear_flag ? 4'd0 : consecutive_misses;
  assign limit = (cfg_miss_limit == 4'd0) ? 4'd1 : cfg_miss_limit;

  assign checked = check_valid & (head_tag == check_tag);
  assign row_missed = checked & (check_outcome == 2'd1);
  assign first_miss = row_missed & ~(missed[head_half] & ~cfg_clear_flag);
  assign counter_after = (first_miss && counter_kept != 4'd15) ? counter_kept + 4'd1 : counter_kept;
  assign reach = counter_after >= limit;
  assign miss_replay = row_missed & ~flag_kept & ~reach;
  assign retire = checked & ~miss_replay;

  always_comb begin
    if (!checked) begin
      row_outcome = OUTCOME_DISCARD;
    end else if (row_missed) begin
      row_outcome = miss_replay ? OUTCOME_MISS : OUTCOME_KEPT_MISS;
    end else if (check_outcome[1]) begin
      row_outcome = OUTCOME_UNCHECKED;
    end else begin
      row_outcome = OUTCOME_PASS;
    end
  end

  // ---------------------------------------------------------------------------
  // Consecutive misses and fault flag
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      consecutive_misses <= '0;
      fault_flag         <= 1'b0;
    end else begin
      consecutive_misses <= misses_next;
      fault_flag         <= flag_kept | (row_missed & reach);
    end
  end

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      miss_count   <= '0;
      replay_count <= '0;
    end else begin
      if (row_missed && miss_count != 16'hFFFF) begin
        miss_count <= miss_count + 16'd1;
      end
      if (miss_replay && replay_count != 16'hFFFF) begin
        replay_count <= replay_count + 16'd1;
      end
    end
  end

endmodule
