// ----------------------------------------------------------------------------
// dmap_llr_dim.v   Max-log LLRs of one PAM-8 dimension
// ----------------------------------------------------------------------------

module dmap_llr_dim (
    input         clk_product,
    input         clk_metric,
    input         clk_minimum,
    input         clk_difference,
    input  [15:0] scale,
    input  [15:0] scale_level,
    input  [7:0]  symbol,
    input  [39:0] prior,
    output [2:0]  negative,
    output [17:0] llr
);

    // ------------------------------------------------------------------------
    // Product and level terms
    // ------------------------------------------------------------------------

    wire signed [23:0] scale_wide  = {8'd0, scale};
    wire signed [23:0] symbol_wide = {{16{symbol[7]}}, symbol};

    // The level terms hold C_m / 8 = m^2 s - 32 P_m, because the low three
    // bits of C_m are always zero.
    reg signed [23:0] product;
    reg signed [17:0] level1;
    reg signed [20:0] level3;
    reg signed [21:0] level5;
    reg signed [22:0] level7;

    always @(posedge clk_product) begin
        product <= scale_wide * symbol_wide;
        level1  <= {2'd0, scale_level}                                                          - {{3{prior[9]}},  prior[9:0],   5'd0};
        level3  <= {2'd0, scale_level, 3'd0} + {5'd0, scale_level}                              - {{6{prior[19]}}, prior[19:10], 5'd0};
        level5  <= {2'd0, scale_level, 4'd0} + {3'd0, scale_level, 3'd0} + {6'd0, scale_level} - {{7{prior[29]}}, prior[29:20], 5'd0};
        level7  <= {2'd0, scale_level, 5'd0} + {3'd0, scale_level, 4'd0} + {7'd0, scale_level} - {{8{prior[39]}}, prior[39:30], 5'd0};
    end

    // ------------------------------------------------------------------------
    // Metrics
    // ------------------------------------------------------------------------

    wire signed [27:0] sr = {{4{product[23]}}, product};
    wire signed [27:0] c1 = {{7{level1[17]}}, level1, 3'd0};
    wire signed [27:0] c3 = {{4{level3[20]}}, level3, 3'd0};
    wire signed [27:0] c5 = {{3{level5[21]}}, level5, 3'd0};
    wire signed [27:0] c7 = {{2{level7[22]}}, level7, 3'd0};

    // Level i has m = 2i - 7
    reg signed [27:0] metric0;
    reg signed [27:0] metric1;
    reg signed [27:0] metric2;
    reg signed [27:0] metric3;
    reg signed [27:0] metric4;
    reg signed [27:0] metric5;
    reg signed [27:0] metric6;
    reg signed [27:0] metric7;

    always @(posedge clk_metric) begin
        metric0 <= c7 + (sr <<< 3) - sr;
        metric1 <= c5 + (sr <<< 2) + sr;
        metric2 <= c3 + (sr <<< 1) + sr;
        metric3 <= c1 + sr;
        metric4 <= c1 - sr;
        metric5 <= c3 - (sr <<< 1) - sr;
        metric6 <= c5 - (sr <<< 2) - sr;
        metric7 <= c7 - (sr <<< 3) + sr;
    end

    // ------------------------------------------------------------------------
    // Minimum trees
    // ------------------------------------------------------------------------

    function signed [27:0] lesser;
        input signed [27:0] first;
        input signed [27:0] second;
        begin
            lesser = (second < first) ? second : first;
        end
    endfunction

    // First level, shared by bits 1 and 2
    wire signed [27:0] pair01 = lesser(metric0, metric1);
    wire signed [27:0] pair23 = lesser(metric2, metric3);
    wire signed [27:0] pair45 = lesser(metric4, metric5);
    wire signed [27:0] pair67 = lesser(metric6, metric7);

    // First level of bit 0
    wire signed [27:0] pair07 = lesser(metric0, metric7);
    wire signed [27:0] pair12 = lesser(metric1, metric2);
    wire signed [27:0] pair34 = lesser(metric3, metric4);
    wire signed [27:0] pair56 = lesser(metric5, metric6);

    // Gray labels 000 001 011 010 110 111 101 100 for levels 0 to 7
    reg signed [27:0] min_one0;
    reg signed [27:0] min_zero0;
    reg signed [27:0] min_one1;
    reg signed [27:0] min_zero1;
    reg signed [27:0] min_one2;
    reg signed [27:0] min_zero2;

    always @(posedge clk_minimum) begin
        min_one0  <= lesser(pair12, pair56);
        min_zero0 <= lesser(pair07, pair34);
        min_one1  <= lesser(pair23, pair45);
        min_zero1 <= lesser(pair01, pair67);
        min_one2  <= lesser(pair45, pair67);
        min_zero2 <= lesser(pair01, pair23);
    end

    // ------------------------------------------------------------------------
    // Differences
    // ------------------------------------------------------------------------

    reg signed [28:0] delta0;
    reg signed [28:0] delta1;
    reg signed [28:0] delta2;

    always @(posedge clk_difference) begin
        delta0 <= {min_one0[27], min_one0} - {min_zero0[27], min_zero0};
        delta1 <= {min_one1[27], min_one1} - {min_zero1[27], min_zero1};
        delta2 <= {min_one2[27], min_one2} - {min_zero2[27], min_zero2};
    end

    assign negative = {delta2[28], delta1[28], delta0[28]};

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------

    // Adding 2047 plus one for a non-negative delta rounds half away from
    // zero under the floor of the arithmetic shift.
    function [5:0] rounded;
        input signed [28:0] delta;
        // The fraction bits of the biased delta only carry into the quotient.
        /* verilator lint_off UNUSEDSIGNAL */
        reg   signed [29:0] biased;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   signed [17:0] quotient;
        begin
            biased   = {delta[28], delta} + 30'sd2047 + {29'd0, ~delta[28]};
            quotient = biased[29:12];
            if (quotient > 18'sd31)
                rounded = 6'b011111;
            else if (quotient < -18'sd31)
                rounded = 6'b100001;
            else
                rounded = quotient[5:0];
        end
    endfunction

    assign llr = {rounded(delta2), rounded(delta1), rounded(delta0)};

endmodule
