// ============================================================================
// cfg_regs.v : configuration registers, events and interrupt
// ============================================================================

module cfg_regs #(
    parameter [31:0] ENERGY_FLOOR_RESET = 32'd4096,
    parameter [31:0] GAIN_FLOOR_RESET   = 32'h0010_0000,
    parameter [31:0] PIVOT_FLOOR_RESET  = 32'h0001_0000
) (
    input  wire        clk,
    input  wire        rst,

    // access from cfg_axi
    input  wire        wr_en,
    input  wire [4:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire [3:0]  wr_strb,
    input  wire [4:0]  rd_addr,
    output reg  [31:0] rd_data,

    // status levels from clk_core
    input  wire        round_busy,
    input  wire        swap_pending,
    input  wire        live_table,
    input  wire        burst_active,
    input  wire        discarding,
    input  wire [3:0]  round_stage,
    input  wire [3:0]  round_code,
    input  wire [9:0]  res_delay,
    input  wire [31:0] res_gain,
    input  wire [5:0]  res_exponent,
    input  wire [31:0] res_cycles,
    input  wire [29:0] res_peak,
    input  wire [7:0]  event_hold,

    // reset views
    input  wire        core_rst_in_axi,
    input  wire        dac_rst_in_axi,
    input  wire        obs_rst_in_axi,

    // settings and commands
    output reg         cfg_tx_enable,
    output reg         cfg_manual_swap,
    output reg  [5:0]  cfg_pa_tail,
    output reg  [9:0]  cfg_nominal_delay,
    output reg  [9:0]  cfg_capture_skip,
    output reg  [23:0] cfg_capture_timeout,
    output reg  [31:0] cfg_energy_floor,
    output reg  [31:0] cfg_gain_floor,
    output reg  [31:0] cfg_pivot_floor,
    output reg         cmd_train_start_axi,
    output reg         cmd_swap_axi,
    output reg         irq
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [4:0] ADDR_ID              = 5'd0;
    localparam [4:0] ADDR_CTRL            = 5'd1;
    localparam [4:0] ADDR_COMMAND         = 5'd2;
    localparam [4:0] ADDR_STATUS          = 5'd3;
    localparam [4:0] ADDR_EVENTS          = 5'd4;
    localparam [4:0] ADDR_IRQ_ENABLE      = 5'd5;
    localparam [4:0] ADDR_NOMINAL_DELAY   = 5'd6;
    localparam [4:0] ADDR_CAPTURE_SKIP    = 5'd7;
    localparam [4:0] ADDR_CAPTURE_TIMEOUT = 5'd8;
    localparam [4:0] ADDR_ENERGY_FLOOR    = 5'd9;
    localparam [4:0] ADDR_GAIN_FLOOR      = 5'd10;
    localparam [4:0] ADDR_PIVOT_FLOOR     = 5'd11;
    localparam [4:0] ADDR_PA_TAIL         = 5'd12;
    localparam [4:0] ADDR_RESULT_DELAY    = 5'd16;
    localparam [4:0] ADDR_RESULT_GAIN     = 5'd17;
    localparam [4:0] ADDR_RESULT_EXPONENT = 5'd18;
    localparam [4:0] ADDR_ROUND_CYCLES    = 5'd19;
    localparam [4:0] ADDR_RESULT_PEAK     = 5'd20;

    localparam [31:0] ID_VALUE        = 32'h4F4B4431;
    localparam [3:0]  CODE_CORE_RESET = 4'd3;

    localparam EVENT_ROUND_DONE  = 0;
    localparam EVENT_ROUND_ERROR = 1;

    wire [31:0] byte_mask = {{8{wr_strb[3]}}, {8{wr_strb[2]}}, {8{wr_strb[1]}}, {8{wr_strb[0]}}};
    wire [7:0]  wr_bits   = wr_data[7:0] & byte_mask[7:0];

    function [31:0] merge;
        input [31:0] old_value;
        input [31:0] new_value;
        input [31:0] mask;
        begin
            merge = (old_value & ~mask) | (new_value & mask);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    reg  [7:0]  irq_enable;
    wire        write_ctrl     = wr_en & (wr_addr == ADDR_CTRL);
    wire        write_irq      = wr_en & (wr_addr == ADDR_IRQ_ENABLE);
    wire        write_nominal  = wr_en & (wr_addr == ADDR_NOMINAL_DELAY);
    wire        write_skip     = wr_en & (wr_addr == ADDR_CAPTURE_SKIP);
    wire        write_timeout  = wr_en & (wr_addr == ADDR_CAPTURE_TIMEOUT);
    wire        write_energy   = wr_en & (wr_addr == ADDR_ENERGY_FLOOR);
    wire        write_gain     = wr_en & (wr_addr == ADDR_GAIN_FLOOR);
    wire        write_pivot    = wr_en & (wr_addr == ADDR_PIVOT_FLOOR);
    wire        write_pa_tail  = wr_en & (wr_addr == ADDR_PA_TAIL);

    // byte lanes follow wstrb
    always @(posedge clk) begin
        if (rst) begin
            cfg_tx_enable       <= 1'b0;
            cfg_manual_swap     <= 1'b0;
            irq_enable          <= 8'd0;
            cfg_nominal_delay   <= 10'd32;
            cfg_capture_skip    <= 10'd64;
            cfg_capture_timeout <= 24'h100000;
            cfg_energy_floor    <= ENERGY_FLOOR_RESET;
            cfg_gain_floor      <= GAIN_FLOOR_RESET;
            cfg_pivot_floor     <= PIVOT_FLOOR_RESET;
            cfg_pa_tail         <= 6'd4;
        end else begin
            if (write_ctrl && wr_strb[0]) begin
                cfg_tx_enable <= wr_data[0];
                cfg_manual_swap <= wr_data[1];
            end
            if (write_irq && wr_strb[0]) begin
                irq_enable <= wr_data[7:0];
            end
            if (write_nominal && wr_strb[0]) begin
                cfg_nominal_delay[7:0] <= wr_data[7:0];
            end
            if (write_nominal && wr_strb[1]) begin
                cfg_nominal_delay[9:8] <= wr_data[9:8];
            end
            if (write_skip && wr_strb[0]) begin
                cfg_capture_skip[7:0] <= wr_data[7:0];
            end
            if (write_skip && wr_strb[1]) begin
                cfg_capture_skip[9:8] <= wr_data[9:8];
            end
            if (write_timeout && wr_strb[0]) begin
                cfg_capture_timeout[7:0] <= wr_data[7:0];
            end
            if (write_timeout && wr_strb[1]) begin
                cfg_capture_timeout[15:8] <= wr_data[15:8];
            end
            if (write_timeout && wr_strb[2]) begin
                cfg_capture_timeout[23:16] <= wr_data[23:16];
            end
            if (write_energy) begin
                cfg_energy_floor <= merge(cfg_energy_floor, wr_data, byte_mask);
            end
            if (write_gain) begin
                cfg_gain_floor <= merge(cfg_gain_floor, wr_data, byte_mask);
            end
            if (write_pivot) begin
                cfg_pivot_floor <= merge(cfg_pivot_floor, wr_data, byte_mask);
            end
            if (write_pa_tail && wr_strb[0]) begin
                cfg_pa_tail <= wr_data[5:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    // Commands written while the core is in reset are dropped.
    always @(posedge clk) begin
        if (rst) begin
            cmd_train_start_axi <= 1'b0;
            cmd_swap_axi        <= 1'b0;
        end else begin
            cmd_train_start_axi <= wr_en & (wr_addr == ADDR_COMMAND) & wr_bits[0] & ~core_rst_in_axi;
            cmd_swap_axi        <= wr_en & (wr_addr == ADDR_COMMAND) & wr_bits[1] & ~core_rst_in_axi;
        end
    end

    // ------------------------------------------------------------------------
    // Round end and events
    // ------------------------------------------------------------------------

    reg  [7:0] events;
    reg  [3:0] last_code;
    reg        round_open;
    reg        round_busy_seen;

    wire       round_end   = event_hold[EVENT_ROUND_DONE] | event_hold[EVENT_ROUND_ERROR];
    wire       round_lost  = round_open & core_rst_in_axi;
    wire [7:0] event_clear = (wr_en && wr_addr == ADDR_EVENTS) ? wr_bits[7:0] : 8'd0;
    wire [7:0] event_set   = event_hold | {6'd0, round_lost, 1'b0};

    // A round is open from the rising edge of round_busy to its end event.
    // A core reset kills the round without an end event, so an open round
    // at that moment is closed here with the core reset code. The code is
    // cleared while a round runs and reads 0 from the first cycle that sees
    // round_busy. An end event arrives after round_busy falls, so one seen
    // with round_busy high belongs to a round that a new start followed.
    always @(posedge clk) begin
        if (rst) begin
            round_open      <= 1'b0;
            round_busy_seen <= 1'b0;
            last_code       <= 4'd0;
        end else begin
            round_busy_seen <= round_busy;
            if (core_rst_in_axi) begin
                round_open <= 1'b0;
            end else if (round_end) begin
                round_open <= 1'b0;
            end else if (round_busy && !round_busy_seen) begin
                round_open <= 1'b1;
            end

            if (round_lost) begin
                last_code <= CODE_CORE_RESET;
            end else if (round_busy) begin
                last_code <= 4'd0;
            end else if (round_end) begin
                last_code <= round_code;
            end
        end
    end

    // set wins over a clear in the same cycle
    always @(posedge clk) begin
        if (rst) begin
            events <= 8'd0;
            irq    <= 1'b0;
        end else begin
            events <= (events & ~event_clear) | event_set;
            irq    <= |(events & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Read mux
    // ------------------------------------------------------------------------

    wire [3:0]  code_read   = round_busy ? 4'd0 : last_code;
    wire [31:0] status_word = {16'd0, round_stage, code_read, discarding, obs_rst_in_axi, dac_rst_in_axi,
                               core_rst_in_axi, burst_active, live_table, swap_pending, round_busy};

    always @(*) begin
        case (rd_addr)
            ADDR_ID:              rd_data = ID_VALUE;
            ADDR_CTRL:            rd_data = {30'd0, cfg_manual_swap, cfg_tx_enable};
            ADDR_STATUS:          rd_data = status_word;
            ADDR_EVENTS:          rd_data = {24'd0, events};
            ADDR_IRQ_ENABLE:      rd_data = {24'd0, irq_enable};
            ADDR_NOMINAL_DELAY:   rd_data = {22'd0, cfg_nominal_delay};
            ADDR_CAPTURE_SKIP:    rd_data = {22'd0, cfg_capture_skip};
            ADDR_CAPTURE_TIMEOUT: rd_data = {8'd0, cfg_capture_timeout};
            ADDR_ENERGY_FLOOR:    rd_data = cfg_energy_floor;
            ADDR_GAIN_FLOOR:      rd_data = cfg_gain_floor;
            ADDR_PIVOT_FLOOR:     rd_data = cfg_pivot_floor;
            ADDR_PA_TAIL:         rd_data = {26'd0, cfg_pa_tail};
            ADDR_RESULT_DELAY:    rd_data = {22'd0, res_delay};
            ADDR_RESULT_GAIN:     rd_data = res_gain;
            ADDR_RESULT_EXPONENT: rd_data = {26'd0, res_exponent};
            ADDR_ROUND_CYCLES:    rd_data = res_cycles;
            ADDR_RESULT_PEAK:     rd_data = {2'd0, res_peak};
            default:              rd_data = 32'd0;
        endcase
    end

endmodule
