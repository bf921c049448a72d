// ============================================================================
// fit_array.v : complex multiply-accumulate columns and result unload
// ============================================================================

module fit_array #(
    parameter FIT_COLUMNS = 4
) (
    input  wire                      clk,
    input  wire                      rst,

    input  wire                      feed_flush,
    input  wire                      feed_valid,
    input  wire                      feed_first,
    input  wire                      feed_last,
    input  wire [32*FIT_COLUMNS-1:0] feed_a,
    input  wire [32*FIT_COLUMNS-1:0] feed_b,

    input  wire                      sv_select,
    input  wire                      sv_flush,
    input  wire [1:0]                sv_valid,
    input  wire [1:0]                sv_first,
    input  wire [1:0]                sv_last,
    input  wire [1:0]                sv_negate,
    input  wire [63:0]               sv_a,
    input  wire [63:0]               sv_b,
    input  wire [63:0]               sv_init,

    output reg  [1:0]                res_valid,
    output reg  [2:0]                res_column,
    output reg  [43:0]               res0_re,
    output reg  [43:0]               res0_im,
    output reg  [43:0]               res1_re,
    output reg  [43:0]               res1_im
);

    // ------------------------------------------------------------------------
    // Solve-side lanes, registered at the region boundary
    // ------------------------------------------------------------------------

    reg        lane_select;
    reg        lane_flush;
    reg [1:0]  lane_valid;
    reg [1:0]  lane_first;
    reg [1:0]  lane_last;
    reg [1:0]  lane_negate;
    reg [63:0] lane_a;
    reg [63:0] lane_b;
    reg [63:0] lane_init;

    always @(posedge clk) begin
        if (rst) begin
            lane_select <= 1'b0;
            lane_flush  <= 1'b0;
            lane_valid  <= 2'b00;
        end else begin
            lane_select <= sv_select;
            lane_flush  <= sv_flush;
            lane_valid  <= sv_valid;
        end
    end

    always @(posedge clk) begin
        lane_first  <= sv_first;
        lane_last   <= sv_last;
        lane_negate <= sv_negate;
        lane_a      <= sv_a;
        lane_b      <= sv_b;
        lane_init   <= sv_init;
    end

    wire flush = feed_flush | lane_flush;

    // ------------------------------------------------------------------------
    // Columns
    // ------------------------------------------------------------------------

    wire [FIT_COLUMNS-1:0]    column_valid;
    wire [FIT_COLUMNS-1:0]    column_direct;
    wire [44*FIT_COLUMNS-1:0] column_re;
    wire [44*FIT_COLUMNS-1:0] column_im;

    genvar c;
    generate
        for (c = 0; c < FIT_COLUMNS; c = c + 1) begin : g_column
            wire        use_lane = (c < 2) && lane_select;
            wire        valid    = use_lane ? lane_valid[c % 2] : feed_valid;
            wire        first    = use_lane ? lane_first[c % 2] : feed_first;
            wire        last     = use_lane ? lane_last[c % 2] : feed_last;
            wire        negate   = use_lane & lane_negate[c % 2];
            wire [31:0] op_a     = use_lane ? lane_a[32*(c%2)+31:32*(c%2)] : feed_a[32*c+31:32*c];
            wire [31:0] op_b     = use_lane ? lane_b[32*(c%2)+31:32*(c%2)] : feed_b[32*c+31:32*c];
            wire [63:0] op_init  = (use_lane && c == 0) ? lane_init : 64'd0;

            fit_column u_column (
                .clk        (clk),
                .rst        (rst),
                .op_flush   (flush),
                .op_valid   (valid),
                .op_first   (first),
                .op_last    (last),
                .op_negate  (negate),
                .op_direct  (use_lane),
                .op_a       (op_a),
                .op_b       (op_b),
                .op_init    (op_init),
                .sum_valid  (column_valid[c]),
                .sum_direct (column_direct[c]),
                .sum_re     (column_re[44*c+43:44*c]),
                .sum_im     (column_im[44*c+43:44*c])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Result unload
    // ------------------------------------------------------------------------

    // Feed passes end in every column at once; the sums wait in the column
    // registers and leave on lane 0 one column a cycle. A pass lasts far
    // longer than the unload, so no sum is overwritten before it leaves.
    reg        unloading;
    reg  [2:0] unload_column;

    wire       pass_end   = column_valid[0] & ~column_direct[0];
    wire       direct0    = column_valid[0] & column_direct[0];
    wire       direct1    = column_valid[1] & column_direct[1];
    wire [2:0] out_column = pass_end ? 3'd0 : unload_column;
    wire       out_serial = pass_end | unloading;

    always @(posedge clk) begin
        if (rst | flush) begin
            unloading     <= 1'b0;
            unload_column <= 3'd0;
        end else if (out_serial) begin
            unloading     <= (out_column != FIT_COLUMNS - 1);
            unload_column <= out_column + 3'd1;
        end
    end

    reg [43:0] serial_re;
    reg [43:0] serial_im;
    integer    k;

    always @(*) begin
        serial_re = column_re[43:0];
        serial_im = column_im[43:0];
        for (k = 1; k < FIT_COLUMNS; k = k + 1) begin
            if (out_column == k[2:0]) begin
                serial_re = column_re[44*k+:44];
                serial_im = column_im[44*k+:44];
            end
        end
    end

    always @(posedge clk) begin
        if (rst | flush) begin
            res_valid <= 2'b00;
        end else begin
            res_valid <= {direct1, out_serial | direct0};
        end
    end

    always @(posedge clk) begin
        res_column <= out_column;
        if (out_serial) begin
            res0_re <= serial_re;
            res0_im <= serial_im;
        end else begin
            res0_re <= column_re[43:0];
            res0_im <= column_im[43:0];
        end
        res1_re <= column_re[87:44];
        res1_im <= column_im[87:44];
    end

endmodule
