// ============================================================================
// tx_ramp.v : burst ramp gain, PA enable, crossing registers
// ============================================================================

module tx_ramp (
    input  wire        clk,
    input  wire        rst,
    input  wire        tx_flush,
    input  wire [5:0]  cfg_pa_tail,

    input  wire        smp_strobe,
    input  wire        smp_first,
    input  wire        smp_down,
    input  wire [15:0] rrc_i,
    input  wire [15:0] rrc_q,

    output reg  [15:0] cross_i,
    output reg  [15:0] cross_q,
    output reg         cross_valid,
    output reg         cross_pa_en,
    output wire [15:0] tap_i,
    output wire [15:0] tap_q,
    output reg         tap_burst_start,
    output reg         tx_busy,

    input  wire        ramp_win_req,
    input  wire        ramp_win_we,
    input  wire [5:0]  ramp_win_addr,
    input  wire [31:0] ramp_win_wdata,
    input  wire [3:0]  ramp_win_wstrb,
    output wire        ramp_win_done,
    output wire [31:0] ramp_win_rdata,
    output wire        ramp_win_err
);

    // ------------------------------------------------------------------------
    // Burst sample counters
    // ------------------------------------------------------------------------

    reg       active;
    reg       down;
    reg [6:0] up_count;
    reg [5:0] down_count;
    reg [5:0] tail_left;

    wire       this_active = smp_first | active;
    wire       this_down   = smp_down | (down & ~smp_first);
    wire [6:0] this_up     = smp_first ? 7'd0 : up_count;
    wire [5:0] this_step   = smp_down ? 6'd0 : down_count;
    wire       this_last   = this_active & this_down & (this_step == 6'd63);
    wire [5:0] up_address  = this_up[6] ? 6'd63 : this_up[5:0];
    wire [5:0] ramp_addr   = this_down ? this_step : up_address;
    wire       ramp_read   = smp_strobe & this_active;

    always @(posedge clk) begin
        if (rst | tx_flush) begin
            active     <= 1'b0;
            down       <= 1'b0;
            up_count   <= 7'd0;
            down_count <= 6'd0;
            tail_left  <= 6'd0;
        end else if (smp_strobe) begin
            active     <= this_active & ~this_last;
            down       <= this_down & ~this_last;
            up_count   <= this_up[6] ? this_up : this_up + 7'd1;
            down_count <= this_step + 6'd1;
            if (this_last) begin
                tail_left <= cfg_pa_tail;
            end else if (this_active) begin
                tail_left <= 6'd0;
            end else if (tail_left != 6'd0) begin
                tail_left <= tail_left - 6'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample flags
    // ------------------------------------------------------------------------

    reg sample_valid;
    reg sample_down;
    reg sample_first;
    reg sample_pa;
    reg sample_read;
    reg gain_load;

    always @(posedge clk) begin
        if (rst | tx_flush) begin
            sample_valid <= 1'b0;
            sample_down  <= 1'b0;
            sample_first <= 1'b0;
            sample_pa    <= 1'b0;
            sample_read  <= 1'b0;
            gain_load    <= 1'b0;
        end else begin
            gain_load <= smp_strobe & this_active;
            if (smp_strobe) begin
                sample_valid <= this_active;
                sample_down  <= this_down;
                sample_first <= smp_first;
                sample_pa    <= this_active | (tail_left != 6'd0);
                sample_read  <= ramp_read;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Profile SRAM
    // ------------------------------------------------------------------------

    wire [27:0] ramp_rdata;

    sram_64x28 u_ramp (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (ramp_read),
        .hw_we          (1'b0),
        .hw_addr        (ramp_addr),
        .hw_wdata       (28'd0),
        .hw_rdata       (ramp_rdata),
        .win_req        (ramp_win_req),
        .win_we         (ramp_win_we),
        .win_addr       (ramp_win_addr),
        .win_wdata      (ramp_win_wdata),
        .win_wstrb      (ramp_win_wstrb),
        .win_write_lock (1'b0),
        .win_done       (ramp_win_done),
        .win_rdata      (ramp_win_rdata),
        .win_err        (ramp_win_err)
    );

    reg [13:0] gain;

    always @(posedge clk) begin
        if (rst) begin
            gain <= 14'd0;
        end else if (gain_load & sample_read) begin
            gain <= sample_down ? ramp_rdata[27:14] : ramp_rdata[13:0];
        end
    end

    // ------------------------------------------------------------------------
    // Gain multipliers
    // ------------------------------------------------------------------------

    // The 16x14 products are split on gain bit 7. The rounding constant
    // 2^12 rides in the low partial product.
    wire signed [15:0] sample_i  = rrc_i;
    wire signed [15:0] sample_q  = rrc_q;
    wire signed [7:0]  gain_high = {1'b0, gain[13:7]};
    wire signed [7:0]  gain_low  = {1'b0, gain[6:0]};

    reg signed [23:0] i_high_part;
    reg signed [23:0] i_low_part;
    reg signed [23:0] q_high_part;
    reg signed [23:0] q_low_part;

    always @(posedge clk) begin
        i_high_part <= sample_i * gain_high;
        i_low_part  <= sample_i * gain_low + 24'sd4096;
        q_high_part <= sample_q * gain_high;
        q_low_part  <= sample_q * gain_low + 24'sd4096;
    end

    // Bits 12:0 only carry into the kept part.
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [30:0] i_scaled;
    reg signed [30:0] q_scaled;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        i_scaled <= ({{7{i_high_part[23]}}, i_high_part} <<< 7) + {{7{i_low_part[23]}}, i_low_part};
        q_scaled <= ({{7{q_high_part[23]}}, q_high_part} <<< 7) + {{7{q_low_part[23]}}, q_low_part};
    end

    // ------------------------------------------------------------------------
    // Crossing registers
    // ------------------------------------------------------------------------

    // The strobe recurs every four cycles, so when it is high i_scaled holds
    // the sample announced by the previous strobe. The crossing registers
    // load only then and hold for a whole converter period. They are timed
    // to clk_dac as a one-cycle path.
    wire        high_i_same = (i_scaled[30:28] == {3{i_scaled[28]}});
    wire        high_q_same = (q_scaled[30:28] == {3{q_scaled[28]}});
    wire [15:0] limit_i     = i_scaled[30] ? 16'h8000 : 16'h7fff;
    wire [15:0] limit_q     = q_scaled[30] ? 16'h8000 : 16'h7fff;
    wire [15:0] ramped_i    = high_i_same ? i_scaled[28:13] : limit_i;
    wire [15:0] ramped_q    = high_q_same ? q_scaled[28:13] : limit_q;

    always @(posedge clk) begin
        if (rst | tx_flush) begin
            cross_i         <= 16'd0;
            cross_q         <= 16'd0;
            cross_valid     <= 1'b0;
            cross_pa_en     <= 1'b0;
            tap_burst_start <= 1'b0;
        end else begin
            tap_burst_start <= smp_strobe & sample_valid & sample_first;
            if (smp_strobe) begin
                cross_i     <= sample_valid ? ramped_i : 16'd0;
                cross_q     <= sample_valid ? ramped_q : 16'd0;
                cross_valid <= sample_valid;
                cross_pa_en <= sample_pa;
            end
        end
    end

    assign tap_i = cross_i;
    assign tap_q = cross_q;

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            tx_busy <= 1'b0;
        end else begin
            tx_busy <= active | (tail_left != 6'd0) | sample_valid | sample_pa | cross_valid | cross_pa_en;
        end
    end

endmodule
