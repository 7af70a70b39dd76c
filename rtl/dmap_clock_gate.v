// ----------------------------------------------------------------------------
// dmap_clock_gate.v   Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module dmap_clock_gate (
    input  clk,
    input  en,
    input  rst_n,
    input  scan_en,
    output gclk
);

    // The clock runs while the synchronous reset is asserted, so gated banks
    // clear with no traffic.
    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (en | ~rst_n),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
