// ============================================================================
// refresh_seq.v : ring gains and spare-table entries
// ============================================================================

module refresh_seq (
    input  wire        clk,
    input  wire        rst,

    input  wire        refresh_start,
    output reg         refresh_done,
    input  wire        gate_open_tx,

    output reg         coef_rd_en,
    output reg  [3:0]  coef_rd_index,
    input  wire [63:0] coef_rd_data,

    output reg  [1:0]  op_valid,
    output reg  [1:0]  op_first,
    output reg  [1:0]  op_last,
    output reg  [63:0] op_a,
    output reg  [63:0] op_b,
    input  wire [1:0]  res_valid,
    input  wire [43:0] res0_re,
    input  wire [43:0] res0_im,
    input  wire [43:0] res1_re,
    input  wire [43:0] res1_im,

    output reg         ref_we,
    output reg  [7:0]  ref_addr,
    output reg  [63:0] ref_wdata
);

    localparam [2:0] STATE_IDLE  = 3'd0;
    localparam [2:0] STATE_GATE  = 3'd1;
    localparam [2:0] STATE_READ  = 3'd2;
    localparam [2:0] STATE_WAIT  = 3'd3;
    localparam [2:0] STATE_ENTRY = 3'd4;
    localparam [2:0] STATE_DRAIN = 3'd5;

    // ------------------------------------------------------------------------
    // Constants
    // ------------------------------------------------------------------------

    // Segment and weight (Q12) of each ring code, from the ring radii 2277,
    // 6467 and 12000 and power zero for code 3
    function [1:0] code_segment;
        input [1:0] code;
        begin
            case (code)
                2'd1:    code_segment = 2'd1;
                2'd2:    code_segment = 2'd2;
                default: code_segment = 2'd0;
            endcase
        end
    endfunction

    function [15:0] code_weight;
        input [1:0] code;
        begin
            case (code)
                2'd0:    code_weight = 16'd1327;
                2'd1:    code_weight = 16'd2203;
                2'd2:    code_weight = 16'd4096;
                default: code_weight = 16'd0;
            endcase
        end
    endfunction

    // Steps 1, 3, 6 and 7 read the upper coefficient of a segment
    function step_high;
        input [2:0] step;
        begin
            step_high = (step == 3'd1) | (step == 3'd3) | (step >= 3'd6);
        end
    endfunction

    // Lanes of each step: the last tap of the even gain goes to lane 0 alone
    // and that of the odd gain to lane 1 alone, except in step 7
    function [1:0] step_lanes;
        input [2:0] step;
        begin
            case (step)
                3'd4, 3'd6: step_lanes = 2'b01;
                3'd5:       step_lanes = 2'b10;
                default:    step_lanes = 2'b11;
            endcase
        end
    endfunction

    // Ideal points {Q, I}
    function [31:0] ideal_point;
        input [4:0] symbol;
        begin
            case (symbol)
                5'd0:    ideal_point = {16'sd1610, 16'sd1610};
                5'd1:    ideal_point = {16'sd1610, -16'sd1610};
                5'd2:    ideal_point = {-16'sd1610, -16'sd1610};
                5'd3:    ideal_point = {-16'sd1610, 16'sd1610};
                5'd4:    ideal_point = {16'sd1674, 16'sd6247};
                5'd5:    ideal_point = {16'sd4573, 16'sd4573};
                5'd6:    ideal_point = {16'sd6247, 16'sd1674};
                5'd7:    ideal_point = {16'sd6247, -16'sd1674};
                5'd8:    ideal_point = {16'sd4573, -16'sd4573};
                5'd9:    ideal_point = {16'sd1674, -16'sd6247};
                5'd10:   ideal_point = {-16'sd1674, -16'sd6247};
                5'd11:   ideal_point = {-16'sd4573, -16'sd4573};
                5'd12:   ideal_point = {-16'sd6247, -16'sd1674};
                5'd13:   ideal_point = {-16'sd6247, 16'sd1674};
                5'd14:   ideal_point = {-16'sd4573, 16'sd4573};
                5'd15:   ideal_point = {-16'sd1674, 16'sd6247};
                5'd16:   ideal_point = {16'sd2341, 16'sd11769};
                5'd17:   ideal_point = {16'sd6667, 16'sd9978};
                5'd18:   ideal_point = {16'sd9978, 16'sd6667};
                5'd19:   ideal_point = {16'sd11769, 16'sd2341};
                5'd20:   ideal_point = {16'sd11769, -16'sd2341};
                5'd21:   ideal_point = {16'sd9978, -16'sd6667};
                5'd22:   ideal_point = {16'sd6667, -16'sd9978};
                5'd23:   ideal_point = {16'sd2341, -16'sd11769};
                5'd24:   ideal_point = {-16'sd2341, -16'sd11769};
                5'd25:   ideal_point = {-16'sd6667, -16'sd9978};
                5'd26:   ideal_point = {-16'sd9978, -16'sd6667};
                5'd27:   ideal_point = {-16'sd11769, -16'sd2341};
                5'd28:   ideal_point = {-16'sd11769, 16'sd2341};
                5'd29:   ideal_point = {-16'sd9978, 16'sd6667};
                5'd30:   ideal_point = {-16'sd6667, 16'sd9978};
                default: ideal_point = {-16'sd2341, 16'sd11769};
            endcase
        end
    endfunction

    function [4:0] ring_first;
        input [1:0] ring;
        begin
            case (ring)
                2'd0:    ring_first = 5'd0;
                2'd1:    ring_first = 5'd4;
                default: ring_first = 5'd16;
            endcase
        end
    endfunction

    function [4:0] ring_final;
        input [1:0] ring;
        begin
            case (ring)
                2'd0:    ring_final = 5'd3;
                2'd1:    ring_final = 5'd15;
                default: ring_final = 5'd31;
            endcase
        end
    endfunction

    function [15:0] round_saturate;
        input [43:0] value;
        input        wide;
        reg   [43:0] biased;
        reg   [31:0] reduced;
        begin
            biased  = value + (wide ? 44'h800 : 44'h1000);
            reduced = wide ? biased[43:12] : {biased[43], biased[43:13]};
            if ($signed(reduced) > 32'sd32767) begin
                round_saturate = 16'h7FFF;
            end else if ($signed(reduced) < (wide ? -32'sd32767 : -32'sd32768)) begin
                round_saturate = wide ? 16'h8001 : 16'h8000;
            end else begin
                round_saturate = reduced[15:0];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Issue side: eight coefficient reads per pair of ring gains, then the
    // entries of the ring, one symbol a cycle on both lanes
    // ------------------------------------------------------------------------

    reg [2:0] state;
    reg       gate_seen;
    reg [4:0] group;
    reg [2:0] read_step;
    reg [4:0] symbol;
    reg       gain_ready;

    wire [1:0] ring      = group[4:3];
    wire [1:0] previous  = group[2:1];
    wire [1:0] next_even = {group[0], 1'b0};
    wire [1:0] next_odd  = {group[0], 1'b1};

    reg  [1:0] step_code;
    reg  [1:0] step_tap;

    always @(*) begin
        case (read_step)
            3'd0, 3'd1: begin
                step_code = previous;
                step_tap  = 2'd0;
            end
            3'd2, 3'd3: begin
                step_code = ring;
                step_tap  = 2'd1;
            end
            3'd4, 3'd6: begin
                step_code = next_even;
                step_tap  = 2'd2;
            end
            default: begin
                step_code = next_odd;
                step_tap  = 2'd2;
            end
        endcase
    end

    wire [1:0]  step_segment = code_segment(step_code);
    wire [3:0]  step_basis   = {step_tap, 2'b00} + {2'b00, step_segment} + {3'd0, step_high(read_step)};

    always @(posedge clk) begin
        if (rst) begin
            gate_seen <= 1'b0;
        end else begin
            gate_seen <= gate_open_tx;
        end
    end

    reg        groups_issued;

    always @(posedge clk) begin
        if (rst) begin
            state      <= STATE_IDLE;
            coef_rd_en <= 1'b0;
        end else begin
            coef_rd_en <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (refresh_start) begin
                        state <= STATE_GATE;
                    end
                end
                STATE_GATE: begin
                    if (gate_seen) begin
                        state <= STATE_READ;
                    end
                end
                STATE_READ: begin
                    coef_rd_en <= 1'b1;
                    if (read_step == 3'd7) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (gain_ready) begin
                        state <= STATE_ENTRY;
                    end
                end
                STATE_ENTRY: begin
                    if (symbol == ring_final(ring)) begin
                        state <= groups_issued ? STATE_DRAIN : STATE_READ;
                    end
                end
                default: begin
                    if (refresh_done) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
            if (refresh_start) begin
                state <= STATE_GATE;
            end
        end
    end

    always @(posedge clk) begin
        coef_rd_index <= step_basis;
        case (state)
            STATE_IDLE, STATE_GATE: begin
                group         <= 5'd0;
                read_step     <= 3'd0;
                groups_issued <= 1'b0;
            end
            STATE_READ: begin
                read_step <= read_step + 3'd1;
                symbol    <= ring_first(ring);
            end
            STATE_ENTRY: begin
                symbol <= symbol + 5'd1;
                if (symbol == ring_final(ring)) begin
                    group         <= group + 5'd1;
                    groups_issued <= (group == 5'd22);
                end
            end
            default: begin
            end
        endcase
    end

    // The step and ring code wait out the read latency, and the factor and
    // lanes are decoded when the coefficient returns. Lane 0 closes its sum
    // with a zero product in step 7, so both ring gains leave the array
    // together.
    reg [2:0]  wait_step [0:2];
    reg [1:0]  wait_code [0:2];
    reg [2:0]  wait_valid;

    always @(posedge clk) begin
        if (rst) begin
            wait_valid <= 3'b000;
        end else begin
            wait_valid <= {wait_valid[1:0], (state == STATE_READ)};
        end
    end

    always @(posedge clk) begin
        wait_step[0] <= read_step;
        wait_step[1] <= wait_step[0];
        wait_step[2] <= wait_step[1];
        wait_code[0] <= step_code;
        wait_code[1] <= wait_code[0];
        wait_code[2] <= wait_code[1];
    end

    wire [2:0]  arrive_step   = wait_step[2];
    wire        arrive_first  = (arrive_step == 3'd0);
    wire        arrive_last   = (arrive_step == 3'd7);
    wire [15:0] arrive_weight = code_weight(wait_code[2]);
    wire [15:0] arrive_factor = step_high(arrive_step) ? arrive_weight : (16'd4096 - arrive_weight);

    // ------------------------------------------------------------------------
    // Lane operations
    // ------------------------------------------------------------------------

    reg [31:0] gain_even;
    reg [31:0] gain_odd;

    wire [31:0] point      = ideal_point(symbol);
    wire [15:0] point_conj = 16'd0 - point[31:16];
    wire [31:0] coef_value = {coef_rd_data[47:32], coef_rd_data[15:0]};

    // The solver registers these at the region boundary
    always @(*) begin
        if (wait_valid[2]) begin
            op_valid = step_lanes(arrive_step);
            op_first = {2{arrive_first}};
            op_last  = {2{arrive_last}};
            op_a     = {16'd0, arrive_factor, 16'd0, (arrive_last ? 16'd0 : arrive_factor)};
            op_b     = {coef_value, coef_value};
        end else begin
            op_valid = (state == STATE_ENTRY) ? 2'b11 : 2'b00;
            op_first = 2'b11;
            op_last  = 2'b11;
            op_a     = {point_conj, point[15:0], point_conj, point[15:0]};
            op_b     = {gain_odd, gain_even};
        end
    end

    // ------------------------------------------------------------------------
    // Result side
    // ------------------------------------------------------------------------

    reg       expect_gain;
    reg [4:0] result_group;
    reg [4:0] result_symbol;
    reg       results_active;
    reg [1:0] done_delay;

    wire [1:0] result_ring = result_group[4:3];

    always @(posedge clk) begin
        if (rst) begin
            gain_ready     <= 1'b0;
            ref_we         <= 1'b0;
            refresh_done   <= 1'b0;
            done_delay     <= 2'b00;
            results_active <= 1'b0;
        end else begin
            gain_ready   <= 1'b0;
            ref_we       <= 1'b0;
            refresh_done <= done_delay[1];
            done_delay   <= {done_delay[0], 1'b0};
            if (refresh_start) begin
                results_active <= 1'b1;
            end else if (results_active & (res_valid == 2'b11)) begin
                if (~expect_gain) begin
                    ref_we <= 1'b1;
                    if (result_symbol == ring_final(result_ring) && result_group == 5'd23) begin
                        done_delay[0]  <= 1'b1;
                        results_active <= 1'b0;
                    end
                end else begin
                    gain_ready <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (refresh_start) begin
            expect_gain  <= 1'b1;
            result_group <= 5'd0;
        end else if (results_active & (res_valid == 2'b11)) begin
            if (expect_gain) begin
                gain_even     <= {round_saturate(res0_im, 1'b1), round_saturate(res0_re, 1'b1)};
                gain_odd      <= {round_saturate(res1_im, 1'b1), round_saturate(res1_re, 1'b1)};
                expect_gain   <= 1'b0;
                result_symbol <= ring_first(result_ring);
            end else begin
                ref_addr  <= {result_symbol, result_group[2:0]};
                ref_wdata <= {round_saturate(res1_im, 1'b0), round_saturate(res1_re, 1'b0),
                              round_saturate(res0_im, 1'b0), round_saturate(res0_re, 1'b0)};
                result_symbol <= result_symbol + 5'd1;
                if (result_symbol == ring_final(result_ring)) begin
                    expect_gain  <= 1'b1;
                    result_group <= result_group + 5'd1;
                end
            end
        end
    end

endmodule
