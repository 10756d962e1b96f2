// =============================================================================
// bench_pkg.sv : case sets and state common to the bench units
// =============================================================================

package bench_pkg;

  import gemm_pkg::*;

  // ---------------------------------------------------------------------------
  // Case sets
  // ---------------------------------------------------------------------------
  localparam int SETS     = 9;
  localparam int MAX_ROWS = 256;

  localparam int SET_RANDOM       = 0;
  localparam int SET_SPECIAL      = 1;
  localparam int SET_RANGE_TOP    = 2;
  localparam int SET_RANGE_BOTTOM = 3;
  localparam int SET_RANGE_SIGNS  = 4;
  localparam int SET_TILE_SCALES  = 5;
  localparam int SET_WORKLOAD     = 6;
  localparam int SET_NAN_BLOCK    = 7;
  localparam int SET_SECOND_PANEL = 8;

  localparam logic [2:0] PASS      = OUTCOME_PASS;
  localparam logic [2:0] MISS      = OUTCOME_MISS;
  localparam logic [2:0] DISCARD   = OUTCOME_DISCARD;
  localparam logic [2:0] UNCHECKED = OUTCOME_UNCHECKED;
  localparam logic [2:0] KEPT_MISS = OUTCOME_KEPT_MISS;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  logic [ACT_W-1:0] row_beats     [SETS * MAX_ROWS * 2];
  localparam logic [WGT_W-1:0] NO_BEAT = {(WGT_W / 8){8'hA5}};
  // Spare beats for a panel of four columns, so that a file for another
  // column count is read to its end address and then reported.
  logic [WGT_W-1:0] panel_beats   [SETS * WGT_BEATS + 1 + TILES * 4];
  logic [131:0]     expected_rows [SETS * MAX_ROWS];
  logic [31:0]      meta_words    [SETS];
  int               set_rows      [SETS];
  bit               panel_length_ok [SETS];

  function automatic string set_name(int set);
    case (set)
      SET_RANDOM:       return "random";
      SET_SPECIAL:      return "special";
      SET_RANGE_TOP:    return "range_ends_top";
      SET_RANGE_BOTTOM: return "range_ends_bottom";
      SET_RANGE_SIGNS:  return "range_ends_signs";
      SET_TILE_SCALES:  return "tile_scales";
      SET_WORKLOAD:     return "workload";
      SET_NAN_BLOCK:    return "nan_block";
      default:          return "second_panel";
    endcase
  endfunction

  // Columns beyond COLUMNS read as 0 on the result port.
  function automatic logic [127:0] column_mask();
    logic [127:0] mask;
    mask = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      mask[32 * j +: 32] = '1;
    end
    return mask;
  endfunction

  task automatic load_cases();
    string folder;
    for (int set = 0; set < SETS; set++) begin
      folder = {"tests/cases/", set_name(set), "/"};
      $readmemh({folder, "meta.hex"}, meta_words, set);
      panel_beats[(set + 1) * WGT_BEATS - 1] = NO_BEAT;
      $readmemh({folder, "weights.hex"}, panel_beats, set * WGT_BEATS, (set + 1) * WGT_BEATS - 1);
      $readmemh({folder, "rows.hex"}, row_beats, set * MAX_ROWS * 2);
      $readmemh({folder, "expected.hex"}, expected_rows, set * MAX_ROWS);
      set_rows[set] = int'(meta_words[set]);
      panel_length_ok[set] = panel_beats[(set + 1) * WGT_BEATS - 1] != NO_BEAT;
      for (int row = 0; row < set_rows[set] && row < MAX_ROWS; row++) begin
        if ((expected_rows[set * MAX_ROWS + row][127:0] & ~column_mask()) != '0) begin
          panel_length_ok[set] = 1'b0;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Rows
  // ---------------------------------------------------------------------------
  // A row is named by its set and index. The bench can replace one activation
  // scale by NaN, which makes the row unchecked and immune to fault injection.
  typedef struct packed {
    logic [3:0] set;
    logic [8:0] index;
    logic       nan;
    logic [2:0] nan_block;
  } row_ref_t;

  function automatic row_ref_t row_of(int set, int index, bit nan = 1'b0, int nan_block = 0);
    row_ref_t row;
    row.set       = 4'(set);
    row.index     = 9'(index);
    row.nan       = nan;
    row.nan_block = 3'(nan_block);
    return row;
  endfunction

  function automatic logic [ACT_W-1:0] row_beat(row_ref_t row, bit beat);
    logic [ACT_W-1:0] data;
    data = row_beats[(int'(row.set) * MAX_ROWS + int'(row.index)) * 2 + int'(beat)];
    if (row.nan && row.nan_block[2] == beat) begin
      data[1024 + 8 * row.nan_block[1:0] +: 8] = 8'hFF;
    end
    return data;
  endfunction

  function automatic logic [131:0] row_expected(row_ref_t row);
    if (row.nan) begin
      return {4'h3, {4{QUIET_NAN}} & column_mask()};
    end
    return expected_rows[int'(row.set) * MAX_ROWS + int'(row.index)];
  endfunction

  // Tile whose largest column scale is the largest of the panel. Inverting the
  // top bit of its check sum is caught in every checked row of the random sets,
  // whose activation scales lie within 4 of 127.
  function automatic int strongest_tile(int set);
    logic [WGT_W-1:0] scales;
    int best;
    int best_scale;
    int largest;
    scales = panel_beats[set * WGT_BEATS];
    best = 0;
    best_scale = -1;
    for (int t = 0; t < TILES; t++) begin
      largest = 0;
      for (int j = 0; j < COLUMNS; j++) begin
        if (int'(scales[8 * (4 * t + j) +: 8]) > largest) begin
          largest = int'(scales[8 * (4 * t + j) +: 8]);
        end
      end
      if (largest > best_scale) begin
        best_scale = largest;
        best = t;
      end
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Accepted rows since the last rst_n
  // ---------------------------------------------------------------------------
  typedef struct {
    row_ref_t row;
    int       panel;
    int       slot;
    int       block_first;
    longint   beat0_edge;
    longint   beat1_edge;
  } accepted_t;

  accepted_t accepted [$];
  int        last_slot;
  int        last_block_first;
  longint    last_beat0_edge;
  bit        block_fresh;

  // ---------------------------------------------------------------------------
  // Clock edges and weight panel
  // ---------------------------------------------------------------------------
  longint edge_count;
  int     loaded_panel;
  longint load_seen_edge;
  longint last_load_edge;
  int     loads_done;

  // ---------------------------------------------------------------------------
  // Sender and receiver settings
  // ---------------------------------------------------------------------------
  row_ref_t act_queue [$];
  int       panel_queue [$];
  bit       act_busy;
  bit       wgt_busy;
  int       act_gap_percent;
  int       act_split_percent;
  int       act_gap_max;
  bit       act_pause;
  bit       act_hold_in_reset;
  bit       act_couple;
  bit       wgt_couple;
  bit       wgt_fill_ignored;
  bit       couple_go;
  int       res_ready_percent;
  int       res_low_max;
  bit       res_hold_low;

  // ---------------------------------------------------------------------------
  // Outcomes
  // ---------------------------------------------------------------------------
  // Policy for rows that the case set expects to pass: exact, a miss allowed,
  // or a miss required.
  typedef enum int {FAULTS_NONE, FAULTS_POSSIBLE, FAULTS_CERTAIN} fault_policy_t;

  fault_policy_t fault_policy;
  bit            fault_data_intact;

  typedef struct {
    int         id;
    logic [2:0] outcome;
    bit         first;
    bit         replayed;
    bit         flag;
    longint     edge_number;
  } result_row_t;

  typedef struct {
    int           id;
    logic [2:0]   outcome;
    logic [127:0] data;
    accepted_t    source;
  } kept_t;

  result_row_t result_rows [$];
  kept_t  kept_rows [$];
  int     taken;
  bit     after_miss;
  int     outcome_count [8];
  int     rows_compared;

  // ---------------------------------------------------------------------------
  // Latency
  // ---------------------------------------------------------------------------
  int     latency_limit;
  int     latency_max;
  int     latency_rows;
  int     latency_skipped;
  longint res_stall_edge;
  longint res_idle_edge;

  // ---------------------------------------------------------------------------
  // Fault flag
  // ---------------------------------------------------------------------------
  int     flag_rises;
  int     flag_falls;

  // act_ready falls without a transfer, to be matched with misses
  longint ready_falls [$];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int checks;
  int failures;

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 40) begin
        $display("FAIL %0.3f ns edge %0d: %s", $realtime, edge_count, what);
      end
    end
  endfunction

  function automatic void note(string what);
    $display("NOTE %0.3f ns edge %0d: %s", $realtime, edge_count, what);
  endfunction

  function automatic void defaults();
    accepted.delete();
    act_queue.delete();
    panel_queue.delete();
    result_rows.delete();
    kept_rows.delete();
    last_slot = 0;
    last_block_first = 0;
    last_beat0_edge = -1;
    block_fresh = 1'b1;
    edge_count = 0;
    loaded_panel = -1;
    load_seen_edge = -1;
    last_load_edge = -1;
    loads_done = 0;
    act_busy = 1'b0;
    wgt_busy = 1'b0;
    act_gap_percent = 0;
    act_split_percent = 0;
    act_gap_max = 1;
    act_pause = 1'b0;
    act_hold_in_reset = 1'b0;
    act_couple = 1'b0;
    wgt_couple = 1'b0;
    wgt_fill_ignored = 1'b0;
    couple_go = 1'b0;
    res_ready_percent = 100;
    res_low_max = 1;
    res_hold_low = 1'b0;
    fault_policy = FAULTS_NONE;
    fault_data_intact = 1'b1;
    taken = 0;
    after_miss = 1'b0;
    rows_compared = 0;
    foreach (outcome_count[i]) outcome_count[i] = 0;
    latency_limit = 17;
    latency_max = 0;
    latency_rows = 0;
    latency_skipped = 0;
    res_stall_edge = -1;
    res_idle_edge = -1;
    flag_rises = 0;
    flag_falls = 0;
    ready_falls.delete();
    checks = 0;
    failures = 0;
  endfunction

  // State that rst_n clears: rows in flight are lost and blocks start afresh.
  function automatic void main_reset_clear();
    accepted.delete();
    last_slot = 0;
    last_block_first = 0;
    last_beat0_edge = -1;
    block_fresh = 1'b1;
    loaded_panel = -1;
    taken = 0;
    after_miss = 1'b0;
  endfunction

  function automatic bit rows_settled();
    return act_queue.size() == 0 && !act_busy && panel_queue.size() == 0 && !wgt_busy
        && taken == accepted.size() && !after_miss && kept_rows.size() == 0;
  endfunction

  function automatic int count_outcome(int from, logic [2:0] outcome);
    int count;
    count = 0;
    for (int i = from; i < result_rows.size(); i++) begin
      if (result_rows[i].outcome == outcome) begin
        count++;
      end
    end
    return count;
  endfunction

endpackage
