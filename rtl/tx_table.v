// ============================================================================
// tx_table.v : live and spare predistortion tables
// ============================================================================

module tx_table (
    input  wire        clk,
    input  wire        rst,
    input  wire        tx_flush,

    input  wire        map_valid,
    input  wire        map_zero,
    input  wire        map_first,
    input  wire        map_last,
    input  wire [8:0]  map_index,

    output reg         tbl_valid,
    output reg         tbl_first,
    output reg         tbl_last,
    output wire [15:0] tbl_point_i,
    output wire [15:0] tbl_point_q,

    input  wire        tx_idle,
    input  wire        swap_pending,
    output reg         swap_done,
    output reg         live_table,

    input  wire        ref_we,
    input  wire [7:0]  ref_addr,
    input  wire [63:0] ref_wdata,
    input  wire [1:0]  spare_write_lock,

    input  wire        tbl0_win_req,
    input  wire        tbl0_win_we,
    input  wire [8:0]  tbl0_win_addr,
    input  wire [31:0] tbl0_win_wdata,
    input  wire [3:0]  tbl0_win_wstrb,
    output wire        tbl0_win_done,
    output wire [31:0] tbl0_win_rdata,
    output wire        tbl0_win_err,

    input  wire        tbl1_win_req,
    input  wire        tbl1_win_we,
    input  wire [8:0]  tbl1_win_addr,
    input  wire [31:0] tbl1_win_wdata,
    input  wire [3:0]  tbl1_win_wstrb,
    output wire        tbl1_win_done,
    output wire [31:0] tbl1_win_rdata,
    output wire        tbl1_win_err
);

    // ------------------------------------------------------------------------
    // Swap
    // ------------------------------------------------------------------------

    // swap_armed is cleared by a swap and set again only once swap_pending
    // has been seen low, so a slow drop of swap_pending never swaps twice.
    reg swap_armed;

    wire swap_now = swap_pending & swap_armed & tx_idle;

    always @(posedge clk) begin
        if (rst) begin
            live_table <= 1'b0;
            swap_done  <= 1'b0;
            swap_armed <= 1'b1;
        end else begin
            swap_done <= swap_now;
            if (swap_now) begin
                live_table <= ~live_table;
                swap_armed <= 1'b0;
            end else if (~swap_pending) begin
                swap_armed <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Refresh write register
    // ------------------------------------------------------------------------

    reg        ref_we_q;
    reg [7:0]  ref_addr_q;
    reg [63:0] ref_wdata_q;

    always @(posedge clk) begin
        if (rst) begin
            ref_we_q <= 1'b0;
        end else begin
            ref_we_q <= ref_we;
        end
    end

    always @(posedge clk) begin
        if (ref_we) begin
            ref_addr_q  <= ref_addr;
            ref_wdata_q <= ref_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Hardware ports
    // ------------------------------------------------------------------------

    wire read_ce = map_valid & ~map_zero;

    wire       tbl0_ce   = live_table ? ref_we_q : read_ce;
    wire       tbl0_we   = live_table & ref_we_q;
    wire [7:0] tbl0_addr = live_table ? ref_addr_q : map_index[8:1];
    wire       tbl1_ce   = live_table ? read_ce : ref_we_q;
    wire       tbl1_we   = ~live_table & ref_we_q;
    wire [7:0] tbl1_addr = live_table ? map_index[8:1] : ref_addr_q;

    wire [63:0] tbl0_rdata;
    wire [63:0] tbl1_rdata;

    sram_256x64 u_tbl0 (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (tbl0_ce),
        .hw_we          (tbl0_we),
        .hw_addr        (tbl0_addr),
        .hw_wdata       (ref_wdata_q),
        .hw_rdata       (tbl0_rdata),
        .win_req        (tbl0_win_req),
        .win_we         (tbl0_win_we),
        .win_addr       (tbl0_win_addr),
        .win_wdata      (tbl0_win_wdata),
        .win_wstrb      (tbl0_win_wstrb),
        .win_write_lock (spare_write_lock[0]),
        .win_done       (tbl0_win_done),
        .win_rdata      (tbl0_win_rdata),
        .win_err        (tbl0_win_err)
    );

    sram_256x64 u_tbl1 (
        .clk            (clk),
        .rst            (rst),
        .hw_ce          (tbl1_ce),
        .hw_we          (tbl1_we),
        .hw_addr        (tbl1_addr),
        .hw_wdata       (ref_wdata_q),
        .hw_rdata       (tbl1_rdata),
        .win_req        (tbl1_win_req),
        .win_we         (tbl1_win_we),
        .win_addr       (tbl1_win_addr),
        .win_wdata      (tbl1_win_wdata),
        .win_wstrb      (tbl1_win_wstrb),
        .win_write_lock (spare_write_lock[1]),
        .win_done       (tbl1_win_done),
        .win_rdata      (tbl1_win_rdata),
        .win_err        (tbl1_win_err)
    );

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    reg read_table;
    reg read_half;
    reg read_zero;

    always @(posedge clk) begin
        if (rst | tx_flush) begin
            tbl_valid  <= 1'b0;
            tbl_first  <= 1'b0;
            tbl_last   <= 1'b0;
            read_table <= 1'b0;
            read_half  <= 1'b0;
            read_zero  <= 1'b1;
        end else begin
            tbl_valid <= map_valid;
            if (map_valid) begin
                tbl_first  <= map_first;
                tbl_last   <= map_last;
                read_table <= live_table;
                read_half  <= map_index[0];
                read_zero  <= map_zero;
            end
        end
    end

    // The macro output is valid only in the cycle after a read, so the
    // point is forced to zero in every other cycle. It is registered in the
    // interpolator's delay line before any arithmetic.
    wire [63:0] read_word  = read_table ? tbl1_rdata : tbl0_rdata;
    wire [31:0] read_entry = read_half ? read_word[63:32] : read_word[31:0];
    wire        read_used  = tbl_valid & ~read_zero;

    assign tbl_point_i = read_used ? read_entry[15:0] : 16'd0;
    assign tbl_point_q = read_used ? read_entry[31:16] : 16'd0;

endmodule
