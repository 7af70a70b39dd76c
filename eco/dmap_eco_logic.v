// ----------------------------------------------------------------------------
// dmap_eco_logic.v   Logic that the clip-count ECO adds to release 1.0
// ----------------------------------------------------------------------------

// The inputs are taken where the release 1.0 layout has them. Registers
// there give only their inverted output, so those inputs come inverted.
module dmap_eco_logic (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          llr_valid_n,
    input  [143:0] llr_data_n,
    input  [7:0]   port_addr_n,
    input  [31:0]  read_value,
    output [31:0]  read_next
);

    localparam [7:0] ADDR_CLIP0 = 8'h10;
    localparam       LANES      = 2;

    // Clip counts
    wire [32*LANES-1:0] clip_count;

    dmap_clip_count #(
        .LANES (LANES)
    ) u_clip (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .llr_valid (~llr_valid_n),
        .llr_data  (~llr_data_n),
        .count     (clip_count)
    );

    // Select ahead of the read word, as in the control port
    wire [7:0] port_addr = ~port_addr_n;
    reg [31:0] count_value;
    reg        count_read;
    integer    count_lane;

    always @* begin
        count_value = 32'd0;
        count_read  = 1'b0;

        for (count_lane = 0; count_lane < LANES; count_lane = count_lane + 1) begin
            if (port_addr == ADDR_CLIP0 + count_lane[7:0]) begin
                count_value = clip_count[32*count_lane +: 32];
                count_read  = 1'b1;
            end
        end
    end

    assign read_next = count_read ? count_value : read_value;

endmodule
