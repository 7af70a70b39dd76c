// ----------------------------------------------------------------------------
// dmap_lookahead.v   Look-ahead delay and centre alignment
// ----------------------------------------------------------------------------

module dmap_lookahead (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         in_v,
    input  [63:0] in_data,
    output        centre_v,
    output [63:0] centre_data,
    output        sym_v,
    output [63:0] sym_data
);

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // Reading one address ahead of the write gives a delay of 127 edges, so
    // the two ports never meet on one address.
    reg  [6:0] pointer;
    wire [6:0] read_address = pointer + 7'd1;

    always @(posedge clk) begin
        if (!rst_n)
            pointer <= 7'd0;
        else
            pointer <= pointer + 7'd1;
    end

    // ------------------------------------------------------------------------
    // Delay macro
    // ------------------------------------------------------------------------

    wire [63:0] delayed_data;

    dmap_sram_2p #(
        .FORWARD (0)
    ) u_lookahead (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (read_address),
        .rdata (delayed_data),
        .wen   (1'b1),
        .waddr (pointer),
        .wdata (in_data)
    );

    // ------------------------------------------------------------------------
    // Valid tags
    // ------------------------------------------------------------------------

    localparam CENTRE_STAGE = 129;
    localparam SYMBOL_STAGE = 134;

    reg [SYMBOL_STAGE:1] valid_tag;

    always @(posedge clk) begin
        if (!rst_n)
            valid_tag <= {SYMBOL_STAGE{1'b0}};
        else
            valid_tag <= {valid_tag[SYMBOL_STAGE-1:1], in_v};
    end

    assign centre_v = valid_tag[CENTRE_STAGE];
    assign sym_v    = valid_tag[SYMBOL_STAGE];

    // ------------------------------------------------------------------------
    // Look-ahead and alignment registers
    // ------------------------------------------------------------------------

    reg [63:0] align_data [CENTRE_STAGE:SYMBOL_STAGE];

    integer stage;

    always @(posedge clk) begin
        align_data[CENTRE_STAGE] <= delayed_data;
        for (stage = CENTRE_STAGE + 1; stage <= SYMBOL_STAGE; stage = stage + 1)
            align_data[stage] <= align_data[stage-1];
    end

    assign centre_data = align_data[CENTRE_STAGE];
    assign sym_data    = align_data[SYMBOL_STAGE];

    // No bank here has an enable, so the test enable has no gate to reach
    wire unused_scan_en = scan_en;

endmodule
