// =============================================================================
// bench_pkg.sv : case sets and state common to the bench units
// =============================================================================

package bench_pkg;

  import gemm_pkg::*;

  // ---------------------------------------------------------------------------
  // Case sets
  // ---------------------------------------------------------------------------
  localparam int CASE_SETS = 9;
  localparam int SETS      = 11;
  localparam int MAX_ROWS  = 256;

  localparam int SET_RANDOM       = 0;
  localparam int SET_SPECIAL      = 1;
  localparam int SET_RANGE_TOP    = 2;
  localparam int SET_RANGE_BOTTOM = 3;
  localparam int SET_RANGE_SIGNS  = 4;
  localparam int SET_TILE_SCALES  = 5;
  localparam int SET_WORKLOAD     = 6;
  localparam int SET_NAN_BLOCK    = 7;
  localparam int SET_SECOND_PANEL = 8;
  localparam int SET_DIRECTED     = 9;
  localparam int SET_EXACT        = 10;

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
      SET_DIRECTED:     return "directed";
      SET_EXACT:        return "exact";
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
    for (int set = 0; set < CASE_SETS; set++) begin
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
  // Column results of the directed set
  // ---------------------------------------------------------------------------
  // The directed rows are made here, so their results come from this model
  // of the column lanes. It is held to the case sets before use and leaves
  // NaN operands out.
  function automatic logic [7:0] row_element(logic [ACT_W-1:0] beat0, logic [ACT_W-1:0] beat1, int block, int k);
    return k < BEAT_ELEMENTS ? beat0[128 * block + 8 * k +: 8] : beat1[128 * block + 8 * (k - BEAT_ELEMENTS) +: 8];
  endfunction

  function automatic logic [7:0] row_scale(logic [ACT_W-1:0] beat0, logic [ACT_W-1:0] beat1, int block);
    return block < 4 ? beat0[1024 + 8 * block +: 8] : beat1[1024 + 8 * (block - 4) +: 8];
  endfunction

  function automatic longint block_sum(int set, logic [ACT_W-1:0] beat0, logic [ACT_W-1:0] beat1, int tile, int column);
    logic [7:0] a;
    logic [7:0] w;
    longint     product;
    longint     total;
    total = 0;
    for (int k = 0; k < BLOCK; k++) begin
      a = row_element(beat0, beat1, tile, k);
      w = panel_beats[set * WGT_BEATS + 1 + TILES * column + tile][8 * k +: 8];
      product = longint'({a[6:3] != 0, a[2:0]}) * longint'({w[6:3] != 0, w[2:0]});
      product = product <<< ((a[6:3] == 0 ? 1 : int'(a[6:3])) + (w[6:3] == 0 ? 1 : int'(w[6:3])) - 2);
      total += (a[7] ^ w[7]) ? -product : product;
    end
    return total;
  endfunction

  // A tile's column sum as the tile presents it, COL_SUM_W bits in two's
  // complement, with the bits of flip inverted. Verilator keeps it as a call,
  // because inlined at every use of the column model it made the bench's C++
  // 340 MB instead of 51 MB, and a compile took about 10 GB.
  function automatic longint inverted_sum(longint total, logic [COL_SUM_W-1:0] flip);
    /* verilator no_inline_task */
    logic [COL_SUM_W-1:0] bits;
    if (flip == '0) begin
      return total;
    end
    bits = COL_SUM_W'(total) ^ flip;
    return longint'($signed(bits));
  endfunction

  // flips holds the bits that a fault injection inverts in each tile's sum
  function automatic logic [31:0] column_result(int set, logic [ACT_W-1:0] beat0, logic [ACT_W-1:0] beat1, int column,
                                                logic [TILES-1:0][COL_SUM_W-1:0] flips = '0);
    int         combined [TILES];
    int         align;
    int         shift;
    int         leading;
    int         exponent;
    longint     total;
    longint     magnitude;
    longint     normal;
    longint     mantissa;
    longint     encoded;
    bit         negative;

    // alignment and eight-way sum
    align = 102;
    for (int b = 0; b < TILES; b++) begin
      combined[b] = int'(row_scale(beat0, beat1, b)) + int'(panel_beats[set * WGT_BEATS][8 * (4 * b + column) +: 8]);
      if (combined[b] > align) begin
        align = combined[b];
      end
    end
    total = 0;
    for (int b = 0; b < TILES; b++) begin
      shift = align - combined[b] < 63 ? align - combined[b] : 63;
      total += (inverted_sum(block_sum(set, beat0, beat1, b, column), flips[b]) <<< 6) >>> shift;
    end

    // normalization and rounding to nearest even
    negative = total < 0;
    magnitude = negative ? -total : total;
    leading = 51;
    for (int i = 0; i < 51; i++) begin
      if (((magnitude - longint'(negative)) >> i) & 1) begin
        leading = 50 - i;
      end
    end
    shift = leading < align - 102 ? leading : align - 102;
    normal = magnitude << shift;
    mantissa = normal >> 27;
    mantissa += ((normal >> 26) & 1) & ((normal & 64'h3FF_FFFF) != 0 || (mantissa & 1) != 0);
    exponent = magnitude != 0 ? align - 102 - shift : 0;
    encoded = (longint'(exponent) <<< 23) + mantissa;
    if (encoded >= 64'h7F80_0000) begin
      encoded = 64'h7F80_0000;
    end
    return {negative, encoded[30:0]};
  endfunction

  function automatic logic [127:0] row_results(int set, logic [ACT_W-1:0] beat0, logic [ACT_W-1:0] beat1);
    logic [127:0] results;
    results = '0;
    for (int j = 0; j < COLUMNS; j++) begin
      results[32 * j +: 32] = column_result(set, beat0, beat1, j);
    end
    return results;
  endfunction

  // ---------------------------------------------------------------------------
  // Directed set
  // ---------------------------------------------------------------------------
  // The set takes the panel of the random set. Its rows are listed below.
  localparam int DIRECTED_LIFTED = 0;   // rows 0 to 3: tile 0 zero at scale 8'hFE
  localparam int DIRECTED_PEAK   = 4;   // exponent fields up to 3, one field of 7 at byte 94 of beat 0
  localparam int DIRECTED_WIDE   = 5;   // exponent fields up to 7
  localparam int DIRECTED_NARROW = 6;   // exponent fields up to 3
  localparam int DIRECTED_ROWS   = 7;

  // Check-sum bit whose inversion is 2B at a largest exponent field of 3 and
  // B / 8 at 7, in the block with the largest combined exponent.
  localparam int DIRECTED_BIT = 20;

  localparam int MODELLED_SETS [3] = '{SET_RANDOM, SET_TILE_SCALES, SET_WORKLOAD};

  function automatic logic [7:0] small_element(int top);
    return {1'($urandom_range(1)), 4'($urandom_range(top)), 3'($urandom_range(7))};
  endfunction

  // Elements with exponent fields up to top, one of them exactly top, and
  // every activation scale 127.
  function automatic void small_row(int top, output logic [ACT_W-1:0] beat0, output logic [ACT_W-1:0] beat1);
    for (int b = 0; b < TILES; b++) begin
      for (int i = 0; i < BEAT_ELEMENTS; i++) begin
        beat0[128 * b + 8 * i +: 8] = small_element(top);
        beat1[128 * b + 8 * i +: 8] = small_element(top);
      end
    end
    beat0[7:0] = {1'b0, 4'(top), 3'($urandom_range(7))};
    for (int b = 0; b < 4; b++) begin
      beat0[1024 + 8 * b +: 8] = 8'd127;
      beat1[1024 + 8 * b +: 8] = 8'd127;
    end
  endfunction

  function automatic void put_directed(int index, logic [ACT_W-1:0] beat0, logic [ACT_W-1:0] beat1);
    row_beats[(SET_DIRECTED * MAX_ROWS + index) * 2] = beat0;
    row_beats[(SET_DIRECTED * MAX_ROWS + index) * 2 + 1] = beat1;
    expected_rows[SET_DIRECTED * MAX_ROWS + index] = {4'(PASS), row_results(SET_DIRECTED, beat0, beat1)};
  endfunction

  // Returns the number of case rows whose results the column model missed.
  function automatic int build_directed();
    logic [ACT_W-1:0] beat0;
    logic [ACT_W-1:0] beat1;
    int               mismatches;
    int               source;

    for (int i = 0; i < WGT_BEATS; i++) begin
      panel_beats[SET_DIRECTED * WGT_BEATS + i] = panel_beats[SET_RANDOM * WGT_BEATS + i];
    end
    panel_length_ok[SET_DIRECTED] = 1'b1;

    // column model against the case sets without NaN operands
    mismatches = 0;
    foreach (MODELLED_SETS[m]) begin
      for (int row = 0; row < set_rows[MODELLED_SETS[m]]; row++) begin
        source = MODELLED_SETS[m] * MAX_ROWS + row;
        if (row_results(MODELLED_SETS[m], row_beats[2 * source], row_beats[2 * source + 1])
            != expected_rows[source][127:0]) begin
          mismatches++;
        end
      end
    end

    // Tile 0 is zero and its scale places every other block more than 63
    // places below, so each column sum is minus the count of negative block
    // sums, a few units of the lane.
    source = 0;
    for (int i = DIRECTED_LIFTED; i < DIRECTED_LIFTED + 4; i++) begin
      beat0 = row_beats[(SET_RANDOM * MAX_ROWS + source) * 2];
      beat1 = row_beats[(SET_RANDOM * MAX_ROWS + source) * 2 + 1];
      beat0[127:0] = '0;
      beat1[127:0] = '0;
      beat0[1031:1024] = 8'hFE;
      put_directed(i, beat0, beat1);
      source++;
    end

    // The field of 7 is the only one above 3, in group 11 of the beat.
    small_row(3, beat0, beat1);
    beat0[8 * 94 +: 8] = {1'($urandom_range(1)), 4'd7, 3'($urandom_range(7))};
    put_directed(DIRECTED_PEAK, beat0, beat1);

    small_row(7, beat0, beat1);
    put_directed(DIRECTED_WIDE, beat0, beat1);
    small_row(3, beat0, beat1);
    put_directed(DIRECTED_NARROW, beat0, beat1);

    set_rows[SET_DIRECTED] = DIRECTED_ROWS;
    return mismatches;
  endfunction

  // ---------------------------------------------------------------------------
  // Check sums
  // ---------------------------------------------------------------------------
  function automatic int panel_scale(int set, int tile, int column);
    return int'(panel_beats[set * WGT_BEATS][8 * (4 * tile + column) +: 8]);
  endfunction

  // entry k of the tile's check vector, 13 fraction bits
  function automatic longint check_entry(int set, int tile, int k);
    logic [7:0] w;
    int         largest;
    int         shift;
    longint     term;
    longint     entry;

    largest = 0;
    for (int j = 0; j < COLUMNS; j++) begin
      if (panel_scale(set, tile, j) > largest) begin
        largest = panel_scale(set, tile, j);
      end
    end
    entry = 0;
    for (int j = 0; j < COLUMNS; j++) begin
      w = panel_beats[set * WGT_BEATS + 1 + TILES * j + tile][8 * k +: 8];
      term = longint'({w[6:3] != 0, w[2:0]}) <<< ((w[6:3] == 0 ? 1 : int'(w[6:3])) + 3);
      shift = largest - panel_scale(set, tile, j);
      entry += (w[7] ? -term : term) >>> (shift < 31 ? shift : 31);
    end
    return entry;
  endfunction

  function automatic longint check_sum(int set, logic [ACT_W-1:0] beat0, logic [ACT_W-1:0] beat1, int tile);
    logic [7:0] a;
    longint     activation;
    longint     total;

    total = 0;
    for (int k = 0; k < BLOCK; k++) begin
      a = row_element(beat0, beat1, tile, k);
      activation = longint'({a[6:3] != 0, a[2:0]}) <<< ((a[6:3] == 0 ? 1 : int'(a[6:3])) - 1);
      total += (a[7] ? -activation : activation) * check_entry(set, tile, k);
    end
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // Exact set
  // ---------------------------------------------------------------------------
  // Only block 0 carries elements, every scale is 127 except those of columns
  // 1 and above, which lie EXACT_SHIFT below column 0, and no field is large.
  // The check vector, both alignments, the rounding and the window then drop
  // nothing, so the difference D of a row is exactly 0. With a persistent
  // injection into bit EXACT_BIT of the check sum of tile 0, D is exactly -B
  // (a pass) where that bit was 0 and +B (a miss) where it was 1. The set is
  // drawn again for each of EXACT_DRAWS panels.
  localparam int EXACT_DRAWS      = 8;
  localparam int EXACT_ROWS       = 16;
  localparam int EXACT_TOP        = 7;
  localparam int EXACT_WEIGHT_TOP = 5;
  localparam int EXACT_SHIFT      = 4;
  localparam int EXACT_BIT        = EXACT_TOP + 16;

  // A quarter of the elements are zero.
  function automatic logic [7:0] exact_element(int top);
    if ($urandom_range(3) == 0) begin
      return 8'h00;
    end
    return {1'($urandom_range(1)), 4'($urandom_range(top)), 3'($urandom_range(7))};
  endfunction

  // Returns the number of rows whose check sum differs from their column sums.
  function automatic int build_exact();
    logic [WGT_W-1:0] beat;
    logic [ACT_W-1:0] beat0;
    logic [ACT_W-1:0] beat1;
    longint           check_total;
    longint           column_total;
    int               errors;

    // panel
    beat = '0;
    for (int t = 0; t < TILES; t++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        beat[8 * (4 * t + j) +: 8] = j == 0 ? 8'd127 : 8'(127 - EXACT_SHIFT);
      end
    end
    panel_beats[SET_EXACT * WGT_BEATS] = beat;
    for (int i = 1; i < WGT_BEATS; i++) begin
      for (int k = 0; k < BLOCK; k++) begin
        beat[8 * k +: 8] = exact_element(EXACT_WEIGHT_TOP);
      end
      panel_beats[SET_EXACT * WGT_BEATS + i] = beat;
    end
    panel_length_ok[SET_EXACT] = 1'b1;

    // rows, one element of block 0 at the top field
    errors = 0;
    set_rows[SET_EXACT] = EXACT_ROWS;
    for (int row = 0; row < set_rows[SET_EXACT]; row++) begin
      beat0 = '0;
      beat1 = '0;
      for (int i = 0; i < BEAT_ELEMENTS; i++) begin
        beat0[8 * i +: 8] = exact_element(EXACT_TOP);
        beat1[8 * i +: 8] = exact_element(EXACT_TOP);
      end
      beat0[8 * $urandom_range(BEAT_ELEMENTS - 1) +: 8] = {1'($urandom_range(1)), 4'(EXACT_TOP), 3'($urandom_range(7))};
      for (int b = 0; b < 4; b++) begin
        beat0[1024 + 8 * b +: 8] = 8'd127;
        beat1[1024 + 8 * b +: 8] = 8'd127;
      end
      row_beats[(SET_EXACT * MAX_ROWS + row) * 2] = beat0;
      row_beats[(SET_EXACT * MAX_ROWS + row) * 2 + 1] = beat1;

      check_total = check_sum(SET_EXACT, beat0, beat1, 0);
      column_total = 0;
      for (int j = 0; j < COLUMNS; j++) begin
        column_total += block_sum(SET_EXACT, beat0, beat1, 0, j) <<< (j == 0 ? 4 + EXACT_SHIFT : 4);
      end
      if ((check_total <<< EXACT_SHIFT) != column_total) begin
        errors++;
      end
      expected_rows[SET_EXACT * MAX_ROWS + row] = {check_total[EXACT_BIT] ? 4'(KEPT_MISS) : 4'(PASS),
                                                   row_results(SET_EXACT, beat0, beat1)};
    end
    return errors;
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
  // Policy for checked rows: the set's own outcome, a miss allowed, or a miss
  // required.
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
  localparam int LATENCY_EDGES = 15;

  int     latency_limit;
  int     latency_max;
  int     latency_rows;
  int     latency_skipped;
  int     replayed_rows;
  int     replayed_min;
  longint res_stall_edge;
  longint res_idle_edge;

  // one record per row that leaves, matched to result_rows by the edge of
  // its last beat
  typedef struct {
    longint done_edge;
    longint beat1_edge;
    int     latency;
    bit     replayed;
    bit     timed;
  } row_time_t;

  row_time_t row_times [$];

  // ---------------------------------------------------------------------------
  // Fault flag
  // ---------------------------------------------------------------------------
  int     flag_rises;
  int     flag_falls;
  longint flag_edges [$];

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
    replayed_rows = 0;
    replayed_min = 1000;
    res_stall_edge = -1;
    res_idle_edge = -1;
    row_times.delete();
    flag_rises = 0;
    flag_falls = 0;
    flag_edges.delete();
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
