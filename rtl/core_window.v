// ============================================================================
// core_window.v : core side of the configuration port
// ============================================================================

module core_window (
    input  wire        clk,
    input  wire        rst,

    // request from the AXI side, held until acknowledged
    input  wire        axi_win_req,
    input  wire        axi_win_write,
    input  wire [2:0]  axi_win_target,
    input  wire [9:0]  axi_win_index,
    input  wire [31:0] axi_win_wdata,
    input  wire [3:0]  axi_win_wstrb,
    output reg         core_win_busy,
    output reg         core_win_ack,
    output reg  [31:0] core_win_rdata,
    output reg         core_win_err,

    // region gates
    input  wire        gate_open_tx,
    input  wire        gate_open_cap,
    input  wire        gate_open_solve,
    output wire [3:0]  win_gate_req,

    // shared window bus to the SRAM wrappers
    output reg         win_we,
    output reg  [8:0]  win_addr,
    output reg  [31:0] win_wdata,
    output reg  [3:0]  win_wstrb,

    output wire        tbl0_win_req,
    input  wire        tbl0_win_done,
    input  wire [31:0] tbl0_win_rdata,
    input  wire        tbl0_win_err,

    output wire        tbl1_win_req,
    input  wire        tbl1_win_done,
    input  wire [31:0] tbl1_win_rdata,
    input  wire        tbl1_win_err,

    output wire        ramp_win_req,
    input  wire        ramp_win_done,
    input  wire [31:0] ramp_win_rdata,
    input  wire        ramp_win_err,

    output wire        cap_tx0_win_req,
    input  wire        cap_tx0_win_done,
    input  wire [31:0] cap_tx0_win_rdata,
    input  wire        cap_tx0_win_err,

    output wire        cap_tx1_win_req,
    input  wire        cap_tx1_win_done,
    input  wire [31:0] cap_tx1_win_rdata,
    input  wire        cap_tx1_win_err,

    output wire        cap_obs0_win_req,
    input  wire        cap_obs0_win_done,
    input  wire [31:0] cap_obs0_win_rdata,
    input  wire        cap_obs0_win_err,

    output wire        cap_obs1_win_req,
    input  wire        cap_obs1_win_done,
    input  wire [31:0] cap_obs1_win_rdata,
    input  wire        cap_obs1_win_err,

    output wire        eq_win_req,
    input  wire        eq_win_done,
    input  wire [31:0] eq_win_rdata,
    input  wire        eq_win_err,

    // commands from the register block, one clk_axi cycle each
    input  wire        cmd_train_start_axi,
    input  wire        cmd_swap_axi,
    output reg         cmd_train_start,
    output reg         cmd_swap,

    // events, one clk_core cycle in, two out
    input  wire [7:0]  event_pulse,
    output reg  [7:0]  event_hold,
    input  wire [3:0]  round_code,
    output reg  [3:0]  round_code_hold
);

    // ------------------------------------------------------------------------
    // Target decode
    // ------------------------------------------------------------------------

    localparam [2:0] TARGET_TABLE0      = 3'd0;
    localparam [2:0] TARGET_TABLE1      = 3'd1;
    localparam [2:0] TARGET_CAPTURE_TX  = 3'd2;
    localparam [2:0] TARGET_CAPTURE_OBS = 3'd3;
    localparam [2:0] TARGET_EQ          = 3'd4;
    localparam [2:0] TARGET_RAMP        = 3'd5;

    // one-hot order: tbl0, tbl1, ramp, cap_tx0, cap_tx1, cap_obs0, cap_obs1, eq
    reg  [7:0] target_next;

    always @(*) begin
        target_next = 8'd0;
        case (axi_win_target)
            TARGET_TABLE0:      target_next[0] = 1'b1;
            TARGET_TABLE1:      target_next[1] = 1'b1;
            TARGET_RAMP:        target_next[2] = 1'b1;
            TARGET_CAPTURE_TX:  target_next[3 + axi_win_index[9]] = 1'b1;
            TARGET_CAPTURE_OBS: target_next[5 + axi_win_index[9]] = 1'b1;
            TARGET_EQ:          target_next[7] = 1'b1;
            default:            target_next = 8'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------------

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_GATE = 2'd1;
    localparam [1:0] STATE_BUSY = 2'd2;
    localparam [1:0] STATE_ACK  = 2'd3;

    reg  [1:0] state;
    reg  [7:0] target;
    reg  [7:0] win_req_onehot;
    reg  [3:0] region_req;

    wire region_tx    = |target[2:0];
    wire region_cap   = |target[6:3];
    wire region_solve = target[7];
    wire gate_ready   = (region_tx & gate_open_tx) | (region_cap & gate_open_cap) | (region_solve & gate_open_solve);

    wire [7:0] done_vector = {eq_win_done, cap_obs1_win_done, cap_obs0_win_done, cap_tx1_win_done,
                              cap_tx0_win_done, ramp_win_done, tbl1_win_done, tbl0_win_done};
    wire [7:0] err_vector  = {eq_win_err, cap_obs1_win_err, cap_obs0_win_err, cap_tx1_win_err,
                              cap_tx0_win_err, ramp_win_err, tbl1_win_err, tbl0_win_err};
    wire       done_hit    = |(done_vector & target);
    wire       err_hit     = |(err_vector & target);

    wire [31:0] rdata_hit = ({32{target[0]}} & tbl0_win_rdata)
                          | ({32{target[1]}} & tbl1_win_rdata)
                          | ({32{target[2]}} & ramp_win_rdata)
                          | ({32{target[3]}} & cap_tx0_win_rdata)
                          | ({32{target[4]}} & cap_tx1_win_rdata)
                          | ({32{target[5]}} & cap_obs0_win_rdata)
                          | ({32{target[6]}} & cap_obs1_win_rdata)
                          | ({32{target[7]}} & eq_win_rdata);

    // The gate request is raised one cycle before gate_open is trusted,
    // so an enable that is already high for another reason cannot fall
    // between the check and the strobe.
    always @(posedge clk) begin
        if (rst) begin
            state          <= STATE_IDLE;
            target         <= 8'd0;
            win_req_onehot <= 8'd0;
            region_req     <= 4'd0;
            core_win_busy  <= 1'b0;
            core_win_ack   <= 1'b0;
            core_win_err   <= 1'b0;
            core_win_rdata <= 32'd0;
        end else begin
            win_req_onehot <= 8'd0;
            case (state)
                STATE_IDLE: begin
                    if (axi_win_req) begin
                        state         <= STATE_GATE;
                        core_win_busy <= 1'b1;
                        target        <= target_next;
                        region_req    <= {target_next[7], 1'b0, |target_next[6:3], |target_next[2:0]};
                    end
                end
                STATE_GATE: begin
                    if (gate_ready) begin
                        state          <= STATE_BUSY;
                        win_req_onehot <= target;
                    end
                end
                STATE_BUSY: begin
                    if (done_hit) begin
                        state          <= STATE_ACK;
                        region_req     <= 4'd0;
                        core_win_ack   <= 1'b1;
                        core_win_err   <= err_hit;
                        core_win_rdata <= rdata_hit;
                    end
                end
                default: begin
                    if (!axi_win_req) begin
                        state         <= STATE_IDLE;
                        core_win_busy <= 1'b0;
                        core_win_ack  <= 1'b0;
                    end
                end
            endcase
        end
    end

    // request fields, held for the wrappers until done
    always @(posedge clk) begin
        if (rst) begin
            win_we    <= 1'b0;
            win_addr  <= 9'd0;
            win_wdata <= 32'd0;
            win_wstrb <= 4'd0;
        end else if (state == STATE_IDLE && axi_win_req) begin
            win_we    <= axi_win_write;
            win_addr  <= axi_win_index[8:0];
            win_wdata <= axi_win_wdata;
            win_wstrb <= axi_win_wstrb;
        end
    end

    assign win_gate_req     = region_req;
    assign tbl0_win_req     = win_req_onehot[0];
    assign tbl1_win_req     = win_req_onehot[1];
    assign ramp_win_req     = win_req_onehot[2];
    assign cap_tx0_win_req  = win_req_onehot[3];
    assign cap_tx1_win_req  = win_req_onehot[4];
    assign cap_obs0_win_req = win_req_onehot[5];
    assign cap_obs1_win_req = win_req_onehot[6];
    assign eq_win_req       = win_req_onehot[7];

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    reg train_start_seen;
    reg swap_seen;

    // A command pulse lasts two core cycles, so each is taken on its rising
    // edge. The history resets high to drop a command that spans the release.
    always @(posedge clk) begin
        if (rst) begin
            train_start_seen <= 1'b1;
            swap_seen        <= 1'b1;
            cmd_train_start  <= 1'b0;
            cmd_swap         <= 1'b0;
        end else begin
            train_start_seen <= cmd_train_start_axi;
            swap_seen        <= cmd_swap_axi;
            cmd_train_start  <= cmd_train_start_axi & ~train_start_seen;
            cmd_swap         <= cmd_swap_axi & ~swap_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    reg [7:0] event_delay;

    // Two core cycles span exactly one clk_axi edge. The round code is
    // kept with its end event, because a round started right after the
    // end clears the training unit's copy.
    always @(posedge clk) begin
        if (rst) begin
            event_delay     <= 8'd0;
            event_hold      <= 8'd0;
            round_code_hold <= 4'd0;
        end else begin
            event_delay <= event_pulse;
            event_hold  <= event_pulse | event_delay;
            if (event_pulse[0] || event_pulse[1]) begin
                round_code_hold <= round_code;
            end
        end
    end

endmodule
