// ==========================================================================
// dmap_gating_tb.sv   White-box testbench of the DMAP clock gates
// ==========================================================================

`timescale 1ps/100fs

// ==========================================================================
// Gate probes
// ==========================================================================

package dmap_gating_pkg;
  int unsigned pulses[string];
endpackage

// The probe is bound into every clock gate cell and counts its output pulses
// under the gate's instance path. The path reads the same in the RTL and in a
// flattened netlist, whose cells keep their hierarchical names.
module dmap_gating_probe (
  input GCLK
);

  localparam string PREFIX = "dmap_gating_tb.dut.";
  localparam string SUFFIX = ".u_icg.u_gating_probe";

  string name;
  string path;
  int    length;

  // No declarations in this block, which would add its scope to %m
  initial begin
    path   = $sformatf("%m");
    length = path.len();
    name   = path;
    if (length > PREFIX.len() + SUFFIX.len() &&
        path.substr(0, PREFIX.len() - 1) == PREFIX &&
        path.substr(length - SUFFIX.len(), length - 1) == SUFFIX)
      name = path.substr(PREFIX.len(), length - SUFFIX.len() - 1);
    dmap_gating_pkg::pulses[name] = 0;
  end

  always @(posedge GCLK)
    dmap_gating_pkg::pulses[name]++;

endmodule

bind ICGx1_ASAP7_75t_R dmap_gating_probe u_gating_probe (.GCLK(GCLK));

// ==========================================================================
// Testbench
// ==========================================================================

module dmap_gating_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_EDGES      = 4096;
  localparam int      MAX_ERRORS     = 20;
  localparam int      CFG_PERIOD_PS  = 4000;
  localparam realtime CFG_PHASE_PS   = 1733.5;
  localparam int      RESET_CYCLES   = 20;
  localparam int      DRAIN_PAIRS    = 160;

  // The rate after a main reset is 7, so a bin fires on its 128th sample.
  localparam int      FIRE_SAMPLES   = 128;

  // Edges after the input edge of a pair
  localparam int      LOOKUP_READ    = 133;
  localparam int      SCALE_LOAD     = 134;
  localparam int      PRODUCT_STAGE  = 135;
  localparam int      CARRY_FIRST    = 133;
  localparam int      CARRY_LAST     = 138;
  localparam int      ERROR_STAGE    = 139;
  localparam int      UPDATE_STAGE   = 140;
  localparam int      WRITTEN_STAGE  = 141;
  localparam int      TABLE_WRITE    = 150;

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
  int       errors            = 0;
  longint   checked_edges     = 0;
  longint   checked_cfg       = 0;
  longint   valid_pairs       = 0;
  longint   lookups           = 0;
  longint   fires             = 0;

  longint   edge_index        = -1;
  longint   last_reset_edge   = -1;
  longint   first_pair_edge   = -1;
  int       high_edges        = 0;
  int       samples           = 0;
  bit       armed             = 1'b0;

  longint   cfg_edge_index    = -1;
  longint   last_control_edge = -1;
  int       control_high      = 0;
  bit       control_armed     = 1'b0;
  bit       control_reset     = 1'b0;
  longint   control_edges     = 0;

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s edges=%0d checked=%0d cfg_checked=%0d valid=%0d lookups=%0d fires=%0d",
             test_name, edge_index + 1, checked_edges, checked_cfg, valid_pairs, lookups, fires);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_gating_tb: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %t: %s", $realtime, message);
    if (errors == MAX_ERRORS)
      finish_run();
  endtask

  // ========================================================================
  // Clocks
  // ========================================================================

  real    period_ns;
  longint clk_high_ps;
  longint clk_low_ps;

  task automatic start_clocks();
    longint period_ps;

    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = longint'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;

    fork
      begin
        #(clk_high_ps);
        forever begin
          clk = 1'b1;
          #(clk_high_ps);
          clk = 1'b0;
          #(clk_low_ps);
        end
      end
      begin
        #(CFG_PHASE_PS);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_PERIOD_PS / 2);
          cfg_clk = 1'b0;
          #(CFG_PERIOD_PS / 2);
        end
      end
    join_none
  endtask

  // ========================================================================
  // Gate list
  // ========================================================================

  // Every gate is open at every edge of its domain's reset, except where
  // noted. The read word has no reset and its gate no reset term, so it is
  // left out in reset. The port registers load at idle edges, which nothing
  // bounds, so their gate is only counted.
  typedef enum int {
    ON_PAIR,        // open exactly at a fixed edge of every valid pair
    ON_FIRE,        // open exactly at a fixed edge of every firing pair
    ON_SCALE,       // open exactly at a lookup load or a write to the held bin
    ON_LOOKUP,      // closed outside the lookup read and load edges
    ON_CARRY,       // closed outside the bin carry of a valid pair
    ON_WRITE,       // register file, closed with no control access
    ON_READ_WORD,   // closed with no control access, not checked in reset
    ON_CFG_READ,    // cfg_clk, open exactly in the control reset
    ON_CFG_PORT     // cfg_clk, not checked
  } gate_kind_t;

  string        gate_name     [$];
  gate_kind_t   gate_kind     [$];
  int           gate_stage    [$];
  int unsigned  gate_last     [$];
  longint       gate_opened   [$];
  longint       gate_expected [$];

  task automatic add_gate(input string name, input gate_kind_t kind, input int stage);
    gate_name.push_back(name);
    gate_kind.push_back(kind);
    gate_stage.push_back(stage);
    gate_last.push_back(0);
    gate_opened.push_back(0);
    gate_expected.push_back(0);
  endtask

  task automatic list_gates();
    string stages [5];

    stages = '{"product", "metric", "minimum", "difference", "output"};
    for (int lane = 0; lane < 2; lane++) begin
      for (int stage = 0; stage < 5; stage++)
        add_gate($sformatf("u_lane_gen[%0d].u_lane.u_gate_%s", lane, stages[stage]),
                 ON_PAIR, PRODUCT_STAGE + stage);
      add_gate($sformatf("u_table_gen[%0d].u_table.u_bin_gate", lane),   ON_LOOKUP, LOOKUP_READ);
      add_gate($sformatf("u_table_gen[%0d].u_table.u_scale_gate", lane), ON_SCALE,  SCALE_LOAD);
      add_gate($sformatf("u_ctrl.g_prior[%0d].u_prior13_gate", lane),    ON_WRITE,  0);
      add_gate($sformatf("u_ctrl.g_prior[%0d].u_prior57_gate", lane),    ON_WRITE,  0);
    end

    add_gate("u_adapt.u_carry_gate",   ON_CARRY, CARRY_FIRST);
    add_gate("u_adapt.u_error_gate",   ON_PAIR,  ERROR_STAGE);
    add_gate("u_adapt.u_update_gate",  ON_PAIR,  UPDATE_STAGE);
    add_gate("u_adapt.u_written_gate", ON_PAIR,  WRITTEN_STAGE);
    for (int stage = 1; stage <= 8; stage++)
      add_gate($sformatf("u_adapt.g_stage[%0d].u_gate", stage), ON_FIRE, WRITTEN_STAGE + stage);

    add_gate("u_ctrl.u_ctrl_gate",   ON_WRITE,     0);
    add_gate("u_ctrl.u_bin_gate",    ON_WRITE,     0);
    add_gate("u_ctrl.u_pre_lo_gate", ON_WRITE,     0);
    add_gate("u_ctrl.u_pre_hi_gate", ON_WRITE,     0);
    add_gate("u_ctrl.u_table_gate",  ON_WRITE,     0);
    add_gate("u_ctrl.u_rb_gate",     ON_WRITE,     0);
    add_gate("u_ctrl.u_word_gate",   ON_READ_WORD, 0);
    add_gate("u_ctrl.u_read_gate",   ON_CFG_READ,  0);
    add_gate("u_ctrl.u_port_gate",   ON_CFG_PORT,  0);
  endtask

  // Every gate of the list must have a probe, and every probe a rule
  task automatic match_probes();
    bit listed;

    foreach (gate_name[gate])
      if (!dmap_gating_pkg::pulses.exists(gate_name[gate]))
        fail($sformatf("no clock gate %s in the design", gate_name[gate]));

    foreach (dmap_gating_pkg::pulses[name]) begin
      listed = 1'b0;
      foreach (gate_name[gate])
        listed |= (gate_name[gate] == name);
      if (!listed)
        fail($sformatf("clock gate %s has no rule in the testbench", name));
    end
  endtask

  // ========================================================================
  // Edge record
  // ========================================================================

  // The synchronized reset is asserted at once and released through two
  // flops, so an edge is in reset while rst_n is low and for the first two
  // edges that see it high. A reset drops every pair in flight.
  bit       edge_reset  [MAX_EDGES];
  bit       edge_valid  [MAX_EDGES];
  bit       edge_lookup [MAX_EDGES];
  bit       edge_fire   [MAX_EDGES];

  // Symbols stay within 48 in every dimension, so a slot's energy is at most
  // 9216 and a window at most 4718592. After 16 bits of shift that is 72,
  // below the offset of 104, so every pair of both lanes falls in bin 0. Only
  // the first valid pair after a reset then reads the table, and every
  // 128th sample of lane 0 fires and writes the held bin of both copies.
  always @(posedge clk) begin
    bit in_reset;

    edge_index++;
    if (edge_index >= MAX_EDGES) begin
      fail("run longer than the edge record");
      finish_run();
    end

    if (rst_n !== 1'b1) begin
      high_edges = 0;
      armed      = 1'b1;
    end else begin
      high_edges++;
    end
    in_reset = (rst_n !== 1'b1) || high_edges <= 2;
    if (in_reset) begin
      last_reset_edge = edge_index;
      samples         = 0;
    end else if (high_edges == 3) begin
      first_pair_edge = edge_index;
    end

    edge_reset[edge_index]  = in_reset;
    edge_valid[edge_index]  = !in_reset && sym_valid === 1'b1;
    samples                += edge_valid[edge_index];
    edge_lookup[edge_index] = edge_valid[edge_index] && samples == 1;
    edge_fire[edge_index]   = edge_valid[edge_index] && samples % FIRE_SAMPLES == 0;
  end

  function automatic bit valid_at(input longint pair_edge);
    return pair_edge > last_reset_edge && edge_valid[pair_edge];
  endfunction

  function automatic bit lookup_at(input longint pair_edge);
    return pair_edge > last_reset_edge && edge_lookup[pair_edge];
  endfunction

  function automatic bit fire_at(input longint pair_edge);
    return pair_edge > last_reset_edge && edge_fire[pair_edge];
  endfunction

  // ========================================================================
  // Expected gate states
  // ========================================================================

  // 1 open, 0 closed, -1 not checked
  function automatic int expected_state(input int gate, input longint at);
    int stage;

    stage = gate_stage[gate];
    if (edge_reset[at])
      return gate_kind[gate] == ON_READ_WORD ? -1 : 1;

    case (gate_kind[gate])
      ON_PAIR:   return valid_at(at - stage);
      ON_FIRE:   return fire_at(at - stage);
      ON_SCALE:  return lookup_at(at - SCALE_LOAD) || fire_at(at - TABLE_WRITE);
      ON_LOOKUP: return (lookup_at(at - LOOKUP_READ) || lookup_at(at - SCALE_LOAD)) ? -1 : 0;
      ON_CARRY: begin
        for (longint pair_edge = at - CARRY_LAST; pair_edge <= at - stage; pair_edge++)
          if (valid_at(pair_edge))
            return -1;
        return 0;
      end
      default:   return 0;
    endcase
  endfunction

  function automatic string state_word(input bit open);
    return open ? "open" : "closed";
  endfunction

  task automatic check_gate(input int     gate,
                            input int     want,
                            input longint at,
                            input string  domain,
                            input bit     in_reset,
                            input longint after);
    int unsigned now;
    int unsigned opened;

    now             = dmap_gating_pkg::pulses[gate_name[gate]];
    opened          = now - gate_last[gate];
    gate_last[gate] = now;
    if (want < 0)
      return;

    gate_opened[gate]   += (opened != 0);
    gate_expected[gate] += want;
    if (opened > 1)
      fail($sformatf("%s pulsed %0d times at %s edge %0d", gate_name[gate], opened, domain, at));
    else if ((opened != 0) != (want != 0))
      fail($sformatf("%s %s at %s edge %0d (%s), expected %s", gate_name[gate],
                     state_word(opened != 0), domain, at,
                     in_reset ? "in reset" : $sformatf("%0d after the reset", after),
                     state_word(want != 0)));
  endtask

  // Pulses of an edge are counted by the falling edge that follows it
  always @(negedge clk) begin
    if (edge_index >= 0) begin
      foreach (gate_name[gate]) begin
        if (gate_kind[gate] == ON_CFG_READ || gate_kind[gate] == ON_CFG_PORT)
          continue;
        check_gate(gate, armed ? expected_state(gate, edge_index) : -1, edge_index, "clk",
                   edge_reset[edge_index], edge_index - last_reset_edge);
      end
      if (armed) begin
        checked_edges++;
        valid_pairs += edge_valid[edge_index];
        lookups     += edge_lookup[edge_index];
        fires       += edge_fire[edge_index];
      end
    end
  end

  // ========================================================================
  // Control domain
  // ========================================================================

  always @(posedge cfg_clk) begin
    cfg_edge_index++;
    if (cfg_rst_n !== 1'b1) begin
      control_high  = 0;
      control_armed = 1'b1;
    end else begin
      control_high++;
    end
    control_reset = (cfg_rst_n !== 1'b1) || control_high <= 2;
    if (control_reset)
      last_control_edge = cfg_edge_index;
  end

  always @(negedge cfg_clk) begin
    if (cfg_edge_index >= 0) begin
      foreach (gate_name[gate]) begin
        if (gate_kind[gate] == ON_CFG_READ)
          check_gate(gate, control_armed ? int'(control_reset) : -1, cfg_edge_index, "cfg_clk",
                     control_reset, cfg_edge_index - last_control_edge);
        else if (gate_kind[gate] == ON_CFG_PORT)
          check_gate(gate, -1, cfg_edge_index, "cfg_clk", control_reset, 0);
      end
      if (control_armed) begin
        checked_cfg++;
        control_edges += control_reset;
      end
    end
  end

  // ========================================================================
  // Stimulus
  // ========================================================================

  // xorshift32, so that every simulator draws the same stream
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  longint   sent_valid = 0;

  task automatic send_pair(input bit valid);
    @(negedge clk);
    sym_valid = valid;
    for (int dim = 0; dim < 8; dim++)
      sym_data[8*dim +: 8] = 8'(int'(next_random() % 97) - 48);
    sent_valid += valid;
  endtask

  task automatic send_idle(input int pairs);
    repeat (pairs)
      send_pair(1'b0);
  endtask

  task automatic send_random(input int pairs, input int percent);
    repeat (pairs)
      send_pair((next_random() % 100) < percent);
  endtask

  // Both resets together. The first valid pair after a reset is always
  // followed by an idle one, because whether a pair right behind the first
  // read counts the bin in flight as held is left open.
  task automatic start_run();
    send_idle(2);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    send_idle(RESET_CYCLES);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // ========================================================================
  // Runs
  // ========================================================================

  // Bursts of 1 to 24 valid pairs, gaps of 0 to 11, one long gap, two firings
  task automatic run_traffic();
    bit long_gap = 1'b0;

    start_run();
    send_idle(24);
    send_pair(1'b1);
    send_idle(3);

    while (sent_valid < 2 * FIRE_SAMPLES + 40) begin
      repeat (1 + next_random() % 24)
        send_pair(1'b1);
      send_idle(next_random() % 12);
      if (!long_gap && sent_valid >= FIRE_SAMPLES) begin
        send_idle(48);
        long_gap = 1'b1;
      end
    end
    send_idle(DRAIN_PAIRS);
  endtask

  // A main reset in the high phase of clk while every stage is busy and the
  // scale unit divides, a valid pair at the first accepted edge after
  // release, and a control reset under traffic.
  task automatic run_reset();
    start_run();
    send_idle(8);
    send_pair(1'b1);
    send_pair(1'b0);
    while (edge_index < first_pair_edge + FIRE_SAMPLES + WRITTEN_STAGE + 4)
      send_pair(1'b1);

    @(posedge clk);
    #(clk_high_ps / 2);
    rst_n = 1'b0;
    repeat (RESET_CYCLES)
      send_pair(1'b1);
    rst_n = 1'b1;
    repeat (2)
      send_pair(1'b1);
    send_pair(1'b0);

    send_random(120, 80);
    cfg_rst_n = 1'b0;
    send_random(RESET_CYCLES, 80);
    cfg_rst_n = 1'b1;
    send_random(120, 80);
    send_idle(DRAIN_PAIRS);
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    start_clocks();
    list_gates();

    fork
      begin
        #(20_000_000);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    #1;
    match_probes();

    case (test_name)
      "traffic": run_traffic();
      "reset":   run_reset();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    // Counts over the checked edges
    foreach (gate_name[gate]) begin
      if (gate_name[gate].substr(0, 5) == "u_lane")
        $display("NOTE %s: %s opened %0d times, expected %0d", test_name, gate_name[gate],
                 gate_opened[gate], gate_expected[gate]);
      if (gate_opened[gate] != gate_expected[gate] && gate_kind[gate] != ON_LOOKUP &&
          gate_kind[gate] != ON_CARRY)
        fail($sformatf("%s opened %0d times, expected %0d", gate_name[gate],
                       gate_opened[gate], gate_expected[gate]));
    end

    if (!armed || !control_armed)
      fail("the resets that arm the checks were not seen");
    if (lookups < 1 || fires < 1)
      fail($sformatf("%0d lookups and %0d firings, the scale gate rules were not exercised",
                     lookups, fires));
    if (control_edges < 3)
      fail("no control reset was checked");

    finish_run();
  end

endmodule
