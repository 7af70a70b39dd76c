// ----------------------------------------------------------------------------
// dmap_table.v   Variance table copy with held scale word
// ----------------------------------------------------------------------------

module dmap_table #(
    parameter LANE = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         init_active,
    input         bin_v,
    input  [6:0]  bin,
    input         wen,
    input  [6:0]  waddr,
    input  [63:0] wdata,
    input         rb_en,
    input  [6:0]  rb_addr,
    output        lookup_rd,
    output [127:0] scale,
    output [63:0] rb_word
);

    localparam [63:0] DEFAULT_WORD = {4{16'd4096}};

    // The copies are built alike, so LANE only names the instance
    localparam unused_lane = LANE;

    // ------------------------------------------------------------------------
    // Lookup decision
    // ------------------------------------------------------------------------

    reg        held;
    reg  [6:0] held_bin;

    assign lookup_rd = bin_v && (!held || (bin != held_bin));

    // Bin of the most recent read
    wire bin_gclk;

    dmap_clock_gate u_bin_gate (
        .clk     (clk),
        .en      (lookup_rd),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (bin_gclk)
    );

    always @(posedge bin_gclk) begin
        if (!rst_n) begin
            held     <= 1'b0;
            held_bin <= 7'd0;
        end else begin
            held     <= 1'b1;
            held_bin <= bin;
        end
    end

    // Read in flight
    reg read_pending;
    reg read_default;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_default <= 1'b0;
        end else begin
            read_pending <= lookup_rd;
            read_default <= lookup_rd && init_active;
        end
    end

    // ------------------------------------------------------------------------
    // Table copy
    // ------------------------------------------------------------------------

    wire [63:0] read_word;

    dmap_sram_2p #(
        .FORWARD (1)
    ) u_sram (
        .clk   (clk),
        .ren   (lookup_rd || rb_en),
        .raddr (lookup_rd ? bin : rb_addr),
        .rdata (read_word),
        .wen   (wen),
        .waddr (waddr),
        .wdata (wdata)
    );

    assign rb_word = read_word;

    // ------------------------------------------------------------------------
    // Held word
    // ------------------------------------------------------------------------

    // held_bin already names the bin in flight from the read edge on, so one
    // compare covers both the held bin and the bin being read.
    wire write_hit = wen && held && (waddr == held_bin);

    // Everything but the macro word is settled early in the cycle, so the
    // read data passes a single mux on its way to the register.
    wire        bypass      = write_hit || read_default;
    wire [63:0] bypass_word = write_hit ? wdata : DEFAULT_WORD;
    wire        scale_load  = read_pending || write_hit;

    wire scale_gclk;

    dmap_clock_gate u_scale_gate (
        .clk     (clk),
        .en      (scale_load),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (scale_gclk)
    );

    // Not reset: a cleared held flag forces a read before the word is used.
    // The word is held twice, one copy for the lane's products and one for
    // its level terms, so that no copy drives more than 24 pins.
    reg [63:0] scale_word;
    reg [63:0] scale_level;

    always @(posedge scale_gclk) begin
        scale_word  <= bypass ? bypass_word : read_word;
        scale_level <= bypass ? bypass_word : read_word;
    end

    assign scale = {scale_level, scale_word};

endmodule
