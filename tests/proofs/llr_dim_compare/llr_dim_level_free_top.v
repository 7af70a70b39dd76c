// ----------------------------------------------------------------------------
// llr_dim_level_free_top.v   LLR dimension with a free level scale
// ----------------------------------------------------------------------------

// Same top name as the tied wrapper, so that one job file serves both
module llr_dim_compare_top (
    input  [15:0] scale,
    input  [15:0] scale_level,
    input  [7:0]  symbol,
    input  [39:0] prior,
    output [2:0]  negative,
    output [17:0] llr
);

    dmap_llr_dim u_dim (
        .clk_product    (1'b0),
        .clk_metric     (1'b0),
        .clk_minimum    (1'b0),
        .clk_difference (1'b0),
        .scale          (scale),
        .scale_level    (scale_level),
        .symbol         (symbol),
        .prior          (prior),
        .negative       (negative),
        .llr            (llr)
    );

endmodule
