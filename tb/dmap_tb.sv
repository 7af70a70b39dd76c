// ==========================================================================
// dmap_tb.sv   Self-checking top-level testbench of DMAP
// ==========================================================================

`timescale 1ps/100fs

module dmap_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_CYCLES      = 1 << 17;
  localparam int      MAX_OPERATIONS  = 4096;
  localparam int      MAX_ERRORS      = 20;
  localparam int      CFG_PERIOD_PS   = 4000;
  localparam int      RESET_MIN_PS    = 16000;
  localparam int      INIT_CYCLES     = 128;
  localparam int      ACCESS_LIMIT    = 400;
  localparam int      REGISTER_LIMIT  = 10;
  localparam int      RELEASE_LIMIT   = 3;

  // cfg_clk edges lie on half picoseconds, so they never coincide with a clk
  // edge or with a stimulus change, which all lie on whole picoseconds.
  localparam realtime CFG_PHASE_PS    = 1733.5;

  // ========================================================================
  // Register map
  // ========================================================================

  localparam logic [7:0]  ADDR_ID        = 8'h00;
  localparam logic [7:0]  ADDR_CTRL      = 8'h01;
  localparam logic [7:0]  ADDR_BIN       = 8'h02;
  localparam logic [7:0]  ADDR_PRIOR13   = 8'h03;
  localparam logic [7:0]  ADDR_PRIOR57   = 8'h04;
  localparam logic [7:0]  ADDR_PRE_LO    = 8'h05;
  localparam logic [7:0]  ADDR_PRE_HI    = 8'h06;
  localparam logic [7:0]  ADDR_TABLE_CMD = 8'h07;
  localparam logic [7:0]  ADDR_RB_LO     = 8'h08;
  localparam logic [7:0]  ADDR_RB_HI     = 8'h09;
  localparam logic [7:0]  ADDR_STATUS    = 8'h0A;

  localparam logic [31:0] RESET_ID       = 32'h444D4150;
  localparam logic [31:0] RESET_CTRL     = 32'h00000070;
  localparam logic [31:0] RESET_BIN      = 32'h00100068;
  localparam logic [31:0] RESET_STATUS   = 32'h00000202;
  localparam logic [31:0] DEFAULT_SCALES = 32'h10001000;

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
  real      period_ns;
  longint   clk_period_ps;
  longint   clk_high_ps;
  longint   clk_low_ps;
  int       seed              = 1;
  bit       traffic_on        = 1'b0;

  int       errors            = 0;
  longint   edge_index        = -1;
  longint   edge_time         = 0;
  longint   latency           = -1;
  longint   output_count      = 0;
  longint   first_output_time = 0;
  longint   last_output_time  = 0;
  longint   compared_count    = 0;
  longint   access_count      = 0;
  int       slowest_access    = 0;

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s cycles=%0d outputs=%0d compared=%0d accesses=%0d latency=%0d",
             test_name, edge_index + 1, output_count, compared_count, access_count, latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_tb: %0d errors", errors);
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

  task automatic start_clocks();
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;
    clk_low_ps    = clk_period_ps - clk_high_ps;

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
  // Reset tracking
  // ========================================================================

  int       main_low_edges      = 0;
  int       main_high_edges     = 0;
  int       cfg_low_edges       = 0;
  bit       main_armed          = 1'b0;
  bit       cfg_armed           = 1'b0;
  bit       main_low_seen       = 1'b0;
  bit       control_low_at_edge = 1'b0;
  realtime  main_release        = 0;

  always @(negedge rst_n) main_low_seen = 1'b1;
  always @(posedge rst_n) main_release  = $realtime;

  always @(posedge cfg_clk) begin
    control_low_at_edge = (cfg_rst_n !== 1'b1);
    cfg_low_edges       = control_low_at_edge ? cfg_low_edges + 1 : 0;
    if (cfg_low_edges >= 2 && main_armed)
      cfg_armed = 1'b1;
  end

  // ========================================================================
  // Accepted pairs and latency
  // ========================================================================

  longint       in_flight[$];
  logic [143:0] held_data = '0;

  // Input side. A pair counts from the second edge after the first edge that
  // sees rst_n high, and every pair in flight is lost when rst_n falls.
  always @(posedge clk) begin
    edge_index++;
    edge_time = $time;

    if (rst_n !== 1'b1) begin
      main_low_seen = 1'b1;
      main_low_edges++;
      main_high_edges = 0;
      in_flight.delete();
      if (main_low_edges >= 2)
        main_armed = 1'b1;
    end else begin
      main_low_edges = 0;
      main_high_edges++;
    end

    if (main_armed && main_high_edges >= 3 && sym_valid === 1'b1)
      in_flight.push_back(edge_index);
  end

  // Output side, between edges
  always @(negedge clk) begin
    if (main_armed) begin
      if ($isunknown(llr_valid)) begin
        fail("llr_valid is unknown");
      end else if (llr_valid) begin
        if ($isunknown(llr_data))
          fail("llr_data is unknown while llr_valid is high");
        if (in_flight.size() == 0) begin
          fail($sformatf("llr_valid after edge %0d with no accepted pair in flight", edge_index));
        end else begin
          longint delay;
          delay = edge_index - in_flight.pop_front();
          if (latency < 0)
            latency = delay;
          else if (delay != latency)
            fail($sformatf("latency %0d after edge %0d, earlier %0d", delay, edge_index, latency));
        end
        if (output_count == 0)
          first_output_time = edge_time;
        last_output_time = edge_time;
        output_count++;
      end else if (llr_data !== held_data && !(llr_data === '0 && main_low_seen)) begin
        fail($sformatf("llr_data changed while llr_valid is low after edge %0d", edge_index));
      end

      if (latency >= 0 && in_flight.size() != 0 && edge_index - in_flight[0] > latency)
        fail($sformatf("no output for the pair sampled at edge %0d", in_flight.pop_front()));
    end
    held_data     = llr_data;
    main_low_seen = 1'b0;
  end

  // ========================================================================
  // Control port checks
  // ========================================================================

  bit           request_now   = 1'b0;
  bit           request_prev  = 1'b0;
  bit           read_now      = 1'b0;
  logic         ack_before    = 1'b0;
  logic [31:0]  rdata_at_rise = '0;

  always @(posedge cfg_clk) begin
    request_prev = request_now;
    request_now  = (cfg_req === 1'b1);
    read_now     = (cfg_write === 1'b0);
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_ack) begin
        if (read_now && $isunknown(cfg_rdata))
          fail("cfg_rdata is unknown while cfg_ack is high for a read");
        if (control_low_at_edge)
          fail("cfg_ack is high during the control reset");
        if (ack_before !== 1'b1) begin
          rdata_at_rise = cfg_rdata;
          if (!request_now)
            fail("cfg_ack rose without a request");
        end else begin
          if (cfg_rdata !== rdata_at_rise)
            fail("cfg_rdata changed while cfg_ack is high");
          if (!request_now && !request_prev)
            fail("cfg_ack still high two edges after cfg_req was sampled low");
        end
      end
    end
    ack_before = cfg_ack;
  end

  // The control side sees rst_n through a synchronizer that asserts at once,
  // so the read word must hold for the whole of a main reset. Only a control
  // reset within that time may clear it, and then only to zero. The reset
  // that arms the checks is left out, because it starts from an unknown state.
  bit           rdata_guard   = 1'b0;
  bit           rdata_cleared = 1'b0;
  logic [31:0]  rdata_held    = '0;

  // The control side's reset synchronizer holds the reset for up to three
  // cfg_clk edges after cfg_rst_n rises, so a release that recent counts.
  realtime      cfg_release_time = -1.0e9;

  always @(posedge cfg_rst_n) cfg_release_time = $realtime;

  always @(negedge rst_n) begin
    rdata_guard   = cfg_armed;
    rdata_cleared = (cfg_rst_n === 1'b0) || ($realtime - cfg_release_time < 12000.0);
    rdata_held    = cfg_rdata;
  end

  always @(negedge cfg_rst_n) begin
    if (rst_n === 1'b0)
      rdata_cleared = 1'b1;
  end

  always @(cfg_rdata) begin
    if (rdata_guard && rst_n === 1'b0 && !(rdata_cleared && cfg_rdata === 32'd0))
      fail($sformatf("cfg_rdata changed from 0x%08h to 0x%08h during the main reset",
                     rdata_held, cfg_rdata));
  end

  // The acknowledge must not rise before initialization after a main reset
  // has ended, which is INIT_CYCLES + 2 edges after the release at the least.
  always @(posedge cfg_ack) begin
    if (cfg_armed) begin
      if (rst_n !== 1'b1)
        fail("cfg_ack rose while rst_n is low");
      else if ($realtime < main_release + (INIT_CYCLES + 1) * clk_period_ps)
        fail("cfg_ack rose before initialization had ended");
    end
  end

  // ========================================================================
  // Control host
  // ========================================================================

  typedef enum int {ACCESS_DONE, ACCESS_ABANDONED, ACCESS_TIMEOUT} access_status_t;

  // Four-phase access, driven and sampled on the falling edge of cfg_clk.
  // The host belongs to the control domain, so it drops the request and
  // abandons the access when cfg_rst_n is asserted.
  task automatic cfg_access(input  logic           write,
                            input  logic [7:0]     address,
                            input  logic [31:0]    data,
                            output logic [31:0]    read_word,
                            output access_status_t status,
                            output int             cycles);
    int waited;

    status    = ACCESS_DONE;
    read_word = '0;
    cycles    = 0;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;

    // acknowledge
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_rst_n !== 1'b1) begin
        cfg_req = 1'b0;
        status  = ACCESS_ABANDONED;
        wait (cfg_rst_n === 1'b1);
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      if (waited >= ACCESS_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d cycles, address 0x%02h", ACCESS_LIMIT, address));
        cfg_req = 1'b0;
        status  = ACCESS_TIMEOUT;
        return;
      end
    end
    read_word = cfg_rdata;
    cycles    = waited;
    cfg_req   = 1'b0;
    access_count++;

    // release
    waited = 0;
    forever begin
      @(negedge cfg_clk);
      waited++;
      if (cfg_rst_n !== 1'b1) begin
        wait (cfg_rst_n === 1'b1);
        return;
      end
      if (cfg_ack === 1'b0)
        return;
      if (waited > RELEASE_LIMIT) begin
        fail($sformatf("cfg_ack still high %0d cycles after cfg_req fell", waited));
        status = ACCESS_TIMEOUT;
        return;
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0]    word;
    access_status_t status;
    int             cycles;

    cfg_access(1'b1, address, data, word, status, cycles);
    if (status != ACCESS_DONE)
      fail($sformatf("write of 0x%02h did not complete", address));
  endtask

  task automatic read_register(input  logic [7:0]  address,
                               output logic [31:0] word,
                               output int          cycles);
    access_status_t status;

    cfg_access(1'b0, address, {$urandom}, word, status, cycles);
    if (status != ACCESS_DONE)
      fail($sformatf("read of 0x%02h did not complete", address));
  endtask

  task automatic expect_register(input logic [7:0]  address,
                                 input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] word;
    int          cycles;

    read_register(address, word, cycles);
    if ((word & mask) !== (expected & mask))
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, word, expected, mask));
  endtask

  // ========================================================================
  // Case files
  // ========================================================================

  logic [31:0]  meta       [0:2];
  logic [67:0]  stimulus   [0:MAX_CYCLES-1];
  logic [147:0] expected   [0:MAX_CYCLES-1];
  logic [159:0] operations [0:MAX_OPERATIONS-1];

  int       case_cycles;
  int       case_operations;
  bit       compare_outputs;
  int       operations_done     = 0;

  task automatic load_case(input string name);
    string folder;

    folder = {"tests/cases/", name, "/"};
    meta[0] = '0;
    meta[1] = '0;
    meta[2] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    case_cycles     = meta[0];
    case_operations = meta[1];
    compare_outputs = meta[2][0];
    if (case_cycles <= 0 || case_cycles > MAX_CYCLES || case_operations < 0 ||
        case_operations > MAX_OPERATIONS) begin
      fail($sformatf("case %s: bad or missing meta.hex (N=%0d, K=%0d)", name, meta[0], meta[1]));
      finish_run();
    end
    $readmemh({folder, "in.hex"}, stimulus, 0, case_cycles - 1);
    $readmemh({folder, "out.hex"}, expected, 0, case_cycles - 1);
    if (case_operations > 0)
      $readmemh({folder, "ops.hex"}, operations, 0, case_operations - 1);
  endtask

  task automatic drive_cycle(input int cycle);
    logic [67:0] line;

    line      = stimulus[cycle];
    cfg_rst_n = line[66];
    rst_n     = line[65];
    sym_valid = line[64];
    sym_data  = line[63:0];
  endtask

  task automatic compare_cycle(input int cycle);
    logic [147:0] line;
    int           shown;

    line = expected[cycle];
    if (!compare_outputs || line[145] !== 1'b1)
      return;
    compared_count++;
    if (llr_valid === line[144] && llr_data === line[143:0])
      return;

    fail($sformatf("cycle %0d: llr_valid %b, expected %b%s", cycle, llr_valid, line[144],
                   llr_data === line[143:0] ? "" : ", llr_data differs"));
    shown = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int dim = 0; dim < 4; dim++)
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          int low;
          low = 72 * lane + 18 * dim + 6 * bit_index;
          if (llr_data[low +: 6] !== line[low +: 6] && shown < 4) begin
            $display("      lane %0d dim %0d bit %0d: llr %0d, expected %0d", lane, dim, bit_index,
                     $signed(llr_data[low +: 6]), $signed(line[low +: 6]));
            shown++;
          end
        end
  endtask

  task automatic run_operations();
    for (int index = 0; index < case_operations; index++) begin
      logic [159:0]   operation;
      logic [31:0]    word;
      access_status_t status;
      int             cycles;

      operation = operations[index];
      wait (edge_index >= longint'(operation[159:128]));
      @(negedge cfg_clk);
      while (cfg_rst_n !== 1'b1)
        @(negedge cfg_clk);

      cfg_access(operation[8], operation[7:0], operation[63:32], word, status, cycles);
      if (status == ACCESS_ABANDONED) begin
        $display("NOTE operation %0d (address 0x%02h) abandoned by the control reset",
                 index, operation[7:0]);
      end else if (status == ACCESS_DONE && !operation[8] && operation[16] &&
                   (word & operation[127:96]) !== (operation[95:64] & operation[127:96])) begin
        fail($sformatf("operation %0d: address 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       index, operation[7:0], word, operation[95:64], operation[127:96]));
      end
      operations_done++;
    end
  endtask

  task automatic run_case();
    drive_cycle(0);
    fork
      run_operations();
    join_none

    for (int cycle = 1; cycle < case_cycles; cycle++) begin
      @(negedge clk);
      compare_cycle(cycle - 1);
      drive_cycle(cycle);
    end
    @(negedge clk);
    compare_cycle(case_cycles - 1);

    if (operations_done != case_operations)
      fail($sformatf("%0d of %0d control operations completed in %0d cycles",
                     operations_done, case_operations, case_cycles));
  endtask

  // ========================================================================
  // Traffic and reset pulses for directed runs
  // ========================================================================

  always @(negedge clk) begin
    if (traffic_on) begin
      sym_valid = ($urandom % 8) != 0;
      sym_data  = {$urandom, $urandom};
    end
  end

  function automatic bit clear_of_clk_edge(input longint moment);
    longint phase;

    phase = (moment - clk_high_ps) % clk_period_ps;
    if (phase < 0)
      phase += clk_period_ps;
    return phase >= 60 && phase <= clk_period_ps - 120;
  endfunction

  // Moves a reset so that neither its edge nor its release lands within
  // 120 ps before or 60 ps after a rising edge of clk.
  function automatic longint reset_moment(input longint moment);
    while (!clear_of_clk_edge(moment) || !clear_of_clk_edge(moment + RESET_MIN_PS))
      moment += 37;
    return moment;
  endfunction

  bit main_pulse_busy    = 1'b0;
  bit control_pulse_busy = 1'b0;

  task automatic pulse_main_reset(input longint moment);
    main_pulse_busy = 1'b1;
    fork
      begin
        #(moment - $time);
        rst_n = 1'b0;
        #(RESET_MIN_PS);
        rst_n = 1'b1;
        main_pulse_busy = 1'b0;
      end
    join_none
  endtask

  task automatic pulse_control_reset(input longint moment);
    control_pulse_busy = 1'b1;
    fork
      begin
        #(moment - $time);
        cfg_rst_n = 1'b0;
        #(RESET_MIN_PS);
        cfg_rst_n = 1'b1;
        control_pulse_busy = 1'b0;
      end
    join_none
  endtask

  // ========================================================================
  // Directed run: handshake
  // ========================================================================

  task automatic check_register_access(input logic [7:0]  address,
                                       input logic [31:0] write_data,
                                       input logic [31:0] expected);
    logic [31:0] word;
    int          cycles;

    write_register(address, write_data);
    read_register(address, word, cycles);
    if (word !== expected)
      fail($sformatf("register 0x%02h: wrote 0x%08h, reads 0x%08h, expected 0x%08h",
                     address, write_data, word, expected));
    if (cycles > slowest_access)
      slowest_access = cycles;
    if (cycles > REGISTER_LIMIT)
      fail($sformatf("register 0x%02h: acknowledge after %0d cycles", address, cycles));
  endtask

  task automatic run_handshake();
    logic [7:0] unlisted [9] = '{8'h0B, 8'h0C, 8'h0F, 8'h10, 8'h3F, 8'h80, 8'h81, 8'h8A, 8'hFF};

    // reset both domains
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    #(reset_moment(RESET_MIN_PS + 4000) - $time);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    @(negedge cfg_clk);

    // reset values
    expect_register(ADDR_ID,        RESET_ID);
    expect_register(ADDR_CTRL,      RESET_CTRL);
    expect_register(ADDR_BIN,       RESET_BIN);
    expect_register(ADDR_PRIOR13,   32'h0);
    expect_register(ADDR_PRIOR57,   32'h0);
    expect_register(ADDR_PRE_LO,    32'h0);
    expect_register(ADDR_PRE_HI,    32'h0);
    expect_register(ADDR_TABLE_CMD, 32'h0);
    expect_register(ADDR_RB_LO,     32'h0);
    expect_register(ADDR_RB_HI,     32'h0);
    expect_register(ADDR_STATUS,    RESET_STATUS);
    foreach (unlisted[index])
      expect_register(unlisted[index], 32'h0);

    // writable fields
    check_register_access(ADDR_CTRL,    32'hFFFFFFFF, 32'h00000071);
    check_register_access(ADDR_CTRL,    32'h00000000, 32'h00000010);
    check_register_access(ADDR_CTRL,    32'hA5A5A5A5, 32'h00000021);
    check_register_access(ADDR_CTRL,    32'h00000070, 32'h00000070);
    check_register_access(ADDR_BIN,     32'hFFFFFFFF, 32'h001FFFFF);
    check_register_access(ADDR_BIN,     32'hA5A5A5A5, 32'h0005A5A5);
    check_register_access(ADDR_BIN,     RESET_BIN,    RESET_BIN);
    check_register_access(ADDR_PRIOR13, 32'hFFFFFFFF, 32'h03FF03FF);
    check_register_access(ADDR_PRIOR13, 32'hA5A55A5A, 32'h01A5025A);
    check_register_access(ADDR_PRIOR13, 32'h00000000, 32'h00000000);
    check_register_access(ADDR_PRIOR57, 32'hFFFFFFFF, 32'h03FF03FF);
    check_register_access(ADDR_PRIOR57, 32'h5A5AA5A5, 32'h025A01A5);
    check_register_access(ADDR_PRIOR57, 32'h00000000, 32'h00000000);
    check_register_access(ADDR_PRE_LO,  32'hFFFFFFFF, 32'hFFFFFFFF);
    check_register_access(ADDR_PRE_LO,  32'h13579BDF, 32'h13579BDF);
    check_register_access(ADDR_PRE_HI,  32'hFFFFFFFF, 32'hFFFFFFFF);
    check_register_access(ADDR_PRE_HI,  32'h2468ACE0, 32'h2468ACE0);

    // read-only and unlisted addresses
    check_register_access(ADDR_ID,      32'h00000000, RESET_ID);
    check_register_access(ADDR_RB_LO,   32'hFFFFFFFF, 32'h00000000);
    check_register_access(ADDR_RB_HI,   32'hFFFFFFFF, 32'h00000000);
    check_register_access(ADDR_STATUS,  32'hFFFFFFFF, RESET_STATUS);
    check_register_access(8'h0B,        32'hFFFFFFFF, 32'h00000000);
    check_register_access(8'h81,        32'h00000001, 32'h00000000);
    check_register_access(8'h85,        32'h00000000, 32'h00000000);
    expect_register(ADDR_CTRL,   RESET_CTRL);
    expect_register(ADDR_PRE_LO, 32'h13579BDF);

    // readback of an initialized bin
    check_register_access(ADDR_TABLE_CMD, 32'h00000105, 32'h00000105);
    expect_register(ADDR_RB_LO,  DEFAULT_SCALES);
    expect_register(ADDR_RB_HI,  DEFAULT_SCALES);
    expect_register(ADDR_STATUS, RESET_STATUS | 32'h1);

    // preload, then readback of that bin and its neighbours
    check_register_access(ADDR_TABLE_CMD, 32'h00000005, 32'h00000005);
    check_register_access(ADDR_TABLE_CMD, 32'hFFFFFE06, 32'h00000006);
    check_register_access(ADDR_TABLE_CMD, 32'h00000105, 32'h00000105);
    expect_register(ADDR_RB_LO,  32'h13579BDF);
    expect_register(ADDR_RB_HI,  32'h2468ACE0);
    expect_register(ADDR_STATUS, RESET_STATUS | 32'h1);
    check_register_access(ADDR_TABLE_CMD, 32'h00000104, 32'h00000104);
    expect_register(ADDR_RB_LO,  DEFAULT_SCALES);
    expect_register(ADDR_RB_HI,  DEFAULT_SCALES);
    check_register_access(ADDR_TABLE_CMD, 32'hFFFFFFFF, 32'h0000017F);
    expect_register(ADDR_RB_LO,  DEFAULT_SCALES);
    expect_register(ADDR_RB_HI,  DEFAULT_SCALES);
    check_register_access(ADDR_TABLE_CMD, 32'h00000106, 32'h00000106);
    expect_register(ADDR_RB_LO,  32'h13579BDF);
    expect_register(ADDR_RB_HI,  32'h2468ACE0);
    expect_register(ADDR_STATUS, RESET_STATUS | 32'h1);

    $display("NOTE handshake: %0d accesses, slowest register access %0d cycles",
             access_count, slowest_access);
  endtask

  // ========================================================================
  // Directed run: resets across control accesses
  // ========================================================================

  typedef enum int {RESET_MAIN, RESET_CONTROL, RESET_BOTH} reset_kind_t;

  function automatic string reset_label(input reset_kind_t kind);
    case (kind)
      RESET_MAIN:    return "main reset";
      RESET_CONTROL: return "control reset";
      default:       return "both resets";
    endcase
  endfunction

  // One access with a reset asserted in its cycle `position`, followed by a
  // readback that starts in the first cycle after the release.
  task automatic reset_across_access(input  reset_kind_t kind,
                                     input  int          position,
                                     input  logic        write,
                                     input  logic [7:0]  address,
                                     input  logic [31:0] prior_value,
                                     input  logic [31:0] new_value,
                                     output bit          seen_valid,
                                     output logic [31:0] seen,
                                     output logic [31:0] final_word);
    logic [31:0]    word;
    access_status_t status;
    int             cycles;
    longint         moment;

    write_register(address, prior_value);
    @(negedge cfg_clk);

    moment = longint'($realtime) + position * CFG_PERIOD_PS + 250 + (position * 1657) % 3500;
    moment = reset_moment(moment);
    if (kind != RESET_CONTROL)
      pulse_main_reset(moment);
    if (kind != RESET_MAIN)
      pulse_control_reset(kind == RESET_BOTH && position % 2 == 1 ? moment + CFG_PERIOD_PS : moment);

    cfg_access(write, address, write ? new_value : 32'hFFFFFFFF, word, status, cycles);
    seen_valid = (status == ACCESS_DONE);
    seen       = word;
    wait (!main_pulse_busy && !control_pulse_busy);
    @(negedge cfg_clk);

    read_register(address, final_word, cycles);
  endtask

  task automatic reset_sweep(input reset_kind_t kind,
                             input logic        write,
                             input logic [7:0]  address,
                             input logic [31:0] prior_value,
                             input logic [31:0] new_value,
                             input logic [31:0] reset_value,
                             input int          positions);
    int          old_count = 0;
    int          new_count = 0;
    bit          seen_valid;
    logic [31:0] seen;
    logic [31:0] final_word;
    logic [31:0] old_value;
    string       access;

    old_value = (kind == RESET_CONTROL) ? prior_value : reset_value;
    access    = write ? "write" : "read";
    for (int position = 0; position < positions; position++) begin
      reset_across_access(kind, position, write, address, prior_value, new_value,
                          seen_valid, seen, final_word);

      if (!write && seen_valid && seen !== prior_value && seen !== reset_value)
        fail($sformatf("main reset in cycle %0d of a read: read 0x%08h, expected 0x%08h or 0x%08h",
                       position, seen, prior_value, reset_value));

      if (write && final_word === new_value)
        new_count++;
      else if (final_word === old_value)
        old_count++;
      else
        fail($sformatf("%s in cycle %0d of a %s of 0x%02h: reads 0x%08h, expected 0x%08h or 0x%08h",
                       reset_label(kind), position, access, address, final_word, old_value,
                       write ? new_value : old_value));
    end
    $display("NOTE xreset %s over a %s: %0d positions, %0d kept the old or reset value, %0d took the new",
             reset_label(kind), access, positions, old_count, new_count);
  endtask

  task automatic run_xreset();
    logic [31:0]    word;
    access_status_t status;
    int             cycles;
    int             positions;
    longint         moment;

    // random start, then both resets at their minimum length
    traffic_on = 1'b1;
    repeat (24) @(negedge clk);
    moment = reset_moment(longint'($realtime) + 1000);
    pulse_main_reset(moment);
    pulse_control_reset(moment);
    wait (!main_pulse_busy && !control_pulse_busy);
    @(negedge cfg_clk);
    expect_register(ADDR_ID, RESET_ID);

    // length of an undisturbed write, acknowledge low included
    @(negedge cfg_clk);
    moment = longint'($realtime);
    cfg_access(1'b1, ADDR_PRIOR13, 32'h0, word, status, cycles);
    positions = int'((longint'($realtime) - moment) / CFG_PERIOD_PS) + 2;
    $display("NOTE xreset: a write takes %0d cycles to cfg_ack and %0d in all, sweeping %0d positions",
             cycles, positions - 2, positions);

    reset_sweep(RESET_MAIN,    1'b1, ADDR_BIN,     32'h001A5A5A, 32'h000FFF97, RESET_BIN, positions);
    reset_sweep(RESET_MAIN,    1'b0, ADDR_BIN,     32'h000FFF97, 32'h0,        RESET_BIN, positions);
    reset_sweep(RESET_CONTROL, 1'b1, ADDR_PRIOR13, 32'h015502AA, 32'h02AA0155, 32'h0,     positions);
    reset_sweep(RESET_BOTH,    1'b1, ADDR_PRIOR57, 32'h02AA0155, 32'h03FF03FF, 32'h0,     positions);
    traffic_on = 1'b0;

    if (output_count == 0)
      fail("no output during the reset sweeps");
  endtask

  // ========================================================================
  // Directed run: first lookup after a main reset
  // ========================================================================

  localparam int          TRIAL_MIN_EDGES = 1500;
  localparam int          TRIAL_ORIGIN    = 8;
  localparam int          TRIAL_RESET     = 20;
  localparam int          TRIAL_BIN_EDGE  = 160;
  localparam int          TRIAL_READBACK  = 600;
  localparam int          TRIAL_EARLY_GAP = 200;
  localparam int          TRIAL_PAIRS     = 384;
  localparam int          TRIAL_OFFSETS   = 48;
  localparam int          LOOKUP_STAGE    = 133;
  localparam logic [31:0] TRIAL_BIN       = 32'h00060081;
  localparam logic [6:0]  TRIAL_RB_BIN    = 7'd5;

  int trial_count  = 0;
  int trial_edges  = 0;
  bit stream_busy  = 1'b0;

  // Trials start where both clocks return to the same phase (every 4000
  // edges at 941 ps), so an access started at the same edge of a trial is
  // performed at the same clk edge in every trial.
  function automatic int phase_period();
    longint a;
    longint b;
    longint rest;
    int     edges;

    a = clk_period_ps;
    b = CFG_PERIOD_PS;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    edges = int'(CFG_PERIOD_PS / a);
    return edges * ((TRIAL_MIN_EDGES + edges - 1) / edges);
  endfunction

  // With shift 6 and offset 129, both windows climb one bin per pair from
  // bin 0 to 127 and then alternate between 126 and 127, so both lanes read
  // the table at every edge for 383 pairs. Slot energies are 48 for the
  // first pair, 32 up to pair 255, then 128 and 0 on lane 0 alone.
  function automatic logic [63:0] climbing_pair(input int index);
    logic [31:0] lane0;
    logic [31:0] lane1;

    if (index == 0) begin
      lane0 = {8'd0, 8'd4, 8'd4, 8'd4};
      lane1 = lane0;
    end else if (index < 256) begin
      lane0 = {8'd0, 8'd0, 8'hFC, 8'd4};
      lane1 = {8'd0, 8'd0, 8'd4, 8'hFC};
    end else begin
      lane0 = (index % 2 == 1) ? {8'd0, 8'd0, 8'hF8, 8'd8} : 32'd0;
      lane1 = 32'd0;
    end
    return {lane1, lane0};
  endfunction

  // Energy 8192 in each slot puts both lanes in bin 127
  localparam logic [63:0] EARLY_PAIR = {8'd0, 8'd0, 8'h40, 8'hC0, 8'd0, 8'd0, 8'hC0, 8'h40};

  task automatic trial_stream(input longint first_edge, input bit early_pair);
    stream_busy = 1'b1;
    if (early_pair) begin
      wait (edge_index >= first_edge - TRIAL_EARLY_GAP - 1);
      @(negedge clk);
      sym_valid = 1'b1;
      sym_data  = EARLY_PAIR;
      @(negedge clk);
      sym_valid = 1'b0;
    end

    wait (edge_index >= first_edge - 1);
    @(negedge clk);
    for (int index = 0; index < TRIAL_PAIRS; index++) begin
      sym_valid = 1'b1;
      sym_data  = climbing_pair(index);
      @(negedge clk);
    end
    sym_valid   = 1'b0;
    stream_busy = 1'b0;
  endtask

  // Both resets from the first edge of the next trial
  task automatic start_trial(output longint base);
    base = TRIAL_ORIGIN + longint'(trial_count) * trial_edges;
    trial_count++;
    wait (edge_index >= base);
    @(negedge clk);

    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (TRIAL_RESET) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // One trial: both resets, the bin setting, a readback that starts at a
  // fixed edge, and the climbing stream from `offset` edges after the point
  // where its first lookup would meet the start of the readback.
  task automatic lookup_trial(input bit early_pair, input int offset, output bit served);
    longint      base;
    longint      first_edge;
    logic [31:0] status_word;
    logic [31:0] low_word;
    int          cycles;

    start_trial(base);

    // bin setting, then the stream and the readback
    wait (edge_index >= base + TRIAL_BIN_EDGE);
    @(negedge cfg_clk);
    write_register(ADDR_BIN, TRIAL_BIN);

    first_edge  = base + TRIAL_READBACK - LOOKUP_STAGE + 1 + offset;
    stream_busy = 1'b1;
    fork
      trial_stream(first_edge, early_pair);
    join_none

    wait (edge_index >= base + TRIAL_READBACK);
    @(negedge cfg_clk);
    write_register(ADDR_TABLE_CMD, {23'd0, 1'b1, 1'b0, TRIAL_RB_BIN});
    read_register(ADDR_STATUS, status_word, cycles);
    read_register(ADDR_RB_LO, low_word, cycles);
    served = status_word[0];

    // A served readback finds the initialized bin, and a timed-out one
    // leaves RB_LO at its reset value.
    if (low_word !== (served ? DEFAULT_SCALES : 32'h0))
      fail($sformatf("lookup trial (early pair %0d, offset %0d): served %0d, RB_LO 0x%08h",
                     early_pair, offset, served, low_word));
    wait (!stream_busy);
  endtask

  // The readback times out exactly when both lanes read at each of the 256
  // edges after it starts. With an early pair, the first pair of the stream
  // reads because its bin differs from the held one. Without it, the first
  // pair reads because no bin is held since the reset, so both trials at
  // one offset must agree.
  task automatic run_lookup();
    int lower = 0;
    int upper = TRIAL_OFFSETS;
    bit served;

    trial_edges = phase_period();

    // ends of the offset range
    lookup_trial(1'b1, lower, served);
    if (served)
      fail($sformatf("lookup: offset %0d, readback served although both lanes read from its start",
                     lower));
    lookup_trial(1'b1, upper, served);
    if (!served)
      fail($sformatf("lookup: offset %0d, readback timed out although the lanes read late",
                     upper));

    // boundary between time-out and service
    while (upper - lower > 1) begin
      int middle;
      middle = (lower + upper) / 2;
      lookup_trial(1'b1, middle, served);
      if (served)
        upper = middle;
      else
        lower = middle;
    end
    $display("NOTE lookup: the readback times out up to offset %0d and is served from %0d",
             lower, upper);

    // the same two trials without a held bin
    lookup_trial(1'b0, lower, served);
    if (served)
      fail($sformatf("lookup: offset %0d, the first pair after the reset skipped its table read",
                     lower));
    lookup_trial(1'b0, upper, served);
    if (!served)
      fail($sformatf("lookup: offset %0d, readback timed out without a held bin", upper));

    run_abandon();

    if (output_count == 0)
      fail("no output during the lookup trials");
  endtask

  // ========================================================================
  // Directed run: control reset during a waiting table access
  // ========================================================================

  localparam int          PRELOAD_STREAM = 400;
  localparam int          PRELOAD_START  = 290;
  localparam int          ADAPT_PAIRS    = 320;
  localparam int          ADAPT_RUN_LAST = 254;
  localparam int          WRITE_STAGE    = 150;
  localparam logic [31:0] RATE_ONE       = 32'h00000010;
  localparam logic [6:0]  MARK_BIN       = 7'd9;
  localparam logic [6:0]  PRELOAD_BIN    = 7'd120;
  localparam logic [6:0]  NEIGHBOUR_BIN  = 7'd119;
  localparam logic [63:0] MARK_WORD      = 64'h2468ACE0_13579BDF;

  // An undisturbed access is acknowledged in six cycles, and the release
  // through the control reset synchronizer can add two.
  localparam int          RESTART_LIMIT  = 8;

  // A reset up to these delays reaches the clk side before the readback can
  // time out or the adaptation run ends, so the access must be abandoned.
  // The later delays may also find it performed.
  localparam int          READBACK_CLEAR = 224;
  localparam int          PRELOAD_CLEAR  = 96;

  int readback_delays [9] = '{16, 80, 144, 208, 248, 256, 264, 272, 280};
  int preload_delays  [5] = '{8, 48, 88, 112, 120};

  // From a control reset during a waiting table access until the next
  // request is raised, cfg_ack must not rise.
  bit     abandon_armed = 1'b0;
  bit     abandon_watch = 1'b0;
  longint ack_edge      = -1;

  always @(negedge cfg_rst_n) abandon_watch = abandon_armed;

  always @(posedge cfg_ack) begin
    ack_edge = edge_index;
    if (abandon_watch)
      fail("cfg_ack rose for a table access abandoned by the control reset");
  end

  // Lane-0 bins climb from 0 to 127 over pairs 0 to 127, then fall back to 0
  // by pair 254 as the zero pairs enter the window. At rate 1 every pair from
  // 128 to 254 fires its bin, so their table writes fill 127 edges in a row.
  task automatic adaptation_stream(input longint first_edge);
    wait (edge_index >= first_edge - 1);
    @(negedge clk);
    for (int index = 0; index < ADAPT_PAIRS; index++) begin
      sym_valid = 1'b1;
      sym_data  = (index < 256) ? climbing_pair(index) : 64'd0;
      @(negedge clk);
    end
    sym_valid   = 1'b0;
    stream_busy = 1'b0;
  endtask

  task automatic read_bin(input logic [6:0] bin, output logic [63:0] word);
    logic [31:0] low_word;
    logic [31:0] high_word;
    int          cycles;

    write_register(ADDR_TABLE_CMD, {23'd0, 1'b1, 1'b0, bin});
    expect_register(ADDR_STATUS, RESET_STATUS | 32'h1);
    read_register(ADDR_RB_LO, low_word, cycles);
    read_register(ADDR_RB_HI, high_word, cycles);
    word = {high_word, low_word};
  endtask

  // A table command raised now, with a control reset `delay` clk cycles
  // later. ID and then STATUS are read from the first cycle after release.
  task automatic reset_during_table_access(input  logic [31:0]    command,
                                           input  int             delay,
                                           output access_status_t status,
                                           output logic [31:0]    status_word);
    logic [31:0] word;
    int          cycles;

    abandon_armed = 1'b1;
    pulse_control_reset(reset_moment(longint'($realtime) + delay * clk_period_ps));
    cfg_access(1'b1, ADDR_TABLE_CMD, command, word, status, cycles);
    wait (!control_pulse_busy);
    @(negedge cfg_clk);
    abandon_armed = 1'b0;
    abandon_watch = 1'b0;

    read_register(ADDR_ID, word, cycles);
    if (word !== RESET_ID || cycles > RESTART_LIMIT)
      fail($sformatf("reset %0d cycles into a table command: ID reads 0x%08h after %0d cycles",
                     delay, word, cycles));

    read_register(ADDR_STATUS, status_word, cycles);
    if ((status_word & ~32'h1) !== RESET_STATUS || cycles > RESTART_LIMIT)
      fail($sformatf("reset %0d cycles into a table command: STATUS reads 0x%08h after %0d cycles",
                     delay, status_word, cycles));
  endtask

  // RB_LO, RB_HI and STATUS[0] first hold a served readback of a preloaded
  // bin. Then a readback of another bin starts under the stream of the
  // time-out trials, and the control reset comes `delay` cycles later.
  task automatic readback_reset_trial(input int delay, output bit timed_out);
    longint         base;
    access_status_t status;
    logic [31:0]    status_word;
    logic [63:0]    word;

    start_trial(base);
    stream_busy = 1'b1;
    fork
      trial_stream(base + TRIAL_READBACK - LOOKUP_STAGE + 1, 1'b1);
    join_none

    // marked readback result
    wait (edge_index >= base + TRIAL_BIN_EDGE);
    @(negedge cfg_clk);
    write_register(ADDR_BIN,       TRIAL_BIN);
    write_register(ADDR_PRE_LO,    MARK_WORD[31:0]);
    write_register(ADDR_PRE_HI,    MARK_WORD[63:32]);
    write_register(ADDR_TABLE_CMD, {23'd0, 1'b0, 1'b0, MARK_BIN});
    read_bin(MARK_BIN, word);
    if (word !== MARK_WORD)
      fail($sformatf("readback of preloaded bin %0d gives 0x%016h", MARK_BIN, word));

    // waiting readback and the reset
    wait (edge_index >= base + TRIAL_READBACK);
    @(negedge cfg_clk);
    reset_during_table_access({23'd0, 1'b1, 1'b0, TRIAL_RB_BIN}, delay, status, status_word);
    timed_out = !status_word[0];

    // No port is free until the stream ends, so the readback is never served.
    // It is abandoned, or it times out where the reset comes too late.
    expect_register(ADDR_RB_LO, MARK_WORD[31:0]);
    expect_register(ADDR_RB_HI, MARK_WORD[63:32]);
    if (status == ACCESS_DONE && !timed_out)
      fail($sformatf("readback with a reset after %0d cycles completed without a time-out",
                     delay));
    if (delay <= READBACK_CLEAR && (status != ACCESS_ABANDONED || timed_out))
      fail($sformatf("readback with a reset after %0d cycles was not abandoned", delay));
    wait (!stream_busy);
  endtask

  // The preload of bin 120 is raised after that bin's adaptation write and
  // waits behind the rest of the run. Bins 119 and 120 accumulate the same
  // two symbols, so without the preload they end with equal words.
  task automatic preload_reset_trial(input bit with_reset, input int delay, output bit performed);
    longint         base;
    longint         first_edge;
    longint         run_end;
    longint         raised;
    access_status_t status;
    logic [31:0]    status_word;
    logic [31:0]    command;
    logic [63:0]    preload_word;
    logic [63:0]    neighbour_word;
    int             cycles;

    start_trial(base);

    wait (edge_index >= base + TRIAL_BIN_EDGE);
    @(negedge cfg_clk);
    write_register(ADDR_CTRL,   RATE_ONE);
    write_register(ADDR_BIN,    TRIAL_BIN);
    write_register(ADDR_PRE_LO, MARK_WORD[31:0]);
    write_register(ADDR_PRE_HI, MARK_WORD[63:32]);

    // preload behind the adaptation run
    first_edge  = base + PRELOAD_STREAM;
    run_end     = first_edge + ADAPT_RUN_LAST + WRITE_STAGE;
    stream_busy = 1'b1;
    fork
      adaptation_stream(first_edge);
    join_none
    wait (edge_index >= first_edge + PRELOAD_START);
    @(negedge cfg_clk);
    command = {23'd0, 1'b0, 1'b0, PRELOAD_BIN};
    raised  = edge_index;
    if (with_reset) begin
      reset_during_table_access(command, delay, status, status_word);
    end else begin
      cfg_access(1'b1, ADDR_TABLE_CMD, command, status_word, status, cycles);
      if (status != ACCESS_DONE || ack_edge <= run_end)
        fail($sformatf("preload acknowledged after edge %0d, inside the adaptation run to edge %0d",
                       ack_edge - first_edge, run_end - first_edge));
      $display("NOTE lookup: preload raised %0d edges before the adaptation run ends, acknowledged %0d after",
               run_end - raised, ack_edge - run_end);
    end

    // table after the last adaptation write
    wait (!stream_busy);
    wait (edge_index >= first_edge + ADAPT_PAIRS + WRITE_STAGE);
    @(negedge cfg_clk);
    read_bin(PRELOAD_BIN,   preload_word);
    read_bin(NEIGHBOUR_BIN, neighbour_word);
    performed = (preload_word === MARK_WORD);

    if (neighbour_word === {DEFAULT_SCALES, DEFAULT_SCALES} || neighbour_word === MARK_WORD)
      fail($sformatf("bin %0d holds 0x%016h after the adaptation run",
                     NEIGHBOUR_BIN, neighbour_word));
    if (!performed && preload_word !== neighbour_word)
      fail($sformatf("bin %0d holds 0x%016h, neither the preload nor the adaptation word 0x%016h",
                     PRELOAD_BIN, preload_word, neighbour_word));
    if (!with_reset && !performed)
      fail("preload without a reset was not performed");
    if (with_reset && status == ACCESS_DONE && !performed)
      fail($sformatf("preload with a reset after %0d cycles was acknowledged but not performed",
                     delay));
    if (with_reset && delay <= PRELOAD_CLEAR && (status != ACCESS_ABANDONED || performed))
      fail($sformatf("preload with a reset after %0d cycles was not abandoned", delay));
  endtask

  task automatic run_abandon();
    int timed_out_count = 0;
    int performed_count = 0;
    bit timed_out;
    bit performed;

    foreach (readback_delays[index]) begin
      readback_reset_trial(readback_delays[index], timed_out);
      timed_out_count += timed_out;
    end
    $display("NOTE lookup: control reset during a waiting readback, %0d delays, %0d timed out first",
             $size(readback_delays), timed_out_count);

    preload_reset_trial(1'b0, 0, performed);
    foreach (preload_delays[index]) begin
      preload_reset_trial(1'b1, preload_delays[index], performed);
      performed_count += performed;
    end
    $display("NOTE lookup: control reset during a waiting preload, %0d delays, %0d performed first",
             $size(preload_delays), performed_count);
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    longint watchdog_ps;

    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_clocks();

    watchdog_ps = 40_000_000;
    if (test_name == "lookup") begin
      watchdog_ps = longint'(phase_period()) * (15 + $size(readback_delays) + $size(preload_delays))
                    * clk_period_ps;
    end else if (test_name != "handshake" && test_name != "xreset") begin
      load_case(test_name);
      watchdog_ps = (case_cycles + 1000) * clk_period_ps;
    end
    fork
      begin
        #(watchdog_ps);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    case (test_name)
      "handshake": run_handshake();
      "xreset":    run_xreset();
      "lookup":    run_lookup();
      default:     run_case();
    endcase

    repeat (4) @(negedge clk);
    if (latency >= 0 && in_flight.size() != 0 && edge_index - in_flight[0] > latency)
      fail($sformatf("%0d accepted pairs without output", in_flight.size()));

    if (test_name == "workload") begin
      if (output_count < 2)
        fail("workload produced fewer than two outputs");
      else
        $display("FIGURE lane_mbaud %0.3f",
                 real'(output_count - 1) * 1.0e6 / real'(last_output_time - first_output_time));
    end
    if (latency >= 0)
      $display("FIGURE latency_cycles %0d", latency);

    finish_run();
  end

endmodule
