// ----------------------------------------------------------------------------
// dmap_sram_2p.v   Two-port 128x64 SRAM wrapper
// ----------------------------------------------------------------------------

module dmap_sram_2p #(
    parameter FORWARD = 0
) (
    input         clk,
    input         ren,
    input  [6:0]  raddr,
    output [63:0] rdata,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata
);

    wire [63:0] macro_rdata;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (ren),
        .raddr_in  (raddr),
        .rdata_out (macro_rdata),
        .wclk      (clk),
        .wen_in    (wen),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  ({64{1'b1}})
    );

    generate
        if (FORWARD != 0) begin : g_forward

            // Write-through on a read-write collision. The select is kept
            // once per four bits, so that no copy drives more than 24 pins.
            reg [15:0] forward_select;
            reg [63:0] forward_word;

            always @(posedge clk) begin
                if (ren) begin
                    forward_select <= {16{wen && (waddr == raddr)}};
                    forward_word   <= wdata;
                end
            end

            genvar nibble;
            for (nibble = 0; nibble < 16; nibble = nibble + 1) begin : g_nibble
                assign rdata[4*nibble +: 4] = forward_select[nibble] ?
                                                  forward_word[4*nibble +: 4] :
                                                  macro_rdata[4*nibble +: 4];
            end

        end else begin : g_direct

            assign rdata = macro_rdata;

        end
    endgenerate

endmodule
