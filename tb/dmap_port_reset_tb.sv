// ==========================================================================
// dmap_port_reset_tb.sv   Main reset against control port accesses
// ==========================================================================

`timescale 1ps/100fs

module dmap_port_reset_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_PRINTED   = 40;
  localparam realtime WATCHDOG_PS   = 50_000_000_000;
  localparam realtime HANG_PS       = 20_000_000;

  localparam realtime CLK_PERIOD_PS = 941;
  localparam realtime CLK_FIRST_PS  = 470;
  localparam realtime CFG_HALF_PS   = 2000;
  localparam realtime CFG_PERIOD_PS = 4000;

  // cfg_clk edges lie on half picoseconds and clk edges on whole ones, and
  // every planned fall of rst_n lies 0.3 ps off the cfg_clk grid and 0.2 ps
  // off the clk grid.
  localparam realtime CFG_PHASE_PS  = 1733.5;
  localparam realtime OFF_GRID_PS   = 0.3;

  // Both clocks return to the same phase every 941 x 4000 ps. A split
  // trial starts at a fixed point of that cycle, so that it repeats the
  // history of the probes that it takes its values from.
  localparam realtime SLOT_PS       = 3_764_000;

  localparam int      START_CYCLES  = 6;
  localparam realtime MAIN_RESET_PS = 16_000;
  localparam int      INIT_CYCLES   = 128;
  localparam int      IDLE_CYCLES   = 4;
  localparam int      DROP_LIMIT    = 3;
  localparam int      EARLY_EDGES   = 1;

  // Preload run
  localparam logic [6:0]  CUT_BIN        = 7'd106;
  localparam logic [63:0] CUT_WORD       = 64'h0001FFFF_FFFF0001;
  localparam logic [63:0] DEFAULT_WORD   = {4{16'h1000}};
  localparam int          SWEEP_TRIALS   = 96;
  localparam int          LATE_TRIALS    = 8;
  localparam int          RAISED_TRIALS  = 4;
  localparam realtime     CUT_DELAY_PS   = 5000;
  localparam realtime     SWEEP_FIRST_PS = 4000;
  localparam realtime     SWEEP_LAST_PS  = 16000;

  // Split run. A fall that close to an edge counts as inside its capture
  // window, so the flops that sample the reset there are split.
  localparam realtime CAPTURE_PS    = 10;

  // A trial that starts k cfg_clk cycles into its slot meets clk 236 k ps
  // (modulo 941) later. These starts give eight phases 117 to 119 ps apart
  // (0, 117, 236, 353, 472, 589, 708 and 825 ps).
  localparam int      PHASES        = 8;
  localparam int      PHASE_CYCLES [PHASES] = '{0, 156, 1, 157, 2, 158, 3, 159};
  localparam realtime SWEEP_STEP_PS = 100;
  localparam realtime SWEEP_FROM_PS = -1950;
  localparam int      SWEEP_POINTS  = 80;

  // Register map
  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CTRL      = 8'h01;
  localparam logic [7:0]  ADDR_PRIOR13   = 8'h03;
  localparam logic [7:0]  ADDR_PRIOR57   = 8'h04;
  localparam logic [7:0]  ADDR_PRE_LO    = 8'h05;
  localparam logic [7:0]  ADDR_PRE_HI    = 8'h06;
  localparam logic [7:0]  ADDR_TABLE_CMD = 8'h07;
  localparam logic [7:0]  ADDR_RB_LO     = 8'h08;
  localparam logic [7:0]  ADDR_RB_HI     = 8'h09;
  localparam logic [7:0]  ADDR_STATUS    = 8'h0A;

  localparam logic [31:0] BLOCK_ID       = 32'h444D4150;
  localparam logic [31:0] RESET_STATUS   = 32'h00000202;

  // ========================================================================
  // Ports and design
  // ========================================================================

  logic           clk         = 1'b0;
  logic           cfg_clk     = 1'b0;
  logic           rst_n       = 1'b0;
  logic           cfg_rst_n   = 1'b0;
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
  string  trial_name = "start";
  int     errors     = 0;
  int     trials     = 0;
  int     failed     = 0;
  int     hangs      = 0;
  int     early      = 0;
  int     again      = 0;
  int     accesses   = 0;
  int     trial_errors;

  task automatic finish_run();
    $display("SUMMARY test=%s trials=%0d failed=%0d hangs=%0d early=%0d again=%0d accesses=%0d errors=%0d simulated=%.1f us",
             test_name, trials, failed, hangs, early, again, accesses, errors, $realtime / 1.0e6);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("dmap_port_reset_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Every error is counted, and only the first MAX_PRINTED are printed, so
  // that a run with many failing trials still reaches its summary.
  task automatic fail(input string message);
    errors++;
    trial_errors++;
    if (errors <= MAX_PRINTED)
      $display("ERROR %t: %s: %s: %s", $realtime, test_name, trial_name, message);
    if (errors == MAX_PRINTED)
      $display("NOTE further errors are counted only");
  endtask

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic string word_text(input logic [63:0] word);
    return $sformatf("%h_%h", word[63:32], word[31:0]);
  endfunction

  // ========================================================================
  // Clocks
  // ========================================================================

  initial begin
    #(CLK_FIRST_PS);
    forever begin
      clk = 1'b1;
      #(CLK_FIRST_PS);
      clk = 1'b0;
      #(CLK_PERIOD_PS - CLK_FIRST_PS);
    end
  end

  initial begin
    #(CFG_PHASE_PS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_HALF_PS);
      cfg_clk = 1'b0;
      #(CFG_HALF_PS);
    end
  end

  // First rising edge of cfg_clk after a time
  function automatic realtime cfg_edge_after(input realtime moment);
    realtime count;

    count = $ceil((moment - CFG_PHASE_PS) / CFG_PERIOD_PS);
    if (CFG_PHASE_PS + count * CFG_PERIOD_PS <= moment)
      count += 1;
    return CFG_PHASE_PS + count * CFG_PERIOD_PS;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // ========================================================================
  // Port monitor
  // ========================================================================

  // cfg_ack and cfg_rdata come from cfg_clk flops, so they are sampled a
  // quarter period after each rising edge, clear of the 1 ps forces of the
  // split run. A rise is dated to the edge before the sample.
  int          ack_rises     = 0;
  realtime     ack_rise_time = 0;
  logic        ack_sampled   = 1'b0;
  bit          word_check    = 1'b0;
  logic [31:0] word_expected = '0;
  string       word_access   = "";
  bit          known_check   = 1'b0;
  realtime     ack_forced_at = -1;

  task automatic check_known(input string moment);
    if (known_check && $isunknown(cfg_rdata))
      fail($sformatf("cfg_rdata is unknown (%h) at the cfg_clk %s", cfg_rdata, moment));
  endtask

  always @(posedge cfg_clk) begin : monitor
    realtime edge_time;
    bit      low_at_edge;

    edge_time = $realtime;
    low_at_edge = (rst_n === 1'b0);
    check_known("rising edge");
    #(CFG_HALF_PS / 2);
    if (cfg_ack === 1'b1 && ack_sampled !== 1'b1) begin
      ack_rises++;
      ack_rise_time = edge_time;
      if (low_at_edge && ack_forced_at != edge_time)
        fail($sformatf("cfg_ack rose at %t while rst_n is low", edge_time));
    end
    ack_sampled = cfg_ack;
    if (word_check && cfg_ack === 1'b1 && cfg_rdata !== word_expected)
      fail($sformatf("cfg_rdata %h while cfg_ack is high for the %s, expected %h",
                     cfg_rdata, word_access, word_expected));
  end

  always @(negedge cfg_clk)
    check_known("falling edge");

  // ========================================================================
  // Control host
  // ========================================================================

  realtime raise_time;
  realtime drop_time;

  task automatic raise_request(input bit          write,
                               input logic [7:0]  address,
                               input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_write  = write;
    cfg_addr   = address;
    cfg_wdata  = data;
    cfg_req    = 1'b1;
    raise_time = $realtime;
  endtask

  task automatic wait_ack_high(input realtime since, output bit seen);
    seen = 1'b0;
    while ($realtime - since < HANG_PS) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        seen = 1'b1;
        return;
      end
    end
  endtask

  // Drops the request at the falling edge at which cfg_ack was seen high
  task automatic end_request(input string access_name, output bit fell);
    int cycles;

    cfg_req   = 1'b0;
    drop_time = $realtime;
    fell      = 1'b0;
    cycles    = 0;
    while ($realtime - drop_time < HANG_PS) begin
      @(negedge cfg_clk);
      cycles++;
      if (cfg_ack === 1'b0) begin
        fell = 1'b1;
        break;
      end
    end
    if (!fell)
      fail($sformatf("cfg_ack still high 20 us after cfg_req fell for the %s", access_name));
    else if (cycles > DROP_LIMIT)
      fail($sformatf("cfg_ack fell %0d cycles after cfg_req for the %s", cycles, access_name));
  endtask

  task automatic access(input  bit          write,
                        input  logic [7:0]  address,
                        input  logic [31:0] data,
                        output logic [31:0] word,
                        output bit          done);
    string access_name;
    bit    seen;

    access_name = $sformatf("%s of 0x%02h", write ? "write" : "read", address);
    word        = 'x;
    raise_request(write, address, data);
    wait_ack_high(raise_time, seen);
    if (!seen) begin
      fail($sformatf("no cfg_ack within 20 us for the %s", access_name));
      cfg_req = 1'b0;
      done    = 1'b0;
      return;
    end
    word = cfg_rdata;
    end_request(access_name, done);
    accesses++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] word;
    bit          done;

    access(1'b1, address, data, word, done);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] word);
    bit done;

    access(1'b0, address, 32'h0, word, done);
  endtask

  task automatic read_table(input logic [6:0] bin, output logic [63:0] word);
    write_register(ADDR_TABLE_CMD, {23'd0, 1'b1, 1'b0, bin});
    read_register(ADDR_RB_LO, word[31:0]);
    read_register(ADDR_RB_HI, word[63:32]);
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  realtime fall_time;
  realtime rise_time;

  // Both resets from a falling edge of cfg_clk for START_CYCLES cycles
  task automatic start_run();
    @(negedge cfg_clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req   = 1'b0;
    repeat (START_CYCLES)
      @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  task automatic main_reset_at(input realtime moment);
    wait_until(moment);
    rst_n     = 1'b0;
    fall_time = $realtime;
    #(MAIN_RESET_PS);
    rst_n     = 1'b1;
    rise_time = $realtime;
  endtask

  function automatic realtime init_end();
    return rise_time + INIT_CYCLES * CLK_PERIOD_PS;
  endfunction

  // cfg_ack of an access cut by the main reset rises either at the first
  // rising edge of cfg_clk after the fall, where a split gives ack_out its
  // new value and so stands for a fall inside that edge's capture window,
  // or after initialization, for an access performed again.
  task automatic judge_ack(input string access_name, output string outcome, output bit is_early);
    realtime last_early;
    int      edges;

    last_early = cfg_edge_after(fall_time) + (EARLY_EDGES - 1) * CFG_PERIOD_PS;
    edges      = int'($ceil((ack_rise_time - fall_time) / CFG_PERIOD_PS));
    is_early   = 1'b0;
    if (ack_rise_time <= last_early) begin
      early++;
      is_early = 1'b1;
      if (ack_rise_time < fall_time)
        outcome = $sformatf("early, cfg_ack %.3f ns before the fall", (fall_time - ack_rise_time) / 1000.0);
      else
        outcome = $sformatf("early, cfg_ack at fall + %0d edges", edges);
    end else if (ack_rise_time > init_end()) begin
      again++;
      outcome = $sformatf("again, cfg_ack %.3f ns after initialization", (ack_rise_time - init_end()) / 1000.0);
    end else begin
      fail($sformatf("cfg_ack rose at %t for the %s, %0d edges after the fall of rst_n at %t and before initialization ended at %t",
                     ack_rise_time, access_name, edges, fall_time, init_end()));
      outcome = $sformatf("bad, cfg_ack at fall + %0d edges", edges);
    end
  endtask

  // ========================================================================
  // Preload cut by a main reset
  // ========================================================================

  // Both resets, then PRE_LO and PRE_HI, then a few idle cycles
  task automatic start_preload_trial(input logic [63:0] word);
    trials++;
    trial_errors = 0;
    start_run();
    write_register(ADDR_PRE_LO, word[31:0]);
    write_register(ADDR_PRE_HI, word[63:32]);
    repeat (IDLE_CYCLES)
      @(negedge cfg_clk);
  endtask

  // late = 0: rst_n falls `delay` after the edge R that registers the
  // preload. late = 1: it falls `delay` after the clk side's acknowledge
  // reached the first flop of the port's synchronizer, which means the
  // preload had been performed.
  task automatic preload_trial(input logic [6:0]  bin,
                               input logic [63:0] word,
                               input bit          late,
                               input realtime     delay,
                               input bit          need_again);
    logic [2:0]  state_before;
    logic [63:0] cut_word;
    logic [63:0] table_word;
    realtime     register_time;
    bit          seen;
    bit          done;
    bit          is_early;
    realtime     preload_ack;
    string       outcome;

    start_preload_trial(word);

    raise_request(1'b1, ADDR_TABLE_CMD, {25'd0, bin});
    @(posedge cfg_clk);
    register_time = $realtime;
    state_before  = dut.u_ctrl.port_state;
    #0.1;
    if (dut.u_ctrl.port_state === state_before)
      fail("the preload was not registered at the first cfg_clk edge after cfg_req rose");

    fork
      begin
        if (late) begin
          fork : acknowledge_wait
            wait (dut.u_ctrl.u_ack_sync.stage1 === 1'b1);
            #(HANG_PS);
          join_any
          disable acknowledge_wait;
          if (dut.u_ctrl.u_ack_sync.stage1 !== 1'b1)
            fail("the clk side's acknowledge of the preload never reached the port");
          if (cfg_ack !== 1'b0)
            fail("cfg_ack already high when the acknowledge reached the port");
          main_reset_at($realtime + delay);
        end else begin
          main_reset_at(register_time + delay);
        end
      end
      begin
        wait_ack_high(raise_time, seen);
        if (seen) begin
          preload_ack = ack_rise_time;
          end_request("preload cut by the main reset", done);
        end
      end
    join

    outcome = "hang";
    if (!seen) begin
      fail("no cfg_ack within 20 us for the preload cut by the main reset");
      cfg_req = 1'b0;
      hangs++;
    end else begin
      accesses++;
      if (preload_ack < fall_time)
        fail($sformatf("cfg_ack rose at %t, before the fall of rst_n at %t", preload_ack, fall_time));
      judge_ack("preload cut by the main reset", outcome, is_early);
      if (need_again && is_early)
        fail($sformatf("cfg_ack rose at %t, before initialization ended at %t", preload_ack, init_end()));
    end

    read_table(bin, cut_word);
    if (cut_word !== DEFAULT_WORD)
      fail($sformatf("bin %0d reads %s after the cut preload, expected the default word %s",
                     bin, word_text(cut_word), word_text(DEFAULT_WORD)));

    if (need_again) begin
      write_register(ADDR_PRE_LO, word[31:0]);
      write_register(ADDR_PRE_HI, word[63:32]);
      write_register(ADDR_TABLE_CMD, {25'd0, bin});
      read_table(bin, table_word);
      if (table_word !== word)
        fail($sformatf("bin %0d reads %s after the repeated preload, expected %s",
                       bin, word_text(table_word), word_text(word)));
    end

    if (trial_errors != 0)
      failed++;
    $display("TRIAL %s bin %3d word %s: rst_n fell %9.2f ps after %s, %s, bin reads %s",
             padded(trial_name, 10), bin, word_text(word), fall_time - register_time,
             late ? "R, acknowledge in flight" : "R", outcome, word_text(cut_word));
  endtask

  // A preload raised while the port sees the reset is registered only
  // after the reset, so it is performed and writes PRE_LO and PRE_HI as
  // the reset left them. The request is raised three cfg_clk periods after
  // the fall, when the port's synchronizer shows the reset.
  localparam logic [63:0] RESET_PRE_WORD = 64'd0;

  task automatic raised_trial(input logic [6:0] bin, input logic [63:0] word);
    logic [63:0] table_word;
    bit          seen;
    bit          done;

    start_preload_trial(word);

    fork
      main_reset_at($realtime + OFF_GRID_PS);
      begin
        #(OFF_GRID_PS + 3 * CFG_PERIOD_PS);
        raise_request(1'b1, ADDR_TABLE_CMD, {25'd0, bin});
        if (rst_n !== 1'b0)
          fail("the preload was raised after the main reset had ended");
        wait_ack_high(raise_time, seen);
        if (seen) begin
          if (ack_rise_time <= init_end())
            fail($sformatf("cfg_ack rose at %t for the preload raised in the reset, before initialization ended at %t",
                           ack_rise_time, init_end()));
          end_request("preload raised in the main reset", done);
          accesses++;
        end else begin
          fail("no cfg_ack within 20 us for the preload raised in the main reset");
          cfg_req = 1'b0;
          hangs++;
        end
      end
    join

    read_table(bin, table_word);
    if (table_word !== RESET_PRE_WORD)
      fail($sformatf("bin %0d reads %s after the preload raised in the reset, expected %s from the reset values of PRE_LO and PRE_HI",
                     bin, word_text(table_word), word_text(RESET_PRE_WORD)));
    if (trial_errors != 0)
      failed++;
    $display("TRIAL %s bin %3d word %s: preload raised 12 ns after the fall of rst_n, bin reads %s",
             padded(trial_name, 10), bin, word_text(word), word_text(table_word));
  endtask

  task automatic run_preload();
    logic [63:0] word;
    logic [6:0]  bin;
    realtime     delay;

    trial_name = "directed";
    preload_trial(CUT_BIN, CUT_WORD, 1'b0, CUT_DELAY_PS + OFF_GRID_PS, 1'b1);

    for (int index = 0; index < SWEEP_TRIALS; index++) begin
      trial_name = $sformatf("sweep %0d", index);
      bin   = $urandom_range(127);
      word  = {$urandom, $urandom};
      delay = SWEEP_FIRST_PS + $urandom_range(int'(SWEEP_LAST_PS - SWEEP_FIRST_PS)) + OFF_GRID_PS;
      preload_trial(bin, word, 1'b0, delay, 1'b0);
    end

    // The acknowledge reaches the port's first flop at edge a, and cfg_ack
    // rises at a + 3 after the second flop and the capture. The fall is
    // placed in cycle k after a, before cfg_ack.
    for (int cycle = 0; cycle < 3; cycle++)
      for (int index = 0; index < LATE_TRIALS; index++) begin
        trial_name = $sformatf("late %0d.%0d", cycle, index);
        bin   = $urandom_range(127);
        word  = {$urandom, $urandom};
        delay = cycle * CFG_PERIOD_PS + 100 + $urandom_range(int'(CFG_PERIOD_PS) - 200) + OFF_GRID_PS;
        preload_trial(bin, word, 1'b1, delay, 1'b0);
      end

    for (int index = 0; index < RAISED_TRIALS; index++) begin
      trial_name = $sformatf("raised %0d", index);
      raised_trial($urandom_range(127), {$urandom, $urandom});
    end
  endtask

  // ========================================================================
  // Split flops
  // ========================================================================

  // The flops that may sample the asynchronously asserted main reset on
  // the cfg_clk side. The mended RTL adds the first stage of its main
  // reset synchronizer, which does not exist in the unmended RTL.
`ifdef DMAP_MAIN_SYNC
  localparam int UNITS = 7;
`else
  localparam int UNITS = 6;
`endif

  string       unit_name   [7] = '{"port_state", "request", "ack_out", "u_ack_sync.stage1",
                                   "u_ack_sync.stage2", "read_data", "u_main_sync.stage1"};
  logic [31:0] force_value [7];

  function automatic logic [31:0] unit_value(input int unit);
    case (unit)
      0:       return {29'd0, dut.u_ctrl.port_state};
      1:       return {31'd0, dut.u_ctrl.request};
      2:       return {31'd0, dut.u_ctrl.ack_out};
      3:       return {31'd0, dut.u_ctrl.u_ack_sync.stage1};
      4:       return {31'd0, dut.u_ctrl.u_ack_sync.stage2};
      5:       return dut.u_ctrl.read_data;
`ifdef DMAP_MAIN_SYNC
      6:       return {31'd0, dut.u_ctrl.u_main_sync.stage1};
`endif
      default: return 'x;
    endcase
  endfunction

  // Static, because a force may not refer to an automatic variable
  task force_unit(input int unit);
    case (unit)
      0: force dut.u_ctrl.port_state         = force_value[0][2:0];
      1: force dut.u_ctrl.request            = force_value[1][0];
      2: force dut.u_ctrl.ack_out            = force_value[2][0];
      3: force dut.u_ctrl.u_ack_sync.stage1  = force_value[3][0];
      4: force dut.u_ctrl.u_ack_sync.stage2  = force_value[4][0];
      5: force dut.u_ctrl.read_data          = force_value[5];
`ifdef DMAP_MAIN_SYNC
      6: force dut.u_ctrl.u_main_sync.stage1 = force_value[6][0];
`endif
    endcase
  endtask

  task release_unit(input int unit);
    case (unit)
      0: release dut.u_ctrl.port_state;
      1: release dut.u_ctrl.request;
      2: release dut.u_ctrl.ack_out;
      3: release dut.u_ctrl.u_ack_sync.stage1;
      4: release dut.u_ctrl.u_ack_sync.stage2;
      5: release dut.u_ctrl.read_data;
`ifdef DMAP_MAIN_SYNC
      6: release dut.u_ctrl.u_main_sync.stage1;
`endif
    endcase
  endtask

  // ========================================================================
  // Main reset on a port edge
  // ========================================================================

  // Edge 1 is the first rising edge of cfg_clk at which the synchronized
  // acknowledge of the read is high, and edge 2 the one after it.
  logic [31:0] seen_value [7];
  realtime     sync_offset;

  // Each split unit whose bit is set in split_mask is forced for 1 ps just
  // after the edge, to its old value where old_mask has the bit and to its
  // new value otherwise.
  task automatic id_trial(input  int          phase,
                          input  int          edge_number,
                          input  realtime     offset,
                          input  int          split_mask,
                          input  int          old_mask,
                          input  logic [31:0] old_value [7],
                          input  logic [31:0] new_value [7],
                          output string       outcome);
    realtime     start_time;
    realtime     sync_time;
    realtime     edge_time;
    bit          is_early;
    logic [31:0] word;
    bit          seen;
    bit          done;

    trials++;
    trial_errors = 0;
    outcome      = "";

    start_time = $ceil($realtime / SLOT_PS) * SLOT_PS + PHASE_CYCLES[phase] * CFG_PERIOD_PS;
    wait_until(start_time);
    start_run();
    read_register(ADDR_STATUS, word);
    if (word !== RESET_STATUS)
      fail($sformatf("STATUS reads %h after both resets, expected %h", word, RESET_STATUS));
    repeat (IDLE_CYCLES)
      @(negedge cfg_clk);

    word_expected = BLOCK_ID;
    word_access   = "read of ID";
    word_check    = 1'b1;
    ack_rises     = 0;
    raise_request(1'b0, ADDR_ID, 32'h0);

    fork : sync_wait
      @(posedge dut.u_ctrl.u_ack_sync.stage2);
      #(HANG_PS);
    join_any
    disable sync_wait;
    if (dut.u_ctrl.u_ack_sync.stage2 !== 1'b1) begin
      fail("the synchronized acknowledge of the read of ID never rose");
      cfg_req    = 1'b0;
      word_check = 1'b0;
      failed++;
      outcome    = "no acknowledge";
      return;
    end
    sync_time = $realtime;
    if (sync_offset < 0)
      sync_offset = sync_time - start_time;
    else if (sync_time - start_time != sync_offset)
      fail($sformatf("the synchronized acknowledge rose %.1f ps after the start, %.1f ps in the probes",
                     sync_time - start_time, sync_offset));
    edge_time = sync_time + edge_number * CFG_PERIOD_PS;

    fork
      main_reset_at(edge_time + offset);
      begin
        wait_until(edge_time + 0.1);
        for (int unit = 0; unit < UNITS; unit++) begin
          seen_value[unit] = unit_value(unit);
          if (split_mask[unit]) begin
            if (seen_value[unit] !== new_value[unit])
              fail($sformatf("%s is %h after the edge, %h in the probe", unit_name[unit],
                             seen_value[unit], new_value[unit]));
            force_value[unit] = old_mask[unit] ? old_value[unit] : new_value[unit];
            if (unit == 2 && force_value[unit][0] === 1'b1)
              ack_forced_at = edge_time;
            force_unit(unit);
          end
        end
        #1;
        for (int unit = 0; unit < UNITS; unit++)
          if (split_mask[unit])
            release_unit(unit);
      end
      begin
        wait_ack_high(edge_time, seen);
        if (seen)
          end_request("read of ID", done);
      end
    join

    if (!seen) begin
      fail($sformatf("no cfg_ack within 20 us for the read of ID, rst_n fell at %t (hang)", fall_time));
      cfg_req    = 1'b0;
      word_check = 1'b0;
      hangs++;
      failed++;
      outcome    = "hang";
      return;
    end

    judge_ack("read of ID", outcome, is_early);
    accesses++;
    if (ack_rises != 1)
      fail($sformatf("cfg_ack rose %0d times for the read of ID", ack_rises));

    read_register(ADDR_ID, word);
    if (word !== BLOCK_ID)
      fail($sformatf("the following read of ID returns %h", word));
    if (ack_rises != 2)
      fail($sformatf("cfg_ack rose %0d times for two reads of ID", ack_rises));
    word_check = 1'b0;
    if (trial_errors != 0) begin
      failed++;
      outcome = {outcome, ", failed"};
    end
  endtask

  function automatic string split_text(input int split_mask, input int old_mask);
    string text;

    text = "";
    for (int unit = 0; unit < UNITS; unit++)
      if (split_mask[unit])
        text = {text, text == "" ? "" : " ", unit_name[unit], old_mask[unit] ? "=old" : "=new"};
    return text == "" ? "none" : text;
  endfunction

  task automatic run_split();
    logic [31:0] old_value [7];
    logic [31:0] new_value [7];
    string       outcome;
    string       first_outcome;
    int          split_mask;
    int          candidates;
    int          other_results;

    for (int unit = 0; unit < 7; unit++) begin
      old_value[unit] = 'x;
      new_value[unit] = 'x;
    end

    for (int phase = 0; phase < PHASES; phase++) begin
      sync_offset = -1;
      for (int edge_number = 1; edge_number <= 2; edge_number++) begin
        trial_name = $sformatf("phase %0d edge %0d probe old", phase, edge_number);
        id_trial(phase, edge_number, CAPTURE_PS + OFF_GRID_PS, 0, 0, old_value, new_value, outcome);
        old_value = seen_value;
        $display("TRIAL %s fall at edge + %5.2f ps: %s", padded(trial_name, 28), CAPTURE_PS + OFF_GRID_PS, outcome);

        trial_name = $sformatf("phase %0d edge %0d probe new", phase, edge_number);
        id_trial(phase, edge_number, -CAPTURE_PS - OFF_GRID_PS, 0, 0, old_value, new_value, outcome);
        new_value = seen_value;
        $display("TRIAL %s fall at edge - %5.2f ps: %s", padded(trial_name, 28), CAPTURE_PS + OFF_GRID_PS, outcome);

        split_mask = 0;
        candidates = 0;
        for (int unit = 0; unit < UNITS; unit++) begin
          $display("NOTE phase %0d edge %0d: %s old %h new %h%s", phase, edge_number, padded(unit_name[unit], 18),
                   old_value[unit], new_value[unit], old_value[unit] !== new_value[unit] ? "  split" : "");
          if (old_value[unit] !== new_value[unit]) begin
            split_mask[unit] = 1'b1;
            candidates++;
          end
        end

        other_results = 0;
        for (int draw = 0; draw < (1 << UNITS); draw++) begin
          if ((draw & ~split_mask) != 0)
            continue;
          trial_name = $sformatf("phase %0d edge %0d split %0d", phase, edge_number, draw);
          id_trial(phase, edge_number, -CAPTURE_PS - OFF_GRID_PS, split_mask, draw, old_value, new_value, outcome);
          $display("TRIAL %s %s: %s", padded(trial_name, 28), split_text(split_mask, draw), outcome);
          if (draw == 0)
            first_outcome = outcome;
          else if (outcome != first_outcome)
            other_results++;
        end
        $display("NOTE phase %0d edge %0d: %0d flops split, %0d draws, %0d with another outcome than the all-new draw",
                 phase, edge_number, candidates, 1 << candidates, other_results);
      end
    end

    sync_offset = -1;
    for (int point = 0; point < SWEEP_POINTS; point++) begin
      trial_name = $sformatf("sweep %0d", point);
      id_trial(0, 1, SWEEP_FROM_PS + point * SWEEP_STEP_PS + OFF_GRID_PS, 0, 0, old_value, new_value, outcome);
      $display("TRIAL %s fall at edge 1 %8.2f ps: %s", padded(trial_name, 28),
               SWEEP_FROM_PS + point * SWEEP_STEP_PS + OFF_GRID_PS, outcome);
    end
  endtask

  // ========================================================================
  // First access a write
  // ========================================================================

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data);
    word_expected = 32'd0;
    word_access   = $sformatf("write of 0x%02h", address);
    word_check    = 1'b1;
    write_register(address, data);
    word_check    = 1'b0;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] word;

    word_expected = expected;
    word_access   = $sformatf("read of 0x%02h", address);
    word_check    = 1'b1;
    read_register(address, word);
    word_check    = 1'b0;
    if (word !== expected)
      fail($sformatf("read of 0x%02h returns %h, expected %h", address, word, expected));
  endtask

  // Both resets are low from time zero with every input driven
  task automatic run_write_first();
    trials++;
    trial_name = "power-up";
    repeat (START_CYCLES)
      @(negedge cfg_clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    known_check = 1'b1;
    check_known("rising edge");

    expect_write(ADDR_PRE_LO,  32'h1234_5678);
    expect_write(ADDR_PRE_HI,  32'h9ABC_DEF0);
    expect_write(ADDR_PRIOR13, 32'h0155_02AA);
    expect_read (ADDR_PRE_LO,  32'h1234_5678);
    expect_write(ADDR_PRIOR57, 32'h0033_0044);
    expect_read (ADDR_PRIOR13, 32'h0155_02AA);
    expect_read (ADDR_PRE_HI,  32'h9ABC_DEF0);
    expect_write(ADDR_CTRL,    32'h0000_0030);
    expect_read (ADDR_ID,      BLOCK_ID);
    repeat (4)
      @(negedge cfg_clk);
    known_check = 1'b0;
    if (errors != 0)
      failed++;
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    int unsigned seed;

    $timeformat(-9, 4, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "preload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    fork
      begin
        #(WATCHDOG_PS);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "preload":     run_preload();
      "split":       run_split();
      "write_first": run_write_first();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
