// ==========================================================================
// dmap_llr_dim_tb.sv   Unit testbench of one LLR dimension
// ==========================================================================

`timescale 1ps/100fs

`ifndef DMAP_LLR_DIM_CASES
`define DMAP_LLR_DIM_CASES "build/unit_bench/llr_dim/"
`endif

module dmap_llr_dim_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int MAX_ERRORS   = 20;
  localparam int MAX_VECTORS  = 131072;
  localparam int STAGES       = 4;
  localparam int FLAG_COUNT   = 8;

  // One cycle in GAP_ODDS carries no vector
  localparam int GAP_ODDS     = 8;

  localparam string FLAG_NAMES [FLAG_COUNT] =
    '{"tie", "half", "above", "below", "plus32", "minus32", "plus31", "minus31"};

  // ========================================================================
  // Design
  // ========================================================================

  logic        clk     = 1'b0;
  logic        rst_n   = 1'b0;
  logic        v_in    = 1'b0;
  logic [15:0] scale   = '0;
  logic [7:0]  symbol  = '0;
  logic [39:0] prior   = '0;

  wire  [2:0]  negative;
  wire  [17:0] llr;

  // Valid tags and stage gates as in the lane, so that a register on the
  // wrong stage clock takes the filler driven in the gaps
  logic [STAGES-1:1] valid = '0;

  always @(posedge clk)
    valid <= rst_n ? {valid[STAGES-2:1], v_in} : '0;

  wire clk_product;
  wire clk_metric;
  wire clk_minimum;
  wire clk_difference;

  dmap_clock_gate u_gate_product    (.clk(clk), .en(v_in),     .rst_n(rst_n), .scan_en(1'b0), .gclk(clk_product));
  dmap_clock_gate u_gate_metric     (.clk(clk), .en(valid[1]), .rst_n(rst_n), .scan_en(1'b0), .gclk(clk_metric));
  dmap_clock_gate u_gate_minimum    (.clk(clk), .en(valid[2]), .rst_n(rst_n), .scan_en(1'b0), .gclk(clk_minimum));
  dmap_clock_gate u_gate_difference (.clk(clk), .en(valid[3]), .rst_n(rst_n), .scan_en(1'b0), .gclk(clk_difference));

  dmap_llr_dim u_dim (
    .clk_product    (clk_product),
    .clk_metric     (clk_metric),
    .clk_minimum    (clk_minimum),
    .clk_difference (clk_difference),
    .scale          (scale),
    .scale_level    (scale),
    .symbol         (symbol),
    .prior          (prior),
    .negative       (negative),
    .llr            (llr)
  );

  // ========================================================================
  // Run state
  // ========================================================================

  typedef struct {
    int          line;
    logic [15:0] scale;
    logic [39:0] prior;
    logic [7:0]  symbol;
    logic [17:0] llr;
    logic [2:0]  label;
    int          flags;
  } vector_t;

  string    test_name;
  real      period_ns;
  longint   clk_period_ps;
  int       seed          = 1;
  int       errors        = 0;
  string    first_error   = "";
  int       checked       = 0;
  int       gaps          = 0;
  int       flag_counts [FLAG_COUNT];

  vector_t  vectors [$];
  vector_t  in_flight [$];

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    string counts = "";
    for (int index = 0; index < FLAG_COUNT; index++)
      counts = {counts, $sformatf(" %s=%0d", FLAG_NAMES[index], flag_counts[index])};
    $display("SUMMARY test=%s vectors=%0d checked=%0d gaps=%0d", test_name, vectors.size(), checked, gaps);
    $display("SUMMARY cases%s", counts);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("dmap_llr_dim_tb: FAIL %0d errors, the first: %s", errors, first_error);
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_llr_dim_tb: %0d errors", errors);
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

  function automatic string describe(input vector_t v);
    return $sformatf("line %0d (s=%0d P=%0d,%0d,%0d,%0d r=%0d)", v.line, v.scale,
                     $signed(v.prior[9:0]), $signed(v.prior[19:10]), $signed(v.prior[29:20]),
                     $signed(v.prior[39:30]), $signed(v.symbol));
  endfunction

  // ========================================================================
  // Cases
  // ========================================================================

  task automatic load_cases(input string path);
    int    file;
    int    line = 0;
    string text;
    int    fields [11];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("no case file %s", path));
      finish_run();
    end
    while ($fgets(text, file) != 0) begin
      vector_t v;
      line++;
      if (text.len() < 2 || text.substr(0, 1) == "//")
        continue;
      if ($sscanf(text, "%d %d %d %d %d %d %d %d %d %d %d",
                  fields[0], fields[1], fields[2], fields[3], fields[4], fields[5],
                  fields[6], fields[7], fields[8], fields[9], fields[10]) != 11) begin
        fail($sformatf("%s line %0d cannot be read", path, line));
        continue;
      end
      v.line   = line;
      v.scale  = 16'(fields[0]);
      v.prior  = {10'(fields[4]), 10'(fields[3]), 10'(fields[2]), 10'(fields[1])};
      v.symbol = 8'(fields[5]);
      v.llr    = {6'(fields[8]), 6'(fields[7]), 6'(fields[6])};
      v.label  = 3'(fields[9]);
      v.flags  = fields[10];
      vectors.push_back(v);
      if (vectors.size() > MAX_VECTORS) begin
        fail($sformatf("%s holds more than %0d vectors", path, MAX_VECTORS));
        break;
      end
    end
    $fclose(file);
    if (vectors.size() == 0)
      fail($sformatf("%s holds no vector", path));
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
  // Check
  // ========================================================================

  // A vector taken at edge n reaches the difference registers at edge
  // n + 3, and its LLRs are read just ahead of edge n + 4.
  logic [STAGES-1:0] checked_stage = '0;

  always @(posedge clk) begin
    checked_stage <= rst_n ? {checked_stage[STAGES-2:0], v_in} : '0;
    if (checked_stage[STAGES-1]) begin
      vector_t v;
      if (in_flight.size() == 0) begin
        fail("output with no vector in flight");
      end else begin
        v = in_flight.pop_front();
        checked++;
        for (int index = 0; index < FLAG_COUNT; index++)
          if (v.flags[index])
            flag_counts[index]++;
        if (llr !== v.llr)
          fail($sformatf("llr %s: got %0d %0d %0d, model %0d %0d %0d (bits 0 to 2)", describe(v),
                         $signed(llr[5:0]), $signed(llr[11:6]), $signed(llr[17:12]),
                         $signed(v.llr[5:0]), $signed(v.llr[11:6]), $signed(v.llr[17:12])));
        if (negative !== v.label)
          fail($sformatf("decision %s: got label %03b, model %03b", describe(v), negative, v.label));
      end
    end
  end

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    string path;

    $timeformat(-12, 1, " ps", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sampled";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_clock();

    path = {`DMAP_LLR_DIM_CASES, test_name, ".txt"};
    load_cases(path);

    fork
      begin
        #((longint'(vectors.size()) * 2 + 1000) * clk_period_ps);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    // Reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Vectors with random gaps
    foreach (vectors[index]) begin
      while ($urandom_range(GAP_ODDS - 1) == 0) begin
        v_in   = 1'b0;
        scale  = 16'($urandom);
        symbol = 8'($urandom);
        prior  = {8'($urandom), 32'($urandom)};
        gaps++;
        @(negedge clk);
      end
      v_in   = 1'b1;
      scale  = vectors[index].scale;
      symbol = vectors[index].symbol;
      prior  = vectors[index].prior;
      in_flight.push_back(vectors[index]);
      @(negedge clk);
    end

    // Drain
    v_in = 1'b0;
    repeat (STAGES + 4) @(negedge clk);
    if (in_flight.size() != 0)
      fail($sformatf("%0d vectors without output", in_flight.size()));
    if (checked != vectors.size())
      fail($sformatf("%0d of %0d vectors checked", checked, vectors.size()));
    for (int index = 0; index < FLAG_COUNT; index++)
      if (flag_counts[index] == 0)
        fail($sformatf("no %s case reached", FLAG_NAMES[index]));
    finish_run();
  end

endmodule
