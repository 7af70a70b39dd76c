// ==========================================================================
// dmap_sram_clock_tb.sv   SRAM port clock pulses at the macro pins
// ==========================================================================

`timescale 1ps/100fs

// Case folder, relative to the folder the bench runs in
`ifndef SRAM_CLOCK_CASES
`define SRAM_CLOCK_CASES "build/low_power/src/tests/cases/"
`endif

// ==========================================================================
// Macro probes
// ==========================================================================

package dmap_sram_clock_pkg;
  int unsigned  read_pulses   [string];
  int unsigned  write_pulses  [string];
  logic         read_enable   [string];
  logic         write_enable  [string];
  logic [6:0]   read_address  [string];
  logic [6:0]   write_address [string];
  logic [63:0]  write_data    [string];

  // Toggled by the bench just before every rising edge of clk
  bit           sample = 1'b0;

  // Instance path below the design, with the escapes of a netlist name
  // taken out
  function automatic string macro_name(input string path, input string prefix, input string suffix);
    string name;

    name = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        name = {name, path.substr(index, index)};
    if (name.len() > prefix.len() + suffix.len() &&
        name.substr(0, prefix.len() - 1) == prefix &&
        name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
      name = name.substr(prefix.len(), name.len() - suffix.len() - 1);
    return name;
  endfunction
endpackage

// Bound into every macro. It counts the pulses at both clock pins and takes
// the port inputs just before each clk edge, when they are settled in the
// RTL and in a zero-delay netlist alike.
module dmap_sram_clock_probe (
  input        rclk,
  input        wclk,
  input        ren_in,
  input        wen_in,
  input [6:0]  raddr_in,
  input [6:0]  waddr_in,
  input [63:0] wdata_in
);

  string path;
  string name;

  // No declarations in this block, which would add its scope to %m
  initial begin
    path = $sformatf("%m");
    name = dmap_sram_clock_pkg::macro_name(path, "dmap_sram_clock_tb.dut.", ".u_sram_clock_probe");
    dmap_sram_clock_pkg::read_pulses[name]  = 0;
    dmap_sram_clock_pkg::write_pulses[name] = 0;
  end

  always @(posedge rclk)
    dmap_sram_clock_pkg::read_pulses[name]++;

  always @(posedge wclk)
    dmap_sram_clock_pkg::write_pulses[name]++;

  always @(dmap_sram_clock_pkg::sample) begin
    dmap_sram_clock_pkg::read_enable[name]   = ren_in;
    dmap_sram_clock_pkg::write_enable[name]  = wen_in;
    dmap_sram_clock_pkg::read_address[name]  = raddr_in;
    dmap_sram_clock_pkg::write_address[name] = waddr_in;
    dmap_sram_clock_pkg::write_data[name]    = wdata_in;
  end

endmodule

bind fakeregfile_128x64 dmap_sram_clock_probe u_sram_clock_probe (
  .rclk     (rclk),
  .wclk     (wclk),
  .ren_in   (ren_in),
  .wen_in   (wen_in),
  .raddr_in (raddr_in),
  .waddr_in (waddr_in),
  .wdata_in (wdata_in)
);

// ==========================================================================
// Testbench
// ==========================================================================

module dmap_sram_clock_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_EDGES      = 16384;
  localparam int      MAX_ERRORS     = 20;
  localparam longint  WATCHDOG_PS    = 40_000_000;
  localparam int      CFG_PERIOD_PS  = 4000;
  localparam realtime CFG_PHASE_PS   = 1733.5;
  localparam int      RESET_CYCLES   = 20;
  localparam int      DRAIN_PAIRS    = 160;
  localparam int      ACCESS_LIMIT   = 400;

  // Port inputs are taken this long before each rising edge of clk. Every
  // stimulus changes on a falling edge and every cfg_clk edge lies on a half
  // picosecond, so nothing moves in between.
  localparam int      SAMPLE_LEAD_PS = 1;

  // Edges after the input edge of a pair
  localparam int      OUTPUT_STAGE   = 139;

  // Shift 6 and offset 129: the climbing stream moves the lane-0 bin by one
  // per pair up to 127 and back. At rate 1 the descent fires every bin
  // again, which keeps the table write port busy for about 127 edges.
  localparam logic [31:0] CLIMB_BIN     = 32'h0006_0081;
  localparam logic [31:0] RATE_ONE      = 32'h0000_0010;
  localparam int          CLIMB_PAIRS   = 255;
  localparam int          PRELOAD_LEAD  = 290;

  // Shift 15 and offset 260 put a full-range random stream around bin 60,
  // where a pair moves each lane's bin often but not always.
  localparam logic [31:0] BUSY_BIN      = 32'h000F_0104;

  localparam int          SHIFT_EDGES   = 64;

  // Each capture in test mode follows more shift edges than the longest
  // scan chain of the layout has flops (548). A netlist run then captures
  // from known bits only, because registers that no reset reaches hold
  // unknown words from power-up, which a shorter shift moves into control
  // registers.
  localparam int          FLUSH_EDGES   = 600;
  localparam int          CAPTURES      = 3;

  localparam logic [63:0] DEFAULT_WORD  = {4{16'd4096}};
  localparam logic [63:0] MARK_WORD     = 64'h0C40_3A10_1357_2468;
  localparam logic [63:0] LATER_WORD    = 64'h0500_2200_0A80_1900;

  // Register map
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_BIN       = 8'h02;
  localparam logic [7:0] ADDR_PRE_LO    = 8'h05;
  localparam logic [7:0] ADDR_PRE_HI    = 8'h06;
  localparam logic [7:0] ADDR_TABLE_CMD = 8'h07;
  localparam logic [7:0] ADDR_RB_LO     = 8'h08;
  localparam logic [7:0] ADDR_RB_HI     = 8'h09;
  localparam logic [7:0] ADDR_STATUS    = 8'h0A;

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
  int       errors              = 0;
  longint   checked_edges       = 0;
  longint   reset_edges         = 0;
  longint   scan_edges          = 0;
  longint   test_scan_edges     = 0;
  longint   capture_edges       = 0;
  longint   test_reset_edges    = 0;
  longint   outputs_checked     = 0;
  longint   test_outputs        = 0;
  longint   reads_checked       = 0;
  longint   readbacks           = 0;
  longint   readbacks_beside    = 0;
  longint   readbacks_colliding = 0;
  longint   collisions          = 0;
  longint   preload_waits       = 0;
  longint   main_resets         = 0;
  bit       case_run            = 1'b0;

  longint   edge_index          = -1;
  longint   last_reset_edge     = -1;
  int       high_edges          = 0;
  bit       armed               = 1'b0;
  bit       scanned             = 1'b0;
  bit       edge_reset;
  bit       edge_scan;
  bit       edge_test;

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s edges=%0d checked=%0d reset=%0d scan=%0d test_scan=%0d captures=%0d test_reset=%0d",
             test_name, edge_index + 1, checked_edges, reset_edges, scan_edges, test_scan_edges,
             capture_edges, test_reset_edges);
    $display("SUMMARY test=%s outputs=%0d test_outputs=%0d reads=%0d readbacks=%0d beside_lookup=%0d colliding=%0d collisions=%0d preload_waits=%0d",
             test_name, outputs_checked, test_outputs, reads_checked, readbacks, readbacks_beside,
             readbacks_colliding, collisions, preload_waits);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_sram_clock_tb: %0d errors", errors);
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
  // Macro list
  // ========================================================================

  localparam int MACROS = 5;

  string macro_names [MACROS] = '{
    "u_table_gen[0].u_table.u_sram.u_macro",
    "u_table_gen[1].u_table.u_sram.u_macro",
    "u_adapt.u_accum.u_macro",
    "u_lookahead_unit.u_lookahead.u_macro",
    "u_energy.u_history.u_macro"
  };

  string port_names [2] = '{"read", "write"};

  // Every macro of the list must have a probe, and every probe a macro
  task automatic match_probes();
    bit listed;

    foreach (macro_names[macro])
      if (!dmap_sram_clock_pkg::read_pulses.exists(macro_names[macro]))
        fail($sformatf("no macro %s in the design", macro_names[macro]));

    foreach (dmap_sram_clock_pkg::read_pulses[name]) begin
      listed = 1'b0;
      foreach (macro_names[macro])
        listed |= (macro_names[macro] == name);
      if (!listed)
        fail($sformatf("macro %s is not in the testbench's list", name));
    end
  endtask

  // ========================================================================
  // Clocks and edge record
  // ========================================================================

  real      period_ns;
  longint   clk_high_ps;
  longint   clk_low_ps;

  bit           pair_valid [MAX_EDGES];
  bit           pair_known [MAX_EDGES];
  logic [63:0]  pair_data  [MAX_EDGES];
  logic [63:0]  pair_word  [2][MAX_EDGES];

  // Table words that pairs sent from now on read, set by the run
  bit           words_known = 1'b0;
  logic [63:0]  known_word  [2];

  // The synchronized reset is asserted at once and released through two
  // flops, so an edge is in reset while rst_n is low and for the first two
  // edges that see it high. With test_mode high it is the port itself.
  task automatic sample_edge();
    edge_index++;
    if (edge_index >= MAX_EDGES) begin
      fail("run longer than the edge record");
      finish_run();
    end

    edge_test = test_mode === 1'b1;
    edge_scan = scan_en === 1'b1;
    if (rst_n !== 1'b1) begin
      main_resets += !armed || high_edges != 0;
      high_edges   = 0;
      armed        = 1'b1;
    end else begin
      high_edges++;
    end
    edge_reset = rst_n !== 1'b1 || (!edge_test && high_edges <= 2);
    if (edge_reset) begin
      last_reset_edge = edge_index;
      scanned         = 1'b0;
    end else if (edge_scan) begin
      scanned = 1'b1;
    end

    pair_valid[edge_index]   = !edge_reset && sym_valid === 1'b1;
    pair_known[edge_index]   = pair_valid[edge_index] && words_known && !scanned;
    pair_data[edge_index]    = sym_data;
    pair_word[0][edge_index] = known_word[0];
    pair_word[1][edge_index] = known_word[1];

    dmap_sram_clock_pkg::sample = !dmap_sram_clock_pkg::sample;
  endtask

  task automatic start_clocks();
    longint period_ps;

    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps   = longint'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;

    fork
      begin
        #(clk_high_ps - SAMPLE_LEAD_PS);
        forever begin
          sample_edge();
          #(SAMPLE_LEAD_PS);
          clk = 1'b1;
          #(clk_high_ps);
          clk = 1'b0;
          #(clk_low_ps - SAMPLE_LEAD_PS);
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
  // Port clock checks
  // ========================================================================

  int unsigned  last_pulses  [MACROS][2];
  longint       port_pulses  [MACROS][2];
  longint       port_edges   = 0;
  longint       last_scan_edge = -2;

  // Words of the table copies as written at their pins, for the readbacks
  logic [63:0]  table_word   [2][128];

  // Readback watched by the run: the word of the last read of its bin
  bit           watch_open   = 1'b0;
  int           watch_bin;
  logic [63:0]  watch_word;
  bit           watch_read;
  bit           watch_beside;
  bit           watch_collision;

  // First write of a marker word at copy 0
  bit           marker_open  = 1'b0;
  logic [63:0]  marker_word;
  longint       marker_edge  = -1;
  int           marker_busy;
  int           busy_run     = 0;

  function automatic string edge_place();
    string where;

    where = edge_reset ? "in reset" : $sformatf("%0d after the reset", edge_index - last_reset_edge);
    if (edge_scan)
      where = {where, ", scan_en high"};
    if (edge_test)
      where = {where, ", test_mode high"};
    return where;
  endfunction

  task automatic check_port(input int macro, input int port, output bit pulsed);
    string       name;
    int unsigned now;
    int unsigned count;
    logic        enable;
    bit          want;

    name   = macro_names[macro];
    now    = port == 0 ? dmap_sram_clock_pkg::read_pulses[name] : dmap_sram_clock_pkg::write_pulses[name];
    enable = port == 0 ? dmap_sram_clock_pkg::read_enable[name] : dmap_sram_clock_pkg::write_enable[name];
    count  = now - last_pulses[macro][port];
    last_pulses[macro][port] = now;
    pulsed = count != 0;
    if (!armed)
      return;

    want = edge_reset || edge_scan || enable === 1'b1;
    if (!edge_reset && !edge_scan && $isunknown(enable))
      fail($sformatf("%s %s enable unknown at clk edge %0d (%s)", name, port_names[port], edge_index,
                     edge_place()));
    else if (count > 1)
      fail($sformatf("%s %s clock pulsed %0d times at clk edge %0d", name, port_names[port], count,
                     edge_index));
    else if (pulsed != want)
      fail($sformatf("%s %s clock %s at clk edge %0d (%s), %s enable %b, expected %s", name,
                     port_names[port], pulsed ? "pulsed" : "idle", edge_index, edge_place(),
                     port_names[port], enable, want ? "a pulse" : "no pulse"));

    if (!edge_reset && !edge_scan)
      port_pulses[macro][port] += pulsed;
  endtask

  // Table words as the pins show them. A read returns the word written at
  // the same edge.
  task automatic follow_table(input int copy, input bit read, input bit write);
    string name;
    int    address;
    bit    collision;
    bit    written;

    name    = macro_names[copy];
    written = write && dmap_sram_clock_pkg::write_enable[name] === 1'b1;
    if (written && !$isunknown(dmap_sram_clock_pkg::write_address[name]))
      table_word[copy][dmap_sram_clock_pkg::write_address[name]] = dmap_sram_clock_pkg::write_data[name];

    // first write of the marker, after how many writes in a row
    if (copy == 0 && armed && !edge_reset) begin
      if (marker_open && written && dmap_sram_clock_pkg::write_data[name] === marker_word) begin
        marker_edge = edge_index;
        marker_busy = busy_run;
        marker_open = 1'b0;
      end
      busy_run = written ? busy_run + 1 : 0;
    end

    if (!read || dmap_sram_clock_pkg::read_enable[name] !== 1'b1 ||
        $isunknown(dmap_sram_clock_pkg::read_address[name]))
      return;

    address   = dmap_sram_clock_pkg::read_address[name];
    collision = write && dmap_sram_clock_pkg::write_enable[name] === 1'b1 &&
                dmap_sram_clock_pkg::write_address[name] === dmap_sram_clock_pkg::read_address[name];
    collisions += collision;
    if (watch_open && address == watch_bin) begin
      watch_word      = table_word[copy][address];
      watch_read      = 1'b1;
      watch_collision = collision;
      watch_beside    = copy == 1 && dmap_sram_clock_pkg::read_enable[macro_names[0]] === 1'b1;
    end
  endtask

  task automatic check_edge();
    bit pulsed [MACROS][2];

    foreach (macro_names[macro])
      for (int port = 0; port < 2; port++)
        check_port(macro, port, pulsed[macro][port]);
    for (int copy = 0; copy < 2; copy++)
      follow_table(copy, pulsed[copy][0], pulsed[copy][1]);

    if (!armed)
      return;
    checked_edges++;
    reset_edges      += edge_reset;
    scan_edges       += edge_scan;
    test_scan_edges  += edge_scan && edge_test;
    capture_edges    += !edge_scan && edge_test && !edge_reset && last_scan_edge == edge_index - 1;
    test_reset_edges += edge_reset && edge_test;
    port_edges       += !edge_reset && !edge_scan;
    if (edge_scan)
      last_scan_edge = edge_index;
  endtask

  // ========================================================================
  // Outputs
  // ========================================================================

  // Max-log LLR of one label bit in one dimension with every prior zero.
  // Level m = 2i - 7 has the Gray label i ^ (i >> 1).
  function automatic logic [5:0] llr_field(input logic signed [7:0] value,
                                           input logic [15:0]       scale,
                                           input int                label_bit);
    longint nearest [2];
    longint metric;
    longint level;
    longint delta;
    longint rounded;
    int     label;

    nearest = '{longint'(1) << 60, longint'(1) << 60};
    for (int index = 0; index < 8; index++) begin
      level  = 2 * index - 7;
      metric = longint'(scale) * level * (8 * level - longint'(value));
      label  = (index ^ (index >> 1)) >> label_bit & 1;
      if (metric < nearest[label])
        nearest[label] = metric;
    end
    delta   = nearest[1] - nearest[0];
    rounded = delta >= 0 ? (delta + 2048) / 4096 : -((2048 - delta) / 4096);
    rounded = rounded > 31 ? 31 : rounded < -31 ? -31 : rounded;
    return 6'(rounded);
  endfunction

  function automatic logic [143:0] expected_llrs(input longint pair);
    logic [143:0] llrs;

    for (int lane = 0; lane < 2; lane++)
      for (int dim = 0; dim < 4; dim++)
        for (int label_bit = 0; label_bit < 3; label_bit++)
          llrs[72*lane + 18*dim + 6*label_bit +: 6] =
              llr_field(pair_data[pair][32*lane + 8*dim +: 8], pair_word[lane][pair][16*dim +: 16],
                        label_bit);
    return llrs;
  endfunction

  // LLRs of pairs whose table words the run knows
  task automatic check_output();
    longint       pair;
    logic [143:0] expected;

    pair = edge_index - OUTPUT_STAGE;
    if (!armed || scanned || edge_reset || pair < 0 || pair <= last_reset_edge || !pair_known[pair])
      return;
    expected = expected_llrs(pair);
    outputs_checked++;
    test_outputs += edge_test;
    if (llr_valid !== 1'b1)
      fail($sformatf("llr_valid %b after clk edge %0d, expected the pair of edge %0d", llr_valid,
                     edge_index, pair));
    else if (llr_data !== expected)
      fail($sformatf("llr_data %h of the pair of clk edge %0d, expected %h", llr_data, pair, expected));
  endtask

  // Pulses and ports after an edge are read at the falling edge after it
  always @(negedge clk) begin
    if (edge_index >= 0) begin
      check_edge();
      if (!case_run)
        check_output();
    end
  end

  // ========================================================================
  // Control host
  // ========================================================================

  longint request_edge = -1;

  // Four-phase access, driven and sampled on the falling edge of cfg_clk
  task automatic access(input  bit          write,
                        input  logic [7:0]  address,
                        input  logic [31:0] data,
                        output logic [31:0] word);
    int waited;

    @(negedge cfg_clk);
    cfg_write    = write;
    cfg_addr     = address;
    cfg_wdata    = data;
    cfg_req      = 1'b1;
    request_edge = edge_index;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d cfg_clk cycles, address 0x%02h", ACCESS_LIMIT, address));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    word    = cfg_rdata;
    cfg_req = 1'b0;

    do
      @(negedge cfg_clk);
    while (cfg_ack !== 1'b0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] word;

    access(1'b1, address, data, word);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] word);
    access(1'b0, address, 32'h0, word);
  endtask

  task automatic preload(input logic [6:0] bin, input logic [63:0] word);
    write_register(ADDR_PRE_LO, word[31:0]);
    write_register(ADDR_PRE_HI, word[63:32]);
    write_register(ADDR_TABLE_CMD, {25'd0, bin});
  endtask

  // Readback of one bin. The word that the bin held at the read, as the
  // pins show it, is kept in watch_word.
  task automatic read_table(input logic [6:0] bin, output logic [63:0] word);
    logic [31:0] status;

    watch_bin       = bin;
    watch_read      = 1'b0;
    watch_beside    = 1'b0;
    watch_collision = 1'b0;
    watch_open      = 1'b1;
    write_register(ADDR_TABLE_CMD, {23'd0, 1'b1, 1'b0, bin});
    watch_open = 1'b0;

    read_register(ADDR_STATUS, status);
    read_register(ADDR_RB_LO, word[31:0]);
    read_register(ADDR_RB_HI, word[63:32]);
    readbacks++;
    readbacks_beside    += watch_beside;
    readbacks_colliding += watch_collision;
    if (status[0] !== 1'b1)
      fail($sformatf("readback of bin %0d not served, STATUS %h", bin, status));
    else if (!watch_read)
      fail($sformatf("readback of bin %0d served with no read of the bin at either copy", bin));
    else if (word !== watch_word)
      fail($sformatf("readback of bin %0d gives %h, the copy held %h at its read%s", bin, word,
                     watch_word, watch_collision ? " with a write at the same edge" : ""));
  endtask

  task automatic expect_table(input logic [6:0] bin, input logic [63:0] expected);
    logic [63:0] word;

    read_table(bin, word);
    reads_checked++;
    if (word !== expected)
      fail($sformatf("readback of bin %0d gives %h, expected %h", bin, word, expected));
  endtask

  task automatic wait_cfg(input int cycles);
    repeat (cycles)
      @(negedge cfg_clk);
  endtask

  // ========================================================================
  // Symbols
  // ========================================================================

  // xorshift32, so that every simulator draws the same stream
  int unsigned random_state = 32'h5A17_C3E9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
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

  // Every dimension within 48 keeps both lanes in bin 0 at the reset
  // settings of BIN.
  function automatic logic [63:0] small_pair();
    logic [63:0] data;

    for (int dim = 0; dim < 8; dim++)
      data[8*dim +: 8] = 8'(int'(next_random() % 97) - 48);
    return data;
  endfunction

  function automatic logic [63:0] full_pair();
    return {next_random(), next_random()};
  endfunction

  task automatic send_small(input int pairs);
    repeat (pairs)
      send_pair(1'b1, small_pair());
  endtask

  // Slot energies of 48 for the first pair and 32 after it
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
      send_pair(1'b1, climbing_pair(index));
      if (index == 0)
        climb_start = edge_index + 1;
    end
    send_pair(1'b0, '0);
  endtask

  task automatic set_words(input logic [63:0] word);
    known_word  = '{word, word};
    words_known = 1'b1;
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
  // Workload
  // ========================================================================

  // The workload case of the main bench: its stimulus, its control accesses
  // and the outputs and register reads of the model
  localparam int CASE_CYCLES     = 1 << 14;
  localparam int CASE_OPERATIONS = 256;

  logic [31:0]  case_meta       [0:2];
  logic [67:0]  case_stimulus   [0:CASE_CYCLES-1];
  logic [211:0] case_expected   [0:CASE_CYCLES-1];
  logic [159:0] case_operations [0:CASE_OPERATIONS-1];
  int           cycles;
  int           operations;

  task automatic load_case(input string name);
    string folder;

    folder = `SRAM_CLOCK_CASES;
    void'($value$plusargs("cases=%s", folder));
    folder = {folder, name, "/"};
    case_meta = '{default: '0};
    $readmemh({folder, "meta.hex"}, case_meta);
    cycles     = case_meta[0];
    operations = case_meta[1];
    if (cycles <= 0 || cycles > CASE_CYCLES || operations < 0 || operations > CASE_OPERATIONS) begin
      fail($sformatf("case %s: bad or missing meta.hex in %s", name, folder));
      finish_run();
    end
    $readmemh({folder, "in.hex"}, case_stimulus, 0, cycles - 1);
    $readmemh({folder, "out.hex"}, case_expected, 0, cycles - 1);
    if (operations > 0)
      $readmemh({folder, "ops.hex"}, case_operations, 0, operations - 1);
  endtask

  task automatic drive_cycle(input int cycle);
    cfg_rst_n = case_stimulus[cycle][66];
    rst_n     = case_stimulus[cycle][65];
    sym_valid = case_stimulus[cycle][64];
    sym_data  = case_stimulus[cycle][63:0];
  endtask

  task automatic compare_cycle(input int cycle);
    logic [211:0] line;

    line = case_expected[cycle];
    if (!line[145])
      return;
    outputs_checked++;
    if (llr_valid !== line[144] || llr_data !== line[143:0])
      fail($sformatf("cycle %0d: llr_valid %b, expected %b%s", cycle, llr_valid, line[144],
                     llr_data === line[143:0] ? "" : ", llr_data differs from the model"));
  endtask

  // Reads whose word the case gives, other than the clip counts
  task automatic run_operations();
    logic [159:0] operation;
    logic [31:0]  word;

    for (int index = 0; index < operations; index++) begin
      operation = case_operations[index];
      wait (edge_index >= longint'(operation[159:128]));
      access(operation[8], operation[7:0], operation[63:32], word);
      if (!operation[8] && operation[16] && !operation[17]) begin
        reads_checked++;
        if ((word & operation[127:96]) !== (operation[95:64] & operation[127:96]))
          fail($sformatf("operation %0d: address 0x%02h reads %h, expected %h under mask %h", index,
                         operation[7:0], word, operation[95:64], operation[127:96]));
      end
    end
  endtask

  task automatic run_workload();
    load_case("workload");
    case_run = 1'b1;
    drive_cycle(0);
    fork
      run_operations();
    join_none
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      compare_cycle(cycle - 1);
      drive_cycle(cycle);
    end
    @(negedge clk);
    compare_cycle(cycles - 1);

    // pulses over the edges out of reset
    $display("SHARE %s %s %9s %9s %8s", padded("macro", 38), padded("port", 5), "pulses", "edges", "share");
    foreach (macro_names[macro])
      for (int port = 0; port < 2; port++)
        $display("SHARE %s %s %9d %9d %7.2f%%", padded(macro_names[macro], 38),
                 padded(port_names[port], 5), port_pulses[macro][port], port_edges,
                 100.0 * real'(port_pulses[macro][port]) / real'(port_edges));

    // a readback of each half of the table after the case
    case_run = 1'b0;
    send_idle(8);
    for (int bin = 0; bin < 128; bin += 64) begin
      logic [63:0] word;

      read_table(7'(bin), word);
    end

    if (outputs_checked < 1000 || readbacks < 2)
      fail($sformatf("%0d cycles and %0d readbacks compared", outputs_checked, readbacks));
  endtask

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  // ========================================================================
  // Readback at the edge of a lookup
  // ========================================================================

  // Readbacks of bin 127, which the stream never reaches, under a dense
  // stream whose bins move at most pairs. A readback reads copy 0 unless
  // lane 0 looks up at that edge, and then copy 1.
  task automatic run_readback_at_lookup();
    bit done = 1'b0;

    start_run();
    preload(7'd127, MARK_WORD);
    write_register(ADDR_BIN, BUSY_BIN);

    fork
      while (!done)
        send_pair((next_random() % 16) != 0, full_pair());
      begin
        wait_cfg(80);
        for (int trial = 0; trial < 40 && readbacks_beside < 4; trial++) begin
          expect_table(7'd127, MARK_WORD);
          wait_cfg(next_random() % 5);
        end
        done = 1'b1;
      end
    join
    send_idle(DRAIN_PAIRS);

    if (readbacks_beside < 4)
      fail($sformatf("%0d of %0d readbacks read beside a lookup of the other copy", readbacks_beside,
                     readbacks));
  endtask

  // ========================================================================
  // Preload at the edge of an adaptation write
  // ========================================================================

  // The preload is raised inside the descent of the climbing stream, when
  // the write port is busy at every edge. Its word is written at the first
  // edge without an adaptation write, which the pins show as the marker.
  task automatic run_preload_at_write();
    logic [63:0] word;

    start_run();
    write_register(ADDR_CTRL, RATE_ONE);
    write_register(ADDR_BIN, CLIMB_BIN);
    write_register(ADDR_PRE_LO, MARK_WORD[31:0]);
    write_register(ADDR_PRE_HI, MARK_WORD[63:32]);
    marker_word = MARK_WORD;
    marker_open = 1'b1;

    fork
      send_climbing();
      begin
        wait (climb_start >= 0 && edge_index >= climb_start + PRELOAD_LEAD);
        write_register(ADDR_TABLE_CMD, 32'h0000_0040);
      end
    join
    send_idle(DRAIN_PAIRS);

    // adaptation writes at every edge from the request to the preload
    preload_waits = marker_busy;
    if (marker_edge < 0)
      fail("no write of the preload word seen at the pins of copy 0");
    else if (marker_busy < 1 || marker_busy < marker_edge - request_edge - 1)
      fail($sformatf("preload written at clk edge %0d after %0d adaptation writes in a row, request at edge %0d",
                     marker_edge, marker_busy, request_edge));
    expect_table(7'd64, MARK_WORD);

    read_table(7'd63, word);
    if (word === MARK_WORD || word === DEFAULT_WORD)
      fail($sformatf("bin 63 reads %h after its adaptation writes", word));
  endtask

  // ========================================================================
  // First read after a main reset
  // ========================================================================

  // From power-up, with every macro word unknown, then after a second main
  // reset that finds bin 0 preloaded and pairs in flight
  task automatic run_first_read_after_reset();
    start_run();
    set_words(DEFAULT_WORD);
    send_small(6);
    send_idle(DRAIN_PAIRS);
    expect_table(7'd0, DEFAULT_WORD);

    words_known = 1'b0;
    preload(7'd0, MARK_WORD);
    set_words(MARK_WORD);
    send_idle(4);
    send_small(6);
    send_idle(DRAIN_PAIRS);

    send_small(4);
    send_idle(20);
    words_known = 1'b0;
    main_reset(RESET_CYCLES);
    set_words(DEFAULT_WORD);
    send_small(5);
    send_idle(3);
    send_small(3);
    send_idle(DRAIN_PAIRS);
    expect_table(7'd0, DEFAULT_WORD);

    if (outputs_checked < 18 || main_resets < 2)
      fail($sformatf("%0d outputs checked over %0d main resets", outputs_checked, main_resets));
  endtask

  // ========================================================================
  // Write and read of one address at one edge
  // ========================================================================

  // Rate 1 with every pair in bin 0 writes bin 0 at every second edge.
  // Readbacks of bin 0 then meet a write at about half of their reads.
  task automatic run_same_address();
    bit done = 1'b0;

    start_run();
    write_register(ADDR_CTRL, RATE_ONE);

    fork
      while (!done)
        send_pair(1'b1, small_pair());
      begin
        wait_cfg(80);
        for (int trial = 0; trial < 24 && readbacks_colliding < 4; trial++) begin
          logic [63:0] word;

          read_table(7'd0, word);
          wait_cfg(next_random() % 3);
        end
        done = 1'b1;
      end
    join
    send_idle(DRAIN_PAIRS);

    if (readbacks_colliding < 4)
      fail($sformatf("%0d of %0d readbacks met a write of their bin", readbacks_colliding, readbacks));
  endtask

  // ========================================================================
  // Shift
  // ========================================================================

  // scan_en high under traffic and through both resets, which end after it
  // has fallen. The design is checked again from the reset on.
  task automatic run_shift();
    start_run();
    send_small(20);

    @(negedge clk);
    scan_en = 1'b1;
    repeat (SHIFT_EDGES) begin
      send_pair((next_random() % 4) != 0, full_pair());
      scan_in = 16'(next_random());
    end
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    send_idle(RESET_CYCLES / 2);
    scan_en = 1'b0;
    send_idle(RESET_CYCLES - RESET_CYCLES / 2);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;

    set_words(DEFAULT_WORD);
    send_idle(2);
    send_small(4);
    send_idle(DRAIN_PAIRS);
    expect_table(7'd3, DEFAULT_WORD);

    if (scan_edges < SHIFT_EDGES || outputs_checked < 4)
      fail($sformatf("%0d edges with scan_en high and %0d outputs checked", scan_edges, outputs_checked));
  endtask

  // ========================================================================
  // Test mode
  // ========================================================================

  // With test_mode high, shift and capture in turn, then a main reset that
  // the port drives past the synchronizer, pairs and a readback in test
  // mode, and pairs after it
  task automatic run_test_mode();
    start_run();
    preload(7'd0, LATER_WORD);
    set_words(LATER_WORD);
    send_small(3);
    send_idle(DRAIN_PAIRS);
    words_known = 1'b0;

    @(negedge clk);
    test_mode = 1'b1;
    send_small(4);
    repeat (CAPTURES) begin
      scan_en = 1'b1;
      repeat (FLUSH_EDGES) begin
        send_pair((next_random() % 4) != 0, full_pair());
        scan_in = 16'(next_random());
      end
      scan_en = 1'b0;
      send_pair(1'b1, full_pair());
    end
    scan_en = 1'b1;
    send_idle(2);

    // Both resets asserted in shift and held after it
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    send_idle(2);
    scan_en = 1'b0;
    send_idle(4);

    // The first edge with rst_n high accepts a pair in test mode
    set_words(DEFAULT_WORD);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    sym_valid = 1'b1;
    sym_data  = small_pair();
    send_idle(2);
    send_small(2);
    send_idle(DRAIN_PAIRS);
    expect_table(7'd0, DEFAULT_WORD);
    words_known = 1'b0;

    @(negedge clk);
    test_mode = 1'b0;
    send_idle(4);
    set_words(DEFAULT_WORD);
    send_small(3);
    send_idle(DRAIN_PAIRS);

    if (test_scan_edges < CAPTURES * FLUSH_EDGES || capture_edges < CAPTURES || test_reset_edges < 4 ||
        test_outputs < 3)
      fail($sformatf("%0d shift edges, %0d captures, %0d reset edges and %0d outputs in test mode",
                     test_scan_edges, capture_edges, test_reset_edges, test_outputs));
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    start_clocks();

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
      "workload":               run_workload();
      "readback_at_lookup":     run_readback_at_lookup();
      "preload_at_write":       run_preload_at_write();
      "first_read_after_reset": run_first_read_after_reset();
      "same_address":           run_same_address();
      "shift":                  run_shift();
      "test_mode":              run_test_mode();
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase

    if (!armed)
      fail("the reset that arms the checks was not seen");
    foreach (macro_names[macro])
      for (int port = 0; port < 2; port++)
        $display("NOTE %s: %s %s clock pulsed at %0d of %0d edges out of reset and shift", test_name,
                 macro_names[macro], port_names[port], port_pulses[macro][port], port_edges);

    finish_run();
  end

endmodule
