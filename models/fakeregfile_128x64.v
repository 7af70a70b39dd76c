// ----------------------------------------------------------------------------
// fakeregfile_128x64.v   Simulation model of the two-port SRAM macro
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
    input             rclk,
    input             ren_in,
    input      [6:0]  raddr_in,
    output reg [63:0] rdata_out,
    input             wclk,
    input             wen_in,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in
);

    reg [63:0] memory [0:127];

    // Power-up state
    integer index;
    initial begin
        for (index = 0; index < 128; index = index + 1)
            memory[index] = {64{1'bx}};
        rdata_out = {64{1'bx}};
    end

    // Read port
    // Both ports are clocked from one net in this design, so the write
    // inputs seen here belong to the same edge as the read.
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && (waddr_in == raddr_in))
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= memory[raddr_in];
        end
    end

    // Write port
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
