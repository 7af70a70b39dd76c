// ==========================================================================
// dmap_request_fall_tb.sv   Control reset against a waiting preload
// ==========================================================================

`timescale 1ps/100fs

module dmap_request_fall_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_ERRORS    = 20;
  localparam realtime WATCHDOG_PS   = 200_000_000;
  localparam realtime CFG_PHASE_PS  = 1733.5;
  localparam realtime CFG_HALF_PS   = 2000;
  localparam int      RESET_CYCLES  = 20;
  localparam int      ACCESS_LIMIT  = 400;
  localparam int      CONTROL_RESET = 5;

  // Counted from the input edge of a pair, and from C
  localparam int      WINDOW_AHEAD  = 128;
  localparam int      TABLE_WRITE   = 150;
  localparam int      FALL_SEEN     = 3;

  // Every slot of the stream has energy 32. At shift 6 and offset 138 the
  // lane-0 bin climbs from 0 to 117 and falls back to 0, and at rate 1 the
  // descent fires every bin again, which holds the table write port for 117
  // edges in a row. Bins 118 to 127 are never adapted.
  localparam int          PAIRS        = 255;
  localparam logic [31:0] RATE_ONE     = 32'h0000_0010;
  localparam logic [31:0] STREAM_BIN   = 32'h0006_008A;
  localparam logic [6:0]  PRELOAD_BIN  = 7'd127;
  localparam logic [63:0] DEFAULT_WORD = {4{16'd4096}};
  localparam logic [63:0] MARK_WORD    = 64'h0A3C_1F00_2C80_0640;
  localparam logic [31:0] STATUS_WORD  = 32'h0000_0202;

  // Sweep of the first free edge of the write port, from C to C + 5, and of
  // C across its clk period
  localparam int      LEAD_FIRST    = -3;
  localparam int      LEAD_LAST     = 2;
  localparam int      PHASES        = 5;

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
  // Reporting
  // ========================================================================

  string  test_name;
  int     errors    = 0;
  int     trials    = 0;
  int     written   = 0;
  int     abandoned = 0;
  int     at_fall   = 0;
  int     accesses  = 0;

  task automatic finish_run();
    $display("SUMMARY test=%s trials=%0d written=%0d abandoned=%0d written_at_fall=%0d accesses=%0d",
             test_name, trials, written, abandoned, at_fall, accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("dmap_request_fall_tb: %0d errors", errors);
      $display("BENCH FAIL: %0d errors", errors);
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
  longint   period_ps;
  realtime  first_edge_ps;

  // A rise time set here ends the next cfg_clk low phase that it lies 2 to
  // 6 ns after, which places one rising edge of cfg_clk where a trial needs
  // it. The low phase only grows, so cfg_clk never runs faster than 4 ns.
  realtime  cfg_rise_at = 0;

  task automatic start_clocks();
    realtime low_ps;

    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps     = longint'(period_ns * 1000.0);
    first_edge_ps = period_ps / 2;

    fork
      begin
        #(first_edge_ps);
        forever begin
          clk = 1'b1;
          #(period_ps / 2);
          clk = 1'b0;
          #(period_ps - period_ps / 2);
        end
      end
      begin
        #(CFG_PHASE_PS);
        forever begin
          cfg_clk = 1'b1;
          #(CFG_HALF_PS);
          cfg_clk = 1'b0;
          low_ps  = CFG_HALF_PS;
          if (cfg_rise_at >= $realtime + CFG_HALF_PS && cfg_rise_at <= $realtime + 3 * CFG_HALF_PS) begin
            low_ps      = cfg_rise_at - $realtime;
            cfg_rise_at = 0;
          end
          #(low_ps);
        end
      end
    join_none
  endtask

  longint edge_index = -1;

  always @(posedge clk)
    edge_index++;

  function automatic realtime edge_time(input longint index);
    return first_edge_ps + index * period_ps;
  endfunction

  // ========================================================================
  // Write port plan
  // ========================================================================

  // Pair i of the stream is sampled at edge climb_start + i, and a pair
  // that fires writes the table at its edge + 150. port_busy is indexed
  // from climb_start.
  int      stream_bin [PAIRS];
  bit      port_busy  [PAIRS + TABLE_WRITE];
  int      run_first;
  int      run_last;

  function automatic logic [63:0] stream_pair(input int index);
    logic [31:0] lane0;
    logic [31:0] lane1;

    lane0 = {8'd0, 8'd0, 8'hFC, 8'd4};
    lane1 = {8'd4, 8'hFC, 8'd0, 8'd0};
    return {lane1, lane0};
  endfunction

  function automatic int slot_energy(input logic [31:0] slot);
    int                sum;
    logic signed [7:0] value;

    sum = 0;
    for (int dim = 0; dim < 4; dim++) begin
      value = slot[8*dim +: 8];
      sum  += int'(value) * int'(value);
    end
    return sum;
  endfunction

  // Lane 0 of pair i takes both slots of pairs i - 127 to i + 127, lane 1
  // of pair i - 128 and lane 0 of pair i + 128. The stream follows a main
  // reset and idle edges, so slots outside it count as zero.
  task automatic plan_stream();
    int           energy [2][PAIRS];
    int           count  [128];
    logic [63:0]  pair;
    longint       window;
    longint       level;
    int           shift;
    int           offset;
    int           rate;
    int           length;

    shift  = STREAM_BIN[20:16];
    offset = STREAM_BIN[15:0];
    rate   = RATE_ONE[6:4];

    for (int index = 0; index < PAIRS; index++) begin
      pair = stream_pair(index);
      for (int lane = 0; lane < 2; lane++)
        energy[lane][index] = slot_energy(pair[32*lane +: 32]);
    end
    foreach (count[bin])
      count[bin] = 0;
    foreach (port_busy[edge_offset])
      port_busy[edge_offset] = 1'b0;

    // bins, then counts and firing
    for (int index = 0; index < PAIRS; index++) begin
      window = 0;
      for (int other = index - WINDOW_AHEAD + 1; other < index + WINDOW_AHEAD; other++)
        if (other >= 0 && other < PAIRS)
          window += energy[0][other] + energy[1][other];
      if (index >= WINDOW_AHEAD)
        window += energy[1][index - WINDOW_AHEAD];
      if (index + WINDOW_AHEAD < PAIRS)
        window += energy[0][index + WINDOW_AHEAD];

      level = (window >> shift) - offset;
      stream_bin[index] = level < 0 ? 0 : level > 127 ? 127 : int'(level);
      if (stream_bin[index] == PRELOAD_BIN)
        fail($sformatf("pair %0d of the stream falls in the preloaded bin %0d", index, PRELOAD_BIN));

      count[stream_bin[index]]++;
      if ((count[stream_bin[index]] >> rate) != 0) begin
        count[stream_bin[index]] = 0;
        port_busy[index + TABLE_WRITE] = 1'b1;
      end
    end

    // longest run of adaptation writes
    run_first = 0;
    run_last  = -1;
    length    = 0;
    foreach (port_busy[edge_offset]) begin
      length = port_busy[edge_offset] ? length + 1 : 0;
      if (length > run_last - run_first + 1) begin
        run_first = edge_offset - length + 1;
        run_last  = edge_offset;
      end
    end
    $display("NOTE %s: adaptation writes at every edge from %0d to %0d after the first pair, bins %0d to %0d",
             test_name, run_first, run_last, stream_bin[run_last - TABLE_WRITE],
             stream_bin[run_first - TABLE_WRITE]);
    if (run_last - run_first < 40)
      fail($sformatf("the longest run of adaptation writes has only %0d edges", run_last - run_first + 1));
  endtask

  // ========================================================================
  // Control host
  // ========================================================================

  realtime raise_time;

  // The host belongs to the control domain, so a control reset drops its
  // request and the access returns with done clear.
  task automatic access(input  bit          write,
                        input  logic [7:0]  address,
                        input  logic [31:0] data,
                        output logic [31:0] word,
                        output bit          done);
    int cycles;

    done = 1'b0;
    word = '0;
    do
      @(negedge cfg_clk);
    while (cfg_ack !== 1'b0 || cfg_rst_n !== 1'b1);

    cfg_write  = write;
    cfg_addr   = address;
    cfg_wdata  = data;
    cfg_req    = 1'b1;
    raise_time = $realtime;

    cycles = 0;
    do begin
      @(negedge cfg_clk);
      cycles++;
      if (cfg_rst_n !== 1'b1) begin
        cfg_req = 1'b0;
        wait (cfg_rst_n === 1'b1);
        return;
      end
      if (cycles == ACCESS_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d cycles for address 0x%02h", ACCESS_LIMIT, address));
        cfg_req = 1'b0;
        return;
      end
    end while (cfg_ack !== 1'b1);
    word    = cfg_rdata;
    cfg_req = 1'b0;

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
    if (!done)
      fail($sformatf("write of 0x%02h was abandoned", address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] word);
    bit done;

    access(1'b0, address, 32'h0, word, done);
    if (!done)
      fail($sformatf("read of 0x%02h was abandoned", address));
  endtask

  task automatic read_table(input logic [6:0] bin, output logic [63:0] word);
    write_register(ADDR_TABLE_CMD, {23'd0, 1'b1, 1'b0, bin});
    read_register(ADDR_RB_LO, word[31:0]);
    read_register(ADDR_RB_HI, word[63:32]);
  endtask

  // ========================================================================
  // Control reset
  // ========================================================================

  // C is the first rising edge of cfg_clk with cfg_rst_n low
  longint   c_edge   = -1;
  realtime  c_time;

  // cfg_ack must stay low from the preload's request to the next access
  bit ack_watch = 1'b0;

  always @(posedge cfg_ack)
    if (ack_watch)
      fail("cfg_ack rose for the preload cut by the control reset");

  task automatic control_reset(input realtime planned);
    if (planned - $realtime < 4 * CFG_HALF_PS) begin
      fail($sformatf("C planned at %t, too close to place", planned));
      return;
    end
    #(planned - 4 * CFG_HALF_PS - $realtime);
    cfg_rise_at = planned;

    #(planned - CFG_HALF_PS / 2 - $realtime);
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    c_edge = edge_index;
    c_time = $realtime;
    if (c_time != planned)
      fail($sformatf("C came at %t, planned at %t", c_time, planned));

    @(negedge cfg_clk);
    if (cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata %h after the control reset, expected zero", cfg_rdata));
    repeat (CONTROL_RESET - 1)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // ========================================================================
  // Symbols and main reset
  // ========================================================================

  longint climb_start = -1;

  task automatic send_stream();
    for (int index = 0; index < PAIRS; index++) begin
      @(negedge clk);
      if (index == 0)
        climb_start = edge_index + 1;
      sym_valid = 1'b1;
      sym_data  = stream_pair(index);
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_data  = '0;
  endtask

  task automatic start_run();
    repeat (2)
      @(negedge clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // ========================================================================
  // Trial
  // ========================================================================

  function automatic string word_name(input logic [63:0] word);
    if (word === MARK_WORD)
      return "the preload word";
    if (word === DEFAULT_WORD)
      return "the former word";
    return "neither word";
  endfunction

  // One trial from both resets: the stream at rate 1, a preload of bin 127
  // raised at the start of the run of adaptation writes, and a control
  // reset whose edge C lies `phase` after clk edge F - lead - 3, where F is
  // the first edge after the run. The fall of the request is seen at C + 3.
  task automatic fall_trial(input int lead, input realtime phase);
    longint       free_edge;
    longint       fall_edge;
    realtime      planned;
    logic [31:0]  word;
    logic [63:0]  table_word;
    logic [63:0]  expected;
    bit           preload_done;

    start_run();
    write_register(ADDR_CTRL,   RATE_ONE);
    write_register(ADDR_BIN,    STREAM_BIN);
    write_register(ADDR_PRE_LO, MARK_WORD[31:0]);
    write_register(ADDR_PRE_HI, MARK_WORD[63:32]);

    climb_start = -1;
    c_edge      = -1;
    fork
      send_stream();
      begin
        wait (climb_start >= 0);
        free_edge = climb_start + run_last + 1;
        planned   = edge_time(free_edge - lead - FALL_SEEN) + phase;
        #(edge_time(climb_start + run_first) - $realtime);
        fork
          begin
            ack_watch = 1'b1;
            access(1'b1, ADDR_TABLE_CMD, {25'd0, PRELOAD_BIN}, word, preload_done);
          end
          control_reset(planned);
        join
      end
    join

    // The request passes the cfg_clk port and two clk flops well before C
    if (c_time - raise_time < 8 * CFG_HALF_PS)
      fail($sformatf("preload raised at %t, too close to C at %t", raise_time, c_time));
    if (preload_done)
      fail("the preload completed although the control reset came first");

    // Outcome seen by the host
    repeat (4)
      @(negedge cfg_clk);
    ack_watch = 1'b0;
    fall_edge = c_edge + FALL_SEEN;
    expected  = free_edge <= fall_edge ? MARK_WORD : DEFAULT_WORD;

    read_register(ADDR_STATUS, word);
    if (word !== STATUS_WORD)
      fail($sformatf("lead %0d phase %.1f ps: STATUS reads %h after the control reset, expected %h",
                     lead, phase, word, STATUS_WORD));
    read_table(PRELOAD_BIN, table_word);

    trials++;
    written   += table_word === MARK_WORD;
    abandoned += table_word === DEFAULT_WORD;
    at_fall   += table_word === MARK_WORD && free_edge == fall_edge;
    $display("TRIAL lead %2d phase %6.1f ps: C at %t after edge %0d, port first free at C + %0d, fall seen at C + %0d, bin %0d reads %h (%s)",
             lead, phase, c_time, c_edge, free_edge - c_edge, FALL_SEEN, PRELOAD_BIN, table_word,
             word_name(table_word));
    if (free_edge - c_edge != FALL_SEEN + lead)
      fail($sformatf("lead %0d phase %.1f ps: port first free at C + %0d, planned C + %0d",
                     lead, phase, free_edge - c_edge, FALL_SEEN + lead));
    if (table_word !== expected)
      fail($sformatf("lead %0d phase %.1f ps: bin %0d reads %h (%s), expected %s, with the write port first free at C + %0d",
                     lead, phase, PRELOAD_BIN, table_word, word_name(table_word), word_name(expected),
                     free_edge - c_edge));

    // Repeating the preload after the reset settles the bin
    write_register(ADDR_TABLE_CMD, {25'd0, PRELOAD_BIN});
    read_table(PRELOAD_BIN, table_word);
    if (table_word !== MARK_WORD)
      fail($sformatf("lead %0d phase %.1f ps: bin %0d reads %h after the repeated preload, expected %h",
                     lead, phase, PRELOAD_BIN, table_word, MARK_WORD));
  endtask

  task automatic run_sweep();
    realtime phase;

    plan_stream();
    for (int lead = LEAD_FIRST; lead <= LEAD_LAST; lead++)
      for (int step = 0; step < PHASES; step++) begin
        // Half a picosecond off the grid keeps C off every clk edge
        phase = 0.5 + ((period_ps - 1) * step) / (PHASES - 1);
        fall_trial(lead, phase);
      end

    if (trials != (LEAD_LAST - LEAD_FIRST + 1) * PHASES || written + abandoned != trials)
      fail($sformatf("%0d trials, %0d written and %0d abandoned", trials, written, abandoned));
    if (at_fall != PHASES)
      fail($sformatf("%0d preloads written at C + %0d, expected %0d", at_fall, FALL_SEEN, PHASES));
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sweep";
    start_clocks();

    fork
      begin
        #(WATCHDOG_PS);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "sweep": run_sweep();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
