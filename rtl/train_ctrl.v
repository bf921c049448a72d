// ============================================================================
// train_ctrl.v : training round sequencer and swap interlock
// ============================================================================
module train_ctrl (
    input  wire        clk,
    input  wire        rst,

    input  wire        cmd_train_start,
    input  wire        cmd_swap,
    input  wire [9:0]  cfg_nominal_delay,
    input  wire [9:0]  cfg_capture_skip,
    input  wire [23:0] cfg_capture_timeout,
    input  wire [31:0] cfg_energy_floor,
    input  wire [31:0] cfg_gain_floor,
    input  wire [31:0] cfg_pivot_floor,
    input  wire        cfg_manual_swap,
    input  wire        obs_rst_in_core,

    input  wire        gate_open_tx,
    input  wire        gate_open_cap,
    input  wire        gate_open_fit,
    input  wire        gate_open_solve,
    output reg         train_tx_req,
    output reg         train_cap_req,
    output reg         train_fit_req,
    output reg         train_solve_req,

    output reg  [9:0]  round_capture_skip,
    output reg  [9:0]  round_nominal_delay,
    output reg  [31:0] round_energy_floor,
    output reg  [31:0] round_gain_floor,
    output reg  [31:0] round_pivot_floor,

    output reg         cap_run,
    input  wire        cap_done,
    output reg         search_run,
    input  wire        search_done,
    input  wire [9:0]  search_lag,
    input  wire        search_end_lag,
    input  wire        search_low_energy,
    input  wire [29:0] search_peak,

    output reg         gain_start,
    output reg  [9:0]  gain_lag,
    input  wire        gain_done,
    input  wire        gain_ok,
    input  wire [31:0] gain_result,
    input  wire [5:0]  gain_exponent,
    output reg         fit_start,
    input  wire        fit_done,
    input  wire        fit_overflow,
    output reg         solve_start,
    input  wire        solve_done,
    input  wire        solve_pivot_fail,
    output reg         refresh_start,
    input  wire        refresh_done,

    input  wire        swap_done,
    input  wire        live_table,
    output reg         swap_pending,
    output reg  [1:0]  spare_write_lock,
    output reg         eq_write_lock,

    output reg         round_busy,
    output reg  [3:0]  round_stage,
    output reg  [3:0]  round_code,
    output reg         ev_round_done,
    output reg         ev_round_error,
    output reg         ev_start_ignored,
    output reg  [9:0]  res_delay,
    output reg  [31:0] res_gain,
    output reg  [5:0]  res_exponent,
    output reg  [31:0] res_cycles,
    output wire [29:0] res_peak
);

    // ------------------------------------------------------------------------
    // Stages
    // ------------------------------------------------------------------------
    localparam [3:0] STAGE_IDLE      = 4'd0;
    localparam [3:0] STAGE_CAPTURE   = 4'd1;
    localparam [3:0] STAGE_SEARCH    = 4'd2;
    localparam [3:0] STAGE_GAIN      = 4'd3;
    localparam [3:0] STAGE_FIT       = 4'd4;
    localparam [3:0] STAGE_SOLVE     = 4'd5;
    localparam [3:0] STAGE_SWAP_WAIT = 4'd6;
    localparam [3:0] STAGE_REFRESH   = 4'd7;

    localparam [3:0] CODE_DONE      = 4'd1;
    localparam [3:0] CODE_TIMEOUT   = 4'd2;
    localparam [3:0] CODE_OBS_RESET = 4'd4;
    localparam [3:0] CODE_END_LAG   = 4'd5;
    localparam [3:0] CODE_ENERGY    = 4'd6;
    localparam [3:0] CODE_GAIN      = 4'd7;
    localparam [3:0] CODE_PIVOT     = 4'd8;
    localparam [3:0] CODE_EXPONENT  = 4'd9;

    // ------------------------------------------------------------------------
    // Gate readiness
    // ------------------------------------------------------------------------
    // A gate counts as open once its enable has been seen high for one full
    // cycle, so the first edge of the gated clock has already passed.
    reg refresh_table;
    reg open_seen_tx;
    reg open_seen_cap;
    reg open_seen_fit;
    reg open_seen_solve;

    always @(posedge clk) begin
        if (rst) begin
            open_seen_tx <= 1'b0;
            open_seen_cap <= 1'b0;
            open_seen_fit <= 1'b0;
            open_seen_solve <= 1'b0;
        end else begin
            open_seen_tx <= gate_open_tx;
            open_seen_cap <= gate_open_cap;
            open_seen_fit <= gate_open_fit;
            open_seen_solve <= gate_open_solve;
        end
    end

    wire ready_tx = gate_open_tx & open_seen_tx;
    wire ready_cap = gate_open_cap & open_seen_cap;
    wire ready_fit = gate_open_fit & open_seen_fit;
    wire ready_solve = gate_open_solve & open_seen_solve;

    // ------------------------------------------------------------------------
    // Round sequencer
    // ------------------------------------------------------------------------
    reg        launched;
    reg        obs_abort;
    reg        swap_held;
    reg [23:0] timeout_left;
    reg [31:0] round_count;
    reg [3:0]  next_stage;
    reg [3:0]  end_code;
    reg        stage_ready;

    wire       accept = cmd_train_start & ~round_busy;
    wire       side_busy = launched & ((round_stage == STAGE_GAIN) | (round_stage == STAGE_FIT) | (round_stage == STAGE_SOLVE) | (round_stage == STAGE_REFRESH));
    wire       obs_fault = obs_rst_in_core | obs_abort;
    wire       timed_out = (timeout_left == 24'd0);

    always @(*) begin
        case (round_stage)
            STAGE_CAPTURE: stage_ready = ready_cap;
            STAGE_SEARCH:  stage_ready = ready_cap;
            STAGE_GAIN:    stage_ready = ready_cap & ready_fit & ready_solve;
            STAGE_FIT:     stage_ready = ready_cap & ready_fit & ready_solve;
            STAGE_SOLVE:   stage_ready = ready_fit & ready_solve;
            STAGE_REFRESH: stage_ready = ready_fit & ready_solve & ready_tx;
            default:       stage_ready = 1'b0;
        endcase
    end

    always @(*) begin
        next_stage = round_stage;
        end_code = 4'd0;
        case (round_stage)
            STAGE_IDLE: begin
                if (accept) begin
                    next_stage = STAGE_CAPTURE;
                end
            end
            STAGE_CAPTURE: begin
                if (obs_rst_in_core) begin
                    end_code = CODE_OBS_RESET;
                end else if (launched & cap_done) begin
                    next_stage = STAGE_SEARCH;
                end else if (timed_out) begin
                    end_code = CODE_TIMEOUT;
                end
            end
            STAGE_SEARCH: begin
                if (obs_rst_in_core) begin
                    end_code = CODE_OBS_RESET;
                end else if (launched & search_done) begin
                    if (search_low_energy) begin
                        end_code = CODE_ENERGY;
                    end else if (search_end_lag) begin
                        end_code = CODE_END_LAG;
                    end else begin
                        next_stage = STAGE_GAIN;
                    end
                end
            end
            STAGE_GAIN: begin
                if (obs_rst_in_core & ~launched) begin
                    end_code = CODE_OBS_RESET;
                end else if (launched & gain_done) begin
                    if (obs_fault) begin
                        end_code = CODE_OBS_RESET;
                    end else if (~gain_ok) begin
                        end_code = CODE_GAIN;
                    end else begin
                        next_stage = STAGE_FIT;
                    end
                end
            end
            STAGE_FIT: begin
                if (obs_rst_in_core & ~launched) begin
                    end_code = CODE_OBS_RESET;
                end else if (launched & fit_done) begin
                    if (obs_fault) begin
                        end_code = CODE_OBS_RESET;
                    end else if (fit_overflow) begin
                        end_code = CODE_EXPONENT;
                    end else begin
                        next_stage = STAGE_SOLVE;
                    end
                end
            end
            STAGE_SOLVE: begin
                if (obs_rst_in_core & ~launched) begin
                    end_code = CODE_OBS_RESET;
                end else if (launched & solve_done) begin
                    if (obs_fault) begin
                        end_code = CODE_OBS_RESET;
                    end else if (solve_pivot_fail) begin
                        end_code = CODE_PIVOT;
                    end else if (swap_pending) begin
                        next_stage = STAGE_SWAP_WAIT;
                    end else begin
                        next_stage = STAGE_REFRESH;
                    end
                end
            end
            STAGE_SWAP_WAIT: begin
                if (obs_rst_in_core) begin
                    end_code = CODE_OBS_RESET;
                end else if (~swap_pending) begin
                    next_stage = STAGE_REFRESH;
                end
            end
            STAGE_REFRESH: begin
                if (obs_rst_in_core & ~launched) begin
                    end_code = CODE_OBS_RESET;
                end else if (launched & refresh_done) begin
                    if (obs_fault) begin
                        end_code = CODE_OBS_RESET;
                    end else begin
                        end_code = CODE_DONE;
                    end
                end
            end
            default: begin
                next_stage = STAGE_IDLE;
            end
        endcase
        if (end_code != 4'd0) begin
            next_stage = STAGE_IDLE;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            round_stage <= STAGE_IDLE;
            round_busy <= 1'b0;
            launched <= 1'b0;
            obs_abort <= 1'b0;
            cap_run <= 1'b0;
            search_run <= 1'b0;
            gain_start <= 1'b0;
            fit_start <= 1'b0;
            solve_start <= 1'b0;
            refresh_start <= 1'b0;
        end else begin
            round_stage <= next_stage;
            round_busy <= (next_stage != STAGE_IDLE);
            gain_start <= 1'b0;
            fit_start <= 1'b0;
            solve_start <= 1'b0;
            refresh_start <= 1'b0;

            if (next_stage != round_stage) begin
                launched <= 1'b0;
                cap_run <= 1'b0;
                search_run <= 1'b0;
            end else if (~launched & stage_ready & ~obs_rst_in_core) begin
                launched <= 1'b1;
                cap_run <= (round_stage == STAGE_CAPTURE);
                search_run <= (round_stage == STAGE_SEARCH);
                gain_start <= (round_stage == STAGE_GAIN);
                fit_start <= (round_stage == STAGE_FIT);
                solve_start <= (round_stage == STAGE_SOLVE);
                refresh_start <= (round_stage == STAGE_REFRESH);
            end

            if (next_stage == STAGE_IDLE) begin
                obs_abort <= 1'b0;
            end else if (side_busy & obs_rst_in_core) begin
                obs_abort <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Round settings
    // ------------------------------------------------------------------------
    reg        round_manual_swap;

    always @(posedge clk) begin
        if (accept) begin
            round_manual_swap <= cfg_manual_swap;
            round_capture_skip <= cfg_capture_skip;
            if (cfg_nominal_delay < 10'd16) begin
                round_nominal_delay <= 10'd16;
            end else if (cfg_nominal_delay > 10'd480) begin
                round_nominal_delay <= 10'd480;
            end else begin
                round_nominal_delay <= cfg_nominal_delay;
            end
            round_energy_floor <= cfg_energy_floor;
            round_gain_floor <= cfg_gain_floor;
            round_pivot_floor <= cfg_pivot_floor;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            timeout_left <= 24'd0;
        end else if (accept) begin
            timeout_left <= cfg_capture_timeout - {23'd0, |cfg_capture_timeout};
        end else if (~timed_out) begin
            timeout_left <= timeout_left - 24'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            gain_lag <= 10'd0;
            refresh_table <= 1'b0;
        end else begin
            if (round_stage == STAGE_SEARCH) begin
                gain_lag <= search_lag;
            end
            if ((round_stage == STAGE_REFRESH) & ~launched) begin
                refresh_table <= ~live_table;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results and events
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            round_code <= 4'd0;
            ev_round_done <= 1'b0;
            ev_round_error <= 1'b0;
            ev_start_ignored <= 1'b0;
            res_delay <= 10'd0;
            res_gain <= 32'd0;
            res_exponent <= 6'd0;
            res_cycles <= 32'd0;
        end else begin
            ev_round_done <= (end_code == CODE_DONE);
            ev_round_error <= (end_code != 4'd0) & (end_code != CODE_DONE);
            ev_start_ignored <= cmd_train_start & round_busy;

            if (accept) begin
                round_code <= 4'd0;
                res_delay <= 10'd0;
                res_gain <= 32'd0;
                res_exponent <= 6'd0;
            end else if (end_code != 4'd0) begin
                round_code <= end_code;
            end

            if ((round_stage == STAGE_SEARCH) & launched & search_done) begin
                res_delay <= search_lag;
            end

            if ((round_stage == STAGE_GAIN) & launched & gain_done) begin
                res_gain <= gain_result;
                res_exponent <= gain_exponent;
            end

            if (accept) begin
                res_cycles <= 32'd0;
            end else if (end_code != 4'd0) begin
                res_cycles <= round_count;
            end
        end
    end

    // Loaded and cleared by the statements that load and clear res_delay,
    // in the same order.
    reg res_peak_valid;

    always @(posedge clk) begin
        if (rst) begin
            res_peak_valid <= 1'b0;
        end else begin
            if (accept) begin
                res_peak_valid <= 1'b0;
            end
            if ((round_stage == STAGE_SEARCH) & launched & search_done) begin
                res_peak_valid <= 1'b1;
            end
        end
    end

    assign res_peak = res_peak_valid ? search_peak : 30'd0;

    // ------------------------------------------------------------------------
    // Round cycle count
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            round_count <= 32'd0;
        end else if (accept) begin
            round_count <= 32'd1;
        end else if (round_busy & ~(&round_count)) begin
            round_count <= round_count + 32'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Swap interlock
    // ------------------------------------------------------------------------
    // A SWAP command in any cycle whose next stage is the refresh is held
    // until the refresh ends, so no swap is taken while the spare table is
    // written. A command in the stage's last cycle counts as held. A round
    // started in the manual mode leaves its table in the spare table for
    // software to approve by SWAP.
    wire in_refresh = (round_stage == STAGE_REFRESH);
    wire to_refresh = (next_stage == STAGE_REFRESH);
    wire leave_refresh = in_refresh & ~to_refresh;
    wire swap_blocked = in_refresh | to_refresh;
    wire round_swap_req = (end_code == CODE_DONE) & ~round_manual_swap;

    // The swap's done clears swap_pending ahead of every set term, also the
    // round's own request, which cannot meet a swap because none is pending
    // during the refresh. Were a set to win, swap_pending would stay high
    // across the swap, tx_table would never re-arm and every later burst
    // would be held. swap_done counts only while swap_pending is high,
    // because it stays high while the tx gate is shut, and a command one
    // cycle after the swap must still set swap_pending.
    wire swap_clear = swap_done & swap_pending;

    always @(posedge clk) begin
        if (rst) begin
            swap_pending <= 1'b0;
            swap_held <= 1'b0;
        end else begin
            if (swap_clear) begin
                swap_pending <= 1'b0;
            end else if ((cmd_swap & ~swap_blocked) | (leave_refresh & (swap_held | cmd_swap | round_swap_req))) begin
                swap_pending <= 1'b1;
            end

            if (leave_refresh) begin
                swap_held <= 1'b0;
            end else if (cmd_swap & to_refresh) begin
                swap_held <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Gate requests and window locks
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (rst) begin
            train_tx_req <= 1'b0;
            train_cap_req <= 1'b0;
            train_fit_req <= 1'b0;
            train_solve_req <= 1'b0;
            spare_write_lock <= 2'd0;
            eq_write_lock <= 1'b0;
        end else begin
            train_tx_req <= (next_stage == STAGE_REFRESH) | swap_pending | (cmd_swap & ~in_refresh) | (end_code == CODE_DONE);
            train_cap_req <= (next_stage == STAGE_CAPTURE) | (next_stage == STAGE_SEARCH) | (next_stage == STAGE_GAIN) | (next_stage == STAGE_FIT);
            train_fit_req <= (next_stage == STAGE_GAIN) | (next_stage == STAGE_FIT) | (next_stage == STAGE_SOLVE) | (next_stage == STAGE_REFRESH);
            train_solve_req <= (next_stage == STAGE_GAIN) | (next_stage == STAGE_FIT) | (next_stage == STAGE_SOLVE) | (next_stage == STAGE_REFRESH);
            spare_write_lock[0] <= in_refresh & (next_stage == STAGE_REFRESH) & launched & ~refresh_table;
            spare_write_lock[1] <= in_refresh & (next_stage == STAGE_REFRESH) & launched & refresh_table;
            eq_write_lock <= (next_stage != STAGE_IDLE) & (next_stage != STAGE_CAPTURE);
        end
    end

endmodule
