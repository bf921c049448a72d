// ============================================================================
// fit_column.v : one complex multiply-accumulate column
// ============================================================================

module fit_column (
    input  wire        clk,
    input  wire        rst,

    input  wire        op_flush,
    input  wire        op_valid,
    input  wire        op_first,
    input  wire        op_last,
    input  wire        op_negate,
    input  wire        op_direct,
    input  wire [31:0] op_a,
    input  wire [31:0] op_b,
    input  wire [63:0] op_init,

    output reg         sum_valid,
    output reg         sum_direct,
    output reg  [43:0] sum_re,
    output reg  [43:0] sum_im
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    reg               in_valid;
    reg               in_first;
    reg               in_last;
    reg               in_negate;
    reg               in_direct;
    reg signed [15:0] a_re;
    reg signed [15:0] a_im;
    reg signed [15:0] b_re;
    reg signed [15:0] b_im;
    reg        [63:0] in_init;

    always @(posedge clk) begin
        if (rst | op_flush) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= op_valid;
        end
    end

    always @(posedge clk) begin
        in_first  <= op_first;
        in_last   <= op_last;
        in_negate <= op_negate;
        in_direct <= op_direct;
        a_re      <= op_a[15:0];
        a_im      <= op_a[31:16];
        b_re      <= op_b[15:0];
        b_im      <= op_b[31:16];
        in_init   <= op_init;
    end

    // ------------------------------------------------------------------------
    // Stage 1: partial products
    // ------------------------------------------------------------------------

    // Each 16x16 product is split on the second operand into a signed upper
    // byte and an unsigned lower byte, so one stage holds half a multiplier.
    wire signed [8:0] b_re_low  = {1'b0, b_re[7:0]};
    wire signed [8:0] b_im_low  = {1'b0, b_im[7:0]};
    wire signed [7:0] b_re_high = b_re[15:8];
    wire signed [7:0] b_im_high = b_im[15:8];

    reg               p1_valid;
    reg               p1_first;
    reg               p1_last;
    reg               p1_negate;
    reg               p1_direct;
    reg        [63:0] p1_init;
    reg signed [24:0] rr_low;
    reg signed [23:0] rr_high;
    reg signed [24:0] ii_low;
    reg signed [23:0] ii_high;
    reg signed [24:0] ri_low;
    reg signed [23:0] ri_high;
    reg signed [24:0] ir_low;
    reg signed [23:0] ir_high;

    always @(posedge clk) begin
        if (rst | op_flush) begin
            p1_valid <= 1'b0;
        end else begin
            p1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        p1_first  <= in_first;
        p1_last   <= in_last;
        p1_negate <= in_negate;
        p1_direct <= in_direct;
        p1_init   <= in_init;
        rr_low    <= a_re * b_re_low;
        rr_high   <= a_re * b_re_high;
        ii_low    <= a_im * b_im_low;
        ii_high   <= a_im * b_im_high;
        ri_low    <= a_re * b_im_low;
        ri_high   <= a_re * b_im_high;
        ir_low    <= a_im * b_re_low;
        ir_high   <= a_im * b_re_high;
    end

    // ------------------------------------------------------------------------
    // Stage 2: conj(a) * b
    // ------------------------------------------------------------------------

    wire signed [33:0] rr = {{2{rr_high[23]}}, rr_high, 8'd0} + {{9{rr_low[24]}}, rr_low};
    wire signed [33:0] ii = {{2{ii_high[23]}}, ii_high, 8'd0} + {{9{ii_low[24]}}, ii_low};
    wire signed [33:0] ri = {{2{ri_high[23]}}, ri_high, 8'd0} + {{9{ri_low[24]}}, ri_low};
    wire signed [33:0] ir = {{2{ir_high[23]}}, ir_high, 8'd0} + {{9{ir_low[24]}}, ir_low};

    reg               p2_valid;
    reg               p2_first;
    reg               p2_last;
    reg               p2_negate;
    reg               p2_direct;
    reg        [63:0] p2_init;
    reg signed [33:0] prod_re;
    reg signed [33:0] prod_im;

    always @(posedge clk) begin
        if (rst | op_flush) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= p1_valid;
        end
    end

    always @(posedge clk) begin
        p2_first  <= p1_first;
        p2_last   <= p1_last;
        p2_negate <= p1_negate;
        p2_direct <= p1_direct;
        p2_init   <= p1_init;
        prod_re   <= rr + ii;
        prod_im   <= ri - ir;
    end

    // ------------------------------------------------------------------------
    // Stage 3: accumulate
    // ------------------------------------------------------------------------

    // A negated product enters as its complement plus a carry
    reg  [43:0] acc_re;
    reg  [43:0] acc_im;

    wire [43:0] base_re = p2_first ? {{12{p2_init[31]}}, p2_init[31:0]} : acc_re;
    wire [43:0] base_im = p2_first ? {{12{p2_init[63]}}, p2_init[63:32]} : acc_im;
    wire [43:0] term_re = {{10{prod_re[33]}}, prod_re} ^ {44{p2_negate}};
    wire [43:0] term_im = {{10{prod_im[33]}}, prod_im} ^ {44{p2_negate}};
    wire [43:0] next_re = base_re + term_re + {43'd0, p2_negate};
    wire [43:0] next_im = base_im + term_im + {43'd0, p2_negate};

    always @(posedge clk) begin
        if (p2_valid) begin
            acc_re <= next_re;
            acc_im <= next_im;
        end
    end

    always @(posedge clk) begin
        if (rst | op_flush) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= p2_valid & p2_last;
        end
    end

    always @(posedge clk) begin
        if (p2_valid & p2_last) begin
            sum_re     <= next_re;
            sum_im     <= next_im;
            sum_direct <= p2_direct;
        end
    end

endmodule
