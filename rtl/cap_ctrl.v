// ============================================================================
// cap_ctrl.v : capture of transmitted and observed samples
// ============================================================================
module cap_ctrl (
    input  wire        clk,
    input  wire        rst,

    input  wire        cap_run,
    input  wire [9:0]  round_capture_skip,
    output reg         cap_done,

    input  wire        tap_valid,
    input  wire        tap_burst_start,
    input  wire [15:0] tap_i,
    input  wire [15:0] tap_q,

    input  wire        obs_rd_valid,
    input  wire [13:0] obs_rd_i,
    input  wire [13:0] obs_rd_q,

    input  wire        align_tx_rd_en,
    input  wire [8:0]  align_tx_rd_addr,
    output wire [31:0] align_tx_rd_data,
    input  wire        align_obs_rd_en,
    input  wire [8:0]  align_obs_rd_addr,
    output wire [31:0] align_obs_rd_data,

    input  wire        fit_rd_en,
    input  wire [9:0]  fit_rd_tx_index,
    input  wire [9:0]  fit_rd_obs_index,
    output reg         fit_rd_valid,
    output reg  [15:0] fit_rd_tx_i,
    output reg  [15:0] fit_rd_tx_q,
    output reg  [15:0] fit_rd_obs_i,
    output reg  [15:0] fit_rd_obs_q,

    input  wire        cap_tx0_win_req,
    input  wire        cap_tx0_win_we,
    input  wire [8:0]  cap_tx0_win_addr,
    input  wire [31:0] cap_tx0_win_wdata,
    input  wire [3:0]  cap_tx0_win_wstrb,
    output wire        cap_tx0_win_done,
    output wire [31:0] cap_tx0_win_rdata,
    output wire        cap_tx0_win_err,

    input  wire        cap_tx1_win_req,
    input  wire        cap_tx1_win_we,
    input  wire [8:0]  cap_tx1_win_addr,
    input  wire [31:0] cap_tx1_win_wdata,
    input  wire [3:0]  cap_tx1_win_wstrb,
    output wire        cap_tx1_win_done,
    output wire [31:0] cap_tx1_win_rdata,
    output wire        cap_tx1_win_err,

    input  wire        cap_obs0_win_req,
    input  wire        cap_obs0_win_we,
    input  wire [8:0]  cap_obs0_win_addr,
    input  wire [31:0] cap_obs0_win_wdata,
    input  wire [3:0]  cap_obs0_win_wstrb,
    output wire        cap_obs0_win_done,
    output wire [31:0] cap_obs0_win_rdata,
    output wire        cap_obs0_win_err,

    input  wire        cap_obs1_win_req,
    input  wire        cap_obs1_win_we,
    input  wire [8:0]  cap_obs1_win_addr,
    input  wire [31:0] cap_obs1_win_wdata,
    input  wire [3:0]  cap_obs1_win_wstrb,
    output wire        cap_obs1_win_done,
    output wire [31:0] cap_obs1_win_rdata,
    output wire        cap_obs1_win_err
);

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------
    reg        cap_write_lock;
    reg        tap_valid_r;
    reg        tap_start_r;
    reg [31:0] tap_sample_r;
    reg        obs_valid_r;
    reg [31:0] obs_sample_r;

    always @(posedge clk) begin
        if (rst) begin
            tap_valid_r <= 1'b0;
            tap_start_r <= 1'b0;
            obs_valid_r <= 1'b0;
        end else begin
            tap_valid_r <= tap_valid;
            tap_start_r <= tap_burst_start;
            obs_valid_r <= obs_rd_valid;
        end
    end

    always @(posedge clk) begin
        tap_sample_r <= {tap_q, tap_i};
        obs_sample_r <= {{2{obs_rd_q[13]}}, obs_rd_q, {2{obs_rd_i[13]}}, obs_rd_i};
    end

    // ------------------------------------------------------------------------
    // Trigger and sample counts
    // ------------------------------------------------------------------------
    localparam [1:0] ST_IDLE  = 2'd0;
    localparam [1:0] ST_ARMED = 2'd1;
    localparam [1:0] ST_RUN   = 2'd2;
    localparam [1:0] ST_DONE  = 2'd3;

    reg  [1:0]  state;
    reg  [9:0]  skip_left;
    reg         tx_on;
    reg  [10:0] tx_count;
    reg  [10:0] obs_count;
    reg         start_seen;

    // A burst start counts for the slot it coincides with or, if it comes
    // between slots, for the next slot, so a misplaced pulse cannot hang
    // the capture.
    wire        slot_event = tap_valid_r & ((state == ST_RUN) | ((state == ST_ARMED) & (tap_start_r | start_seen)));
    wire [9:0]  skip_now = (state == ST_ARMED) ? round_capture_skip : skip_left;
    wire        skip_over = (skip_now == 10'd0);
    wire        tx_take = slot_event & skip_over & ~tx_count[10];
    wire        obs_open = tx_on | (slot_event & skip_over);
    wire        obs_take = obs_valid_r & obs_open & ~obs_count[10];
    wire        tx_full_next = tx_count[10] | (tx_take & (tx_count[9:0] == 10'h3FF));
    wire        obs_full_next = obs_count[10] | (obs_take & (obs_count[9:0] == 10'h3FF));

    always @(posedge clk) begin
        if (rst | ~cap_run) begin
            state <= ST_IDLE;
            start_seen <= 1'b0;
            skip_left <= 10'd0;
            tx_on <= 1'b0;
            tx_count <= 11'd0;
            obs_count <= 11'd0;
        end else begin
            case (state)
                ST_IDLE: begin
                    state <= ST_ARMED;
                end
                ST_ARMED: begin
                    if (slot_event) begin
                        state <= ST_RUN;
                    end
                end
                ST_RUN: begin
                    if (tx_full_next & obs_full_next) begin
                        state <= ST_DONE;
                    end
                end
                default: begin
                    state <= ST_DONE;
                end
            endcase

            if ((state == ST_ARMED) & tap_start_r) begin
                start_seen <= 1'b1;
            end

            if (slot_event & ~skip_over) begin
                skip_left <= skip_now - 10'd1;
            end

            if (tx_take) begin
                tx_on <= 1'b1;
                tx_count <= tx_count + 11'd1;
            end

            if (obs_take) begin
                obs_count <= obs_count + 11'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            cap_done <= 1'b0;
            cap_write_lock <= 1'b0;
        end else begin
            cap_done <= cap_run & ((state == ST_DONE) | ((state == ST_RUN) & tx_full_next & obs_full_next));
            cap_write_lock <= cap_run & ((state == ST_IDLE) | (state == ST_ARMED) | ((state == ST_RUN) & ~(tx_full_next & obs_full_next)));
        end
    end

    // ------------------------------------------------------------------------
    // Word assembly and writes
    // ------------------------------------------------------------------------
    reg        tx_wr;
    reg [8:0]  tx_wr_addr;
    reg [31:0] tx_even;
    reg [31:0] tx_odd;
    reg        obs_wr;
    reg [8:0]  obs_wr_addr;
    reg [31:0] obs_even;
    reg [31:0] obs_odd;

    always @(posedge clk) begin
        if (rst) begin
            tx_wr <= 1'b0;
            obs_wr <= 1'b0;
        end else begin
            tx_wr <= tx_take & tx_count[0];
            obs_wr <= obs_take & obs_count[0];
        end
    end

    always @(posedge clk) begin
        if (tx_take & ~tx_count[0]) begin
            tx_even <= tap_sample_r;
        end
        if (tx_take & tx_count[0]) begin
            tx_odd <= tap_sample_r;
            tx_wr_addr <= tx_count[9:1];
        end
        if (obs_take & ~obs_count[0]) begin
            obs_even <= obs_sample_r;
        end
        if (obs_take & obs_count[0]) begin
            obs_odd <= obs_sample_r;
            obs_wr_addr <= obs_count[9:1];
        end
    end

    // ------------------------------------------------------------------------
    // Fit read requests
    // ------------------------------------------------------------------------
    reg       fit_req;
    reg [9:0] fit_tx_index;
    reg [9:0] fit_obs_index;
    reg       fit_data;
    reg [1:0] fit_tx_select;
    reg [1:0] fit_obs_select;

    always @(posedge clk) begin
        if (rst) begin
            fit_req <= 1'b0;
            fit_data <= 1'b0;
            fit_rd_valid <= 1'b0;
        end else begin
            fit_req <= fit_rd_en;
            fit_data <= fit_req;
            fit_rd_valid <= fit_data;
        end
    end

    always @(posedge clk) begin
        fit_tx_index <= fit_rd_tx_index;
        fit_obs_index <= fit_rd_obs_index;
        fit_tx_select <= {fit_tx_index[9], fit_tx_index[0]};
        fit_obs_select <= {fit_obs_index[9], fit_obs_index[0]};
    end

    // ------------------------------------------------------------------------
    // SRAM ports
    // ------------------------------------------------------------------------
    wire [63:0] tx0_rdata;
    wire [63:0] tx1_rdata;
    wire [63:0] obs0_rdata;
    wire [63:0] obs1_rdata;

    wire        fit_tx0 = fit_req & ~fit_tx_index[9];
    wire        fit_tx1 = fit_req & fit_tx_index[9];
    wire        fit_obs0 = fit_req & ~fit_obs_index[9];
    wire        fit_obs1 = fit_req & fit_obs_index[9];
    wire        align_tx0 = align_tx_rd_en & ~align_tx_rd_addr[8];
    wire        align_tx1 = align_tx_rd_en & align_tx_rd_addr[8];
    wire        align_obs0 = align_obs_rd_en & ~align_obs_rd_addr[8];
    wire        align_obs1 = align_obs_rd_en & align_obs_rd_addr[8];
    wire        write_tx0 = tx_wr & ~tx_wr_addr[8];
    wire        write_tx1 = tx_wr & tx_wr_addr[8];
    wire        write_obs0 = obs_wr & ~obs_wr_addr[8];
    wire        write_obs1 = obs_wr & obs_wr_addr[8];

    // Capture writes, delay search reads and fit reads belong to different
    // round stages, so the address select needs no arbitration.
    wire [7:0]  tx_addr = tx_wr ? tx_wr_addr[7:0] : (align_tx_rd_en ? align_tx_rd_addr[7:0] : fit_tx_index[8:1]);
    wire [7:0]  obs_addr = obs_wr ? obs_wr_addr[7:0] : (align_obs_rd_en ? align_obs_rd_addr[7:0] : fit_obs_index[8:1]);

    sram_256x64 u_cap_tx0 (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (write_tx0 | align_tx0 | fit_tx0),
        .hw_we          (write_tx0),
        .hw_addr        (tx_addr),
        .hw_wdata       ({tx_odd, tx_even}),
        .hw_rdata       (tx0_rdata),
        .win_req        (cap_tx0_win_req),
        .win_we         (cap_tx0_win_we),
        .win_addr       (cap_tx0_win_addr),
        .win_wdata      (cap_tx0_win_wdata),
        .win_wstrb      (cap_tx0_win_wstrb),
        .win_write_lock (cap_write_lock),
        .win_done       (cap_tx0_win_done),
        .win_rdata      (cap_tx0_win_rdata),
        .win_err        (cap_tx0_win_err)
    );

    sram_256x64 u_cap_tx1 (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (write_tx1 | align_tx1 | fit_tx1),
        .hw_we          (write_tx1),
        .hw_addr        (tx_addr),
        .hw_wdata       ({tx_odd, tx_even}),
        .hw_rdata       (tx1_rdata),
        .win_req        (cap_tx1_win_req),
        .win_we         (cap_tx1_win_we),
        .win_addr       (cap_tx1_win_addr),
        .win_wdata      (cap_tx1_win_wdata),
        .win_wstrb      (cap_tx1_win_wstrb),
        .win_write_lock (cap_write_lock),
        .win_done       (cap_tx1_win_done),
        .win_rdata      (cap_tx1_win_rdata),
        .win_err        (cap_tx1_win_err)
    );

    sram_256x64 u_cap_obs0 (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (write_obs0 | align_obs0 | fit_obs0),
        .hw_we          (write_obs0),
        .hw_addr        (obs_addr),
        .hw_wdata       ({obs_odd, obs_even}),
        .hw_rdata       (obs0_rdata),
        .win_req        (cap_obs0_win_req),
        .win_we         (cap_obs0_win_we),
        .win_addr       (cap_obs0_win_addr),
        .win_wdata      (cap_obs0_win_wdata),
        .win_wstrb      (cap_obs0_win_wstrb),
        .win_write_lock (cap_write_lock),
        .win_done       (cap_obs0_win_done),
        .win_rdata      (cap_obs0_win_rdata),
        .win_err        (cap_obs0_win_err)
    );

    sram_256x64 u_cap_obs1 (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (write_obs1 | align_obs1 | fit_obs1),
        .hw_we          (write_obs1),
        .hw_addr        (obs_addr),
        .hw_wdata       ({obs_odd, obs_even}),
        .hw_rdata       (obs1_rdata),
        .win_req        (cap_obs1_win_req),
        .win_we         (cap_obs1_win_we),
        .win_addr       (cap_obs1_win_addr),
        .win_wdata      (cap_obs1_win_wdata),
        .win_wstrb      (cap_obs1_win_wstrb),
        .win_write_lock (cap_write_lock),
        .win_done       (cap_obs1_win_done),
        .win_rdata      (cap_obs1_win_rdata),
        .win_err        (cap_obs1_win_err)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    reg align_tx_bank;
    reg align_obs_bank;

    always @(posedge clk) begin
        align_tx_bank <= align_tx_rd_addr[8];
        align_obs_bank <= align_obs_rd_addr[8];
    end

    // The delay search takes bits 15:8 of each transmitted component and
    // bits 13:6 of each observed one, the top eight of its fourteen.
    wire [31:0] tx0_lanes = {tx0_rdata[63:56], tx0_rdata[47:40], tx0_rdata[31:24], tx0_rdata[15:8]};
    wire [31:0] tx1_lanes = {tx1_rdata[63:56], tx1_rdata[47:40], tx1_rdata[31:24], tx1_rdata[15:8]};
    wire [31:0] obs0_lanes = {obs0_rdata[61:54], obs0_rdata[45:38], obs0_rdata[29:22], obs0_rdata[13:6]};
    wire [31:0] obs1_lanes = {obs1_rdata[61:54], obs1_rdata[45:38], obs1_rdata[29:22], obs1_rdata[13:6]};

    assign align_tx_rd_data = align_tx_bank ? tx1_lanes : tx0_lanes;
    assign align_obs_rd_data = align_obs_bank ? obs1_lanes : obs0_lanes;

    wire [63:0] fit_tx_word = fit_tx_select[1] ? tx1_rdata : tx0_rdata;
    wire [63:0] fit_obs_word = fit_obs_select[1] ? obs1_rdata : obs0_rdata;
    wire [31:0] fit_tx_sample = fit_tx_select[0] ? fit_tx_word[63:32] : fit_tx_word[31:0];
    wire [31:0] fit_obs_sample = fit_obs_select[0] ? fit_obs_word[63:32] : fit_obs_word[31:0];

    always @(posedge clk) begin
        fit_rd_tx_i <= fit_tx_sample[15:0];
        fit_rd_tx_q <= fit_tx_sample[31:16];
        fit_rd_obs_i <= fit_obs_sample[15:0];
        fit_rd_obs_q <= fit_obs_sample[31:16];
    end

endmodule
