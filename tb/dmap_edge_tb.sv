// ==========================================================================
// dmap_edge_tb.sv   Control field edges under traffic
// ==========================================================================

`timescale 1ps/100fs

`ifndef EDGE_CASES
`define EDGE_CASES "build/edge_bench/cases/"
`endif

module dmap_edge_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int      MAX_CYCLES      = 4096;
  localparam int      MAX_OPERATIONS  = 16;
  localparam int      MAX_CANDIDATES  = 32;
  localparam int      MAX_PROBES      = 2;
  localparam int      MAX_SEGMENT     = 1024;
  localparam int      MAX_ERRORS      = 20;
  localparam int      CFG_PERIOD_PS   = 4000;
  localparam int      ACCESS_LIMIT    = 100;
  localparam int      IDLE_EDGES      = 3;
  localparam int      REQUEST_EDGES   = 2;
  localparam int      SYNC_EDGES      = 3;
  localparam int      ACK_EDGES       = 4;
  localparam int      CLIP_DELAY      = 3;

  localparam logic [7:0] ADDR_TABLE_CMD = 8'h07;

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
  real      cfg_phase_ps;
  longint   clk_period_ps;
  longint   clk_high_ps;

  int       errors            = 0;
  longint   edge_index        = -1;
  longint   cfg_edges         = 0;
  longint   compared          = 0;

  // ========================================================================
  // Reporting
  // ========================================================================

  task automatic finish_run();
    $display("SUMMARY test=%s period_ns=%0.3f cycles=%0d compared=%0d errors=%0d",
             test_name, period_ns, edge_index + 1, compared, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("EDGE %s: FAIL %0d errors at %0.3f ns", test_name, errors, period_ns);
      $display("BENCH FAIL: %0d errors", errors);
      $error("dmap_edge_tb: %0d errors", errors);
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

  // cfg_clk edges lie on half picoseconds and clk edges on whole ones, so
  // the two never coincide and the synchronizers take no race.
  task automatic start_clocks();
    period_ns    = 0.941;
    cfg_phase_ps = 1733.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_phase_ps=%f", cfg_phase_ps));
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
        #(cfg_phase_ps);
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

  logic [31:0]  meta       [0:4+3*MAX_PROBES];
  logic [66:0]  stimulus   [0:MAX_CYCLES-1];
  logic [95:0]  operations [0:MAX_OPERATIONS-1];
  logic [145:0] expected   [0:MAX_CYCLES-1];
  logic [145:0] candidates [0:MAX_PROBES*MAX_CANDIDATES*MAX_SEGMENT-1];
  logic [144:0] seen       [0:MAX_CYCLES-1];

  int       case_cycles;
  int       case_operations;
  int       delay_low;
  int       delay_count;
  int       probe_count;
  int       probe_index    [MAX_PROBES];
  int       segment_start  [MAX_PROBES];
  int       segment_length [MAX_PROBES];
  int       segment_base   [MAX_PROBES];
  string    probe_label    [MAX_PROBES];

  task automatic load_case();
    string folder;

    folder = `EDGE_CASES;
    void'($value$plusargs("cases=%s", folder));
    folder = {folder, test_name, "/"};
    foreach (meta[index])
      meta[index] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    case_cycles     = meta[0];
    case_operations = meta[1];
    delay_low       = meta[2];
    delay_count     = meta[3];
    probe_count     = meta[4];
    if (case_cycles <= 0 || case_cycles > MAX_CYCLES || case_operations <= 0 ||
        case_operations > MAX_OPERATIONS || delay_count < 3 || delay_count > MAX_CANDIDATES ||
        probe_count <= 0 || probe_count > MAX_PROBES) begin
      fail($sformatf("case %s: bad or missing meta.hex", test_name));
      finish_run();
    end

    // Probes in order, each with its own block of candidates
    for (int probe = 0; probe < probe_count; probe++) begin
      probe_index[probe]    = meta[5 + 3 * probe];
      segment_start[probe]  = meta[6 + 3 * probe];
      segment_length[probe] = meta[7 + 3 * probe];
      segment_base[probe]   = probe == 0 ? 0 :
                              segment_base[probe - 1] + delay_count * segment_length[probe - 1];
      if (probe_index[probe] >= case_operations || segment_length[probe] <= 0 ||
          segment_length[probe] > MAX_SEGMENT ||
          (probe > 0 && segment_start[probe] < segment_start[probe - 1] + segment_length[probe - 1])) begin
        fail($sformatf("case %s: bad probe %0d in meta.hex", test_name, probe));
        finish_run();
      end
    end
    load_labels({folder, "probes.txt"});

    $readmemh({folder, "in.hex"}, stimulus, 0, case_cycles - 1);
    $readmemh({folder, "ops.hex"}, operations, 0, case_operations - 1);
    $readmemh({folder, "out.hex"}, expected, 0, case_cycles - 1);
    $readmemh({folder, "cand.hex"}, candidates, 0,
              segment_base[probe_count - 1] + delay_count * segment_length[probe_count - 1] - 1);
  endtask

  // One label a line after the comment line, in the order of the probes
  task automatic load_labels(input string path);
    int    file;
    int    count = 0;
    string text;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no %s", test_name, path));
      finish_run();
    end
    while ($fgets(text, file) != 0) begin
      if (text.len() > 0 && text[text.len() - 1] == "\n")
        text = text.substr(0, text.len() - 2);
      if (text.len() == 0 || text.substr(0, 1) == "//")
        continue;
      if (count < MAX_PROBES)
        probe_label[count] = text;
      count++;
    end
    $fclose(file);
    if (count != probe_count) begin
      fail($sformatf("case %s: %0d labels for %0d probes", test_name, count, probe_count));
      finish_run();
    end
  endtask

  // ========================================================================
  // Clip counts seen at the port
  // ========================================================================

  // clip_loaded[e] counts the clipped lane-1 LLRs of every output loaded at
  // edges up to e. A read performed at edge w returns clip_loaded[w - 3].
  logic [31:0]  clip_total = '0;
  logic [31:0]  clip_loaded [0:MAX_CYCLES-1];

  function automatic int clipped_llrs(input logic [143:0] data);
    int number = 0;
    for (int field = 0; field < 12; field++) begin
      logic [5:0] llr;
      llr = data[72 + 6 * field +: 6];
      if (llr === 6'b011111 || llr === 6'b100001)
        number++;
    end
    return number;
  endfunction

  function automatic logic [31:0] clip_count_at(input longint edge_number);
    if (edge_number < 0 || edge_number >= MAX_CYCLES)
      return 32'hX;
    return clip_loaded[edge_number];
  endfunction

  // ========================================================================
  // Access edges
  // ========================================================================

  // The request is registered at the first cfg_clk edge that sees cfg_req,
  // the internal request rises one edge later, and the access is performed
  // at the third clk edge after that rise, past the two synchronizer flops.
  longint   raise_cfg_edge    = -1;
  bit       request_tracked   = 1'b0;
  int       edges_after       = 0;
  longint   access_edge       = -1;
  longint   access_cfg_edge   = -1;

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (raise_cfg_edge >= 0 && cfg_edges == raise_cfg_edge + REQUEST_EDGES) begin
      request_tracked = 1'b1;
      edges_after     = 0;
    end
  end

  always @(posedge clk) begin
    edge_index++;
    if (request_tracked) begin
      edges_after++;
      if (edges_after == SYNC_EDGES) begin
        access_edge     = edge_index;
        access_cfg_edge = cfg_edges;
        request_tracked = 1'b0;
      end
    end
  end

  // ========================================================================
  // Control host
  // ========================================================================

  longint   performed [0:MAX_OPERATIONS-1];
  int       operations_done = 0;

  // Four-phase access, driven and sampled on the falling edge of cfg_clk
  task automatic cfg_access(input  int          index,
                            input  logic        write,
                            input  logic [7:0]  address,
                            input  logic [31:0] data,
                            output logic [31:0] read_word);
    int     waited;
    longint ack_cfg_edge;

    access_edge    = -1;
    cfg_write      = write;
    cfg_addr       = address;
    cfg_wdata      = data;
    cfg_req        = 1'b1;
    raise_cfg_edge = cfg_edges;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACCESS_LIMIT) begin
        fail($sformatf("operation %0d: no cfg_ack within %0d cycles", index, ACCESS_LIMIT));
        finish_run();
      end
    end while (cfg_ack !== 1'b1);
    ack_cfg_edge   = cfg_edges;
    read_word      = cfg_rdata;
    cfg_req        = 1'b0;
    raise_cfg_edge = -1;
    performed[index] = access_edge;

    // The acknowledge rises with the access and reaches cfg_ack through two
    // flops, the capture of the read word and the cfg_ack flop. A table
    // command acknowledges when its write is done, one edge or more later.
    if (access_edge < 0) begin
      fail($sformatf("operation %0d: cfg_ack rose before the request reached clk", index));
    end else if (address == ADDR_TABLE_CMD && write) begin
      if (ack_cfg_edge - access_cfg_edge < ACK_EDGES)
        fail($sformatf("operation %0d: cfg_ack rose %0d cfg_clk edges after edge %0d",
                       index, ack_cfg_edge - access_cfg_edge, access_edge));
    end else if (ack_cfg_edge - access_cfg_edge != ACK_EDGES) begin
      fail($sformatf("operation %0d: cfg_ack rose %0d cfg_clk edges after edge %0d, not %0d",
                     index, ack_cfg_edge - access_cfg_edge, access_edge, ACK_EDGES));
    end

    do
      @(negedge cfg_clk);
    while (cfg_ack !== 1'b0);
    repeat (IDLE_EDGES)
      @(negedge cfg_clk);
  endtask

  // A CLIP1 read must return the count of its own edge and of no neighbour.
  task automatic check_clip_read(input int index, input logic [31:0] word);
    longint edge_number;

    edge_number = performed[index];
    if (clip_count_at(edge_number - CLIP_DELAY - 1) === clip_count_at(edge_number - CLIP_DELAY) ||
        clip_count_at(edge_number - CLIP_DELAY + 1) === clip_count_at(edge_number - CLIP_DELAY)) begin
      fail($sformatf("operation %0d: CLIP1 holds around edge %0d, so the read cannot place it",
                     index, edge_number));
      return;
    end
    if (word === clip_count_at(edge_number - CLIP_DELAY)) begin
      $display("EDGE read %0d performed at edge %0d (start + %0d)", index, edge_number,
               edge_number - longint'(operations[index][95:64]));
      return;
    end
    for (longint other = edge_number - 8; other <= edge_number + 8; other++)
      if (word === clip_count_at(other - CLIP_DELAY)) begin
        fail($sformatf("operation %0d: CLIP1 read at edge %0d by the handshake returns the count of edge %0d",
                       index, edge_number, other));
        return;
      end
    fail($sformatf("operation %0d: CLIP1 reads %0d, the count at edge %0d is %0d",
                   index, word, edge_number, clip_count_at(edge_number - CLIP_DELAY)));
  endtask

  task automatic run_operations();
    for (int index = 0; index < case_operations; index++) begin
      logic [95:0] operation;
      logic [31:0] word;

      operation = operations[index];
      wait (edge_index >= longint'(operation[95:64]));
      @(negedge cfg_clk);
      cfg_access(index, operation[8], operation[7:0], operation[63:32], word);
      if (operation[16])
        check_clip_read(index, word);
      operations_done++;
    end
  endtask

  // ========================================================================
  // Outputs
  // ========================================================================

  task automatic drive_cycle(input int cycle);
    cfg_rst_n = stimulus[cycle][66];
    rst_n     = stimulus[cycle][65];
    sym_valid = stimulus[cycle][64];
    sym_data  = stimulus[cycle][63:0];
  endtask

  function automatic bit agrees(input logic [145:0] line, input logic [144:0] output_word);
    return line[145] !== 1'b1 || output_word === line[144:0];
  endfunction

  function automatic bit in_segment(input int cycle);
    for (int probe = 0; probe < probe_count; probe++)
      if (cycle >= segment_start[probe] && cycle < segment_start[probe] + segment_length[probe])
        return 1'b1;
    return 1'b0;
  endfunction

  // A main reset clears the clip counts, so the count seen here restarts
  // with it.
  task automatic record_cycle(input int cycle);
    seen[cycle] = {llr_valid, llr_data};
    if (stimulus[cycle][65] !== 1'b1)
      clip_total = '0;
    else if (llr_valid === 1'b1)
      clip_total += 32'(clipped_llrs(llr_data));
    clip_loaded[cycle] = clip_total;
    if (in_segment(cycle))
      return;
    if (expected[cycle][145] === 1'b1)
      compared++;
    if (!agrees(expected[cycle], seen[cycle]))
      fail($sformatf("cycle %0d: llr_valid %b, expected %b%s", cycle, llr_valid,
                     expected[cycle][144],
                     llr_data === expected[cycle][143:0] ? "" : ", llr_data differs"));
  endtask

  function automatic logic [145:0] candidate_line(input int probe, input int candidate,
                                                  input int offset);
    return candidates[segment_base[probe] + candidate * segment_length[probe] + offset];
  endfunction

  function automatic int segment_misses(input int probe, input int candidate);
    int misses = 0;
    for (int offset = 0; offset < segment_length[probe]; offset++)
      if (!agrees(candidate_line(probe, candidate, offset), seen[segment_start[probe] + offset]))
        misses++;
    return misses;
  endfunction

  function automatic int lane_misses(input int probe, input int candidate, input int lane);
    logic [145:0] line;
    logic [144:0] word;
    int           misses = 0;
    for (int offset = 0; offset < segment_length[probe]; offset++) begin
      line = candidate_line(probe, candidate, offset);
      word = seen[segment_start[probe] + offset];
      if (line[145] === 1'b1 && (word[144] !== line[144] ||
                                 word[72 * lane +: 72] !== line[72 * lane +: 72]))
        misses++;
    end
    return misses;
  endfunction

  // The outputs near each probe are held to the model run with that probe
  // at the edge found above. A miss is named by the model edge that the
  // outputs follow instead, where one does.
  task automatic check_probe(input int probe);
    int     operation;
    string  label;
    longint start;
    int     delay;
    int     candidate;
    int     misses;

    operation = probe_index[probe];
    label     = probe_label[probe];
    start     = longint'(operations[operation][95:64]);
    delay     = int'(performed[operation] - start);
    candidate = delay - delay_low;
    $display("EDGE probe %s: address 0x%02h performed at edge %0d (start + %0d)", label,
             operations[operation][7:0], performed[operation], delay);
    if (candidate < 1 || candidate > delay_count - 2) begin
      fail($sformatf("%s: probe at start + %0d, outside the modelled %0d to %0d", label, delay,
                     delay_low + 1, delay_low + delay_count - 2));
      return;
    end

    for (int offset = 0; offset < segment_length[probe]; offset++)
      if (candidate_line(probe, candidate, offset)[145] === 1'b1)
        compared++;
    misses = segment_misses(probe, candidate);
    if (misses == 0)
      return;

    fail($sformatf("%s: %0d outputs differ from the model with the write at edge %0d",
                   label, misses, performed[operation]));
    for (int other = 0; other < delay_count; other++)
      if (other != candidate && segment_misses(probe, other) == 0) begin
        if (other == candidate + 1)
          fail($sformatf("%s applied one edge late: outputs follow a write at edge %0d",
                         label, performed[operation] + 1));
        else if (other == candidate - 1)
          fail($sformatf("%s applied one edge early: outputs follow a write at edge %0d",
                         label, performed[operation] - 1));
        else
          fail($sformatf("%s applied %0d edges off: outputs follow a write at edge %0d",
                         label, other - candidate, start + delay_low + other));
      end

    // Lane by lane, for a field applied at another edge in one lane only
    for (int lane = 0; lane < 2; lane++)
      if (lane_misses(probe, candidate, lane) != 0)
        for (int other = 0; other < delay_count; other++)
          if (other != candidate && lane_misses(probe, other, lane) == 0)
            fail($sformatf("%s in lane %0d applied %s: lane %0d follows a write at edge %0d",
                           label, lane,
                           other == candidate + 1 ? "one edge late" :
                           other == candidate - 1 ? "one edge early" :
                           $sformatf("%0d edges off", other - candidate),
                           lane, start + delay_low + other));
    for (int offset = 0; offset < segment_length[probe]; offset++)
      if (!agrees(candidate_line(probe, candidate, offset), seen[segment_start[probe] + offset])) begin
        $display("      first miss at cycle %0d", segment_start[probe] + offset);
        break;
      end
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "bin_shift";
    start_clocks();
    load_case();

    fork
      begin
        #(longint'(case_cycles + 200) * clk_period_ps);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none

    foreach (performed[index])
      performed[index] = -1;
    drive_cycle(0);
    fork
      run_operations();
    join_none

    for (int cycle = 1; cycle < case_cycles; cycle++) begin
      @(negedge clk);
      record_cycle(cycle - 1);
      drive_cycle(cycle);
    end
    @(negedge clk);
    record_cycle(case_cycles - 1);

    if (operations_done != case_operations)
      fail($sformatf("%0d of %0d control operations completed", operations_done, case_operations));
    else
      for (int probe = 0; probe < probe_count; probe++)
        check_probe(probe);
    finish_run();
  end

endmodule
