// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v   Behavioural clock gate for own simulations
// ----------------------------------------------------------------------------

// The latch is transparent while the clock is low, so an enable that
// changes after the rising edge takes effect on the next pulse only.
module ICGx1_ASAP7_75t_R (
    output GCLK,
    input  ENA,
    input  SE,
    input  CLK
);

    reg enable_latch;

    always @* begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
