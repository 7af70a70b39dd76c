// ----------------------------------------------------------------------------
// dmap_ctrl.v   Control port, clock crossing and register file
// ----------------------------------------------------------------------------

module dmap_ctrl #(
    parameter LANES = 2
) (
    input                  cfg_clk,
    input                  cfg_rst_n,
    input                  cfg_main_rst_n,
    input                  cfg_req,
    input                  cfg_write,
    input  [7:0]           cfg_addr,
    input  [31:0]          cfg_wdata,
    output                 cfg_ack,
    output [31:0]          cfg_rdata,

    input                  clk,
    input                  rst_n,
    input                  scan_en,
    output                 freeze,
    output [2:0]           rate,
    output [4:0]           shift,
    output [15:0]          offset,
    output [40*LANES-1:0]  prior,
    input                  init_active,
    output                 pre_req,
    output [6:0]           pre_bin,
    output [63:0]          pre_word,
    input                  pre_done,
    input  [LANES-1:0]     lookup_rd,
    output [LANES-1:0]     rb_en,
    output [6:0]           rb_addr,
    input  [64*LANES-1:0]  rb_word
);

    // Register map
    localparam [7:0] ADDR_ID        = 8'h00;
    localparam [7:0] ADDR_CTRL      = 8'h01;
    localparam [7:0] ADDR_BIN       = 8'h02;
    localparam [7:0] ADDR_PRIOR13   = 8'h03;
    localparam [7:0] ADDR_PRIOR57   = 8'h04;
    localparam [7:0] ADDR_PRE_LO    = 8'h05;
    localparam [7:0] ADDR_PRE_HI    = 8'h06;
    localparam [7:0] ADDR_TABLE_CMD = 8'h07;
    localparam [7:0] ADDR_RB_LO     = 8'h08;
    localparam [7:0] ADDR_RB_HI     = 8'h09;
    localparam [7:0] ADDR_STATUS    = 8'h0A;

    localparam [31:0] BLOCK_ID      = 32'h444D4150;
    localparam [3:0]  LANE_COUNT    = LANES;

    // Port sequencer states
    localparam [2:0] PORT_IDLE      = 3'd0;
    localparam [2:0] PORT_LOAD      = 3'd1;
    localparam [2:0] PORT_WAIT      = 3'd2;
    localparam [2:0] PORT_CAPTURE   = 3'd3;
    localparam [2:0] PORT_ACK       = 3'd4;
    localparam [2:0] PORT_DROP      = 3'd5;

    genvar lane;

    // ------------------------------------------------------------------------
    // cfg_clk side: handshake
    // ------------------------------------------------------------------------

    reg  [2:0]  port_state;
    reg         request;
    reg         ack_out;
    wire        ack;
    wire        ack_seen;

    // The synchronizer clears only with the main reset. After a control
    // reset it must still report a high acknowledge, which keeps the next
    // request back until the clk side has finished.
    dmap_sync #(
        .WIDTH (1)
    ) u_ack_sync (
        .clk   (cfg_clk),
        .rst_n (cfg_main_rst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    wire port_load    = (port_state == PORT_IDLE) && cfg_req && !ack_seen && cfg_main_rst_n;
    wire port_capture = (port_state == PORT_WAIT) && ack_seen && cfg_main_rst_n;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            port_state <= PORT_IDLE;
            request    <= 1'b0;
            ack_out    <= 1'b0;
        end else begin
            case (port_state)
                PORT_IDLE: begin
                    if (port_load)
                        port_state <= PORT_LOAD;
                end
                PORT_LOAD: begin
                    port_state <= PORT_WAIT;
                    request    <= 1'b1;
                end
                PORT_WAIT: begin
                    if (port_capture) begin
                        port_state <= PORT_CAPTURE;
                        request    <= 1'b0;
                    end
                end
                // A main reset between capture and cfg_ack repeats the access,
                // so that cfg_ack never rises before initialization has ended.
                PORT_CAPTURE: begin
                    if (cfg_main_rst_n) begin
                        port_state <= PORT_ACK;
                        ack_out    <= 1'b1;
                    end else begin
                        port_state <= PORT_WAIT;
                        request    <= 1'b1;
                    end
                end
                PORT_ACK: begin
                    if (!cfg_req)
                        port_state <= PORT_DROP;
                end
                default: begin
                    port_state <= PORT_IDLE;
                    ack_out    <= 1'b0;
                end
            endcase
        end
    end

    assign cfg_ack = ack_out;

    // ------------------------------------------------------------------------
    // cfg_clk side: port and read data registers
    // ------------------------------------------------------------------------

    reg         port_write;
    reg  [7:0]  port_addr;
    reg  [31:0] port_wdata;

    // Loaded at every idle edge, with the enable taken from the state
    // register, because some simulators misorder a gate enable taken straight
    // from cfg_req. No reset reaches these registers, so a reset cannot change
    // them while the clk side may still sample them.
    wire port_idle = (port_state == PORT_IDLE);

    wire port_gclk;

    dmap_clock_gate u_port_gate (
        .clk     (cfg_clk),
        .en      (port_idle),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .gclk    (port_gclk)
    );

    always @(posedge port_gclk) begin
        port_write <= cfg_write;
        port_addr  <= cfg_addr;
        port_wdata <= cfg_wdata;
    end

    reg  [31:0] read_data;
    wire [31:0] read_word;

    // A control reset clears the read data, so the port is never unknown
    // after it. A main reset leaves it as captured.
    wire read_gclk;

    dmap_clock_gate u_read_gate (
        .clk     (cfg_clk),
        .en      (port_capture),
        .rst_n   (cfg_rst_n),
        .scan_en (scan_en),
        .gclk    (read_gclk)
    );

    always @(posedge read_gclk) begin
        if (!cfg_rst_n)
            read_data <= 32'd0;
        else
            read_data <= read_word;
    end

    assign cfg_rdata = read_data;

    // ------------------------------------------------------------------------
    // clk side: request and access sequencer
    // ------------------------------------------------------------------------

    wire request_seen;

    dmap_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    reg             ack_q;
    reg             preload_wait;
    reg             readback_wait;
    reg [LANES-1:0] readback_hit;
    reg [7:0]       wait_count;
    reg             served;

    // Port data is used only under request_seen, which rises at least two
    // edges after the data settled and falls before it may change.
    wire idle       = !ack_q && !preload_wait && !readback_wait && !(|readback_hit);
    wire perform    = idle && request_seen && !init_active;
    wire table_cmd  = port_write && (port_addr == ADDR_TABLE_CMD);
    wire reg_access = perform && !table_cmd;
    wire reg_write  = perform && port_write;
    wire reg_read   = perform && !port_write;

    // Readback slot: copy 0 first, else the next copy whose lane does not read
    reg [LANES-1:0] readback_en;
    reg             slot_taken;
    integer         slot;

    always @* begin
        slot_taken = 1'b0;

        for (slot = 0; slot < LANES; slot = slot + 1) begin
            readback_en[slot] = readback_wait && request_seen && !lookup_rd[slot] && !slot_taken;
            slot_taken        = slot_taken || !lookup_rd[slot];
        end
    end

    assign rb_en = readback_en;

    wire readback_read    = |readback_en;
    wire readback_capture = |readback_hit;
    wire readback_timeout = readback_wait && request_seen && !readback_read && (wait_count == 8'd255);
    wire preload_write    = preload_wait && pre_done;

    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q         <= 1'b0;
            preload_wait  <= 1'b0;
            readback_wait <= 1'b0;
            readback_hit  <= {LANES{1'b0}};
            wait_count    <= 8'd0;
            served        <= 1'b0;
        end else begin
            ack_q         <= request_seen && (ack_q || reg_access || preload_write || readback_capture || readback_timeout);
            preload_wait  <= request_seen && !preload_write && (preload_wait || (perform && table_cmd && !port_wdata[8]));
            readback_wait <= request_seen && !readback_read && !readback_timeout && (readback_wait || (perform && table_cmd && port_wdata[8]));
            readback_hit  <= readback_en;
            wait_count    <= (readback_wait && !readback_read) ? (wait_count + 8'd1) : 8'd0;

            if (readback_capture)
                served <= 1'b1;
            else if (readback_timeout)
                served <= 1'b0;
        end
    end

    assign ack     = ack_q;
    assign pre_req = preload_wait;

    // ------------------------------------------------------------------------
    // clk side: register file
    // ------------------------------------------------------------------------

    reg         freeze_q;
    reg  [2:0]  rate_q;
    reg  [15:0] offset_q;
    reg  [4:0]  shift_q;
    reg  [31:0] pre_lo;
    reg  [31:0] pre_hi;
    reg  [6:0]  table_bin;
    reg         table_mode;
    reg  [63:0] readback_word;

    wire ctrl_write    = reg_write && (port_addr == ADDR_CTRL);
    wire bin_write     = reg_write && (port_addr == ADDR_BIN);
    wire prior13_write = reg_write && (port_addr == ADDR_PRIOR13);
    wire prior57_write = reg_write && (port_addr == ADDR_PRIOR57);
    wire pre_lo_write  = reg_write && (port_addr == ADDR_PRE_LO);
    wire pre_hi_write  = reg_write && (port_addr == ADDR_PRE_HI);
    wire table_write   = perform && table_cmd;

    // CTRL
    wire ctrl_gclk;

    dmap_clock_gate u_ctrl_gate (
        .clk     (clk),
        .en      (ctrl_write),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (ctrl_gclk)
    );

    // A rate of 0 is stored as 1
    always @(posedge ctrl_gclk) begin
        if (!rst_n) begin
            freeze_q <= 1'b0;
            rate_q   <= 3'd7;
        end else begin
            freeze_q <= port_wdata[0];
            rate_q   <= (port_wdata[6:4] == 3'd0) ? 3'd1 : port_wdata[6:4];
        end
    end

    // BIN
    wire bin_gclk;

    dmap_clock_gate u_bin_gate (
        .clk     (clk),
        .en      (bin_write),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (bin_gclk)
    );

    always @(posedge bin_gclk) begin
        if (!rst_n) begin
            offset_q <= 16'h0068;
            shift_q  <= 5'h10;
        end else begin
            offset_q <= port_wdata[15:0];
            shift_q  <= port_wdata[20:16];
        end
    end

    // PRIOR13 and PRIOR57, one copy per lane
    wire [19:0] prior13_copy [0:LANES-1];
    wire [19:0] prior57_copy [0:LANES-1];

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_prior
            wire       prior13_gclk;
            wire       prior57_gclk;
            reg [19:0] prior13_q;
            reg [19:0] prior57_q;

            dmap_clock_gate u_prior13_gate (
                .clk     (clk),
                .en      (prior13_write),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .gclk    (prior13_gclk)
            );

            dmap_clock_gate u_prior57_gate (
                .clk     (clk),
                .en      (prior57_write),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .gclk    (prior57_gclk)
            );

            always @(posedge prior13_gclk) begin
                if (!rst_n)
                    prior13_q <= 20'd0;
                else
                    prior13_q <= {port_wdata[25:16], port_wdata[9:0]};
            end

            always @(posedge prior57_gclk) begin
                if (!rst_n)
                    prior57_q <= 20'd0;
                else
                    prior57_q <= {port_wdata[25:16], port_wdata[9:0]};
            end

            assign prior13_copy[lane] = prior13_q;
            assign prior57_copy[lane] = prior57_q;

            assign prior[40*lane +: 40] = {prior57_q, prior13_q};
        end
    endgenerate

    // PRE_LO
    wire pre_lo_gclk;

    dmap_clock_gate u_pre_lo_gate (
        .clk     (clk),
        .en      (pre_lo_write),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (pre_lo_gclk)
    );

    always @(posedge pre_lo_gclk) begin
        if (!rst_n)
            pre_lo <= 32'd0;
        else
            pre_lo <= port_wdata;
    end

    // PRE_HI
    wire pre_hi_gclk;

    dmap_clock_gate u_pre_hi_gate (
        .clk     (clk),
        .en      (pre_hi_write),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (pre_hi_gclk)
    );

    always @(posedge pre_hi_gclk) begin
        if (!rst_n)
            pre_hi <= 32'd0;
        else
            pre_hi <= port_wdata;
    end

    // TABLE_CMD
    wire table_gclk;

    dmap_clock_gate u_table_gate (
        .clk     (clk),
        .en      (table_write),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (table_gclk)
    );

    always @(posedge table_gclk) begin
        if (!rst_n) begin
            table_bin  <= 7'd0;
            table_mode <= 1'b0;
        end else begin
            table_bin  <= port_wdata[6:0];
            table_mode <= port_wdata[8];
        end
    end

    // RB_LO and RB_HI
    reg [63:0] hit_word;
    integer    copy;

    always @* begin
        hit_word = 64'd0;

        for (copy = 0; copy < LANES; copy = copy + 1) begin
            if (readback_hit[copy])
                hit_word = hit_word | rb_word[64*copy +: 64];
        end
    end

    wire rb_gclk;

    dmap_clock_gate u_rb_gate (
        .clk     (clk),
        .en      (readback_capture),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (rb_gclk)
    );

    always @(posedge rb_gclk) begin
        if (!rst_n)
            readback_word <= 64'd0;
        else
            readback_word <= hit_word;
    end

    assign freeze   = freeze_q;
    assign rate     = rate_q;
    assign shift    = shift_q;
    assign offset   = offset_q;
    assign pre_bin  = table_bin;
    assign pre_word = {pre_hi, pre_lo};
    assign rb_addr  = table_bin;

    // ------------------------------------------------------------------------
    // clk side: read word
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    always @* begin
        case (port_addr)
            ADDR_ID:        read_value = BLOCK_ID;
            ADDR_CTRL:      read_value = {25'd0, rate_q, 3'd0, freeze_q};
            ADDR_BIN:       read_value = {11'd0, shift_q, offset_q};
            ADDR_PRIOR13:   read_value = {6'd0, prior13_copy[0][19:10], 6'd0, prior13_copy[0][9:0]};
            ADDR_PRIOR57:   read_value = {6'd0, prior57_copy[0][19:10], 6'd0, prior57_copy[0][9:0]};
            ADDR_PRE_LO:    read_value = pre_lo;
            ADDR_PRE_HI:    read_value = pre_hi;
            ADDR_TABLE_CMD: read_value = {23'd0, table_mode, 1'b0, table_bin};
            ADDR_RB_LO:     read_value = readback_word[31:0];
            ADDR_RB_HI:     read_value = readback_word[63:32];
            ADDR_STATUS:    read_value = {20'd0, LANE_COUNT, 6'd0, !init_active, served};
            default:        read_value = 32'd0;
        endcase
    end

    // Never reset, and loaded only by a read, so it holds while ack is high
    reg [31:0] read_word_q;

    wire word_gclk;

    dmap_clock_gate u_word_gate (
        .clk     (clk),
        .en      (reg_read),
        .rst_n   (1'b1),
        .scan_en (scan_en),
        .gclk    (word_gclk)
    );

    always @(posedge word_gclk) begin
        read_word_q <= read_value;
    end

    assign read_word = read_word_q;

endmodule
