// ----------------------------------------------------------------------------
// llr_dim_compare_top.v   LLR dimension with the level scale tied to the scale
// ----------------------------------------------------------------------------

module llr_dim_compare_top (
    input  [15:0] scale,
    input  [7:0]  symbol,
    input  [39:0] prior,
    output [2:0]  negative,
    output [17:0] llr
);

    // The table copy loads its two scale words at one edge from one source,
    // so the unit never sees a level scale that differs from its scale. The
    // stage registers are wires in the proof, which leaves the clocks unused.
    dmap_llr_dim u_dim (
        .clk_product    (1'b0),
        .clk_metric     (1'b0),
        .clk_minimum    (1'b0),
        .clk_difference (1'b0),
        .scale          (scale),
        .scale_level    (scale),
        .symbol         (symbol),
        .prior          (prior),
        .negative       (negative),
        .llr            (llr)
    );

endmodule
