// ----------------------------------------------------------------------------
// dmap_reset_sync.v   Reset synchronizer, asynchronous assertion
// ----------------------------------------------------------------------------

module dmap_reset_sync (
    input  clk,
    input  rst_n_in,
    input  test_mode,
    output rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Test mode hands the port straight through, so scan controls the reset.
    // The select is built from library cells, so that synthesis cannot
    // merge it into a form whose consensus term lets the raw port reach the
    // logic in operation.
    wire test_mode_n;

    INVx1_ASAP7_75t_L u_bypass_invert (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_L u_bypass_select (
        .A1 (test_mode),
        .A2 (rst_n_in),
        .B1 (test_mode_n),
        .B2 (stage2),
        .Y  (rst_n_out)
    );

endmodule
