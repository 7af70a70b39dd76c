// ----------------------------------------------------------------------------
// dmap_adapt.v   Decision error accumulation, scale unit, initialization
// ----------------------------------------------------------------------------

module dmap_adapt (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         freeze,
    input  [2:0]  rate,
    input         bin_v,
    input  [6:0]  bin0,
    input         dec_valid,
    input  [11:0] dec_label,
    input  [31:0] dec_sym,
    input         pre_req,
    input  [6:0]  pre_bin,
    input  [63:0] pre_word,
    output        pre_done,
    output        init_active,
    output        tbl_wen,
    output [6:0]  tbl_waddr,
    output [63:0] tbl_wdata
);

    localparam [63:0] DEFAULT_WORD = {4{16'd4096}};

    genvar k;
    genvar d;

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------

    // min(127, floor((r - a)^2 / 2)) for the level whose Gray label is given
    function [6:0] squared_error;
        input [7:0] sample;
        input [2:0] label;
        reg   [2:0] level;
        reg   [9:0] error;
        reg   [9:0] magnitude;
        begin
            level     = {label[2], label[2] ^ label[1], label[2] ^ label[1] ^ label[0]};
            error     = {{2{sample[7]}}, sample} + 10'd112 - {2'b00, level, 5'b00000};
            magnitude = error[9] ? (10'd0 - error) : error;

            if (magnitude >= 10'd16)
                squared_error = 7'd127;
            else
                case (magnitude[3:0])
                    4'd0:    squared_error = 7'd0;
                    4'd1:    squared_error = 7'd0;
                    4'd2:    squared_error = 7'd2;
                    4'd3:    squared_error = 7'd4;
                    4'd4:    squared_error = 7'd8;
                    4'd5:    squared_error = 7'd12;
                    4'd6:    squared_error = 7'd18;
                    4'd7:    squared_error = 7'd24;
                    4'd8:    squared_error = 7'd32;
                    4'd9:    squared_error = 7'd40;
                    4'd10:   squared_error = 7'd50;
                    4'd11:   squared_error = 7'd60;
                    4'd12:   squared_error = 7'd72;
                    4'd13:   squared_error = 7'd84;
                    4'd14:   squared_error = 7'd98;
                    default: squared_error = 7'd112;
                endcase
        end
    endfunction

    // Restoring division step, {quotient bit, remainder}. The remainder never
    // exceeds the divisor, so the trial difference lies between -2^14 and
    // 2^14 and 15 bits carry both its sign and the new remainder.
    function [14:0] divide_step;
        input [13:0] remainder;
        input [13:0] divisor;
        reg   [14:0] trial;
        begin
            trial = {remainder, 1'b0} - {1'b0, divisor};

            if (trial[14])
                divide_step = {1'b0, remainder[12:0], 1'b0};
            else
                divide_step = {1'b1, trial[13:0]};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Initialization
    // ------------------------------------------------------------------------

    reg       init_q;
    reg [6:0] init_bin;

    always @(posedge clk) begin
        if (!rst_n) begin
            init_q   <= 1'b1;
            init_bin <= 7'd0;
        end else begin
            init_q   <= init_q && (init_bin != 7'd127);
            init_bin <= init_q ? (init_bin + 7'd1) : 7'd0;
        end
    end

    assign init_active = init_q;

    // Writes are held off during the reset itself, because the memories keep
    // their contents until initialization rewrites them and no request may
    // be granted while the unit is in reset.
    wire init_write = rst_n && init_q;

    // ------------------------------------------------------------------------
    // Bin carry, t+133 to t+138
    // ------------------------------------------------------------------------

    reg [4:0]  carry_v;
    reg [41:0] carry_bin;

    // One gate for the whole line: with no valid tag inside and none
    // entering, holding and shifting give the same state.
    wire carry_en = bin_v || (|carry_v);

    wire carry_gclk;

    dmap_clock_gate u_carry_gate (
        .clk     (clk),
        .en      (carry_en),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (carry_gclk)
    );

    always @(posedge carry_gclk) begin
        if (!rst_n)
            carry_v <= 5'd0;
        else
            carry_v <= {carry_v[3:0], bin_v};

        carry_bin <= {carry_bin[34:0], bin0};
    end

    wire [6:0] decision_bin = carry_bin[41:35];

    // ------------------------------------------------------------------------
    // Squared errors and accumulator read, u+139
    // ------------------------------------------------------------------------

    reg        error_v;
    reg [27:0] error_value;
    reg [6:0]  error_bin;
    reg        error_from_update;
    reg        error_from_written;

    reg        update_v;
    reg [6:0]  update_bin;
    reg        written_v;

    wire accumulate = dec_valid && !freeze;

    always @(posedge clk) begin
        if (!rst_n)
            error_v <= 1'b0;
        else
            error_v <= accumulate;
    end

    wire error_gclk;

    dmap_clock_gate u_error_gate (
        .clk     (clk),
        .en      (accumulate),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (error_gclk)
    );

    // The forwarding selects are decided here, a cycle ahead, so that the
    // macro word meets only a mux and the adders at u+140.
    always @(posedge error_gclk) begin
        error_value[6:0]   <= squared_error(dec_sym[7:0],   dec_label[2:0]);
        error_value[13:7]  <= squared_error(dec_sym[15:8],  dec_label[5:3]);
        error_value[20:14] <= squared_error(dec_sym[23:16], dec_label[8:6]);
        error_value[27:21] <= squared_error(dec_sym[31:24], dec_label[11:9]);
        error_bin          <= decision_bin;
        error_from_update  <= error_v && (error_bin == decision_bin);
        error_from_written <= update_v && (update_bin == decision_bin);
    end

    wire [63:0] accum_rdata;
    wire        accum_wen;
    wire [6:0]  accum_waddr;
    wire [63:0] accum_wdata;

    dmap_sram_2p #(
        .FORWARD (0)
    ) u_accum (
        .clk   (clk),
        .ren   (accumulate),
        .raddr (decision_bin),
        .rdata (accum_rdata),
        .wen   (accum_wen),
        .waddr (accum_waddr),
        .wdata (accum_wdata)
    );

    // ------------------------------------------------------------------------
    // New sums, count and fire test, u+140
    // ------------------------------------------------------------------------

    // Accumulator word {count, sum_yq, sum_yi, sum_xq, sum_xi}, 8 + 4 x 14 bits
    // The fire flag is kept once per byte of the word it clears, so that
    // no copy drives more than 24 pins.
    reg [63:0] update_word;
    reg [7:0]  update_fire;

    reg [63:0] written_word;
    reg        written_fire;

    // Words as they stand in the macro after their writes
    wire [63:0] update_stored;

    generate
        for (d = 0; d < 8; d = d + 1) begin : g_stored
            assign update_stored[8*d +: 8] = update_fire[d] ? 8'd0 : update_word[8*d +: 8];
        end
    endgenerate

    wire [63:0] written_stored = written_fire ? 64'd0 : written_word;

    // Newest pending write first
    wire [63:0] base_word = error_from_update  ? update_stored  :
                            error_from_written ? written_stored :
                                                 accum_rdata;

    wire [7:0]  count_next = base_word[63:56] + 8'd1;
    wire [55:0] sums_next;

    generate
        for (d = 0; d < 4; d = d + 1) begin : g_sum
            assign sums_next[14*d +: 14] = base_word[14*d +: 14] + {7'd0, error_value[7*d +: 7]};
        end
    endgenerate

    wire fire = (count_next >> rate) != 8'd0;

    always @(posedge clk) begin
        if (!rst_n)
            update_v <= 1'b0;
        else
            update_v <= error_v;
    end

    wire update_gclk;

    dmap_clock_gate u_update_gate (
        .clk     (clk),
        .en      (error_v),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (update_gclk)
    );

    always @(posedge update_gclk) begin
        update_word <= {count_next, sums_next};
        update_fire <= {8{fire}};
        update_bin  <= error_bin;
    end

    // ------------------------------------------------------------------------
    // Accumulator write and scale unit input, u+141
    // ------------------------------------------------------------------------

    assign accum_wen   = rst_n && (init_q || update_v);
    assign accum_waddr = init_q ? init_bin : update_bin;
    assign accum_wdata = init_q ? 64'd0 : update_stored;

    reg [6:0] written_bin;
    reg [3:0] written_saturate;

    always @(posedge clk) begin
        if (!rst_n)
            written_v <= 1'b0;
        else
            written_v <= update_v;
    end

    wire written_gclk;

    dmap_clock_gate u_written_gate (
        .clk     (clk),
        .en      (update_v),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (written_gclk)
    );

    wire [3:0] saturate;

    generate
        for (d = 0; d < 4; d = d + 1) begin : g_saturate
            assign saturate[d] = update_word[14*d +: 14] <= {6'd0, update_word[63:56]};
        end
    endgenerate

    always @(posedge written_gclk) begin
        written_word     <= update_word;
        written_fire     <= update_fire[7];
        written_bin      <= update_bin;
        written_saturate <= saturate;
    end

    // ------------------------------------------------------------------------
    // Scale unit, u+142 to u+149
    // ------------------------------------------------------------------------

    // Eight stages of two restoring steps divide 65536 * count by the sum.
    // Where sum <= count the remainder starts equal to the divisor instead of
    // the count, which makes every quotient bit 1 and gives 65535.
    wire        stage_v         [0:8];
    wire [6:0]  stage_bin       [0:8];
    wire [55:0] stage_remainder [0:7];
    wire [55:0] stage_divisor   [0:7];

    // Stage k holds 2k quotient bits per dimension, at [72d + k(k-1) +: 2k]
    wire [287:0] stage_quotient;

    assign stage_v[0]   = written_v && written_fire;
    assign stage_bin[0] = written_bin;

    generate
        for (d = 0; d < 4; d = d + 1) begin : g_start
            wire [13:0] sum   = written_word[14*d +: 14];
            wire [13:0] count = {6'd0, written_word[63:56]};

            assign stage_divisor[0][14*d +: 14] = sum;
            assign stage_remainder[0][14*d +: 14] = written_saturate[d] ? sum : count;
        end

        for (k = 1; k <= 8; k = k + 1) begin : g_stage
            wire gclk;

            dmap_clock_gate u_gate (
                .clk     (clk),
                .en      (stage_v[k-1]),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .gclk    (gclk)
            );

            reg       valid;
            reg [6:0] bin_q;

            always @(posedge clk) begin
                if (!rst_n)
                    valid <= 1'b0;
                else
                    valid <= stage_v[k-1];
            end

            always @(posedge gclk) begin
                bin_q <= stage_bin[k-1];
            end

            assign stage_v[k]   = valid;
            assign stage_bin[k] = bin_q;

            for (d = 0; d < 4; d = d + 1) begin : g_dim
                wire [13:0]    remainder_in = stage_remainder[k-1][14*d +: 14];
                wire [13:0]    divisor      = stage_divisor[k-1][14*d +: 14];
                wire [14:0]    first        = divide_step(remainder_in, divisor);
                wire [14:0]    second       = divide_step(first[13:0], divisor);
                wire [2*k-1:0] quotient_next;
                reg  [2*k-1:0] quotient_q;

                if (k == 1) begin : g_head
                    assign quotient_next = {first[14], second[14]};
                end else begin : g_tail
                    assign quotient_next = {stage_quotient[72*d + (k-1)*(k-2) +: 2*k-2], first[14], second[14]};
                end

                always @(posedge gclk) begin
                    quotient_q <= quotient_next;
                end

                assign stage_quotient[72*d + k*(k-1) +: 2*k] = quotient_q;

                if (k < 8) begin : g_carry
                    reg [13:0] remainder_q;
                    reg [13:0] divisor_q;

                    always @(posedge gclk) begin
                        remainder_q <= second[13:0];
                        divisor_q   <= divisor;
                    end

                    assign stage_remainder[k][14*d +: 14] = remainder_q;
                    assign stage_divisor[k][14*d +: 14] = divisor_q;
                end else begin : g_last
                    // The final remainder is not needed
                    wire [13:0] unused_remainder = second[13:0];
                end
            end
        end
    endgenerate

    // Stage 8 words, {YQ, YI, XQ, XI}
    wire [63:0] new_scale = {stage_quotient[216+56 +: 16], stage_quotient[144+56 +: 16],
                             stage_quotient[72+56 +: 16],  stage_quotient[56 +: 16]};

    // ------------------------------------------------------------------------
    // Table write port, u+150
    // ------------------------------------------------------------------------

    // Priority: initialization, adaptation, preload
    wire adapt_write = rst_n && stage_v[8] && !freeze;

    assign pre_done  = rst_n && pre_req && !init_q && !adapt_write;

    assign tbl_wen   = init_write || adapt_write || pre_done;
    assign tbl_waddr = init_q      ? init_bin      :
                       adapt_write ? stage_bin[8]  :
                                     pre_bin;
    assign tbl_wdata = init_q      ? DEFAULT_WORD  :
                       adapt_write ? new_scale     :
                                     pre_word;

endmodule
