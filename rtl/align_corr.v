// ============================================================================
// align_corr.v : delay search by correlation, four 8-bit lanes
// ============================================================================
module align_corr (
    input  wire        clk,
    input  wire        rst,

    input  wire        search_run,
    input  wire [9:0]  round_nominal_delay,
    input  wire [31:0] round_energy_floor,
    output reg         search_done,
    output reg  [9:0]  search_lag,
    output reg         search_end_lag,
    output reg         search_low_energy,
    output wire [29:0] search_peak,

    output reg         align_tx_rd_en,
    output reg  [8:0]  align_tx_rd_addr,
    input  wire [31:0] align_tx_rd_data,
    output reg         align_obs_rd_en,
    output reg  [8:0]  align_obs_rd_addr,
    input  wire [31:0] align_obs_rd_data
);

    // ------------------------------------------------------------------------
    // Group sequencer
    // ------------------------------------------------------------------------
    // Each group of four lags takes 516 steps: three words primed, 512
    // multiply-accumulate steps and one spare step that keeps the next
    // group's priming reads clear of the last window of this group.
    localparam [1:0] ST_IDLE  = 2'd0;
    localparam [1:0] ST_RUN   = 2'd1;
    localparam [1:0] ST_DRAIN = 2'd2;
    localparam [1:0] ST_DONE  = 2'd3;
    localparam [9:0] LAST_STEP = 10'd515;

    reg  [1:0] state;
    reg  [2:0] group;
    reg  [9:0] step;
    reg  [8:0] obs_base;
    reg  [8:0] obs_word;
    reg  [7:0] tx_word;
    reg        final_compare;

    wire [9:0] first_lag = round_nominal_delay - 10'd16;
    wire       lag_odd = first_lag[0];
    wire       running = (state == ST_RUN);
    wire       group_start = running & (step == 10'd0);
    wire       obs_request = running & ((step <= 10'd2) | ((step >= 10'd3) & (step <= 10'd514) & (step[0] == lag_odd)));
    wire       tx_request = running & ~step[0] & (step >= 10'd2) & (step <= 10'd512);
    wire       mac_request = running & (step >= 10'd4);
    wire [8:0] obs_addr_now = group_start ? obs_base : obs_word;

    always @(posedge clk) begin
        if (rst | ~search_run) begin
            state <= ST_IDLE;
            group <= 3'd0;
            step <= 10'd0;
        end else begin
            case (state)
                ST_IDLE: begin
                    state <= ST_RUN;
                    group <= 3'd0;
                    step <= 10'd0;
                end
                ST_RUN: begin
                    if (step == LAST_STEP) begin
                        step <= 10'd0;
                        group <= group + 3'd1;
                        if (group == 3'd7) begin
                            state <= ST_DRAIN;
                        end
                    end else begin
                        step <= step + 10'd1;
                    end
                end
                ST_DRAIN: begin
                    if (final_compare) begin
                        state <= ST_DONE;
                    end
                end
                default: begin
                    state <= ST_DONE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == ST_IDLE) begin
            obs_base <= first_lag[9:1];
        end else if (running & (step == LAST_STEP)) begin
            obs_base <= obs_base + 9'd2;
        end

        if (obs_request) begin
            obs_word <= obs_addr_now + 9'd1;
        end

        if (group_start) begin
            tx_word <= 8'd0;
        end else if (tx_request) begin
            tx_word <= tx_word + 8'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Read requests
    // ------------------------------------------------------------------------
    reg tx_arrive;
    reg obs_arrive;

    always @(posedge clk) begin
        if (rst) begin
            align_tx_rd_en <= 1'b0;
            align_obs_rd_en <= 1'b0;
            tx_arrive <= 1'b0;
            obs_arrive <= 1'b0;
        end else begin
            align_tx_rd_en <= tx_request;
            align_obs_rd_en <= obs_request;
            tx_arrive <= align_tx_rd_en;
            obs_arrive <= align_obs_rd_en;
        end
    end

    always @(posedge clk) begin
        align_tx_rd_addr <= {1'b0, tx_word};
        align_obs_rd_addr <= obs_addr_now;
    end

    // ------------------------------------------------------------------------
    // Sample registers
    // ------------------------------------------------------------------------
    reg [31:0] tx_bytes;
    reg [15:0] window [0:5];

    always @(posedge clk) begin
        if (tx_arrive) begin
            tx_bytes <= align_tx_rd_data;
        end
        if (obs_arrive) begin
            window[0] <= window[2];
            window[1] <= window[3];
            window[2] <= window[4];
            window[3] <= window[5];
            window[4] <= align_obs_rd_data[15:0];
            window[5] <= align_obs_rd_data[31:16];
        end
    end

    // ------------------------------------------------------------------------
    // Lane control
    // ------------------------------------------------------------------------
    reg mac_valid;
    reg mac_half;
    reg mac_offset;
    reg mac_first;
    reg mac_last;
    reg sum_valid;
    reg sum_first;
    reg sum_last;
    reg acc_last;

    always @(posedge clk) begin
        if (rst) begin
            mac_valid <= 1'b0;
            sum_valid <= 1'b0;
            acc_last <= 1'b0;
        end else begin
            mac_valid <= mac_request;
            sum_valid <= mac_valid;
            acc_last <= sum_valid & sum_last;
        end
    end

    always @(posedge clk) begin
        mac_half <= step[0];
        mac_offset <= step[0] ^ lag_odd;
        mac_first <= (step == 10'd4);
        mac_last <= (step == LAST_STEP);
        sum_first <= mac_first;
        sum_last <= mac_last;
    end

    // ------------------------------------------------------------------------
    // Correlation lanes
    // ------------------------------------------------------------------------
    wire signed [7:0] x_i = mac_half ? tx_bytes[23:16] : tx_bytes[7:0];
    wire signed [7:0] x_q = mac_half ? tx_bytes[31:24] : tx_bytes[15:8];

    reg signed [16:0] sum_re [0:3];
    reg signed [16:0] sum_im [0:3];
    reg signed [25:0] acc_re [0:3];
    reg signed [25:0] acc_im [0:3];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [15:0]        y_sample = mac_offset ? window[lane + 1] : window[lane];
            wire signed [7:0]  y_i = y_sample[7:0];
            wire signed [7:0]  y_q = y_sample[15:8];
            wire signed [15:0] prod_ii = x_i * y_i;
            wire signed [15:0] prod_qq = x_q * y_q;
            wire signed [15:0] prod_iq = x_i * y_q;
            wire signed [15:0] prod_qi = x_q * y_i;

            always @(posedge clk) begin
                sum_re[lane] <= {prod_ii[15], prod_ii} + {prod_qq[15], prod_qq};
                sum_im[lane] <= {prod_iq[15], prod_iq} - {prod_qi[15], prod_qi};
            end

            always @(posedge clk) begin
                if (sum_valid & sum_first) begin
                    acc_re[lane] <= {{9{sum_re[lane][16]}}, sum_re[lane]};
                    acc_im[lane] <= {{9{sum_im[lane][16]}}, sum_im[lane]};
                end else if (sum_valid) begin
                    acc_re[lane] <= acc_re[lane] + {{9{sum_re[lane][16]}}, sum_re[lane]};
                    acc_im[lane] <= acc_im[lane] + {{9{sum_im[lane][16]}}, sum_im[lane]};
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lane scan and magnitude
    // ------------------------------------------------------------------------
    // The four lanes are read in the four cycles after a group's last
    // accumulation. The next group's first accumulation lands five cycles
    // later, so no copy of the accumulators is needed.
    reg  [3:0]  scan;
    reg  [2:0]  scan_group;
    reg  [4:0]  abs_index;
    reg         abs_valid;
    reg  [14:0] abs_re;
    reg  [14:0] abs_im;

    wire [1:0]  scan_lane = {scan[2] | scan[3], scan[1] | scan[3]};
    wire [15:0] top_re = acc_re[scan_lane][25:10];
    wire [15:0] top_im = acc_im[scan_lane][25:10];
    wire [14:0] neg_re = 15'd0 - top_re[14:0];
    wire [14:0] neg_im = 15'd0 - top_im[14:0];

    always @(posedge clk) begin
        if (rst | (state == ST_IDLE)) begin
            scan <= 4'd0;
            scan_group <= 3'd0;
            abs_valid <= 1'b0;
        end else begin
            scan <= {scan[2:0], acc_last};
            if (scan[3]) begin
                scan_group <= scan_group + 3'd1;
            end
            abs_valid <= |scan;
        end
    end

    always @(posedge clk) begin
        abs_index <= {scan_group, scan_lane};
        abs_re <= top_re[15] ? neg_re : top_re[14:0];
        abs_im <= top_im[15] ? neg_im : top_im[14:0];
    end

    // ------------------------------------------------------------------------
    // Squares and peak
    // ------------------------------------------------------------------------
    // Each square is split at bit 8 into three partial products so that
    // no stage holds a full 15-bit multiplier.
    reg         part_valid;
    reg  [4:0]  part_index;
    reg  [12:0] re_high_high;
    reg  [14:0] re_high_low;
    reg  [15:0] re_low_low;
    reg  [12:0] im_high_high;
    reg  [14:0] im_high_low;
    reg  [15:0] im_low_low;
    reg         square_valid;
    reg  [4:0]  square_index;
    reg  [28:0] square_re;
    reg  [28:0] square_im;
    reg         metric_valid;
    reg  [4:0]  metric_index;
    reg  [29:0] metric;
    reg  [29:0] best_metric;
    reg  [4:0]  best_index;

    always @(posedge clk) begin
        if (rst | (state == ST_IDLE)) begin
            part_valid <= 1'b0;
            square_valid <= 1'b0;
            metric_valid <= 1'b0;
            final_compare <= 1'b0;
        end else begin
            part_valid <= abs_valid;
            square_valid <= part_valid;
            metric_valid <= square_valid;
            final_compare <= metric_valid & (metric_index == 5'd31);
        end
    end

    // The peak is cleared as a search starts, not while idle, so it is
    // still there for RESULT_PEAK after the search.
    always @(posedge clk) begin
        if (rst | ((state == ST_IDLE) & search_run)) begin
            best_metric <= 30'd0;
            best_index <= 5'd0;
        end else if (metric_valid & (metric > best_metric)) begin
            best_metric <= metric;
            best_index <= metric_index;
        end
    end

    assign search_peak = best_metric;

    always @(posedge clk) begin
        part_index <= abs_index;
        re_high_high <= abs_re[14:8] * abs_re[14:8];
        re_high_low <= abs_re[14:8] * abs_re[7:0];
        re_low_low <= abs_re[7:0] * abs_re[7:0];
        im_high_high <= abs_im[14:8] * abs_im[14:8];
        im_high_low <= abs_im[14:8] * abs_im[7:0];
        im_low_low <= abs_im[7:0] * abs_im[7:0];

        square_index <= part_index;
        square_re <= {re_high_high, 16'd0} + {5'd0, re_high_low, 9'd0} + {13'd0, re_low_low};
        square_im <= {im_high_high, 16'd0} + {5'd0, im_high_low, 9'd0} + {13'd0, im_low_low};

        metric_index <= square_index;
        metric <= {1'b0, square_re} + {1'b0, square_im};
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst | ~search_run) begin
            search_done <= 1'b0;
            search_lag <= 10'd0;
            search_end_lag <= 1'b0;
            search_low_energy <= 1'b0;
        end else if (final_compare & ~search_done) begin
            search_done <= 1'b1;
            search_lag <= first_lag + {5'd0, best_index};
            search_end_lag <= (best_index == 5'd0) | (best_index == 5'd31);
            search_low_energy <= ({2'd0, best_metric} < round_energy_floor);
        end
    end

endmodule
