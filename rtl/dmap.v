// ----------------------------------------------------------------------------
// dmap.v   DMAP soft demapper top level
// ----------------------------------------------------------------------------

module dmap #(
    parameter LANES = 2
) (
    input                   clk,
    input                   rst_n,
    input                   sym_valid,
    input  [32*LANES-1:0]   sym_data,
    output                  llr_valid,
    output [72*LANES-1:0]   llr_data,

    input                   cfg_clk,
    input                   cfg_rst_n,
    input                   cfg_req,
    input                   cfg_write,
    input  [7:0]            cfg_addr,
    input  [31:0]           cfg_wdata,
    output                  cfg_ack,
    output [31:0]           cfg_rdata,

    input                   scan_en,
    input                   test_mode,
    input  [15:0]           scan_in,
    output [15:0]           scan_out
);

    // ------------------------------------------------------------------------
    // Lane count check
    // ------------------------------------------------------------------------

    // The energy unit and the memory words are built for two lanes. Any other
    // value instantiates a module that does not exist, which stops elaboration.
    generate
        if (LANES != 2) begin : g_lanes_unsupported
            dmap_lanes_must_be_two u_lanes_check ();
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------

    wire main_rst_n;
    wire cfg_rst_n_sync;
    wire cfg_main_rst_n;

    dmap_reset_sync u_reset_sync_main (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (main_rst_n)
    );

    dmap_reset_sync u_reset_sync_cfg (
        .clk       (cfg_clk),
        .rst_n_in  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_rst_n_sync)
    );

    dmap_reset_sync u_reset_sync_cfg_main (
        .clk       (cfg_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_main_rst_n)
    );

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    reg         in_v;
    reg  [63:0] in_data;

    always @(posedge clk) begin
        if (!main_rst_n)
            in_v <= 1'b0;
        else
            in_v <= sym_valid;

        in_data <= sym_data;
    end

    // ------------------------------------------------------------------------
    // Look-ahead and energy
    // ------------------------------------------------------------------------

    wire        centre_v;
    wire [63:0] centre_data;
    wire        sym_v;
    wire [63:0] sym_word;

    dmap_lookahead u_lookahead_unit (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .in_v        (in_v),
        .in_data     (in_data),
        .centre_v    (centre_v),
        .centre_data (centre_data),
        .sym_v       (sym_v),
        .sym_data    (sym_word)
    );

    wire [4:0]  shift;
    wire [15:0] offset;
    wire        bin_v;
    wire [13:0] bin;

    dmap_energy u_energy (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .in_v        (in_v),
        .in_data     (in_data),
        .centre_v    (centre_v),
        .centre_data (centre_data),
        .shift       (shift),
        .offset      (offset),
        .bin_v       (bin_v),
        .bin         (bin)
    );

    // ------------------------------------------------------------------------
    // Shared control nets
    // ------------------------------------------------------------------------

    wire                  freeze;
    wire [2:0]            rate;
    wire [40*LANES-1:0]   prior;
    wire                  init_active;

    wire                  pre_req;
    wire [6:0]            pre_bin;
    wire [63:0]           pre_word;
    wire                  pre_done;

    wire                  tbl_wen;
    wire [6:0]            tbl_waddr;
    wire [63:0]           tbl_wdata;

    wire [LANES-1:0]      lookup_rd;
    wire [LANES-1:0]      rb_en;
    wire [6:0]            rb_addr;
    wire [64*LANES-1:0]   rb_word;

    wire [128*LANES-1:0]  lane_scale;
    wire [LANES-1:0]      lane_llr_valid;
    wire [12*LANES-1:0]   lane_dec_label;
    wire [LANES-1:0]      lane_dec_valid;
    wire [32*LANES-1:0]   lane_dec_sym;

    // ------------------------------------------------------------------------
    // Table copies and lanes
    // ------------------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_table_gen

            dmap_table #(
                .LANE (lane)
            ) u_table (
                .clk         (clk),
                .rst_n       (main_rst_n),
                .scan_en     (scan_en),
                .init_active (init_active),
                .bin_v       (bin_v),
                .bin         (bin[7*lane +: 7]),
                .wen         (tbl_wen),
                .waddr       (tbl_waddr),
                .wdata       (tbl_wdata),
                .rb_en       (rb_en[lane]),
                .rb_addr     (rb_addr),
                .lookup_rd   (lookup_rd[lane]),
                .scale       (lane_scale[128*lane +: 128]),
                .rb_word     (rb_word[64*lane +: 64])
            );

        end

        for (lane = 0; lane < LANES; lane = lane + 1) begin : u_lane_gen

            dmap_lane #(
                .LANE (lane)
            ) u_lane (
                .clk           (clk),
                .rst_n         (main_rst_n),
                .scan_en       (scan_en),
                .v_in          (sym_v),
                .sym_in        (sym_word[32*lane +: 32]),
                .scale_in      (lane_scale[128*lane +: 128]),
                .prior_in      (prior[40*lane +: 40]),
                .llr_out       (llr_data[72*lane +: 72]),
                .llr_valid_out (lane_llr_valid[lane]),
                .dec_valid     (lane_dec_valid[lane]),
                .dec_label     (lane_dec_label[12*lane +: 12]),
                .dec_sym       (lane_dec_sym[32*lane +: 32])
            );

        end
    endgenerate

    assign llr_valid = lane_llr_valid[0];

    // ------------------------------------------------------------------------
    // Adaptation
    // ------------------------------------------------------------------------

    dmap_adapt u_adapt (
        .clk         (clk),
        .rst_n       (main_rst_n),
        .scan_en     (scan_en),
        .freeze      (freeze),
        .rate        (rate),
        .bin_v       (bin_v),
        .bin0        (bin[6:0]),
        .dec_valid   (lane_dec_valid[0]),
        .dec_label   (lane_dec_label[11:0]),
        .dec_sym     (lane_dec_sym[31:0]),
        .pre_req     (pre_req),
        .pre_bin     (pre_bin),
        .pre_word    (pre_word),
        .pre_done    (pre_done),
        .init_active (init_active),
        .tbl_wen     (tbl_wen),
        .tbl_waddr   (tbl_waddr),
        .tbl_wdata   (tbl_wdata)
    );

    // ------------------------------------------------------------------------
    // Control port and register file
    // ------------------------------------------------------------------------

    dmap_ctrl #(
        .LANES (LANES)
    ) u_ctrl (
        .cfg_clk        (cfg_clk),
        .cfg_rst_n      (cfg_rst_n_sync),
        .cfg_main_rst_n (cfg_main_rst_n),
        .cfg_req        (cfg_req),
        .cfg_write      (cfg_write),
        .cfg_addr       (cfg_addr),
        .cfg_wdata      (cfg_wdata),
        .cfg_ack        (cfg_ack),
        .cfg_rdata      (cfg_rdata),
        .clk            (clk),
        .rst_n          (main_rst_n),
        .scan_en        (scan_en),
        .freeze         (freeze),
        .rate           (rate),
        .shift          (shift),
        .offset         (offset),
        .prior          (prior),
        .init_active    (init_active),
        .pre_req        (pre_req),
        .pre_bin        (pre_bin),
        .pre_word       (pre_word),
        .pre_done       (pre_done),
        .lookup_rd      (lookup_rd),
        .rb_en          (rb_en),
        .rb_addr        (rb_addr),
        .rb_word        (rb_word)
    );

    // ------------------------------------------------------------------------
    // Scan ports
    // ------------------------------------------------------------------------

    // Chains are stitched in the layout, so the ports stay unconnected here
    assign scan_out = 16'd0;

    // Only lane 0 drives the output valid and the adaptation
    wire unused_inputs = &{1'b0, scan_in, lane_llr_valid[LANES-1:1],
                           lane_dec_valid[LANES-1:1], lane_dec_label[12*LANES-1:12],
                           lane_dec_sym[32*LANES-1:32]};

endmodule
