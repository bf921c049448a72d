// ============================================================================
// fit_feed.v : sample pairs, segment weights and basis for the array
// ============================================================================

module fit_feed #(
    parameter FIT_COLUMNS = 4
) (
    input  wire                      clk,
    input  wire                      rst,

    input  wire                      gain_start,
    input  wire [9:0]                gain_lag,
    input  wire                      fit_start,

    output reg                       fit_rd_en,
    output reg  [9:0]                fit_rd_tx_index,
    output reg  [9:0]                fit_rd_obs_index,
    input  wire                      fit_rd_valid,
    input  wire [15:0]               fit_rd_tx_i,
    input  wire [15:0]               fit_rd_tx_q,
    input  wire [15:0]               fit_rd_obs_i,
    input  wire [15:0]               fit_rd_obs_q,

    input  wire [31:0]               norm_gain,
    output reg  [31:0]               gain_peak,

    output reg                       feed_flush,
    output reg                       feed_valid,
    output reg                       feed_first,
    output reg                       feed_last,
    output reg  [32*FIT_COLUMNS-1:0] feed_a,
    output reg  [32*FIT_COLUMNS-1:0] feed_b
);

    // The transmitted sample is read 14 slots behind the observed one, so
    // that it leaves F1 in the cycle in which its pair's basis values stand at
    // T3. Both runs read TX_BEHIND slots past their last pair to fetch it.
    localparam [9:0] TX_BEHIND  = 10'd14;
    localparam       PASSES     = (90 + FIT_COLUMNS - 1) / FIT_COLUMNS;
    localparam       HEAD_SLOTS = PASSES * 1024 + TX_BEHIND;

    // Segment thresholds and weight scales on the power level |yn|^2 >> 12
    localparam [17:0] LEVEL_LIMIT = 18'd140625;
    localparam [17:0] THRESHOLD_1 = 18'd3906;
    localparam [17:0] THRESHOLD_2 = 18'd15625;
    localparam [16:0] SCALE_0     = 17'd68724;
    localparam [16:0] SCALE_1     = 17'd22906;
    localparam [16:0] SCALE_2     = 17'd13744;

    // Operand codes of the crossbar: 0 to 11 basis, 12 x, 13 yn, 15 zero
    localparam [3:0] OPERAND_X    = 4'd12;
    localparam [3:0] OPERAND_YN   = 4'd13;
    localparam [3:0] OPERAND_ZERO = 4'd15;

    // ------------------------------------------------------------------------
    // Start and read sequence
    // ------------------------------------------------------------------------

    reg        start_gain;
    reg        start_fit;
    reg        running;
    reg        gain_mode;
    reg [9:0]  lag;
    reg [14:0] head_slot;
    reg [14:0] head_last;
    reg        req_pair;
    reg        req_pair_x;
    reg        req_emit;

    always @(posedge clk) begin
        if (rst) begin
            start_gain <= 1'b0;
            start_fit  <= 1'b0;
        end else begin
            start_gain <= gain_start;
            start_fit  <= fit_start;
        end
    end

    always @(posedge clk) begin
        if (start_gain) begin
            lag <= gain_lag;
        end
    end

    wire        start      = start_gain | start_fit;
    wire [10:0] pair_sum   = {1'b0, head_slot[9:0]} + {1'b0, lag};
    wire [9:0]  tx_index   = head_slot[9:0] - TX_BEHIND;
    wire [10:0] tx_sum     = {1'b0, tx_index} + {1'b0, lag};
    wire        head_end   = (head_slot == head_last);

    always @(posedge clk) begin
        if (rst) begin
            running    <= 1'b0;
            gain_mode  <= 1'b0;
            fit_rd_en  <= 1'b0;
            feed_flush <= 1'b0;
        end else begin
            feed_flush <= start;
            if (start) begin
                running   <= 1'b1;
                gain_mode <= start_gain;
            end else if (running & head_end) begin
                running <= 1'b0;
            end
            fit_rd_en <= running & ~start;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            head_slot <= 15'd0;
            head_last <= start_gain ? (15'd1023 + {5'd0, TX_BEHIND}) : HEAD_SLOTS[14:0] - 15'd1;
        end else if (running) begin
            head_slot <= head_slot + 15'd1;
        end
    end

    always @(posedge clk) begin
        fit_rd_tx_index  <= tx_index;
        fit_rd_obs_index <= pair_sum[9:0];
        req_pair         <= ~pair_sum[10];
        req_pair_x       <= ~tx_sum[10];
        req_emit         <= (head_slot < head_last - {5'd0, TX_BEHIND} + 15'd1);
    end

    // Request attributes wait out the capture port latency
    reg [2:0] wait_pair;
    reg [2:0] wait_pair_x;
    reg [2:0] wait_emit;
    reg [2:0] wait_valid;

    always @(posedge clk) begin
        if (rst | start) begin
            wait_valid <= 3'b000;
        end else begin
            wait_valid <= {wait_valid[1:0], fit_rd_en};
        end
    end

    always @(posedge clk) begin
        wait_pair     <= {wait_pair[1:0], req_pair};
        wait_pair_x   <= {wait_pair_x[1:0], req_pair_x};
        wait_emit     <= {wait_emit[1:0], req_emit};
    end

    // ------------------------------------------------------------------------
    // Normalization gain
    // ------------------------------------------------------------------------

    reg signed [15:0] norm_re;
    reg signed [15:0] norm_im;

    always @(posedge clk) begin
        if (start_gain) begin
            norm_re <= 16'sd2048;
            norm_im <= 16'sd0;
        end else if (start_fit) begin
            norm_re <= norm_gain[15:0];
            norm_im <= norm_gain[31:16];
        end
    end

    // ------------------------------------------------------------------------
    // F1: captured pair, registered at the boundary
    // ------------------------------------------------------------------------

    reg               f1_valid;
    reg               f1_emit;
    reg               f1_pair;
    reg signed [15:0] f1_x_re;
    reg signed [15:0] f1_x_im;
    reg signed [15:0] f1_y_re;
    reg signed [15:0] f1_y_im;

    always @(posedge clk) begin
        if (rst | start) begin
            f1_valid <= 1'b0;
        end else begin
            f1_valid <= fit_rd_valid & wait_valid[2];
        end
    end

    // Pairs whose observed sample lies past the capture count as zero
    always @(posedge clk) begin
        f1_emit  <= wait_emit[2];
        f1_pair  <= wait_pair[2];
        f1_x_re  <= wait_pair_x[2] ? fit_rd_tx_i : 16'd0;
        f1_x_im  <= wait_pair_x[2] ? fit_rd_tx_q : 16'd0;
        f1_y_re  <= wait_pair[2] ? fit_rd_obs_i : 16'd0;
        f1_y_im  <= wait_pair[2] ? fit_rd_obs_q : 16'd0;
    end

    wire [31:0] tx_sample = {f1_x_im, f1_x_re};

    // ------------------------------------------------------------------------
    // F2, F3: h * y
    // ------------------------------------------------------------------------

    wire signed [8:0] y_re_low  = {1'b0, f1_y_re[7:0]};
    wire signed [8:0] y_im_low  = {1'b0, f1_y_im[7:0]};
    wire signed [7:0] y_re_high = f1_y_re[15:8];
    wire signed [7:0] y_im_high = f1_y_im[15:8];

    reg               f2_valid;
    reg               f2_emit;
    reg               f2_pair;
    reg signed [24:0] rr_low;
    reg signed [23:0] rr_high;
    reg signed [24:0] ii_low;
    reg signed [23:0] ii_high;
    reg signed [24:0] ri_low;
    reg signed [23:0] ri_high;
    reg signed [24:0] ir_low;
    reg signed [23:0] ir_high;

    always @(posedge clk) begin
        f2_emit  <= f1_emit;
        f2_pair  <= f1_pair;
        rr_low   <= norm_re * y_re_low;
        rr_high  <= norm_re * y_re_high;
        ii_low   <= norm_im * y_im_low;
        ii_high  <= norm_im * y_im_high;
        ri_low   <= norm_re * y_im_low;
        ri_high  <= norm_re * y_im_high;
        ir_low   <= norm_im * y_re_low;
        ir_high  <= norm_im * y_re_high;
    end

    wire signed [33:0] rr = {{2{rr_high[23]}}, rr_high, 8'd0} + {{9{rr_low[24]}}, rr_low};
    wire signed [33:0] ii = {{2{ii_high[23]}}, ii_high, 8'd0} + {{9{ii_low[24]}}, ii_low};
    wire signed [33:0] ri = {{2{ri_high[23]}}, ri_high, 8'd0} + {{9{ri_low[24]}}, ri_low};
    wire signed [33:0] ir = {{2{ir_high[23]}}, ir_high, 8'd0} + {{9{ir_low[24]}}, ir_low};

    wire signed [33:0] yn_re_sum = rr - ii + 34'sd1024;
    wire signed [33:0] yn_im_sum = ri + ir + 34'sd1024;

    reg               f3_valid;
    reg               f3_emit;
    reg               f3_pair;
    reg signed [22:0] f3_yn_re;
    reg signed [22:0] f3_yn_im;

    always @(posedge clk) begin
        f3_emit  <= f2_emit;
        f3_pair  <= f2_pair;
        f3_yn_re <= yn_re_sum[33:11];
        f3_yn_im <= yn_im_sum[33:11];
    end

    // ------------------------------------------------------------------------
    // F4: rounded and saturated yn
    // ------------------------------------------------------------------------

    wire signed [22:0] yn_re_wide = f3_yn_re;
    wire signed [22:0] yn_im_wide = f3_yn_im;

    reg               f4_valid;
    reg               f4_emit;
    reg               f4_pair;
    reg signed [15:0] f4_yn_re;
    reg signed [15:0] f4_yn_im;

    always @(posedge clk) begin
        f4_emit  <= f3_emit;
        f4_pair  <= f3_pair;
        if (yn_re_wide > 23'sd32767) begin
            f4_yn_re <= 16'sd32767;
        end else if (yn_re_wide < -23'sd32768) begin
            f4_yn_re <= -16'sd32768;
        end else begin
            f4_yn_re <= yn_re_wide[15:0];
        end
        if (yn_im_wide > 23'sd32767) begin
            f4_yn_im <= 16'sd32767;
        end else if (yn_im_wide < -23'sd32768) begin
            f4_yn_im <= -16'sd32768;
        end else begin
            f4_yn_im <= yn_im_wide[15:0];
        end
    end

    // ------------------------------------------------------------------------
    // F5, F6: power |yn|^2
    // ------------------------------------------------------------------------

    // Each component is taken as 256 h + l, with h its signed upper byte and
    // l its unsigned lower byte, so its square is 2^16 h^2 + 2^9 h l + l^2.
    // Like terms of both components are summed at F5, and every product there
    // is 8 x 8 bits.
    wire signed [7:0] yn_re_high = f4_yn_re[15:8];
    wire signed [7:0] yn_im_high = f4_yn_im[15:8];
    wire signed [8:0] yn_re_low  = {1'b0, f4_yn_re[7:0]};
    wire signed [8:0] yn_im_low  = {1'b0, f4_yn_im[7:0]};

    reg               f5_valid;
    reg               f5_emit;
    reg               f5_pair;
    reg        [31:0] f5_yn;
    reg        [15:0] power_high;
    reg signed [17:0] power_cross;
    reg        [16:0] power_low;

    always @(posedge clk) begin
        f5_emit     <= f4_emit;
        f5_pair     <= f4_pair;
        f5_yn       <= {f4_yn_im, f4_yn_re};
        power_high  <= yn_re_high * yn_re_high + yn_im_high * yn_im_high;
        power_cross <= yn_re_high * yn_re_low + yn_im_high * yn_im_low;
        power_low   <= f4_yn_re[7:0] * f4_yn_re[7:0] + f4_yn_im[7:0] * f4_yn_im[7:0];
    end

    // The power is at most 2^31, so the sum is exact in 32 bits
    wire [31:0] power = {power_high, 16'd0} + {{5{power_cross[17]}}, power_cross, 9'd0} + {15'd0, power_low};

    reg               f6_valid;
    reg               f6_emit;
    reg               f6_pair;
    reg        [31:0] f6_yn;
    reg        [31:0] f6_power;

    always @(posedge clk) begin
        f6_emit  <= f5_emit;
        f6_pair  <= f5_pair;
        f6_yn    <= f5_yn;
        f6_power <= power;
    end

    // ------------------------------------------------------------------------
    // F7: segment and offset, peak of the gain pass
    // ------------------------------------------------------------------------

    wire [19:0] level_full = f6_power[31:12];
    wire [17:0] level      = (level_full > {2'b00, LEVEL_LIMIT}) ? LEVEL_LIMIT : level_full[17:0];
    wire        above_1    = (level >= THRESHOLD_1);
    wire        above_2    = (level >= THRESHOLD_2);
    wire [17:0] offset_1   = level - THRESHOLD_1;
    wire [17:0] offset_2   = level - THRESHOLD_2;

    reg         f7_valid;
    reg         f7_emit;
    reg  [31:0] f7_yn;
    reg  [1:0]  f7_segment;
    reg  [16:0] f7_offset;

    always @(posedge clk) begin
        f7_emit  <= f6_emit;
        f7_yn    <= f6_yn;
        if (above_2) begin
            f7_segment <= 2'd2;
            f7_offset  <= offset_2[16:0];
        end else if (above_1) begin
            f7_segment <= 2'd1;
            f7_offset  <= offset_1[16:0];
        end else begin
            f7_segment <= 2'd0;
            f7_offset  <= level[16:0];
        end
    end

    always @(posedge clk) begin
        if (start_gain) begin
            gain_peak <= 32'd0;
        end else if (gain_mode & f6_valid & f6_pair & (f6_power > gain_peak)) begin
            gain_peak <= f6_power;
        end
    end

    // ------------------------------------------------------------------------
    // F8: segment weight
    // ------------------------------------------------------------------------

    // Every scale is a constant, so each weight is a fixed adder tree and
    // takes one stage. The offset is cut to its segment's range (12, 14 and
    // 17 bits), and every rounded product stays below 2^31.
    wire [30:0] rounded_0 = f7_offset[11:0] * SCALE_0 + 31'd32768;
    wire [30:0] rounded_1 = f7_offset[13:0] * SCALE_1 + 31'd32768;
    wire [30:0] rounded_2 = f7_offset * SCALE_2 + 31'd32768;

    reg         f8_valid;
    reg         f8_emit;
    reg  [31:0] f8_yn;
    reg  [1:0]  f8_segment;
    reg  [14:0] f8_weight;

    always @(posedge clk) begin
        f8_emit    <= f7_emit;
        f8_yn      <= f7_yn;
        f8_segment <= f7_segment;
        case (f7_segment)
            2'd2:    f8_weight <= rounded_2[30:16];
            2'd1:    f8_weight <= rounded_1[30:16];
            default: f8_weight <= rounded_0[30:16];
        endcase
    end

    // ------------------------------------------------------------------------
    // Delay line: tap +1 enters, tap 0 is four slots in, tap -1 eight
    // ------------------------------------------------------------------------

    reg        line_valid;
    reg [1:0]  line_segment [0:8];
    reg [14:0] line_weight  [0:8];
    reg        line_emit    [0:4];
    reg [31:0] line_yn      [0:4];
    integer    d;

    always @(posedge clk) begin
        if (rst | start) begin
            f2_valid   <= 1'b0;
            f3_valid   <= 1'b0;
            f4_valid   <= 1'b0;
            f5_valid   <= 1'b0;
            f6_valid   <= 1'b0;
            f7_valid   <= 1'b0;
            f8_valid   <= 1'b0;
            line_valid <= 1'b0;
        end else begin
            f2_valid   <= f1_valid;
            f3_valid   <= f2_valid;
            f4_valid   <= f3_valid;
            f5_valid   <= f4_valid;
            f6_valid   <= f5_valid;
            f7_valid   <= f6_valid;
            f8_valid   <= f7_valid;
            line_valid <= f8_valid;
        end
    end

    // Slots from an earlier run never reach the tail
    always @(posedge clk) begin
        if (rst | start) begin
            for (d = 0; d < 5; d = d + 1) begin
                line_emit[d] <= 1'b0;
            end
        end else if (f8_valid) begin
            line_emit[0] <= f8_emit;
            for (d = 1; d < 5; d = d + 1) begin
                line_emit[d] <= line_emit[d-1];
            end
        end
    end

    always @(posedge clk) begin
        if (f8_valid) begin
            line_segment[0] <= f8_segment;
            line_weight[0]  <= f8_weight;
            line_yn[0]      <= f8_yn;
            for (d = 1; d < 9; d = d + 1) begin
                line_segment[d] <= line_segment[d-1];
                line_weight[d]  <= line_weight[d-1];
            end
            for (d = 1; d < 5; d = d + 1) begin
                line_yn[d] <= line_yn[d-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot index at the line centre
    // ------------------------------------------------------------------------

    // The pipeline never stalls, so one counter at line[4] serves every
    // stage. It starts five below zero so that it reads 0 when slot 0 reaches
    // the centre. The masks are registered with it, so that the tap
    // multiplexers select straight from a flop.
    reg  [9:0] centre_index;
    reg        early_mask;
    reg        late_mask;
    wire [9:0] centre_next = centre_index + 10'd1;

    always @(posedge clk) begin
        if (start) begin
            centre_index <= 10'd1019;
            early_mask   <= 1'b0;
            late_mask    <= 1'b0;
        end else if (f8_valid) begin
            centre_index <= centre_next;
            early_mask   <= (centre_next < 10'd4);
            late_mask    <= (centre_next > 10'd1019);
        end
    end

    // ------------------------------------------------------------------------
    // T1: yn(n) times the weight of each tap
    // ------------------------------------------------------------------------

    // Neighbours outside the pair range count as power zero (segment 0,
    // weight 0). The line shifts once per slot, so its stage valid is the
    // slot that has just entered.
    wire [1:0]  tap_segment [0:2];
    wire [14:0] tap_weight  [0:2];

    assign tap_segment[0] = early_mask ? 2'd0 : line_segment[8];
    assign tap_weight[0]  = early_mask ? 15'd0 : line_weight[8];
    assign tap_segment[1] = line_segment[4];
    assign tap_weight[1]  = line_weight[4];
    assign tap_segment[2] = late_mask ? 2'd0 : line_segment[0];
    assign tap_weight[2]  = late_mask ? 15'd0 : line_weight[0];

    wire signed [15:0] centre_re = line_yn[4][15:0];
    wire signed [15:0] centre_im = line_yn[4][31:16];

    reg               t1_valid;
    reg               t1_emit;
    reg               t1_first;
    reg               t1_last;
    reg        [31:0] t1_yn;
    reg        [1:0]  t1_segment [0:2];
    reg signed [24:0] t1_re_low  [0:2];
    reg signed [23:0] t1_re_high [0:2];
    reg signed [24:0] t1_im_low  [0:2];
    reg signed [23:0] t1_im_high [0:2];
    integer           m;

    always @(posedge clk) begin
        t1_emit  <= line_emit[4];
        t1_first <= (centre_index == 10'd0);
        t1_last  <= (centre_index == 10'd1023);
        t1_yn    <= line_yn[4];
        for (m = 0; m < 3; m = m + 1) begin
            t1_segment[m] <= tap_segment[m];
            t1_re_low[m]  <= centre_re * $signed({1'b0, tap_weight[m][7:0]});
            t1_re_high[m] <= centre_re * $signed({1'b0, tap_weight[m][14:8]});
            t1_im_low[m]  <= centre_im * $signed({1'b0, tap_weight[m][7:0]});
            t1_im_high[m] <= centre_im * $signed({1'b0, tap_weight[m][14:8]});
        end
    end

    // ------------------------------------------------------------------------
    // T3: basis values, low = yn (1 - w) / 2, high = yn w / 2
    // ------------------------------------------------------------------------

    // Each value is one sum of the two half products and a third term, the
    // rounding constant 2^12 for the high value and the centre term
    // (yn + 1) 2^12 for the low value. Written as one sum, it takes a single
    // carry-propagate adder after the carry-save level.
    function [15:0] basis_saturate;
        input [31:0] value;
        begin
            if ($signed(value[31:13]) > 19'sd32767) begin
                basis_saturate = 16'h7FFF;
            end else if ($signed(value[31:13]) < -19'sd32768) begin
                basis_saturate = 16'h8000;
            end else begin
                basis_saturate = value[28:13];
            end
        end
    endfunction

    wire [31:0] centre2_re = {{4{t1_yn[15]}}, t1_yn[15:0], 12'd0} + 32'd4096;
    wire [31:0] centre2_im = {{4{t1_yn[31]}}, t1_yn[31:16], 12'd0} + 32'd4096;

    reg        t3_valid;
    reg        t3_emit;
    reg        t3_first;
    reg        t3_last;
    reg [31:0] t3_yn;
    reg [95:0] t3_low;
    reg [95:0] t3_high;
    reg [5:0]  t3_segment;
    reg [31:0] re_high  [0:2];
    reg [31:0] re_low   [0:2];
    reg [31:0] im_high  [0:2];
    reg [31:0] im_low   [0:2];
    reg [31:0] tap_low  [0:2];
    reg [31:0] tap_high [0:2];

    always @(*) begin
        for (m = 0; m < 3; m = m + 1) begin
            re_high[m]  = {t1_re_high[m], 8'd0};
            re_low[m]   = {{7{t1_re_low[m][24]}}, t1_re_low[m]};
            im_high[m]  = {t1_im_high[m], 8'd0};
            im_low[m]   = {{7{t1_im_low[m][24]}}, t1_im_low[m]};
            tap_high[m] = {basis_saturate(im_high[m] + im_low[m] + 32'd4096), basis_saturate(re_high[m] + re_low[m] + 32'd4096)};
            tap_low[m]  = {basis_saturate(centre2_im - im_high[m] - im_low[m]), basis_saturate(centre2_re - re_high[m] - re_low[m])};
        end
    end

    always @(posedge clk) begin
        t3_emit  <= t1_emit;
        t3_first <= t1_first;
        t3_last  <= t1_last;
        t3_yn    <= t1_yn;
        for (m = 0; m < 3; m = m + 1) begin
            t3_low[32*m+:32]    <= tap_low[m];
            t3_high[32*m+:32]   <= tap_high[m];
            t3_segment[2*m+:2]  <= t1_segment[m];
        end
    end

    // ------------------------------------------------------------------------
    // Column operand selection per pass
    // ------------------------------------------------------------------------

    reg  [3:0] select_a [0:FIT_COLUMNS-1];
    reg  [3:0] select_b [0:FIT_COLUMNS-1];
    reg  [3:0] next_a   [0:FIT_COLUMNS-1];
    reg  [3:0] next_b   [0:FIT_COLUMNS-1];
    reg  [2:0] steps_left;
    integer    c;

    wire pass_turn = t3_valid & t3_emit & t3_last;

    // Entries run row by row over the augmented upper triangle: (i, j) for
    // i <= j <= 12, j = 12 being p. Each column steps FIT_COLUMNS entries
    // ahead during a pass, and the new entry takes over at the pass turn.
    always @(posedge clk) begin
        if (start) begin
            for (c = 0; c < FIT_COLUMNS; c = c + 1) begin
                if (start_gain) begin
                    select_a[c] <= (c < 2) ? OPERAND_X : ((c == 2) ? OPERAND_YN : OPERAND_ZERO);
                    select_b[c] <= (c == 1) ? OPERAND_X : ((c < 3) ? OPERAND_YN : OPERAND_ZERO);
                end else begin
                    select_a[c] <= 4'd0;
                    select_b[c] <= c[3:0];
                end
                next_a[c] <= 4'd0;
                next_b[c] <= c[3:0];
            end
            steps_left <= start_gain ? 3'd0 : FIT_COLUMNS;
        end else begin
            if (steps_left != 3'd0) begin
                for (c = 0; c < FIT_COLUMNS; c = c + 1) begin
                    if (next_a[c] == OPERAND_ZERO || (next_a[c] == 4'd11 && next_b[c] == 4'd12)) begin
                        next_a[c] <= OPERAND_ZERO;
                        next_b[c] <= OPERAND_ZERO;
                    end else if (next_b[c] == 4'd12) begin
                        next_a[c] <= next_a[c] + 4'd1;
                        next_b[c] <= next_a[c] + 4'd1;
                    end else begin
                        next_b[c] <= next_b[c] + 4'd1;
                    end
                end
                steps_left <= steps_left - 3'd1;
            end
            if (pass_turn & ~gain_mode) begin
                for (c = 0; c < FIT_COLUMNS; c = c + 1) begin
                    select_a[c] <= next_a[c];
                    select_b[c] <= next_b[c];
                end
                steps_left <= FIT_COLUMNS;
            end
        end
    end

    // ------------------------------------------------------------------------
    // T4: crossbar
    // ------------------------------------------------------------------------

    // Basis value i is segment i % 4 of tap i / 4: the low value when the
    // tap's segment is i % 4, the high value when it is one below, else 0.
    function [31:0] operand;
        input [3:0]  code;
        input [95:0] low;
        input [95:0] high;
        input [5:0]  segment;
        input [31:0] x;
        input [31:0] yn;
        reg   [31:0] tap_low_value;
        reg   [31:0] tap_high_value;
        reg   [1:0]  tap_segment_value;
        begin
            case (code[3:2])
                2'd0: begin
                    tap_low_value     = low[31:0];
                    tap_high_value    = high[31:0];
                    tap_segment_value = segment[1:0];
                end
                2'd1: begin
                    tap_low_value     = low[63:32];
                    tap_high_value    = high[63:32];
                    tap_segment_value = segment[3:2];
                end
                default: begin
                    tap_low_value     = low[95:64];
                    tap_high_value    = high[95:64];
                    tap_segment_value = segment[5:4];
                end
            endcase
            if (code == OPERAND_X) begin
                operand = x;
            end else if (code == OPERAND_YN) begin
                operand = yn;
            end else if (code[3:2] == 2'd3) begin
                operand = 32'd0;
            end else if (code[1:0] == tap_segment_value) begin
                operand = tap_low_value;
            end else if (code[1:0] == tap_segment_value + 2'd1) begin
                operand = tap_high_value;
            end else begin
                operand = 32'd0;
            end
        end
    endfunction

    always @(posedge clk) begin
        if (rst | start) begin
            t1_valid   <= 1'b0;
            t3_valid   <= 1'b0;
            feed_valid <= 1'b0;
        end else begin
            t1_valid   <= line_valid & line_emit[4];
            t3_valid   <= t1_valid;
            feed_valid <= t3_valid & t3_emit;
        end
    end

    always @(posedge clk) begin
        feed_first <= t3_first;
        feed_last  <= t3_last;
        for (c = 0; c < FIT_COLUMNS; c = c + 1) begin
            feed_a[32*c+:32] <= operand(select_a[c], t3_low, t3_high, t3_segment, tx_sample, t3_yn);
            feed_b[32*c+:32] <= operand(select_b[c], t3_low, t3_high, t3_segment, tx_sample, t3_yn);
        end
    end

endmodule
