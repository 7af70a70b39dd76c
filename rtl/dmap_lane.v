// ----------------------------------------------------------------------------
// dmap_lane.v   LLR lane of four dimensions
// ----------------------------------------------------------------------------

module dmap_lane #(
    parameter LANE = 0
) (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         v_in,
    input  [31:0] sym_in,
    input  [127:0] scale_in,
    input  [39:0] prior_in,
    output [71:0] llr_out,
    output        llr_valid_out,
    output        dec_valid,
    output [11:0] dec_label,
    output [31:0] dec_sym
);

    // ------------------------------------------------------------------------
    // Valid tags
    // ------------------------------------------------------------------------

    reg valid_product;
    reg valid_metric;
    reg valid_minimum;
    reg valid_difference;
    reg valid_output;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_product    <= 1'b0;
            valid_metric     <= 1'b0;
            valid_minimum    <= 1'b0;
            valid_difference <= 1'b0;
            valid_output     <= 1'b0;
        end else begin
            valid_product    <= v_in;
            valid_metric     <= valid_product;
            valid_minimum    <= valid_metric;
            valid_difference <= valid_minimum;
            valid_output     <= valid_difference;
        end
    end

    // ------------------------------------------------------------------------
    // Stage clock gates
    // ------------------------------------------------------------------------

    wire clk_product;
    wire clk_metric;
    wire clk_minimum;
    wire clk_difference;
    wire clk_output;

    dmap_clock_gate u_gate_product (
        .clk     (clk),
        .en      (v_in),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (clk_product)
    );

    dmap_clock_gate u_gate_metric (
        .clk     (clk),
        .en      (valid_product),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (clk_metric)
    );

    dmap_clock_gate u_gate_minimum (
        .clk     (clk),
        .en      (valid_metric),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (clk_minimum)
    );

    dmap_clock_gate u_gate_difference (
        .clk     (clk),
        .en      (valid_minimum),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (clk_difference)
    );

    dmap_clock_gate u_gate_output (
        .clk     (clk),
        .en      (valid_difference),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (clk_output)
    );

    // ------------------------------------------------------------------------
    // Dimensions
    // ------------------------------------------------------------------------

    wire [71:0] llr_next;
    wire [11:0] negative;

    genvar d;
    generate
        for (d = 0; d < 4; d = d + 1) begin : u_dim_gen
            dmap_llr_dim u_dim (
                .clk_product    (clk_product),
                .clk_metric     (clk_metric),
                .clk_minimum    (clk_minimum),
                .clk_difference (clk_difference),
                .scale          (scale_in[16*d +: 16]),
                .scale_level    (scale_in[64 + 16*d +: 16]),
                .symbol         (sym_in[8*d +: 8]),
                .prior          (prior_in),
                .negative       (negative[3*d +: 3]),
                .llr            (llr_next[18*d +: 18])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Decision outputs
    // ------------------------------------------------------------------------

    assign dec_valid = valid_difference;
    assign dec_label = negative;

    // Only lane 0 feeds the adaptation, so the other lanes carry no symbol
    // word and tie dec_sym low.
    generate
        if (LANE == 0) begin : g_symbol_carry

            reg [31:0] sym_product;
            reg [31:0] sym_metric;
            reg [31:0] sym_minimum;
            reg [31:0] sym_difference;

            always @(posedge clk_product) begin
                sym_product <= sym_in;
            end

            always @(posedge clk_metric) begin
                sym_metric <= sym_product;
            end

            always @(posedge clk_minimum) begin
                sym_minimum <= sym_metric;
            end

            always @(posedge clk_difference) begin
                sym_difference <= sym_minimum;
            end

            assign dec_sym = sym_difference;

        end else begin : g_no_symbol

            assign dec_sym = 32'd0;

        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    reg [71:0] llr_data;

    always @(posedge clk_output) begin
        if (!rst_n)
            llr_data <= 72'd0;
        else
            llr_data <= llr_next;
    end

    assign llr_out       = llr_data;
    assign llr_valid_out = valid_output;

endmodule
