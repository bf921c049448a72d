// ============================================================================
// solver_rsqrt.v : iterative reciprocal square root and divider
// ============================================================================

module solver_rsqrt (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [1:0]  mode,
    input  wire [43:0] value_a,
    input  wire [43:0] value_b,

    output reg         done,
    output reg  [15:0] result,
    output reg  [3:0]  result_shift
);

    // mode 0: a * 2^11 / b, mode 1: a * 2^14 / b (a signed, b unsigned),
    // mode 2: reciprocal square root of b, 0 < b < 2^32
    localparam [1:0] MODE_RSQRT = 2'd2;

    localparam [2:0] STATE_IDLE   = 3'd0;
    localparam [2:0] STATE_ROOT   = 3'd1;
    localparam [2:0] STATE_LOAD   = 3'd2;
    localparam [2:0] STATE_DIVIDE = 3'd3;
    localparam [2:0] STATE_FINISH = 3'd4;

    reg [2:0]  state;
    reg [3:0]  count;
    reg        negative;
    reg        saturated;
    reg [59:0] remainder;
    reg [43:0] divisor;
    reg [14:0] quotient;
    reg [31:0] radicand;
    reg [31:0] root;

    // ------------------------------------------------------------------------
    // Operand preparation
    // ------------------------------------------------------------------------

    wire [43:0] magnitude = value_a[43] ? (~value_a + 44'd1) : value_a;

    // Even normalizing shift for the square root, from the leading one of b
    reg [3:0] pivot_shift;
    integer   bit_index;

    always @(*) begin
        pivot_shift = 4'd15;
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
            if (value_b[bit_index]) begin
                pivot_shift = 4'd15 - bit_index[4:1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Trial bit of the square root, two places lower every step
    wire [31:0] root_bit   = 32'h4000_0000 >> {count, 1'b0};
    wire [32:0] root_trial = {1'b0, radicand} - ({1'b0, root} + {1'b0, root_bit});

    // The remainder moves up one place a step against a fixed divisor, which
    // meets its bits 59 to 15. Unless the first step saturates, it stays
    // below the divisor times 2^16.
    wire [45:0] difference = {1'b0, remainder[59:15]} - {2'd0, divisor};
    wire        taken      = ~difference[45];

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= (mode == MODE_RSQRT) ? STATE_ROOT : STATE_DIVIDE;
                    end
                end
                STATE_ROOT: begin
                    if (count == 4'd15) begin
                        state <= STATE_LOAD;
                    end
                end
                STATE_LOAD: begin
                    state <= STATE_DIVIDE;
                end
                STATE_DIVIDE: begin
                    if (count == 4'd15 || saturated) begin
                        state <= STATE_FINISH;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                    done  <= 1'b1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        case (state)
            STATE_IDLE: begin
                count        <= 4'd0;
                saturated    <= 1'b0;
                quotient     <= 15'd0;
                negative     <= (mode != MODE_RSQRT) & value_a[43];
                result_shift <= pivot_shift;
                radicand     <= value_b[31:0] << {pivot_shift, 1'b0};
                root         <= 32'd0;
                divisor      <= value_b;
                if (mode == 2'd0) begin
                    remainder <= {5'd0, magnitude, 11'd0};
                end else begin
                    remainder <= {2'd0, magnitude, 14'd0};
                end
            end
            STATE_ROOT: begin
                if (~root_trial[32]) begin
                    radicand <= root_trial[31:0];
                    root     <= (root >> 1) + root_bit;
                end else begin
                    root <= root >> 1;
                end
                count    <= count + 4'd1;
            end
            STATE_LOAD: begin
                remainder <= 60'd1 << 30;
                divisor   <= {12'd0, root};
            end
            STATE_DIVIDE: begin
                if (taken) begin
                    remainder <= {difference[43:0], remainder[14:0], 1'b0};
                    if (count == 4'd0) begin
                        saturated <= 1'b1;
                    end
                end else begin
                    remainder <= {remainder[58:0], 1'b0};
                end
                quotient <= {quotient[13:0], taken};
                count    <= count + 4'd1;
            end
            default: begin
                if (saturated) begin
                    result <= negative ? 16'h8001 : 16'h7FFF;
                end else if (negative) begin
                    result <= ~{1'b0, quotient} + 16'd1;
                end else begin
                    result <= {1'b0, quotient};
                end
            end
        endcase
    end

endmodule
