// ==========================================================================
// dmap_gating_cases_tb.sv   Clock gates at abandon, reset and shift
// ==========================================================================

`timescale 1ps/100fs

// ==========================================================================
// Gate probes
// ==========================================================================

package dmap_gating_cases_pkg;
  int unsigned pulses[string];
endpackage

// Bound into every clock gate cell. The path is read from %m, which names
// the gate alike in the RTL and in a flattened netlist.
module dmap_gating_cases_probe (
  input GCLK
);

  localparam string PREFIX = "dmap_gating_cases_tb.dut.";
  localparam string SUFFIX = ".u_icg.u_cases_probe";

  string name;
  string path;
  int    length;

  // A declaration here would add the block's scope to %m
  initial begin
    path   = $sformatf("%m");
    length = path.len();
    name   = path;
    if (length > PREFIX.len() + SUFFIX.len() &&
        path.substr(0, PREFIX.len() - 1) == PREFIX &&
        path.substr(length - SUFFIX.len(), length - 1) == SUFFIX)
      name = path.substr(PREFIX.len(), length - SUFFIX.len() - 1);
    dmap_gating_cases_pkg::pulses[name] = 0;
  end

  always @(posedge GCLK)
    dmap_gating_cases_pkg::pulses[name]++;

endmodule

bind ICGx1_ASAP7_75t_R dmap_gating_cases_probe u_cases_probe (.GCLK(GCLK));

// ==========================================================================
// Testbench
// ==========================================================================

module dmap_gating_cases_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_EDGES      = 8192;
  localparam int      MAX_ERRORS     = 20;
  localparam longint  WATCHDOG_PS    = 40_000_000;
  localparam realtime CFG_PHASE_PS   = 1733.5;
  localparam realtime CFG_HALF_PS    = 2000;
  localparam int      RESET_CYCLES   = 20;
  localparam int      DRAIN_PAIRS    = 160;
  localparam int      QUIET_EDGES    = 3;

  // Scan shift runs both clocks at 10 ns. cfg_clk rises 2.5 ns after clk,
  // and the half picosecond keeps every cfg_clk edge off the clk grid in
  // both modes.
  localparam realtime SCAN_HALF_PS   = 5000;
  localparam realtime SCAN_LAG_PS    = 2500.5;
  localparam int      SHIFT_EDGES    = 64;

  // Edges after the input edge of a pair
  localparam int      WINDOW_AHEAD   = 128;
  localparam int      BIN_SETTINGS   = 131;
  localparam int      LOOKUP_READ    = 133;
  localparam int      SCALE_LOAD     = 134;
  localparam int      PRODUCT_STAGE  = 135;
  localparam int      CARRY_LAST     = 138;
  localparam int      ERROR_STAGE    = 139;
  localparam int      OUTPUT_STAGE   = 139;
  localparam int      UPDATE_STAGE   = 140;
  localparam int      WRITTEN_STAGE  = 141;
  localparam int      TABLE_WRITE    = 150;
  localparam int      INIT_EDGES     = 128;
  localparam int      READBACK_LIMIT = 256;

  // Shift 6 and offset 129: the climbing stream moves the bin by one per
  // pair, up to 127 and back to 0. At rate 1 the descent fires every bin
  // again, which fills the table write port for 127 edges in a row.
  localparam logic [31:0] CLIMB_BIN     = 32'h0006_0081;
  localparam logic [31:0] RATE_ONE      = 32'h0000_0010;
  localparam int          CLIMB_PAIRS   = 255;
  localparam int          PRELOAD_LEAD  = 290;

  localparam logic [63:0] DEFAULT_WORD  = {4{16'd4096}};
  localparam logic [63:0] MARK_WORD     = 64'h0C40_3A10_1357_2468;
  localparam logic [63:0] LATER_WORD    = 64'h0500_2200_0A80_1900;
  localparam logic [31:0] BLOCK_ID      = 32'h444D_4150;
  localparam logic [31:0] VERSION_WORD       = 32'h0000_0102;
  localparam logic [31:0] RESET_BIN     = 32'h0010_0068;

  // Register map
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_BIN       = 8'h02;
  localparam logic [7:0] ADDR_PRIOR13   = 8'h03;
  localparam logic [7:0] ADDR_PRIOR57   = 8'h04;
  localparam logic [7:0] ADDR_PRE_LO    = 8'h05;
  localparam logic [7:0] ADDR_PRE_HI    = 8'h06;
  localparam logic [7:0] ADDR_TABLE_CMD = 8'h07;
  localparam logic [7:0] ADDR_RB_LO     = 8'h08;
  localparam logic [7:0] ADDR_RB_HI     = 8'h09;
  localparam logic [7:0] ADDR_VERSION   = 8'h0B;

  // ========================================================================
  // Ports and design
  // ========================================================================

  logic           clk         = 1'b0;
  logic           cfg_clk     = 1'b0;
  logic           rst_n       = 1'b1;
  logic           cfg_rst_n   = 1'b1;
  logic           sym_valid   = 1'b0;
  logic [63:0]    sym_data    = '0;
  logic           cfg_req     = 1'b0;
  logic           cfg_write   = 1'b0;
  logic [7:0]     cfg_addr    = '0;
  logic [31:0]    cfg_wdata   = '0;
  logic           scan_en     = 1'b0;
  logic           test_mode   = 1'b0;
  logic [15:0]    scan_in     = '0;

  wire            llr_valid;
  wire  [143:0]   llr_data;
  wire            cfg_ack;
  wire  [31:0]    cfg_rdata;
  wire  [15:0]    scan_out;

  dmap dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ========================================================================
  // Run state
  // ========================================================================

  string    test_name;
  int       errors             = 0;
  longint   checked_edges      = 0;
  longint   checked_cfg        = 0;
  longint   valid_pairs        = 0;
  longint   lookups            = 0;
  longint   repeated_lookups   = 0;
  longint   fires              = 0;
  longint   accesses           = 0;
  longint   preload_hits       = 0;
  longint   preload_waits      = 0;
  longint   abandoned_preloads = 0;
  longint   abandoned          = 0;
  longint   outputs_checked    = 0;
  longint   shift_clk_edges    = 0;
  longint   shift_cfg_edges    = 0;
  longint   shift_words        = 0;
  longint   test_reset_edges   = 0;
  longint   test_first_pairs   = 0;
  longint   control_edges      = 0;

  longint   edge_index         = -1;
  longint   last_reset_edge    = -1;
  int       high_edges         = 0;
  bit       armed              = 1'b0;

  longint   cfg_edge_index     = -1;
  int       control_high       = 0;
  int       main_high_cfg      = 0;
  bit       control_armed      = 1'b0;
  bit       control_reset      = 1'b0;

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s edges=%0d checked=%0d cfg_checked=%0d valid=%0d lookups=%0d repeated=%0d fires=%0d",
             test_name, edge_index + 1, checked_edges, checked_cfg, valid_pairs, lookups,
             repeated_lookups, fires);
    $display("SUMMARY test=%s accesses=%0d preload_waits=%0d preload_hits=%0d abandoned=%0d abandoned_preloads=%0d",
             test_name, accesses, preload_waits, preload_hits, abandoned, abandoned_preloads);
    $display("SUMMARY test=%s outputs=%0d shift_edges=%0d/%0d shift_words=%0d test_reset_edges=%0d test_first_pairs=%0d",
             test_name, outputs_checked, shift_clk_edges, shift_cfg_edges, shift_words,
             test_reset_edges, test_first_pairs);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_gating_cases_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %t: %s: %s", $realtime, test_name, message);
    if (errors == MAX_ERRORS)
      finish_run();
  endtask

  // ========================================================================
  // Clocks
  // ========================================================================

  real      period_ns;
  realtime  clk_high_ps;
  realtime  clk_low_ps;
  bit       scan_clocks = 1'b0;

  task automatic start_clocks();
    longint period_ps;

    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = longint'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - period_ps / 2;

    fork
      begin
        #(clk_high_ps);
        forever begin
          clk = 1'b1;
          #(scan_clocks ? SCAN_HALF_PS : clk_high_ps);
          clk = 1'b0;
          #(scan_clocks ? SCAN_HALF_PS : clk_low_ps);
        end
      end
      begin
        #(CFG_PHASE_PS);
        forever begin
          cfg_clk = 1'b1;
          #(scan_clocks ? SCAN_HALF_PS : CFG_HALF_PS);
          cfg_clk = 1'b0;
          if (scan_clocks) begin
            @(posedge clk);
            #(SCAN_LAG_PS);
          end else begin
            #(CFG_HALF_PS);
          end
        end
      end
    join_none
  endtask

  // ========================================================================
  // Gate list
  // ========================================================================

  typedef enum int {
    LANE_STAGE,     // t + stage of every valid pair
    HELD_BIN,       // read edge of every pair that reads the lane's copy
    HELD_WORD,      // load edge of a read, and every write to the held bin
    BIN_CARRY,      // t + 133 to t + 138 of every valid pair
    ACCUMULATED,    // u + stage of every accumulated lane-0 pair
    FIRING,         // u + stage of every firing pair
    CLIP_COUNTS,    // two edges after a clipped LLR leaves the port
    REGISTER,       // performed write to the register
    READBACK_WORD,  // the edge after the table read of a readback
    READ_WORD,      // performed register read
    READ_DATA,      // cfg_clk edge that captures the read word
    PORT            // cfg_clk edge at which the port is idle
  } gate_kind_t;

  string        gate_name      [$];
  gate_kind_t   gate_kind      [$];
  int           gate_detail    [$];
  int unsigned  gate_last      [$];
  longint       gate_opened    [$];
  longint       gate_expected  [$];
  bit           gate_want      [$];
  bit           gate_skip      [$];
  string        gate_note      [$];

  task automatic add_gate(input string name, input gate_kind_t kind, input int detail);
    gate_name.push_back(name);
    gate_kind.push_back(kind);
    gate_detail.push_back(detail);
    gate_last.push_back(0);
    gate_opened.push_back(0);
    gate_expected.push_back(0);
    gate_want.push_back(1'b0);
    gate_skip.push_back(1'b0);
    gate_note.push_back("");
  endtask

  task automatic list_gates();
    string stages [5];

    stages = '{"product", "metric", "minimum", "difference", "output"};
    for (int lane = 0; lane < 2; lane++) begin
      for (int stage = 0; stage < 5; stage++)
        add_gate($sformatf("u_lane_gen[%0d].u_lane.u_gate_%s", lane, stages[stage]),
                 LANE_STAGE, PRODUCT_STAGE + stage);
      add_gate($sformatf("u_table_gen[%0d].u_table.u_bin_gate", lane),   HELD_BIN,  lane);
      add_gate($sformatf("u_table_gen[%0d].u_table.u_scale_gate", lane), HELD_WORD, lane);
      add_gate($sformatf("u_ctrl.g_prior[%0d].u_prior13_gate", lane),    REGISTER,  ADDR_PRIOR13);
      add_gate($sformatf("u_ctrl.g_prior[%0d].u_prior57_gate", lane),    REGISTER,  ADDR_PRIOR57);
    end

    add_gate("u_adapt.u_carry_gate",   BIN_CARRY,   0);
    add_gate("u_adapt.u_error_gate",   ACCUMULATED, ERROR_STAGE);
    add_gate("u_adapt.u_update_gate",  ACCUMULATED, UPDATE_STAGE);
    add_gate("u_adapt.u_written_gate", ACCUMULATED, WRITTEN_STAGE);
    for (int stage = 1; stage <= 8; stage++)
      add_gate($sformatf("u_adapt.g_stage[%0d].u_gate", stage), FIRING, WRITTEN_STAGE + stage);

    add_gate("u_clip.u_count_gate",  CLIP_COUNTS,   0);
    add_gate("u_ctrl.u_ctrl_gate",   REGISTER,      ADDR_CTRL);
    add_gate("u_ctrl.u_bin_gate",    REGISTER,      ADDR_BIN);
    add_gate("u_ctrl.u_pre_lo_gate", REGISTER,      ADDR_PRE_LO);
    add_gate("u_ctrl.u_pre_hi_gate", REGISTER,      ADDR_PRE_HI);
    add_gate("u_ctrl.u_table_gate",  REGISTER,      ADDR_TABLE_CMD);
    add_gate("u_ctrl.u_rb_gate",     READBACK_WORD, 0);
    add_gate("u_ctrl.u_word_gate",   READ_WORD,     0);
    add_gate("u_ctrl.u_read_gate",   READ_DATA,     0);
    add_gate("u_ctrl.u_port_gate",   PORT,          0);
  endtask

  function automatic bit cfg_gate(input int gate);
    return gate_kind[gate] == READ_DATA || gate_kind[gate] == PORT;
  endfunction

  task automatic match_probes();
    bit listed;

    foreach (gate_name[gate])
      if (!dmap_gating_cases_pkg::pulses.exists(gate_name[gate]))
        fail($sformatf("no clock gate %s in the design", gate_name[gate]));

    foreach (dmap_gating_cases_pkg::pulses[name]) begin
      listed = 1'b0;
      foreach (gate_name[gate])
        listed |= (gate_name[gate] == name);
      if (!listed)
        fail($sformatf("clock gate %s has no rule in the testbench", name));
    end
  endtask

  // ========================================================================
  // Gate checks
  // ========================================================================

  function automatic int unsigned take_pulses(input int gate);
    int unsigned now;
    int unsigned opened;

    now             = dmap_gating_cases_pkg::pulses[gate_name[gate]];
    opened          = now - gate_last[gate];
    gate_last[gate] = now;
    return opened;
  endfunction

  function automatic string state_word(input bit open);
    return open ? "open" : "closed";
  endfunction

  task automatic check_gate(input int          gate,
                            input bit          want,
                            input int unsigned opened,
                            input longint      at,
                            input string       domain,
                            input string       where);
    gate_opened[gate]   += (opened != 0);
    gate_expected[gate] += want;
    if (opened > 1)
      fail($sformatf("%s pulsed %0d times at %s edge %0d", gate_name[gate], opened, domain, at));
    else if ((opened != 0) != want)
      fail($sformatf("%s %s at %s edge %0d (%s), expected %s", gate_name[gate],
                     state_word(opened != 0), domain, at, where, state_word(want)));
  endtask

  // ========================================================================
  // LLR reference
  // ========================================================================

  // Max-log LLR of label bit `label_bit` for one dimension, priors zero
  function automatic logic [5:0] llr_field(input logic signed [7:0] value,
                                           input logic [15:0]       scale,
                                           input int                label_bit);
    longint metric;
    longint best [2];
    longint delta;
    longint level_index;
    longint rounded;
    int     label;

    best = '{longint'(1) << 60, longint'(1) << 60};
    for (int level = 0; level < 8; level++) begin
      level_index = 2 * level - 7;
      metric      = longint'(scale) * level_index * (8 * level_index - longint'(value));
      label       = level ^ (level >> 1);
      if (metric < best[(label >> label_bit) & 1])
        best[(label >> label_bit) & 1] = metric;
    end
    delta   = best[1] - best[0];
    rounded = (delta >= 0) ? (delta + 2048) / 4096 : -((2048 - delta) / 4096);
    if (rounded > 31)
      rounded = 31;
    if (rounded < -31)
      rounded = -31;
    return 6'(rounded);
  endfunction

  function automatic logic [143:0] llr_word(input logic [63:0] data,
                                            input logic [63:0] word0,
                                            input logic [63:0] word1);
    logic [143:0] result;
    logic [63:0]  word;

    for (int lane = 0; lane < 2; lane++) begin
      word = (lane == 0) ? word0 : word1;
      for (int dim = 0; dim < 4; dim++)
        for (int label_bit = 0; label_bit < 3; label_bit++)
          result[72*lane + 18*dim + 6*label_bit +: 6] =
              llr_field(data[32*lane + 8*dim +: 8], word[16*dim +: 16], label_bit);
    end
    return result;
  endfunction

  // ========================================================================
  // Main domain record
  // ========================================================================

  bit           edge_reset       [MAX_EDGES];
  bit           edge_scan        [MAX_EDGES];
  bit           edge_valid       [MAX_EDGES];
  bit           edge_clipped     [MAX_EDGES];
  int unsigned  pair_energy      [2][MAX_EDGES];
  int           pair_bin         [2][MAX_EDGES];
  bit           pair_lookup      [2][MAX_EDGES];
  bit           pair_accumulated [MAX_EDGES];
  bit           pair_fired       [MAX_EDGES];
  bit           pair_repeated    [2][MAX_EDGES];
  bit           pair_known       [MAX_EDGES];
  logic [63:0]  pair_data        [MAX_EDGES];
  logic [63:0]  pair_word        [2][MAX_EDGES];

  // Table words that the run knows, set by the run before its pairs
  bit           words_known      = 1'b0;
  logic [63:0]  known_word       [2];

  function automatic bit after_reset(input longint pair_edge);
    return pair_edge > last_reset_edge && pair_edge >= 0;
  endfunction

  function automatic bit valid_at(input longint pair_edge);
    return after_reset(pair_edge) && edge_valid[pair_edge];
  endfunction

  function automatic bit lookup_at(input int lane, input longint pair_edge);
    return after_reset(pair_edge) && pair_lookup[lane][pair_edge];
  endfunction

  function automatic bit accumulated_at(input longint pair_edge);
    return after_reset(pair_edge) && pair_accumulated[pair_edge];
  endfunction

  function automatic bit fired_at(input longint pair_edge);
    return after_reset(pair_edge) && pair_fired[pair_edge];
  endfunction

  // ========================================================================
  // Main domain model
  // ========================================================================

  bit           freeze_value;
  int           rate_value;
  int           shift_value;
  int           offset_value;
  bit           held        [2];
  int           held_bin    [2];
  int           bin_count   [128];

  // Held bins as they stood when the last main reset came
  bit           held_before [2]   = '{1'b0, 1'b0};
  int           bin_before  [2];

  typedef struct {
    bit           write;
    logic [7:0]   address;
    logic [31:0]  data;
    longint       performed;
  } access_t;

  access_t      pending    [$];
  bit           preload_open     = 1'b0;
  int           preload_bin;
  longint       preload_start;
  longint       preload_written  = -1;
  bit           readback_open    = 1'b0;
  longint       readback_start;
  longint       readback_capture = -1;
  longint       abandon_edge     = -1;
  int           abandoned_bin    = -1;

  access_t      loaded;
  bit           port_busy        = 1'b0;
  bit           acked            = 1'b0;

  task automatic reset_model();
    freeze_value     = 1'b0;
    rate_value       = 7;
    shift_value      = 16;
    offset_value     = 104;
    held             = '{1'b0, 1'b0};
    held_bin         = '{0, 0};
    foreach (bin_count[bin])
      bin_count[bin] = 0;
    preload_open     = 1'b0;
    readback_open    = 1'b0;
    readback_capture = -1;
    abandoned_bin    = -1;
  endtask

  // Lane 0 takes lane 1 of pair t - 128 and lane 0 of pair t + 128, lane 1
  // both slots of pair t + 128. Slots before pair 0 count as zero.
  function automatic int window_bin(input int lane, input longint pair_edge);
    longint window;
    longint level;
    longint last;

    last   = pair_edge + WINDOW_AHEAD;
    window = pair_energy[0][last];
    for (longint other = pair_edge - WINDOW_AHEAD + 1; other < last; other++)
      if (after_reset(other))
        window += pair_energy[0][other] + pair_energy[1][other];
    if (lane == 1)
      window += pair_energy[1][last];
    else if (after_reset(pair_edge - WINDOW_AHEAD))
      window += pair_energy[1][pair_edge - WINDOW_AHEAD];

    level = (window >> shift_value) - offset_value;
    return level < 0 ? 0 : level > 127 ? 127 : int'(level);
  endfunction

  function automatic int unsigned lane_energy(input int lane);
    int unsigned energy;
    logic signed [7:0] value;

    energy = 0;
    for (int dim = 0; dim < 4; dim++) begin
      value   = sym_data[32*lane + 8*dim +: 8];
      energy += int'(value) * int'(value);
    end
    return energy;
  endfunction

  // Names the case behind a gate's state at an edge, for the messages
  function automatic string note_of(input int gate, input longint at, input bit hit, input bit written);
    int lane;

    lane = gate_detail[gate];
    if (gate_kind[gate] == HELD_BIN && lookup_at(lane, at - LOOKUP_READ) &&
        pair_repeated[lane][at - LOOKUP_READ])
      return $sformatf("repeated lookup of bin %0d", pair_bin[lane][at - LOOKUP_READ]);
    if (gate_kind[gate] != HELD_WORD)
      return "";
    if (lookup_at(lane, at - SCALE_LOAD) && pair_repeated[lane][at - SCALE_LOAD])
      return $sformatf("repeated lookup of bin %0d", pair_bin[lane][at - SCALE_LOAD]);
    if (!hit && abandoned_bin >= 0 && held[lane] && held_bin[lane] == abandoned_bin)
      return $sformatf("bin %0d held, its preload abandoned", abandoned_bin);
    if (written && !held[lane])
      return "table write with no bin held since the reset";
    return "";
  endfunction

  task automatic model_edge(input longint at);
    access_t  access;
    bit       performed;
    bit       adapt_write;
    bit       preload_write;
    int       write_bin;
    bit       write_hit [2];
    bit       carry;
    longint   pair;

    // pair of this edge
    edge_valid[at] = sym_valid === 1'b1;
    for (int lane = 0; lane < 2; lane++)
      pair_energy[lane][at] = edge_valid[at] ? lane_energy(lane) : 0;
    valid_pairs      += edge_valid[at];
    pair_known[at]    = edge_valid[at] && words_known;
    pair_data[at]     = sym_data;
    pair_word[0][at]  = known_word[0];
    pair_word[1][at]  = known_word[1];

    pair = at - BIN_SETTINGS;
    if (valid_at(pair))
      for (int lane = 0; lane < 2; lane++)
        pair_bin[lane][pair] = window_bin(lane, pair);

    // access performed at this edge
    performed = 1'b0;
    if (pending.size() != 0 && pending[0].performed < at) begin
      fail($sformatf("access to 0x%02h missed its edge %0d", pending[0].address, pending[0].performed));
      void'(pending.pop_front());
    end

    // accumulation and fire test
    pair = at - ERROR_STAGE;
    if (pair >= 0)
      pair_accumulated[pair] = valid_at(pair) && !freeze_value;
    pair = at - UPDATE_STAGE;
    if (accumulated_at(pair)) begin
      write_bin = pair_bin[0][pair];
      bin_count[write_bin]++;
      if ((bin_count[write_bin] >> rate_value) != 0) begin
        pair_fired[pair]     = 1'b1;
        bin_count[write_bin] = 0;
        fires++;
      end
    end

    pair        = at - TABLE_WRITE;
    adapt_write = fired_at(pair) && !freeze_value;

    // The clk side sees the request fall at the third edge after the
    // cfg_clk edge that clears it. Whether a preload that finds the port
    // free at that edge is still written is left open, so the run keeps
    // the port busy with adaptation writes there and fails otherwise.
    if (abandon_edge >= 0 && at >= abandon_edge) begin
      if (preload_open) begin
        abandoned_preloads++;
        abandoned_bin = preload_bin;
        if (!adapt_write)
          fail($sformatf("preload of bin %0d found the port free at the abandon edge %0d", preload_bin, at));
      end
      abandoned    += pending.size() + preload_open + readback_open;
      pending.delete();
      preload_open  = 1'b0;
      readback_open = 1'b0;
      abandon_edge  = -1;
    end

    if (pending.size() != 0 && pending[0].performed == at) begin
      access    = pending.pop_front();
      performed = 1'b1;
    end

    // table writes
    preload_write = preload_open && at > preload_start && !adapt_write;
    write_bin     = adapt_write ? pair_bin[0][pair] : preload_bin;
    if (preload_open && at > preload_start && adapt_write)
      preload_waits++;
    if (preload_write) begin
      preload_open    = 1'b0;
      preload_written = at;
    end
    for (int lane = 0; lane < 2; lane++) begin
      write_hit[lane] = held[lane] && (adapt_write || preload_write) && write_bin == held_bin[lane];
      preload_hits   += preload_write && write_hit[lane];
    end

    // lookups, which take the held bin at the read
    pair = at - LOOKUP_READ;
    for (int lane = 0; lane < 2; lane++) begin
      if (valid_at(pair) && (!held[lane] || pair_bin[lane][pair] != held_bin[lane])) begin
        pair_lookup[lane][pair]   = 1'b1;
        pair_repeated[lane][pair] = held_before[lane] && !held[lane] &&
                                    pair_bin[lane][pair] == bin_before[lane];
        repeated_lookups         += pair_repeated[lane][pair];
        held[lane]              = 1'b1;
        held_bin[lane]          = pair_bin[lane][pair];
        lookups++;
      end
    end

    // readback, on a free copy
    if (readback_open && at > readback_start) begin
      if (!lookup_at(0, pair) || !lookup_at(1, pair)) begin
        readback_capture = at + 1;
        readback_open    = 1'b0;
      end else if (at == readback_start + READBACK_LIMIT) begin
        readback_open = 1'b0;
      end
    end

    carry = 1'b0;
    for (int stage = LOOKUP_READ; stage <= CARRY_LAST; stage++)
      carry |= valid_at(at - stage);

    foreach (gate_name[gate]) begin
      case (gate_kind[gate])
        LANE_STAGE:    gate_want[gate] = valid_at(at - gate_detail[gate]);
        HELD_BIN:      gate_want[gate] = lookup_at(gate_detail[gate], at - LOOKUP_READ);
        HELD_WORD:     gate_want[gate] = lookup_at(gate_detail[gate], at - SCALE_LOAD) ||
                                         write_hit[gate_detail[gate]];
        BIN_CARRY:     gate_want[gate] = carry;
        ACCUMULATED:   gate_want[gate] = accumulated_at(at - gate_detail[gate]);
        FIRING:        gate_want[gate] = fired_at(at - gate_detail[gate]);
        CLIP_COUNTS:   gate_want[gate] = !edge_reset[at - 1] && edge_clipped[at - 2];
        REGISTER:      gate_want[gate] = performed && access.write &&
                                         access.address == gate_detail[gate];
        READBACK_WORD: gate_want[gate] = readback_capture == at;
        READ_WORD:     gate_want[gate] = performed && !access.write;
        default:       gate_want[gate] = 1'b0;
      endcase
      gate_note[gate] = note_of(gate, at, write_hit[gate_detail[gate] % 2], adapt_write || preload_write);
    end

    // register writes take effect after their edge
    if (performed && access.write) begin
      case (access.address)
        ADDR_CTRL: begin
          freeze_value = access.data[0];
          rate_value   = access.data[6:4] == 3'd0 ? 1 : int'(access.data[6:4]);
        end
        ADDR_BIN: begin
          offset_value = int'(access.data[15:0]);
          shift_value  = int'(access.data[20:16]);
        end
        ADDR_TABLE_CMD: begin
          if (access.data[8]) begin
            readback_open  = 1'b1;
            readback_start = at;
          end else begin
            preload_open  = 1'b1;
            preload_bin   = int'(access.data[6:0]);
            preload_start = at;
            abandoned_bin = -1;
          end
        end
        default: ;
      endcase
    end
  endtask

  // An edge with scan_en high leaves the design off the model until the
  // next main reset.
  bit           scanned      = 1'b0;
  bit           edge_testing [MAX_EDGES];

  // The synchronized reset holds an edge while rst_n is low and, outside
  // test mode, at the first two edges that see it high. In test mode it
  // follows the port.
  always @(posedge clk) begin
    bit in_reset;
    bit in_scan;
    bit testing;
    bit first_armed;
    bit first_out;

    edge_index++;
    if (edge_index >= MAX_EDGES) begin
      fail("run longer than the edge record");
      finish_run();
    end

    testing     = test_mode === 1'b1;
    first_armed = !armed && rst_n !== 1'b1;
    if (rst_n !== 1'b1) begin
      high_edges = 0;
      armed      = 1'b1;
    end else begin
      high_edges++;
    end
    in_reset  = (rst_n !== 1'b1) || (!testing && high_edges <= 2);
    in_scan   = scan_en === 1'b1;
    first_out = !in_reset && edge_index > 0 && edge_reset[edge_index - 1];
    edge_reset[edge_index]   = in_reset;
    edge_scan[edge_index]    = in_scan;
    edge_testing[edge_index] = testing;
    shift_clk_edges         += in_scan && testing && armed;
    test_reset_edges        += in_reset && testing && armed;
    test_first_pairs        += first_out && testing && sym_valid === 1'b1;

    if (in_reset) begin
      if (edge_index > 0 && !edge_reset[edge_index - 1]) begin
        held_before = held;
        bin_before  = held_bin;
      end
      last_reset_edge = edge_index;
      scanned         = 1'b0;
      if (abandon_edge >= 0 && edge_index >= abandon_edge)
        abandon_edge = -1;
      pending.delete();
      reset_model();
      foreach (gate_name[gate]) begin
        gate_want[gate] = gate_kind[gate] != READ_WORD;
        gate_skip[gate] = first_armed && gate_kind[gate] == READ_WORD;
        gate_note[gate] = "";
      end
    end else if (in_scan) begin
      scanned = 1'b1;
      foreach (gate_name[gate]) begin
        gate_skip[gate] = 1'b0;
        gate_note[gate] = "";
      end
    end else begin
      if (scanned && armed)
        fail($sformatf("clk edge %0d out of scan without a main reset since", edge_index));
      scanned = 1'b0;
      foreach (gate_name[gate])
        gate_skip[gate] = 1'b0;
      if (first_out && port_busy && !acked) begin
        loaded.performed = last_reset_edge + INIT_EDGES + 1;
        pending.push_back(loaded);
      end
      model_edge(edge_index);
    end

    if (in_scan)
      foreach (gate_name[gate])
        gate_want[gate] = 1'b1;
  end

  // Pulses and ports after an edge are read at the falling edge after it
  always @(negedge clk) begin
    int unsigned  clipped;
    bit           want_valid;
    longint       pair;
    logic [143:0] expected;
    string        where;

    if (edge_index >= 0) begin
      clipped = 0;
      for (int field = 0; field < 24; field++)
        clipped += llr_data[6*field +: 6] === 6'b011111 || llr_data[6*field +: 6] === 6'b100001;
      edge_clipped[edge_index] = llr_valid === 1'b1 && clipped != 0;

      where = edge_reset[edge_index] ? "in reset" :
              $sformatf("%0d after the reset", edge_index - last_reset_edge);
      if (edge_scan[edge_index])
        where = {where, ", scan_en high"};
      if (edge_testing[edge_index])
        where = {where, ", test_mode high"};

      foreach (gate_name[gate])
        if (!cfg_gate(gate) && armed && !gate_skip[gate])
          check_gate(gate, gate_want[gate], take_pulses(gate), edge_index, "clk",
                     gate_note[gate] == "" ? where : {where, ", ", gate_note[gate]});
        else if (!cfg_gate(gate))
          void'(take_pulses(gate));

      // Output valid of every pair, and the LLRs of pairs with known words
      if (armed && !edge_scan[edge_index] && !scanned) begin
        checked_edges++;
        pair       = edge_index - OUTPUT_STAGE;
        want_valid = !edge_reset[edge_index] && valid_at(pair);
        if (llr_valid !== want_valid)
          fail($sformatf("llr_valid %b at clk edge %0d (%s), expected %b", llr_valid, edge_index,
                         where, want_valid));
        else if (want_valid && pair_known[pair]) begin
          expected = llr_word(pair_data[pair], pair_word[0][pair], pair_word[1][pair]);
          outputs_checked++;
          if (llr_data !== expected)
            fail($sformatf("llr_data %h of the pair of edge %0d, expected %h", llr_data, pair, expected));
        end
      end
    end
  end

  // ========================================================================
  // Control domain
  // ========================================================================

  bit           request_sampled  = 1'b0;
  bit           control_first    = 1'b0;
  bit           control_low      = 1'b0;
  bit           scan_cfg         = 1'b0;
  bit           testing_cfg      = 1'b0;
  longint       load_edge        = -1;
  bit           ack_before       = 1'b0;
  int           ack_low_edges    = 0;
  int unsigned  read_opened_before;
  bit           read_armed_before = 1'b0;
  bit           read_want_before;
  string        read_where_before;

  always @(posedge cfg_clk) begin
    cfg_edge_index++;
    testing_cfg   = test_mode === 1'b1;
    control_first = !control_armed && cfg_rst_n !== 1'b1;
    if (cfg_rst_n !== 1'b1) begin
      control_high  = 0;
      control_armed = 1'b1;
    end else begin
      control_high++;
    end
    control_reset  = (cfg_rst_n !== 1'b1) || (!testing_cfg && control_high <= 2);
    main_high_cfg  = (rst_n !== 1'b1) ? 0 : main_high_cfg + 1;
    scan_cfg       = scan_en === 1'b1;
    shift_cfg_edges += scan_cfg && testing_cfg && control_armed;

    // The first edge of a control reset clears the internal request
    if (cfg_rst_n !== 1'b1 && !control_low && port_busy)
      abandon_edge = edge_index + 3;
    control_low = (cfg_rst_n !== 1'b1);

    request_sampled = cfg_req === 1'b1;
    if (request_sampled && !port_busy) begin
      loaded.write   = cfg_write;
      loaded.address = cfg_addr;
      loaded.data    = cfg_wdata;
    end

    if (load_edge >= 0 && load_edge == cfg_edge_index - 1) begin
      loaded.performed = edge_index + 3;
      if (loaded.performed <= last_reset_edge + INIT_EDGES)
        loaded.performed = last_reset_edge + INIT_EDGES + 1;
      pending.push_back(loaded);
    end
  end

  always @(negedge cfg_clk) begin
    bit    ack_now;
    string where;

    if (cfg_edge_index >= 0) begin
      ack_now = cfg_ack === 1'b1;
      where   = control_reset ? "in control reset" : "out of control reset";
      if (scan_cfg)
        where = {where, ", scan_en high"};
      if (testing_cfg)
        where = {where, ", test_mode high"};

      foreach (gate_name[gate]) begin
        if (gate_kind[gate] == PORT) begin
          if (control_armed && !control_first)
            check_gate(gate, scan_cfg || !port_busy, take_pulses(gate), cfg_edge_index, "cfg_clk", where);
          else
            void'(take_pulses(gate));
        end

        // The capture shows when cfg_ack rises one edge later
        if (gate_kind[gate] == READ_DATA) begin
          if (read_armed_before)
            check_gate(gate, read_want_before || (ack_now && !ack_before), read_opened_before,
                       cfg_edge_index - 1, "cfg_clk", read_where_before);
          read_opened_before = take_pulses(gate);
          read_armed_before  = control_armed;
          read_want_before   = control_reset || scan_cfg;
          read_where_before  = where;
        end
      end

      if (control_reset) begin
        port_busy = 1'b0;
      end else if (!port_busy && request_sampled) begin
        port_busy = 1'b1;
        acked     = 1'b0;
        load_edge = cfg_edge_index;
      end else if (ack_before && !ack_now) begin
        port_busy = 1'b0;
      end
      if (ack_now && !ack_before)
        acked = 1'b1;

      ack_low_edges = ack_now ? 0 : ack_low_edges + 1;
      ack_before    = ack_now;
      if (control_armed) begin
        checked_cfg++;
        control_edges += control_reset;
      end
    end
  end

  // ========================================================================
  // Control host
  // ========================================================================

  function automatic bit port_quiet();
    return !port_busy && ack_low_edges >= QUIET_EDGES && control_high >= QUIET_EDGES + 2 &&
           main_high_cfg >= QUIET_EDGES + 2;
  endfunction

  // cfg_ack must not rise for an access that a control reset abandoned
  bit host_waiting  = 1'b0;
  bit abandon_watch = 1'b0;

  always @(negedge cfg_rst_n)
    abandon_watch = host_waiting;

  always @(posedge cfg_ack)
    if (abandon_watch)
      fail("cfg_ack rose for an access abandoned by the control reset");

  task automatic access(input  bit          write,
                        input  logic [7:0]  address,
                        input  logic [31:0] data,
                        output logic [31:0] word,
                        output bit          done);
    done = 1'b0;
    do
      @(negedge cfg_clk);
    while (!port_quiet());

    abandon_watch = 1'b0;
    cfg_write     = write;
    cfg_addr      = address;
    cfg_wdata     = data;
    cfg_req       = 1'b1;
    host_waiting  = 1'b1;

    // The host belongs to the control domain, so a control reset drops its
    // request.
    do begin
      @(negedge cfg_clk);
      if (cfg_rst_n !== 1'b1) begin
        cfg_req      = 1'b0;
        host_waiting = 1'b0;
        wait (cfg_rst_n === 1'b1);
        return;
      end
    end while (cfg_ack !== 1'b1);
    word         = cfg_rdata;
    cfg_req      = 1'b0;
    host_waiting = 1'b0;

    do
      @(negedge cfg_clk);
    while (cfg_ack !== 1'b0);
    accesses++;
    done = 1'b1;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] word;
    bit          done;

    access(1'b1, address, data, word, done);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] word);
    bit done;

    access(1'b0, address, 32'h0, word, done);
    if (!done)
      fail($sformatf("read of 0x%02h was abandoned", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] word;

    read_register(address, word);
    if (word !== value)
      fail($sformatf("register 0x%02h reads %h, expected %h", address, word, value));
  endtask

  task automatic preload(input logic [6:0] bin, input logic [63:0] word);
    write_register(ADDR_PRE_LO, word[31:0]);
    write_register(ADDR_PRE_HI, word[63:32]);
    write_register(ADDR_TABLE_CMD, {25'd0, bin});
  endtask

  task automatic read_table(input logic [6:0] bin, output logic [63:0] word);
    write_register(ADDR_TABLE_CMD, {23'd0, 1'b1, 1'b0, bin});
    read_register(ADDR_RB_LO, word[31:0]);
    read_register(ADDR_RB_HI, word[63:32]);
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles)
      @(negedge cfg_clk);
  endtask

  // ========================================================================
  // Symbols
  // ========================================================================

  // xorshift32, so that every simulator draws the same stream
  int unsigned random_state = 32'h1F12_3BB5;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Every dimension within 48 keeps both lanes in bin 0 at the reset
  // settings of BIN.
  function automatic logic [63:0] small_pair();
    logic [63:0] data;

    for (int dim = 0; dim < 8; dim++)
      data[8*dim +: 8] = 8'(int'(next_random() % 97) - 48);
    return data;
  endfunction

  task automatic send_pair(input bit valid, input logic [63:0] data);
    @(negedge clk);
    sym_valid = valid;
    sym_data  = data;
  endtask

  task automatic send_idle(input int pairs);
    repeat (pairs)
      send_pair(1'b0, sym_data);
  endtask

  task automatic send_small(input int pairs);
    repeat (pairs)
      send_pair(1'b1, small_pair());
  endtask

  // Slot energies of 48 for the first pair and 32 up to pair 255
  function automatic logic [63:0] climbing_pair(input int index);
    logic [31:0] lane0;
    logic [31:0] lane1;

    if (index == 0) begin
      lane0 = {8'd0, 8'd4, 8'd4, 8'd4};
      lane1 = lane0;
    end else begin
      lane0 = {8'd0, 8'd0, 8'hFC, 8'd4};
      lane1 = {8'd0, 8'd0, 8'd4, 8'hFC};
    end
    return {lane1, lane0};
  endfunction

  longint climb_start = -1;

  task automatic send_climbing();
    for (int index = 0; index < CLIMB_PAIRS; index++) begin
      @(negedge clk);
      if (index == 0)
        climb_start = edge_index + 1;
      sym_valid = 1'b1;
      sym_data  = climbing_pair(index);
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_data  = '0;
  endtask

  task automatic main_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    send_idle(2);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    send_idle(RESET_CYCLES);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // ========================================================================
  // Preload abandoned by a control reset
  // ========================================================================

  // Trial: the climbing stream at rate 1, a preload of the marker into bin 0
  // raised while the descent fills the write port, and a control reset
  // `delay` clk edges after the preload's edge w.
  task automatic abandon_trial(input int delay);
    longint      count;
    logic [31:0] word;
    logic [63:0] table_word;

    start_run();
    write_register(ADDR_CTRL, RATE_ONE);
    write_register(ADDR_BIN,  CLIMB_BIN);
    write_register(ADDR_PRE_LO, MARK_WORD[31:0]);
    write_register(ADDR_PRE_HI, MARK_WORD[63:32]);

    count = abandoned_preloads;
    fork
      send_climbing();
      begin
        wait (climb_start >= 0 && edge_index >= climb_start + PRELOAD_LEAD);
        fork
          write_register(ADDR_TABLE_CMD, 32'h0000_0000);
          begin
            wait (preload_open);
            wait (edge_index >= preload_start + delay);
            @(negedge cfg_clk);
            cfg_rst_n = 1'b0;
            wait_cfg(5);
            cfg_rst_n = 1'b1;
          end
        join
      end
    join
    climb_start = -1;

    // cfg_rdata is cleared, and the host's next access starts at once
    if (cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata %h after the control reset, expected zero", cfg_rdata));
    if (abandoned_preloads != count + 1)
      fail($sformatf("the preload was not waiting when the control reset reached the clk side (delay %0d)",
                     delay));

    // The register file is kept, and bin 0 holds the adaptation's word
    expect_register(ADDR_CTRL,   RATE_ONE);
    expect_register(ADDR_PRE_LO, MARK_WORD[31:0]);
    expect_register(ADDR_PRE_HI, MARK_WORD[63:32]);
    send_idle(DRAIN_PAIRS);
    read_table(7'd0, table_word);
    if (table_word === MARK_WORD)
      fail("bin 0 holds the word of the abandoned preload");

    // A later preload of the same bin is written and loads both held words
    count = preload_hits;
    preload(7'd0, LATER_WORD);
    wait_cfg(4);
    if (preload_hits != count + 2)
      fail($sformatf("the later preload loaded %0d held words, expected 2", preload_hits - count));
    read_table(7'd0, table_word);
    if (table_word !== LATER_WORD)
      fail($sformatf("bin 0 reads %h after the later preload, expected %h", table_word, LATER_WORD));
    send_idle(8);
  endtask

  task automatic run_preload_abandon();
    abandon_trial(8);
    abandon_trial(40);
    if (preload_waits < 2 || fires < 200)
      fail($sformatf("%0d preload waits and %0d firings, too few", preload_waits, fires));
  endtask

  // ========================================================================
  // Lookup repeated after a main reset
  // ========================================================================

  task automatic set_words(input logic [63:0] word);
    known_word  = '{word, word};
    words_known = 1'b1;
  endtask

  // Both lanes read bin 0, first holding the marker. A main reset follows,
  // once with pairs in flight and once from idle with a preload of bin 0
  // before the first pair, and the first pairs after it must read bin 0
  // again.
  task automatic run_lookup_repeat();
    longint count;

    start_run();
    preload(7'd0, MARK_WORD);
    set_words(MARK_WORD);
    send_idle(4);
    send_small(6);
    send_idle(DRAIN_PAIRS);

    // pairs in flight at the reset, then valid pairs from the release on
    send_small(4);
    send_idle(20);
    words_known = 1'b0;
    main_reset(RESET_CYCLES);
    set_words(DEFAULT_WORD);
    send_small(5);
    send_idle(3);
    send_small(3);
    send_idle(DRAIN_PAIRS);
    count = repeated_lookups;
    if (count < 2)
      fail($sformatf("%0d lookups repeated after the first main reset, expected one per lane", count));

    // reset from idle, then a preload before any pair
    words_known = 1'b0;
    main_reset(RESET_CYCLES);
    preload(7'd0, LATER_WORD);
    set_words(LATER_WORD);
    send_idle(4);
    send_small(1);
    send_idle(1);
    send_small(4);
    send_idle(DRAIN_PAIRS);
    if (repeated_lookups < count + 2)
      fail($sformatf("%0d lookups repeated after the second main reset, expected one per lane",
                     repeated_lookups - count));
    if (outputs_checked < 16)
      fail($sformatf("only %0d outputs checked", outputs_checked));
  endtask

  // ========================================================================
  // Shift in test mode
  // ========================================================================

  // Read value of a register that has taken the word `data` at a clk edge
  // without a write, as every gated register does in shift
  function automatic logic [31:0] shifted_value(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDR_ID:        return BLOCK_ID;
      ADDR_CTRL:      return {25'd0, (data[6:4] == 3'd0) ? 3'd1 : data[6:4], 3'd0, data[0]};
      ADDR_BIN:       return {11'd0, data[20:16], data[15:0]};
      ADDR_PRIOR13,
      ADDR_PRIOR57:   return {6'd0, data[25:16], 6'd0, data[9:0]};
      ADDR_PRE_LO,
      ADDR_PRE_HI:    return data;
      ADDR_TABLE_CMD: return {23'd0, data[8], 1'b0, data[6:0]};
      ADDR_VERSION:   return VERSION_WORD;
      default:        return 32'd0;
    endcase
  endfunction

  task automatic shift_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      sym_valid = 1'b0;
      scan_in   = 16'(next_random());
    end
  endtask

  task automatic run_test_shift();
    logic [63:0]  table_word;
    logic [63:0]  held_data;
    logic [143:0] previous_output;
    logic [143:0] expected;
    logic [7:0]   addresses [10];
    logic [31:0]  data;

    // Known state: non-zero registers, RB_LO and RB_HI loaded from bin 0,
    // and a last output that differs from the held symbols' LLRs
    start_run();
    write_register(ADDR_PRIOR13, 32'h0011_0007);
    write_register(ADDR_PRIOR57, 32'h03F0_0021);
    read_table(7'd0, table_word);
    if (table_word !== DEFAULT_WORD)
      fail($sformatf("bin 0 reads %h, expected the default word", table_word));
    send_idle(4);
    send_small(3);
    held_data = 64'hC4_1D_F6_2B_0E_A3_39_E9;
    send_pair(1'b0, held_data);
    send_idle(DRAIN_PAIRS);

    // Test mode on, clocks at 10 ns
    @(negedge clk);
    test_mode = 1'b1;
    send_idle(4);
    scan_clocks = 1'b1;
    send_idle(6);

    // Shift with cfg_wdata at zero, so the priors load zero. Every gated
    // stage of both lanes loads at every edge, so the output register
    // takes the LLRs of the held symbols at the default scale with the
    // priors at zero.
    previous_output = llr_data;
    expected = llr_word(held_data, DEFAULT_WORD, DEFAULT_WORD);
    if (previous_output === expected)
      fail("the output register already holds the LLRs expected in shift");
    @(negedge clk);
    scan_en = 1'b1;
    shift_cycles(12);
    if (llr_data !== expected)
      fail($sformatf("llr_data %h in shift, expected %h", llr_data, expected));
    shift_words++;

    // Words offered on cfg_wdata pass the port, the register file and the
    // read word to cfg_rdata with no access. RB_LO and RB_HI take the
    // empty readback word.
    addresses = '{ADDR_ID, ADDR_CTRL, ADDR_BIN, ADDR_PRIOR13, ADDR_PRIOR57, ADDR_PRE_LO,
                  ADDR_PRE_HI, ADDR_TABLE_CMD, ADDR_RB_LO, ADDR_VERSION};
    foreach (addresses[index]) begin
      data = next_random();
      @(negedge cfg_clk);
      cfg_addr  = addresses[index];
      cfg_wdata = data;
      shift_cycles(4);
      @(negedge cfg_clk);
      if (cfg_rdata !== shifted_value(addresses[index], data))
        fail($sformatf("cfg_rdata %h in shift for address 0x%02h and word %h, expected %h", cfg_rdata,
                       addresses[index], data, shifted_value(addresses[index], data)));
      shift_words++;
    end
    shift_cycles(SHIFT_EDGES - 12 - 5 * 10);

    // Both resets from their ports, asserted in shift and held after it
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    shift_cycles(2);
    scan_en = 1'b0;
    shift_cycles(2);

    // The first edge with rst_n high accepts a pair in test mode
    set_words(DEFAULT_WORD);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    sym_valid = 1'b1;
    sym_data  = small_pair();
    send_idle(2);
    send_small(2);
    send_idle(DRAIN_PAIRS);
    words_known = 1'b0;

    // Back to operation
    @(negedge clk);
    scan_clocks = 1'b0;
    send_idle(4);
    test_mode = 1'b0;
    send_idle(4);
    expect_register(ADDR_BIN, RESET_BIN);
    expect_register(ADDR_PRIOR13, 32'd0);
    set_words(DEFAULT_WORD);
    send_small(4);
    send_idle(DRAIN_PAIRS);

    if (shift_clk_edges < SHIFT_EDGES || shift_cfg_edges < SHIFT_EDGES - 2)
      fail($sformatf("shift with test_mode high at only %0d clk and %0d cfg_clk edges",
                     shift_clk_edges, shift_cfg_edges));
    if (test_reset_edges < 4 || test_first_pairs != 1 || outputs_checked < 7)
      fail($sformatf("%0d reset edges and %0d first pairs in test mode, %0d outputs checked",
                     test_reset_edges, test_first_pairs, outputs_checked));
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "preload_abandon";
    start_clocks();
    list_gates();
    reset_model();

    fork
      begin
        #(WATCHDOG_PS);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    #1;
    match_probes();

    case (test_name)
      "preload_abandon": run_preload_abandon();
      "lookup_repeat":   run_lookup_repeat();
      "test_shift":      run_test_shift();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    foreach (gate_name[gate]) begin
      $display("NOTE %s: %s opened %0d times, expected %0d", test_name, gate_name[gate],
               gate_opened[gate], gate_expected[gate]);
      if (gate_opened[gate] != gate_expected[gate])
        fail($sformatf("%s opened %0d times, expected %0d", gate_name[gate],
                       gate_opened[gate], gate_expected[gate]));
    end
    if (!armed || !control_armed || control_edges < 3)
      fail("the resets that arm the checks were not seen");

    finish_run();
  end

endmodule
