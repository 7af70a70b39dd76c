// ==========================================================================
// dmap_xcheck_tb.sv   Control outputs known after each reset
// ==========================================================================

`timescale 1ps/100fs

module dmap_xcheck_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int CLK_PERIOD_PS  = 941;
  localparam int CFG_PERIOD_PS  = 4000;
  localparam int CFG_PHASE_PS   = 1733;
  localparam int RESET_START_PS = 2300;
  localparam int RESET_MIN_PS   = 16000;
  localparam int CHECK_CYCLES   = 64;

  // ========================================================================
  // Design
  // ========================================================================

  logic           clk       = 1'b0;
  logic           cfg_clk   = 1'b0;
  logic           rst_n     = 1'b1;
  logic           cfg_rst_n = 1'b1;

  wire            llr_valid;
  wire  [143:0]   llr_data;
  wire            cfg_ack;
  wire  [31:0]    cfg_rdata;
  wire  [15:0]    scan_out;

  // The host holds its idle levels from the start, while every register
  // inside starts unknown.
  dmap u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (1'b0),
    .sym_data  (64'd0),
    .llr_valid (llr_valid),
    .llr_data  (llr_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (1'b0),
    .cfg_write (1'b0),
    .cfg_addr  (8'd0),
    .cfg_wdata (32'd0),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD_PS / 2.0) clk = ~clk;

  initial begin
    #(CFG_PHASE_PS);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_PS / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_PS / 2);
    end
  end

  // ========================================================================
  // Checks
  // ========================================================================

  typedef enum {MAIN_ALONE, CONTROL_ALONE, BOTH} reset_kind_t;

  int failures = 0;
  int checked  = 0;

  function automatic string kind_name(input reset_kind_t kind);
    case (kind)
      MAIN_ALONE:    return "main reset";
      CONTROL_ALONE: return "control reset";
      default:       return "both resets";
    endcase
  endfunction

  task automatic pulse_reset(input reset_kind_t kind);
    if (kind != CONTROL_ALONE)
      rst_n = 1'b0;
    if (kind != MAIN_ALONE)
      cfg_rst_n = 1'b0;
    #(RESET_MIN_PS);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // Samples mid-cycle, away from every clk edge, so that a zero-delay
  // netlist shows settled values.
  task automatic check_outputs(input reset_kind_t kind,
                               input bit          main_side,
                               input bit          control_side,
                               input bit          read_data);
    string names   = "";
    int    unknown = 0;

    if (main_side)
      names = {names, "llr_valid "};
    if (control_side)
      names = {names, "cfg_ack "};
    if (read_data)
      names = {names, "cfg_rdata[31:0] "};
    names = {names, "scan_out[15:0]"};

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if ((main_side && $isunknown(llr_valid)) ||
          (control_side && $isunknown(cfg_ack)) ||
          (read_data && $isunknown(cfg_rdata)) ||
          $isunknown(scan_out)) begin
        unknown++;
        if (unknown <= 3)
          $display("XCHECK %s, cycle %0d after release: llr_valid %b cfg_ack %b cfg_rdata %h scan_out %b",
                   kind_name(kind), cycle, llr_valid, cfg_ack, cfg_rdata, scan_out);
      end
    end

    checked++;
    $display("XCHECK %s: %s checked in %0d clk cycles, %0d with an unknown",
             kind_name(kind), names, CHECK_CYCLES, unknown);
    if (unknown > 0) begin
      failures++;
      $error("XCHECK %s left an output unknown", kind_name(kind));
    end
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  // A reset of one domain alone defines only that domain's outputs, because
  // the other side keeps its state by design (cfg_rdata is never cleared by
  // a control reset). The run of both resets then repeats each one alone,
  // now from a known state, and checks every output after each.
  initial begin
    string       which;
    reset_kind_t first;

    if (!$value$plusargs("reset=%s", which)) begin
      $fatal(1, "XCHECK no +reset=main|control|both given");
    end
    case (which)
      "main":    first = MAIN_ALONE;
      "control": first = CONTROL_ALONE;
      "both":    first = BOTH;
      default:   $fatal(1, "XCHECK unknown reset kind '%s'", which);
    endcase

    #(RESET_START_PS);
    pulse_reset(first);
    check_outputs(first, first != CONTROL_ALONE, first != MAIN_ALONE, first == BOTH);

    if (first == BOTH) begin
      pulse_reset(MAIN_ALONE);
      check_outputs(MAIN_ALONE, 1, 1, 1);
      pulse_reset(CONTROL_ALONE);
      check_outputs(CONTROL_ALONE, 1, 1, 1);
    end

    if (failures == 0)
      $display("XCHECK PASS %s: outputs known after each reset pulse of %0d ns, %0d checked", which, RESET_MIN_PS / 1000, checked);
    else
      $display("XCHECK FAIL %s: an output unknown after %0d of %0d reset pulses", which, failures, checked);
    $finish;
  end

endmodule
