// ----------------------------------------------------------------------------
// dmap_energy.v   Window energy accumulator and bin quantizer
// ----------------------------------------------------------------------------

module dmap_energy (
    input         clk,
    input         rst_n,
    input         scan_en,
    input         in_v,
    input  [63:0] in_data,
    input         centre_v,
    input  [63:0] centre_data,
    input  [4:0]  shift,
    input  [15:0] offset,
    output        bin_v,
    output [13:0] bin
);

    // ------------------------------------------------------------------------
    // Polarization energy
    // ------------------------------------------------------------------------

    function [15:0] energy;
        input [15:0] component;
        reg signed [7:0]  in_phase;
        reg signed [7:0]  quadrature;
        reg signed [15:0] in_phase_square;
        reg signed [15:0] quadrature_square;
        begin
            in_phase          = component[7:0];
            quadrature        = component[15:8];
            in_phase_square   = in_phase * in_phase;
            quadrature_square = quadrature * quadrature;
            energy = in_phase_square + quadrature_square;
        end
    endfunction

    // ------------------------------------------------------------------------
    // History pointers
    // ------------------------------------------------------------------------

    // Read 125 edges behind the write
    reg  [6:0] pointer;
    wire [6:0] read_address = pointer + 7'd3;

    always @(posedge clk) begin
        if (!rst_n)
            pointer <= 7'd0;
        else
            pointer <= pointer + 7'd1;
    end

    // Words read before the pointer first reaches 125 were written before the
    // release (X at power-up), so they are replaced by zero.
    reg history_primed;

    always @(posedge clk) begin
        if (!rst_n)
            history_primed <= 1'b0;
        else if (pointer == 7'd125)
            history_primed <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Centre energies, edge t+130
    // ------------------------------------------------------------------------

    reg [63:0] centre_energy;

    always @(posedge clk) begin
        if (centre_v)
            centre_energy <= {energy(centre_data[63:48]), energy(centre_data[47:32]),
                              energy(centre_data[31:16]), energy(centre_data[15:0])};
        else
            centre_energy <= 64'd0;
    end

    // ------------------------------------------------------------------------
    // History macro, write at t+131, read at p
    // ------------------------------------------------------------------------

    wire [63:0] history_word;

    dmap_sram_2p #(
        .FORWARD (0)
    ) u_history (
        .clk   (clk),
        .ren   (1'b1),
        .raddr (read_address),
        .rdata (history_word),
        .wen   (1'b1),
        .waddr (pointer),
        .wdata (centre_energy)
    );

    // ------------------------------------------------------------------------
    // Entering and leaving energies, edge p+1
    // ------------------------------------------------------------------------

    reg [16:0] enter_energy0;
    reg [16:0] enter_energy1;
    reg [15:0] leave_energy_x0;
    reg [15:0] leave_energy_y0;
    reg [15:0] leave_energy_x1;
    reg [15:0] leave_energy_y1;

    always @(posedge clk) begin
        if (in_v) begin
            enter_energy0 <= {1'b0, energy(in_data[15:0])}  + {1'b0, energy(in_data[31:16])};
            enter_energy1 <= {1'b0, energy(in_data[47:32])} + {1'b0, energy(in_data[63:48])};
        end else begin
            enter_energy0 <= 17'd0;
            enter_energy1 <= 17'd0;
        end

        if (history_primed)
            {leave_energy_y1, leave_energy_x1, leave_energy_y0, leave_energy_x0} <= history_word;
        else
            {leave_energy_y1, leave_energy_x1, leave_energy_y0, leave_energy_x0} <= 64'd0;
    end

    // ------------------------------------------------------------------------
    // Lane differences and their sum, edge p+2
    // ------------------------------------------------------------------------

    wire [16:0] leave_energy0 = {1'b0, leave_energy_x0} + {1'b0, leave_energy_y0};
    wire [16:0] leave_energy1 = {1'b0, leave_energy_x1} + {1'b0, leave_energy_y1};

    wire signed [17:0] lane_difference0 = $signed({1'b0, enter_energy0}) - $signed({1'b0, leave_energy0});
    wire signed [17:0] lane_difference1 = $signed({1'b0, enter_energy1}) - $signed({1'b0, leave_energy1});

    reg signed [17:0] difference0;
    reg signed [18:0] difference_sum;

    always @(posedge clk) begin
        difference0    <= lane_difference0;
        difference_sum <= {lane_difference0[17], lane_difference0} + {lane_difference1[17], lane_difference1};
    end

    // ------------------------------------------------------------------------
    // Window accumulator and lane-0 window, edge p+3
    // ------------------------------------------------------------------------

    reg [25:0] accumulator;
    reg [25:0] window0;

    always @(posedge clk) begin
        if (!rst_n)
            accumulator <= 26'd0;
        else
            accumulator <= accumulator + {{7{difference_sum[18]}}, difference_sum};

        window0 <= accumulator + {{8{difference0[17]}}, difference0};
    end

    // ------------------------------------------------------------------------
    // Bin quantizer, edge p+4 = t+132
    // ------------------------------------------------------------------------

    // Each of the five slices of the shifted window takes its own copy of
    // the shift, so that no copy drives more than 24 pins.
    function [6:0] quantize;
        input [25:0] window;
        input [24:0] shift_copies;
        input [15:0] offset_value;
        // Each shifter serves one slice, and synthesis drops its other bits
        /* verilator lint_off UNUSEDSIGNAL */
        reg   [25:0] shifted0;
        reg   [25:0] shifted1;
        reg   [25:0] shifted2;
        reg   [25:0] shifted3;
        reg   [25:0] shifted4;
        /* verilator lint_on UNUSEDSIGNAL */
        reg   [25:0] scaled;
        reg   [26:0] level;
        begin
            shifted0 = window >> shift_copies[4:0];
            shifted1 = window >> shift_copies[9:5];
            shifted2 = window >> shift_copies[14:10];
            shifted3 = window >> shift_copies[19:15];
            shifted4 = window >> shift_copies[24:20];
            scaled   = {shifted4[25:20], shifted3[19:15], shifted2[14:10], shifted1[9:5], shifted0[4:0]};
            level  = {1'b0, scaled} - {11'd0, offset_value};
            if (level[26])
                quantize = 7'd0;
            else if (level[25:7] != 19'd0)
                quantize = 7'd127;
            else
                quantize = level[6:0];
        end
    endfunction

    // The settings are registered here on clk, five shift copies for each
    // lane; the register file's own copy sits behind the control crossing.
    reg [24:0] bin_shift0;
    reg [24:0] bin_shift1;
    reg [15:0] bin_offset;

    always @(posedge clk) begin
        bin_shift0 <= {5{shift}};
        bin_shift1 <= {5{shift}};
        bin_offset <= offset;
    end

    reg [6:0] bin0;
    reg [6:0] bin1;

    always @(posedge clk) begin
        bin0 <= quantize(window0, bin_shift0, bin_offset);
        bin1 <= quantize(accumulator, bin_shift1, bin_offset);
    end

    // ------------------------------------------------------------------------
    // Valid of the centre pair
    // ------------------------------------------------------------------------

    reg [2:0] centre_valid_tag;

    always @(posedge clk) begin
        if (!rst_n)
            centre_valid_tag <= 3'b000;
        else
            centre_valid_tag <= {centre_valid_tag[1:0], centre_v};
    end

    assign bin_v = centre_valid_tag[2];
    assign bin   = {bin1, bin0};

    // No bank here has an enable, so the test enable has no gate to reach
    wire unused_scan_en = scan_en;

endmodule
