// ==========================================================================
// dmap_scan_tb.sv   Scan shift through every chain of the netlist
// ==========================================================================

`timescale 1ps/100fs

module dmap_scan_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int CHAINS          = 16;
  localparam int SHIFT_PERIOD_PS = 10000;
  localparam int CFG_OFFSET_PS   = 2500;
  localparam int SAMPLE_PS       = 7500;
  localparam int CHECK_BITS      = 256;

  // ========================================================================
  // Design
  // ========================================================================

  logic                clk     = 1'b0;
  logic                cfg_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  // In test mode the resets follow their ports, which stay high
  dmap u_dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .sym_valid (1'b0),
    .sym_data  (64'd0),
    .llr_valid (),
    .llr_data  (),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (1'b1),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (),
    .cfg_rdata (),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clocks at 100 MHz, cfg_clk a quarter period late
  always #(SHIFT_PERIOD_PS / 2) clk = ~clk;

  initial begin
    #(CFG_OFFSET_PS);
    forever begin
      cfg_clk = 1'b1;
      #(SHIFT_PERIOD_PS / 2);
      cfg_clk = 1'b0;
      #(SHIFT_PERIOD_PS / 2);
    end
  end

  // ========================================================================
  // Chains
  // ========================================================================

  int chain_length     [CHAINS];
  int chain_inversions [CHAINS];
  int longest          = 0;

  task automatic read_chains();
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length[c]) ||
          !$value$plusargs($sformatf("inversions%0d=%%d", c), chain_inversions[c]))
        $fatal(1, "SCAN chain %0d: no +length%0d and +inversions%0d given", c, c, c);
      if (chain_length[c] < 1)
        $fatal(1, "SCAN chain %0d: length %0d", c, chain_length[c]);
      if (chain_length[c] > longest)
        longest = chain_length[c];
    end
  endtask

  // ========================================================================
  // Pattern
  // ========================================================================

  // One 32-bit xorshift sequence per chain. Its low bits have no short
  // period, unlike $random, so a shorter chain cannot line up by chance.
  logic [CHAINS-1:0] pattern [];

  task automatic make_pattern();
    logic [31:0] state [CHAINS];
    pattern = new[longest + CHECK_BITS];
    for (int c = 0; c < CHAINS; c++)
      state[c] = 32'h9E3779B9 * (c + 1);
    foreach (pattern[k]) begin
      for (int c = 0; c < CHAINS; c++) begin
        state[c] ^= state[c] << 13;
        state[c] ^= state[c] >> 17;
        state[c] ^= state[c] << 5;
        pattern[k][c] = state[c][0];
      end
    end
  endtask

  // ========================================================================
  // Shift and compare
  // ========================================================================

  // The bit entered before edge k leaves the chain after edge k + length - 1,
  // complemented once for every inversion on the way.
  initial begin
    int checked [CHAINS];
    int wrong   [CHAINS];
    automatic int broken = 0;
    automatic int flops  = 0;

    read_chains();
    make_pattern();

    foreach (pattern[k]) begin
      scan_in = pattern[k];
      @(posedge clk);
      #(SAMPLE_PS);
      for (int c = 0; c < CHAINS; c++) begin
        automatic int first = k - chain_length[c] + 1;
        if (first >= 0 && first < CHECK_BITS) begin
          logic expected;
          expected = pattern[first][c] ^ chain_inversions[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            wrong[c]++;
            if (wrong[c] <= 3)
              $display("SCAN chain %0d, shift %0d: scan_out %b, expected %b", c, k, scan_out[c], expected);
          end
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %2d: length %4d, inversions %4d, %0d bits checked, %0d wrong",
               c, chain_length[c], chain_inversions[c], checked[c], wrong[c]);
      flops += chain_length[c];
      if (wrong[c] > 0 || checked[c] != CHECK_BITS)
        broken++;
    end

    if (broken == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts", CHAINS, flops, pattern.size());
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", broken, CHAINS);
      $error("SCAN %0d chains broken", broken);
    end
    $finish;
  end

endmodule
