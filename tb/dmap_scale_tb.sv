// ==========================================================================
// dmap_scale_tb.sv   Unit testbench of the adaptation scale unit
// ==========================================================================

`timescale 1ps/100fs

module dmap_scale_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int          MAX_ERRORS     = 20;
  localparam int          BINS           = 128;
  localparam int          DIMENSIONS     = 4;
  localparam int          RESET_CYCLES   = 20;
  localparam int          RING           = 128;
  localparam int          MIN_COUNT      = 2;
  localparam int          MAX_COUNT      = 128;
  localparam int          ERROR_MAX      = 127;
  localparam int          SAMPLED_RANDOM = 8192;
  localparam logic [63:0] DEFAULT_WORD   = {4{16'd4096}};

  // Edges after the bin edge of a sample
  localparam int          DECISION_EDGE  = 6;
  localparam int          RATE_EDGE      = 7;
  localparam int          ACCUM_EDGE     = 8;
  localparam int          TABLE_EDGE     = 17;

  // One sample in GAP_ODDS is followed by a gap of up to GAP_MAX edges, and
  // a preload is raised at one idle edge in PRELOAD_ODDS.
  localparam int          GAP_ODDS       = 64;
  localparam int          GAP_MAX        = 12;
  localparam int          PRELOAD_ODDS   = 300;
  localparam int          PRELOAD_WAIT   = 128;

  // Scenes ahead of the stream. The mixed scene plans freeze FREEZE_LEAD
  // edges ahead, so that it is known at the table edge of every sample
  // issued.
  localparam int          LADDER_PASSES_EXHAUSTIVE = 32;
  localparam int          LADDER_PASSES_SAMPLED    = 1;
  localparam int          MIXED_EDGES_EXHAUSTIVE   = 60000;
  localparam int          MIXED_EDGES_SAMPLED      = 2000;
  localparam int          FREEZE_LEAD              = 20;
  localparam int          SCENE_EDGES_MAX          = 200000;

  // Bins of the scenes
  localparam int          BOUNDARY_BIN   = 0;
  localparam int          LOWERED_BIN    = 8;
  localparam int          FREEZE_BIN     = 16;
  localparam int          FORWARD_BIN    = 32;
  localparam int          MIXED_BIN      = 48;

  // ========================================================================
  // Design
  // ========================================================================

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        freeze    = 1'b0;
  logic [2:0]  rate      = 3'd1;
  logic        bin_v     = 1'b0;
  logic [6:0]  bin0      = '0;
  logic        dec_valid = 1'b0;
  logic [11:0] dec_label = '0;
  logic [31:0] dec_sym   = '0;
  logic        pre_req   = 1'b0;
  logic [6:0]  pre_bin   = '0;
  logic [63:0] pre_word  = '0;

  wire         pre_done;
  wire         init_active;
  wire         tbl_wen;
  wire  [6:0]  tbl_waddr;
  wire  [63:0] tbl_wdata;

  dmap_adapt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .freeze      (freeze),
    .rate        (rate),
    .bin_v       (bin_v),
    .bin0        (bin0),
    .dec_valid   (dec_valid),
    .dec_label   (dec_label),
    .dec_sym     (dec_sym),
    .pre_req     (pre_req),
    .pre_bin     (pre_bin),
    .pre_word    (pre_word),
    .pre_done    (pre_done),
    .init_active (init_active),
    .tbl_wen     (tbl_wen),
    .tbl_waddr   (tbl_waddr),
    .tbl_wdata   (tbl_wdata)
  );

  // ========================================================================
  // Run state
  // ========================================================================

  typedef struct {
    int count;
    int sums [DIMENSIONS];
  } firing_t;

  // What the bench drives or expects at one edge
  typedef struct {
    bit          bin_valid;
    logic [6:0]  bin;
    bit          decision;
    logic [6:0]  decision_bin;
    logic [11:0] label;
    logic [31:0] symbols;
    bit          preload;
    logic [63:0] preload_word;
    bit          stored_known;
    logic [63:0] stored_word;
    bit          rate_valid;
    logic [2:0]  rate;
    bit          write;
    logic [6:0]  write_bin;
    logic [63:0] write_word;
    firing_t     firing;
    bit          firing_stream;
    bit          frozen_write;
    bit          freeze;
    bit          raise_preload;
    bit          accum_write;
    logic [6:0]  accum_bin;
    logic [63:0] accum_data;
    int          accum_scene;
    logic [2:0]  accum_rate;
  } slot_t;

  typedef enum int {STREAM, FIRE_TEST, FREEZE, FORWARDING, MIXED} scene_t;

  function automatic string scene_name(input int scene_index);
    case (scene_index)
      FIRE_TEST:  return "fire test";
      FREEZE:     return "freeze";
      FORWARDING: return "forwarding";
      MIXED:      return "mixed";
      default:    return "stream";
    endcase
  endfunction

  string    test_name;
  real      period_ns;
  longint   clk_period_ps;
  int       seed               = 1;
  int       errors             = 0;
  string    first_error        = "";

  longint   edge_index         = 0;
  longint   init_first         = -1;
  longint   stream_end         = -1;
  slot_t    slots [RING];

  firing_t  sampled [$];
  longint   firing_total       = 0;
  longint   firings_issued     = 0;
  longint   firings_checked    = 0;
  longint   other_samples      = 0;
  longint   gaps               = 0;
  longint   init_writes        = 0;
  longint   preloads_raised    = 0;
  longint   preloads_done      = 0;
  bit       preload_taken      = 1'b0;
  longint   preload_start      = 0;
  longint   longest_wait       = 0;
  longint   accum_checked      = 0;
  int       count_low          = MAX_COUNT;
  int       count_high         = 0;

  // Accumulator word that each bin must hold once its last write has landed
  bit          accum_known [BINS];
  logic [63:0] accum_word  [BINS];

  // Scenes
  scene_t   scene              = STREAM;
  bit       random_preloads    = 1'b1;
  longint   scene_samples      = 0;
  longint   scene_writes       = 0;
  longint   writes_expected    = 0;
  longint   writes_checked     = 0;
  longint   accum_writes       = 0;

  // Counted cases, each of which must be reached
  longint   quiet_below   [8];
  longint   fired_at      [8];
  longint   fired_above   [8];
  longint   frozen_samples     = 0;
  longint   frozen_writes      = 0;
  longint   frozen_in_flight   = 0;
  longint   written_in_flight  = 0;
  longint   preloads_at_frozen = 0;
  longint   forwards_newer     = 0;
  longint   forwards_older     = 0;
  longint   forwards_both      = 0;
  longint   forwards_cleared   = 0;

  // The last accumulated samples, by start edge modulo 4
  longint      recent_start [4] = '{-1, -1, -1, -1};
  logic [6:0]  recent_bin   [4];
  bit          recent_fire  [4];

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s edges=%0d firings=%0d/%0d pairs=%0d counts=%0d..%0d other_samples=%0d gaps=%0d",
             test_name, edge_index, firings_checked, firing_total, firings_checked * DIMENSIONS,
             count_low, count_high, other_samples, gaps);
    $display("SUMMARY init_writes=%0d preloads=%0d/%0d longest_wait=%0d accum_words=%0d accum_writes=%0d",
             init_writes, preloads_done, preloads_raised, longest_wait, accum_checked, accum_writes);
    $display("SUMMARY scenes samples=%0d writes=%0d frozen_samples=%0d frozen_writes=%0d in_flight=%0d/%0d preloads_at_frozen=%0d",
             scene_samples, scene_writes, frozen_samples, frozen_writes, frozen_in_flight,
             written_in_flight, preloads_at_frozen);
    $display("SUMMARY forwards newer=%0d older=%0d both=%0d cleared=%0d",
             forwards_newer, forwards_older, forwards_both, forwards_cleared);
    for (int r = 1; r <= 7; r++)
      $display("SUMMARY rate %0d quiet_below=%0d fired_at=%0d fired_above=%0d",
               r, quiet_below[r], fired_at[r], fired_above[r]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("dmap_scale_tb: FAIL %0d errors, the first: %s", errors, first_error);
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_scale_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= MAX_ERRORS)
      $display("ERROR %t: %s", $realtime, message);
    if (errors == MAX_ERRORS)
      finish_run();
  endtask

  // ========================================================================
  // Arithmetic
  // ========================================================================

  function automatic logic [15:0] scale_of(input int count, input int sum);
    if (sum <= count)
      return 16'hFFFF;
    return 16'((longint'(count) * 65536) / sum);
  endfunction

  function automatic int squared_error(input int symbol, input int level);
    int difference = symbol - (32 * level - 112);
    return (difference * difference / 2 > ERROR_MAX) ? ERROR_MAX : difference * difference / 2;
  endfunction

  function automatic int floor_log2(input int value);
    int result = 0;
    while ((value >> (result + 1)) != 0)
      result++;
    return result;
  endfunction

  // Decision errors, min(127, floor(d^2 / 2)), for distances 1 to 16
  localparam int ERROR_VALUES [16] = '{0, 2, 4, 8, 12, 18, 24, 32, 40, 50, 60, 72, 84, 98, 112, 127};

  // A decision whose error is one of those between low and high. Zero or
  // 127 is always among them, because a sum never exceeds 127 per sample.
  task automatic pick_decision(input int low, input int high,
                               output logic [2:0] label, output logic [7:0] symbol, output int error);
    int choices [$];
    int target;
    int level;
    int distance;
    int value;

    foreach (ERROR_VALUES[index])
      if (ERROR_VALUES[index] >= low && ERROR_VALUES[index] <= high)
        choices.push_back(index);
    if (choices.size() == 0) begin
      fail($sformatf("no decision error between %0d and %0d", low, high));
      choices.push_back(0);
    end
    target = choices[$urandom_range(choices.size() - 1)];

    level = $urandom_range(7);
    if (target == 15) begin
      do
        value = int'($urandom_range(255)) - 128;
      while (squared_error(value, level) != ERROR_MAX);
    end else begin
      distance = (target == 0) ? int'($urandom_range(1)) : target + 1;
      value = 32 * level - 112 + (($urandom_range(1) == 0) ? distance : -distance);
    end

    label  = 3'(level ^ (level >> 1));
    symbol = 8'(value);
    error  = squared_error(value, level);
  endtask

  // ========================================================================
  // Firing lists
  // ========================================================================

  // Every count from 2 to 128 and every sum from 0 to 127 * count, with each
  // sum in each dimension once: dimension d of the n-th firing of a count
  // takes sum (n + d * quarter) mod (127 * count + 1).
  int       walk_count         = MIN_COUNT;
  int       walk_index         = 0;

  function automatic firing_t next_exhaustive();
    firing_t firing;
    int      range   = ERROR_MAX * walk_count + 1;
    int      quarter = range / DIMENSIONS;
    firing.count = walk_count;
    for (int d = 0; d < DIMENSIONS; d++)
      firing.sums[d] = (walk_index + d * quarter) % range;
    walk_index++;
    if (walk_index == range) begin
      walk_index = 0;
      walk_count++;
    end
    return firing;
  endfunction

  // Sampled run: the corner sums of every count, then random firings. The
  // list draws from its own generator, so that every simulator runs the
  // same pairs for a seed.
  int unsigned list_state = 1;

  function automatic int list_random(input int high);
    list_state ^= list_state << 13;
    list_state ^= list_state >> 17;
    list_state ^= list_state << 5;
    return int'(list_state % (high + 1));
  endfunction

  task automatic make_sampled();
    list_state = 32'h9E37_79B9 ^ seed;
    for (int count = MIN_COUNT; count <= MAX_COUNT; count++) begin
      int      top = ERROR_MAX * count;
      int      corners [12] = '{0, 1, count - 1, count, count + 1, 2 * count - 1, 2 * count,
                                2 * count + 1, top - 1, top, 0, 0};
      firing_t firing;
      corners[10] = list_random(top);
      corners[11] = list_random(top);
      for (int first = 0; first < 12; first += DIMENSIONS) begin
        firing.count = count;
        for (int d = 0; d < DIMENSIONS; d++)
          firing.sums[d] = corners[first + (first / DIMENSIONS + d) % DIMENSIONS];
        sampled.push_back(firing);
      end
    end
    repeat (SAMPLED_RANDOM) begin
      firing_t firing;
      firing.count = MIN_COUNT + list_random(MAX_COUNT - MIN_COUNT);
      for (int d = 0; d < DIMENSIONS; d++)
        firing.sums[d] = list_random(ERROR_MAX * firing.count);
      sampled.push_back(firing);
    end
  endtask

  // ========================================================================
  // Clock
  // ========================================================================

  task automatic start_clock();
    period_ns = 0.842;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'(period_ns * 1000.0);
    fork
      forever begin
        #(clk_period_ps / 2);
        clk = 1'b1;
        #(clk_period_ps - clk_period_ps / 2);
        clk = 1'b0;
      end
    join_none
  endtask

  // ========================================================================
  // Table write port
  // ========================================================================

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("count %0d sums %0d %0d %0d %0d", word[63:56], word[13:0], word[27:14],
                     word[41:28], word[55:42]);
  endfunction

  task automatic check_accumulator(input longint current, input slot_t slot);
    logic        write = dut.u_accum.wen;
    logic [6:0]  bin   = dut.u_accum.waddr;
    logic [63:0] word  = dut.u_accum.wdata;

    if (slot.accum_write) begin
      accum_writes++;
      if (write !== 1'b1)
        fail($sformatf("edge %0d: accumulator write bin %0d (%s, rate %0d): lost, expected %s", current,
                       slot.accum_bin, scene_name(slot.accum_scene), slot.accum_rate, word_text(slot.accum_data)));
      else if (bin !== slot.accum_bin || word !== slot.accum_data)
        fail($sformatf("edge %0d: accumulator write bin %0d (%s, rate %0d): got bin %0d %s, expected %s",
                       current, slot.accum_bin, scene_name(slot.accum_scene), slot.accum_rate, bin,
                       word_text(word), word_text(slot.accum_data)));
    end else if (write !== 1'b0) begin
      fail($sformatf("edge %0d: added accumulator write bin %0d %s", current, bin, word_text(word)));
    end
  endtask

  // Every edge is checked, so a lost, added, late or misdirected write fails.
  always @(posedge clk) begin
    slot_t  slot;
    longint current;

    edge_index++;
    current = edge_index;
    slot    = slots[current % RING];
    slots[current % RING].write        = 1'b0;
    slots[current % RING].frozen_write = 1'b0;
    slots[current % RING].accum_write  = 1'b0;

    if (!rst_n) begin
      if (tbl_wen !== 1'b0 || pre_done !== 1'b0 || dut.u_accum.wen !== 1'b0)
        fail($sformatf("edge %0d: write port active in reset", current));
    end else if (init_first >= 0 && current < init_first + BINS) begin
      init_writes++;
      if (tbl_wen !== 1'b1 || tbl_waddr !== 7'(current - init_first) || tbl_wdata !== DEFAULT_WORD)
        fail($sformatf("edge %0d: initialization wrote %b bin %0d word %h, expected bin %0d default",
                       current, tbl_wen, tbl_waddr, tbl_wdata, current - init_first));
      if (dut.u_accum.wen !== 1'b1 || dut.u_accum.waddr !== 7'(current - init_first) || dut.u_accum.wdata !== '0)
        fail($sformatf("edge %0d: initialization left accumulator bin %0d (wen %b, bin %0d, word %h)",
                       current, current - init_first, dut.u_accum.wen, dut.u_accum.waddr, dut.u_accum.wdata));
      if (init_active !== 1'b1)
        fail($sformatf("edge %0d: init_active low during initialization", current));
      if (pre_done !== 1'b0)
        fail($sformatf("edge %0d: preload taken during initialization", current));
    end else begin
      if (init_active !== 1'b0)
        fail($sformatf("edge %0d: init_active high after initialization", current));
      check_accumulator(current, slot);
      if (slot.write) begin
        writes_checked++;
        if (slot.firing_stream)
          firings_checked++;
        if (tbl_wen !== 1'b1) begin
          fail($sformatf("edge %0d: lost write of bin %0d, count %0d sums %0d %0d %0d %0d",
                         current, slot.write_bin, slot.firing.count, slot.firing.sums[0],
                         slot.firing.sums[1], slot.firing.sums[2], slot.firing.sums[3]));
        end else begin
          if (tbl_waddr !== slot.write_bin)
            fail($sformatf("edge %0d: write to bin %0d, expected bin %0d", current, tbl_waddr, slot.write_bin));
          for (int d = 0; d < DIMENSIONS; d++)
            if (tbl_wdata[16*d +: 16] !== slot.write_word[16*d +: 16])
              fail($sformatf("edge %0d: scale bin %0d dimension %0d count %0d sum %0d: got %0d, expected %0d",
                             current, slot.write_bin, d, slot.firing.count, slot.firing.sums[d],
                             tbl_wdata[16*d +: 16], slot.write_word[16*d +: 16]));
        end
        if (pre_done !== 1'b0)
          fail($sformatf("edge %0d: preload taken against an adaptation write", current));
      end else if (pre_req) begin
        if (pre_done !== 1'b1 || tbl_wen !== 1'b1 || tbl_waddr !== pre_bin || tbl_wdata !== pre_word)
          fail($sformatf("edge %0d: free port, preload of bin %0d not written (pre_done %b, wen %b)",
                         current, pre_bin, pre_done, tbl_wen));
        preloads_done++;
        preload_taken = 1'b1;
        if (slot.frozen_write)
          preloads_at_frozen++;
        if (current - preload_start > longest_wait)
          longest_wait = current - preload_start;
      end else if (tbl_wen !== 1'b0 || pre_done !== 1'b0) begin
        fail($sformatf("edge %0d: added write to bin %0d word %h", current, tbl_waddr, tbl_wdata));
      end
    end
  end

  // ========================================================================
  // Stimulus
  // ========================================================================

  // Drives the slot of the coming edge, at the falling edge before it
  task automatic drive_next_edge();
    longint next  = edge_index + 1;
    slot_t  slot  = slots[next % RING];

    bin_v     = slot.bin_valid;
    bin0      = slot.bin_valid ? slot.bin : 7'($urandom);
    dec_valid = slot.decision;
    dec_label = slot.decision ? slot.label : 12'($urandom);
    dec_sym   = slot.decision ? slot.symbols : $urandom;
    if (slot.rate_valid)
      rate = slot.rate;
    freeze = slot.freeze;

    // The ports reach the accumulator only through decisions, which add at
    // most 127 per sample and reach few sums below 127, so a firing word is
    // written straight into the macro ahead of its read. The word that the
    // last write of the bin left there is checked first.
    if (slot.preload) begin
      if (slot.stored_known) begin
        accum_checked++;
        if (dut.u_accum.u_macro.memory[slot.decision_bin] !== slot.stored_word)
          fail($sformatf("accumulator bin %0d holds %h, expected %h", slot.decision_bin,
                         dut.u_accum.u_macro.memory[slot.decision_bin], slot.stored_word));
      end
      dut.u_accum.u_macro.memory[slot.decision_bin] = slot.preload_word;
    end

    // Preloads are raised while idle and held until taken
    if (preload_taken) begin
      pre_req       = 1'b0;
      preload_taken = 1'b0;
    end
    if (!pre_req && init_first >= 0 && next >= init_first + BINS &&
        (slot.raise_preload || (random_preloads && $urandom_range(PRELOAD_ODDS - 1) == 0))) begin
      pre_req  = 1'b1;
      pre_bin  = 7'($urandom);
      pre_word = {$urandom, $urandom};
      preload_start = next;
      preloads_raised++;
    end

    slots[next % RING].bin_valid  = 1'b0;
    slots[next % RING].decision   = 1'b0;
    slots[next % RING].preload    = 1'b0;
    slots[next % RING].rate_valid    = 1'b0;
    slots[next % RING].freeze        = 1'b0;
    slots[next % RING].raise_preload = 1'b0;
  endtask

  task automatic advance(input int edges = 1);
    repeat (edges) begin
      drive_next_edge();
      @(negedge clk);
    end
  endtask

  // Waits until no sample is in flight
  task automatic settle();
    advance(TABLE_EDGE + 4);
  endtask

  task automatic expect_accumulator(input longint start, input logic [6:0] bin, input logic [2:0] rate_value,
                                   input logic [63:0] word);
    int index = (start + ACCUM_EDGE) % RING;
    slots[index].accum_write = 1'b1;
    slots[index].accum_bin   = bin;
    slots[index].accum_data  = word;
    slots[index].accum_scene = scene;
    slots[index].accum_rate  = rate_value;
  endtask

  // One sample, whose bin enters the carry at edge start. A firing sample
  // takes its word from the bench, any other the word left in the macro.
  task automatic issue(input longint start, input logic [6:0] bin, input bit fires, input firing_t firing);
    int          slot_decision = (start + DECISION_EDGE) % RING;
    logic [2:0]  label;
    logic [7:0]  symbol;
    int          error;
    int          stored [DIMENSIONS];
    int          count;
    logic [63:0] word;
    logic [63:0] scales;

    slots[start % RING].bin_valid = 1'b1;
    slots[start % RING].bin       = bin;

    slots[slot_decision].decision     = 1'b1;
    slots[slot_decision].decision_bin = bin;
    slots[slot_decision].preload      = fires;
    slots[slot_decision].stored_known = accum_known[bin];
    slots[slot_decision].stored_word  = accum_word[bin];

    if (fires) begin
      count = firing.count - 1;
      for (int d = 0; d < DIMENSIONS; d++) begin
        pick_decision(firing.sums[d] - ERROR_MAX * count, firing.sums[d], label, symbol, error);
        stored[d] = firing.sums[d] - error;
        slots[slot_decision].label[3*d +: 3]   = label;
        slots[slot_decision].symbols[8*d +: 8] = symbol;
        scales[16*d +: 16] = scale_of(firing.count, firing.sums[d]);
      end
      slots[slot_decision].preload_word = {8'(count), 14'(stored[3]), 14'(stored[2]),
                                           14'(stored[1]), 14'(stored[0])};
      slots[(start + RATE_EDGE) % RING].rate_valid = 1'b1;
      slots[(start + RATE_EDGE) % RING].rate = 3'($urandom_range(floor_log2(firing.count) > 7 ? 7 :
                                                                  floor_log2(firing.count), 1));
      slots[(start + TABLE_EDGE) % RING].write         = 1'b1;
      slots[(start + TABLE_EDGE) % RING].write_bin     = bin;
      slots[(start + TABLE_EDGE) % RING].write_word    = scales;
      slots[(start + TABLE_EDGE) % RING].firing        = firing;
      slots[(start + TABLE_EDGE) % RING].firing_stream = 1'b1;
      expect_accumulator(start, bin, slots[(start + RATE_EDGE) % RING].rate, '0);
      writes_expected++;
      accum_known[bin] = 1'b1;
      accum_word[bin]  = '0;
      if (firing.count < count_low)
        count_low = firing.count;
      if (firing.count > count_high)
        count_high = firing.count;
      firings_issued++;
    end else begin
      // The bin fired earlier in this round, so its word is zero and the
      // sample only counts one.
      word = '0;
      word[63:56] = 8'd1;
      for (int d = 0; d < DIMENSIONS; d++) begin
        pick_decision(0, ERROR_MAX, label, symbol, error);
        slots[slot_decision].label[3*d +: 3]   = label;
        slots[slot_decision].symbols[8*d +: 8] = symbol;
        word[14*d +: 14] = 14'(error);
      end
      slots[(start + RATE_EDGE) % RING].rate_valid = 1'b1;
      slots[(start + RATE_EDGE) % RING].rate       = 3'($urandom_range(7, 1));
      expect_accumulator(start, bin, slots[(start + RATE_EDGE) % RING].rate, word);
      accum_known[bin] = 1'b1;
      accum_word[bin]  = word;
      other_samples++;
    end
  endtask

  // ========================================================================
  // Scenes
  // ========================================================================

  // One sample of the scenes, accumulated on the word that the bench holds
  // for its bin. The freeze of its decision and table edges must be planned
  // before it is issued.
  task automatic issue_sample(input longint start, input logic [6:0] bin, input logic [2:0] rate_value);
    int          decision_slot = (start + DECISION_EDGE) % RING;
    int          table_slot    = (start + TABLE_EDGE) % RING;
    logic [2:0]  label;
    logic [7:0]  symbol;
    int          error;
    int          count;
    int          limit;
    bit          fires;
    bit          moved;
    firing_t     firing;
    logic [63:0] word;
    logic [63:0] scales;

    slots[start % RING].bin_valid = 1'b1;
    slots[start % RING].bin       = bin;

    slots[decision_slot].decision     = 1'b1;
    slots[decision_slot].decision_bin = bin;
    slots[decision_slot].preload      = 1'b0;

    slots[(start + RATE_EDGE) % RING].rate_valid = 1'b1;
    slots[(start + RATE_EDGE) % RING].rate       = rate_value;

    scene_samples++;
    count = int'(accum_word[bin][63:56]) + 1;
    firing.count = count;
    for (int d = 0; d < DIMENSIONS; d++) begin
      pick_decision(0, ERROR_MAX, label, symbol, error);
      slots[decision_slot].label[3*d +: 3]   = label;
      slots[decision_slot].symbols[8*d +: 8] = symbol;
      firing.sums[d] = int'(accum_word[bin][14*d +: 14]) + error;
    end

    if (slots[decision_slot].freeze) begin
      frozen_samples++;
      return;
    end

    // Forwarded words
    if (recent_start[(start - 1) % 4] == start - 1 && recent_bin[(start - 1) % 4] == bin) begin
      forwards_newer++;
      if (recent_fire[(start - 1) % 4])
        forwards_cleared++;
    end
    if (recent_start[(start - 2) % 4] == start - 2 && recent_bin[(start - 2) % 4] == bin) begin
      forwards_older++;
      if (recent_fire[(start - 2) % 4])
        forwards_cleared++;
      if (recent_start[(start - 1) % 4] == start - 1 && recent_bin[(start - 1) % 4] == bin)
        forwards_both++;
    end

    // Fire test
    limit = 1 << rate_value;
    fires = count >= limit;
    if (count > MAX_COUNT)
      fail($sformatf("bench: bin %0d reaches count %0d", bin, count));
    if (!fires && count == limit - 1)
      quiet_below[rate_value]++;
    if (fires && count == limit)
      fired_at[rate_value]++;
    if (fires && count > limit)
      fired_above[rate_value]++;

    recent_start[start % 4] = start;
    recent_bin[start % 4]   = bin;
    recent_fire[start % 4]  = fires;

    if (!fires) begin
      word = {8'(count), 14'(firing.sums[3]), 14'(firing.sums[2]), 14'(firing.sums[1]), 14'(firing.sums[0])};
      expect_accumulator(start, bin, rate_value, word);
      accum_word[bin] = word;
      return;
    end

    expect_accumulator(start, bin, rate_value, '0);
    accum_word[bin] = '0;
    for (int d = 0; d < DIMENSIONS; d++)
      scales[16*d +: 16] = scale_of(count, firing.sums[d]);

    moved = 1'b0;
    for (int k = RATE_EDGE; k < TABLE_EDGE; k++)
      if (slots[(start + k) % RING].freeze != slots[table_slot].freeze)
        moved = 1'b1;

    if (slots[table_slot].freeze) begin
      slots[table_slot].frozen_write = 1'b1;
      frozen_writes++;
      if (moved)
        frozen_in_flight++;
    end else begin
      slots[table_slot].write         = 1'b1;
      slots[table_slot].write_bin     = bin;
      slots[table_slot].write_word    = scales;
      slots[table_slot].firing        = firing;
      slots[table_slot].firing_stream = 1'b0;
      writes_expected++;
      scene_writes++;
      if (moved)
        written_in_flight++;
    end
  endtask

  task automatic hold_freeze(input longint first, input longint last);
    for (longint edge_number = first; edge_number <= last; edge_number++)
      slots[edge_number % RING].freeze = 1'b1;
  endtask

  // Fire test ladders

  typedef struct {
    logic [6:0] bin;
    logic [2:0] build_rate;
    int         samples;
    logic [2:0] final_rate;
  } ladder_t;

  // Each ladder takes its samples at its build rate and the last one at its
  // final rate. The ladders run round robin, with at least three edges
  // between two samples of a bin, so no word is forwarded.
  task automatic run_ladders(input ladder_t ladders [$]);
    int taken [$];
    int active;

    foreach (ladders[index])
      taken.push_back(0);
    do begin
      active = 0;
      foreach (ladders[index]) begin
        if (taken[index] < ladders[index].samples) begin
          taken[index]++;
          issue_sample(edge_index + 1, ladders[index].bin,
                       (taken[index] == ladders[index].samples) ? ladders[index].final_rate
                                                                : ladders[index].build_rate);
          advance();
          active++;
        end
      end
      if (active > 0 && active < 3)
        advance(3 - active);
    end while (active > 0);
    settle();
  endtask

  // At every rate, a bin reaches 2^rate - 1 and 2^rate from zero, and a bin
  // whose count was built at rate 7 fires after the rate is lowered.
  task automatic run_fire_test(input int passes);
    ladder_t ladders [$];
    ladder_t ladder;

    repeat (passes) begin
      ladders.delete();
      for (int r = 1; r <= 7; r++) begin
        ladder.bin        = 7'(BOUNDARY_BIN + r);
        ladder.build_rate = 3'(r);
        ladder.samples    = 1 << r;
        ladder.final_rate = 3'(r);
        ladders.push_back(ladder);
      end
      for (int r = 1; r <= 6; r++) begin
        ladder.bin        = 7'(LOWERED_BIN + r);
        ladder.build_rate = 3'd7;
        ladder.samples    = (r == 1) ? MAX_COUNT : $urandom_range(MAX_COUNT, (1 << r) + 1);
        ladder.final_rate = 3'(r);
        ladders.push_back(ladder);
      end
      scene = FIRE_TEST;
      run_ladders(ladders);
    end
  endtask

  // Freeze against single samples and firings

  task automatic run_freeze();
    longint start;
    logic [6:0] bin;

    scene = FREEZE;
    random_preloads = 1'b0;
    settle();

    // Freeze at the decision edge of the middle sample only, then clear
    // at that edge only
    start = edge_index + 1;
    hold_freeze(start + 1 + DECISION_EDGE, start + 1 + DECISION_EDGE);
    for (int n = 0; n < 3; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + n), 3'd7);
      advance();
    end
    settle();
    start = edge_index + 1;
    hold_freeze(start + DECISION_EDGE, start + 2 + DECISION_EDGE);
    slots[(start + 1 + DECISION_EDGE) % RING].freeze = 1'b0;
    for (int n = 0; n < 3; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + n), 3'd7);
      advance();
    end
    settle();

    // A frozen sample between two samples of its bin, and a frozen sample
    // ahead of one
    start = edge_index + 1;
    hold_freeze(start + 1 + DECISION_EDGE, start + 1 + DECISION_EDGE);
    hold_freeze(start + 3 + DECISION_EDGE, start + 3 + DECISION_EDGE);
    for (int n = 0; n < 5; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + 3), 3'd7);
      advance();
    end
    settle();

    // Firings at rate 1 from count 1, with freeze through the pipeline but
    // clear at the table edge, at the table edge only, from mid-pipeline
    // on, and on both sides of the table edge
    for (int variant = 0; variant < 4; variant++) begin
      bin = 7'(FREEZE_BIN + 4 + variant);
      issue_sample(edge_index + 1, bin, 3'd7);
      settle();
      start = edge_index + 1;
      case (variant)
        0: hold_freeze(start + RATE_EDGE, start + TABLE_EDGE - 1);
        1: hold_freeze(start + TABLE_EDGE, start + TABLE_EDGE);
        2: hold_freeze(start + 12, start + TABLE_EDGE + 8);
        default: begin
          hold_freeze(start + TABLE_EDGE - 1, start + TABLE_EDGE - 1);
          hold_freeze(start + TABLE_EDGE + 1, start + TABLE_EDGE + 1);
        end
      endcase
      issue_sample(edge_index + 1, bin, 3'd1);
      advance();
      settle();
      issue_sample(edge_index + 1, bin, 3'd7);
      settle();
    end

    // Three firings back to back with a preload waiting. Freeze blocks the
    // middle write, and the preload must take that edge.
    for (int n = 0; n < 3; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + 8 + n), 3'd7);
      advance(3);
    end
    settle();
    start = edge_index + 1;
    hold_freeze(start + 1 + TABLE_EDGE, start + 1 + TABLE_EDGE);
    slots[(start + TABLE_EDGE) % RING].raise_preload = 1'b1;
    for (int n = 0; n < 3; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + 8 + n), 3'd1);
      advance();
    end
    settle();

    // Steady freeze over samples that would fire and over firings in
    // flight, then the same bins once freeze is clear
    for (int n = 0; n < 4; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + 8 + n), 3'd7);
      advance(3);
    end
    settle();
    start = edge_index + 1;
    hold_freeze(start + 10, start + 70);
    for (int n = 0; n < 4; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + 8 + n), 3'd1);
      advance(3);
    end
    for (int n = 0; n < 8; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + 8 + n % 4), 3'd1);
      advance(4);
    end
    advance(40);
    for (int n = 0; n < 4; n++) begin
      issue_sample(edge_index + 1, 7'(FREEZE_BIN + 8 + n), 3'd1);
      advance(3);
    end
    settle();

    random_preloads = 1'b1;
  endtask

  // Forwarding bursts

  // Samples of one bin one edge apart, two edges apart or mixed. Where the
  // gap is two edges, the edge between may carry a sample of another bin.
  task automatic run_burst(input logic [6:0] bin, input logic [2:0] rate_value, input int samples,
                           input int pattern);
    int gap;

    for (int n = 0; n < samples; n++) begin
      issue_sample(edge_index + 1, bin, rate_value);
      advance();
      gap = (pattern == 2) ? $urandom_range(2, 1) : pattern + 1;
      if (gap == 2) begin
        if ($urandom_range(1) == 1)
          issue_sample(edge_index + 1, bin + 7'd1, rate_value);
        advance();
      end
    end
    settle();
  endtask

  task automatic run_forwarding();
    scene = FORWARDING;
    for (int r = 1; r <= 7; r++)
      for (int pattern = 0; pattern < 3; pattern++)
        run_burst(7'(FORWARD_BIN + 2 * pattern), 3'(r), (2 << r) + 1, pattern);
  endtask

  // Samples of four bins on three edges in four, with random rates and
  // freeze runs
  task automatic run_mixed(input int edges);
    bit         frozen = 1'b0;
    int         run    = 0;
    logic [2:0] rate_value;

    scene = MIXED;
    for (int n = 0; n < edges; n++) begin
      if (run == 0) begin
        frozen = !frozen;
        run    = frozen ? $urandom_range(24, 1) : $urandom_range(40, 1);
      end
      run--;
      if (n + FREEZE_LEAD < edges)
        slots[(edge_index + 1 + FREEZE_LEAD) % RING].freeze = frozen;

      if ($urandom_range(3) != 0) begin
        rate_value = ($urandom_range(7) == 0) ? 3'd7 : 3'($urandom_range(3, 1));
        issue_sample(edge_index + 1, 7'(MIXED_BIN + $urandom_range(3)), rate_value);
      end
      advance();
    end
    settle();
  endtask

  task automatic check_cases();
    for (int r = 1; r <= 7; r++) begin
      if (quiet_below[r] == 0)
        fail($sformatf("case never reached: count %0d at rate %0d without firing", (1 << r) - 1, r));
      if (fired_at[r] == 0)
        fail($sformatf("case never reached: firing at count %0d at rate %0d", 1 << r, r));
      if (r < 7 && fired_above[r] == 0)
        fail($sformatf("case never reached: firing above count %0d at rate %0d", 1 << r, r));
    end
    if (frozen_samples == 0 || frozen_writes == 0 || frozen_in_flight == 0 || written_in_flight == 0 ||
        preloads_at_frozen == 0)
      fail("case never reached: a freeze case");
    if (forwards_newer == 0 || forwards_older == 0 || forwards_both == 0 || forwards_cleared == 0)
      fail("case never reached: a forwarding case");
  endtask

  // ========================================================================
  // Stream
  // ========================================================================

  // Rounds of 128 firings, one per bin in order and back to back, each
  // followed by one sample that cannot fire. A bin fires at most once in a
  // run of adaptation writes, as with real traffic, and no bin is sampled
  // twice within three edges, which keeps the accumulator forwarding out.
  task automatic run_stream();
    firing_t firing;
    firing_t unused;
    longint  issued = 0;
    int      position = 0;

    while (issued < firing_total) begin
      if (position < BINS) begin
        firing = (test_name == "exhaustive") ? next_exhaustive() : sampled[issued];
        issue(edge_index + 1, 7'(position), 1'b1, firing);
        issued++;
        position++;
      end else begin
        issue(edge_index + 1, 7'($urandom_range(BINS - 3, 2)), 1'b0, unused);
        position = 0;
      end
      drive_next_edge();
      @(negedge clk);

      if ($urandom_range(GAP_ODDS - 1) == 0) begin
        repeat ($urandom_range(GAP_MAX, 1)) begin
          gaps++;
          drive_next_edge();
          @(negedge clk);
        end
      end
    end
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sampled";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_clock();

    case (test_name)
      "exhaustive": begin
        for (int count = MIN_COUNT; count <= MAX_COUNT; count++)
          firing_total += ERROR_MAX * count + 1;
      end
      "sampled": begin
        make_sampled();
        firing_total = sampled.size();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    fork
      begin
        #((firing_total * 2 + 4 * BINS + SCENE_EDGES_MAX) * clk_period_ps);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    // Reset and initialization
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n      = 1'b1;
    init_first = edge_index + 1;
    foreach (accum_word[bin]) begin
      accum_known[bin] = 1'b1;
      accum_word[bin]  = '0;
    end
    advance(BINS + 4);

    run_fire_test(test_name == "exhaustive" ? LADDER_PASSES_EXHAUSTIVE : LADDER_PASSES_SAMPLED);
    run_freeze();
    run_forwarding();
    run_mixed(test_name == "exhaustive" ? MIXED_EDGES_EXHAUSTIVE : MIXED_EDGES_SAMPLED);
    scene = STREAM;
    run_stream();

    // Drain, then the last words of every bin
    advance(TABLE_EDGE + 2 * PRELOAD_WAIT);
    for (int bin = 0; bin < BINS; bin++) begin
      if (accum_known[bin]) begin
        accum_checked++;
        if (dut.u_accum.u_macro.memory[bin] !== accum_word[bin])
          fail($sformatf("accumulator bin %0d holds %h, expected %h", bin,
                         dut.u_accum.u_macro.memory[bin], accum_word[bin]));
      end
    end
    if (firings_checked != firing_total || writes_checked != writes_expected)
      fail($sformatf("%0d of %0d firings and %0d of %0d table writes checked", firings_checked, firing_total,
                     writes_checked, writes_expected));
    check_cases();
    if (pre_req)
      fail($sformatf("preload of bin %0d still waiting", pre_bin));
    if (longest_wait > PRELOAD_WAIT)
      fail($sformatf("a preload waited %0d edges, more than %0d", longest_wait, PRELOAD_WAIT));
    finish_run();
  end

endmodule
