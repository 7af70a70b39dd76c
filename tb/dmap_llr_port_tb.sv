// ==========================================================================
// dmap_llr_port_tb.sv   Near-tie LLR cases at the ports of DMAP
// ==========================================================================

`timescale 1ps/100fs

`ifndef LLR_PORT_CASES
`define LLR_PORT_CASES "build/llr_port_bench/cases/"
`endif

module dmap_llr_port_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_SEGMENTS    = 64;
  localparam int      MAX_PAIRS       = 4096;
  localparam int      MAX_ERRORS      = 20;
  localparam int      CFG_PERIOD_PS   = 4000;
  localparam int      RESET_EDGES     = 20;
  localparam int      ACCESS_LIMIT    = 400;
  localparam int      RELEASE_LIMIT   = 3;
  localparam int      LATENCY         = 139;
  localparam int      SEGMENT_EDGES   = 1500;

  // cfg_clk edges lie on half picoseconds, so they never coincide with a clk
  // edge or with a stimulus change, which all lie on whole picoseconds.
  localparam realtime CFG_PHASE_PS    = 1733.5;

  localparam logic [7:0]  ADDR_CTRL      = 8'h01;
  localparam logic [7:0]  ADDR_BIN       = 8'h02;
  localparam logic [7:0]  ADDR_PRIOR13   = 8'h03;
  localparam logic [7:0]  ADDR_PRIOR57   = 8'h04;
  localparam logic [7:0]  ADDR_PRE_LO    = 8'h05;
  localparam logic [7:0]  ADDR_PRE_HI    = 8'h06;
  localparam logic [7:0]  ADDR_TABLE_CMD = 8'h07;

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
  // Run state
  // ========================================================================

  string    test_name;
  real      period_ns;
  longint   clk_period_ps;
  longint   clk_high_ps;

  int       errors            = 0;
  string    first_error       = "";
  longint   edge_index        = -1;
  int       segment_index     = -1;
  int       sent_count        = 0;
  int       compared_count    = 0;
  bit       armed             = 1'b0;

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s period_ns=%0.3f cycles=%0d segments=%0d sent=%0d compared=%0d errors=%0d",
             test_name, period_ns, edge_index + 1, segment_index + 1, sent_count,
             compared_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("dmap_llr_port_tb: FAIL %s", first_error);
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_llr_port_tb: %0d errors", errors);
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
  // Clocks
  // ========================================================================

  task automatic start_clocks();
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'(period_ns * 1000.0);
    clk_high_ps   = clk_period_ps / 2;

    fork
      begin
        #(clk_high_ps);
        forever begin
          clk = 1'b1;
          #(clk_high_ps);
          clk = 1'b0;
          #(clk_period_ps - clk_high_ps);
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
  // Case files
  // ========================================================================

  // meta: segments, pair slots, CTRL word, BIN word
  // segment: {pair slots, PRIOR57, PRIOR13, PRE_HI, PRE_LO}
  // pair slot: {sym_valid, sym_data, expected llr_data}
  logic [31:0]  meta     [0:3];
  logic [159:0] segments [0:MAX_SEGMENTS-1];
  logic [208:0] pairs    [0:MAX_PAIRS-1];

  int       segment_count;
  int       pair_count;

  task automatic load_case();
    string folder;

    folder = {`LLR_PORT_CASES, test_name, "/"};
    foreach (meta[index])
      meta[index] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    segment_count = meta[0];
    pair_count    = meta[1];
    if (segment_count <= 0 || segment_count > MAX_SEGMENTS || pair_count <= 0 ||
        pair_count > MAX_PAIRS) begin
      fail($sformatf("case %s: bad or missing %smeta.hex", test_name, folder));
      finish_run();
    end
    $readmemh({folder, "segments.hex"}, segments, 0, segment_count - 1);
    $readmemh({folder, "pairs.hex"}, pairs, 0, pair_count - 1);
  endtask

  // ========================================================================
  // Outputs
  // ========================================================================

  typedef struct {
    longint       input_edge;
    int           slot;
    logic [143:0] llrs;
  } expected_t;

  expected_t    expected_queue[$];
  logic [143:0] held_data;

  always @(posedge clk) begin
    edge_index++;
    if (armed && sym_valid === 1'b1)
      expected_queue.push_back('{edge_index, sent_count - 1, pairs[sent_count - 1][143:0]});
  end

  task automatic compare_output();
    expected_t    expected;
    logic [143:0] difference;

    if (expected_queue.size() == 0) begin
      fail($sformatf("llr_valid after edge %0d with no pair in flight", edge_index));
      return;
    end
    expected = expected_queue.pop_front();
    compared_count++;
    if (edge_index - expected.input_edge != LATENCY)
      fail($sformatf("slot %0d: output after edge %0d, %0d edges after its input", expected.slot,
                     edge_index, edge_index - expected.input_edge));
    if (llr_data === expected.llrs)
      return;

    // Name the first field that differs
    difference = llr_data ^ expected.llrs;
    for (int field = 0; field < 24; field++)
      if (difference[6 * field +: 6] !== 6'd0) begin
        fail($sformatf("segment %0d slot %0d: lane %0d dimension %0d bit %0d LLR %0d, expected %0d",
                       segment_index, expected.slot, field / 12, field % 12 / 3, field % 3,
                       $signed(llr_data[6 * field +: 6]), $signed(expected.llrs[6 * field +: 6])));
        break;
      end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      if ($isunknown(llr_valid))
        fail("llr_valid is unknown");
      else if (llr_valid)
        compare_output();
      else if (llr_data !== held_data)
        fail($sformatf("llr_data changed while llr_valid is low after edge %0d", edge_index));
    end
    held_data = llr_data;
  end

  // ========================================================================
  // Control host
  // ========================================================================

  // Four-phase access, driven and sampled on the falling edge of cfg_clk
  task automatic cfg_write_register(input logic [7:0] address, input logic [31:0] data);
    int waited;

    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    cfg_req   = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("no cfg_ack within %0d cycles, address 0x%02h", ACCESS_LIMIT, address));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > RELEASE_LIMIT) begin
        fail($sformatf("cfg_ack still high %0d cycles after cfg_req fell", waited));
        finish_run();
      end
    end while (cfg_ack !== 1'b0);
  endtask

  // ========================================================================
  // Segments
  // ========================================================================

  // Every field is written while no valid pair is in flight, so each pair
  // sees exactly the scales and priors of its own segment.
  task automatic run_segment(input int index, inout int slot);
    logic [159:0] segment;
    int           slots;

    segment_index = index;
    segment       = segments[index];
    slots         = segment[159:128];
    cfg_write_register(ADDR_PRE_LO, segment[31:0]);
    cfg_write_register(ADDR_PRE_HI, segment[63:32]);
    cfg_write_register(ADDR_TABLE_CMD, 32'h00000000);
    cfg_write_register(ADDR_PRIOR13, segment[95:64]);
    cfg_write_register(ADDR_PRIOR57, segment[127:96]);

    @(negedge clk);
    for (int count = 0; count < slots; count++) begin
      sym_valid = pairs[slot][208];
      sym_data  = pairs[slot][207:144];
      slot++;
      sent_count = slot;
      @(negedge clk);
    end
    sym_valid = 1'b0;
    sym_data  = '0;

    wait (expected_queue.size() == 0);
    repeat (2) @(negedge clk);
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    int slot;

    slot = 0;
    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "compare";
    start_clocks();
    load_case();

    fork
      begin
        #(longint'(segment_count * SEGMENT_EDGES + pair_count + 1000) * clk_period_ps);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    // Both resets from time zero, released together between clk edges
    repeat (RESET_EDGES) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    held_data = llr_data;
    armed     = 1'b1;

    // Every pair in bin 0, and no adaptation write
    cfg_write_register(ADDR_CTRL, meta[2]);
    cfg_write_register(ADDR_BIN, meta[3]);

    for (int index = 0; index < segment_count; index++)
      run_segment(index, slot);

    if (slot != pair_count)
      fail($sformatf("%0d of %0d pair slots sent", slot, pair_count));
    if (compared_count == 0)
      fail("no output compared");
    finish_run();
  end

endmodule
