// ============================================================================
// cdc_async_fifo.v : 16-entry Gray-pointer FIFO, clk_obs to clk_core
// ============================================================================

module cdc_async_fifo #(
    parameter WIDTH = 28
) (
    input  wire             wr_clk,
    input  wire             wr_rst,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,

    input  wire             rd_clk,
    input  wire             rd_rst,
    output reg              rd_valid,
    output reg  [WIDTH-1:0] rd_data,
    output wire             wr_rst_in_rd
);

    // ------------------------------------------------------------------------
    // Flush handshake
    // ------------------------------------------------------------------------

    // Each side holds a flush request from its own reset until the other
    // side has answered it, so a reset of either side, however short,
    // empties both. A side leaves its flush only after the other side has
    // left the flush that it asked for, so the pointers meet again at zero.
    reg  wr_flush_req;
    reg  rd_flush_req;
    wire wr_req_in_rd;
    wire wr_ack_in_wr;
    wire rd_req_in_wr;
    wire rd_ack_in_rd;

    sync_2ff u_wr_req_sync (.clk(rd_clk), .d(wr_flush_req), .q(wr_req_in_rd));
    sync_2ff u_wr_ack_sync (.clk(wr_clk), .d(wr_req_in_rd), .q(wr_ack_in_wr));
    sync_2ff u_rd_req_sync (.clk(wr_clk), .d(rd_flush_req), .q(rd_req_in_wr));
    sync_2ff u_rd_ack_sync (.clk(rd_clk), .d(rd_req_in_wr), .q(rd_ack_in_rd));

    always @(posedge wr_clk) begin
        if (wr_rst) begin
            wr_flush_req <= 1'b1;
        end else if (wr_ack_in_wr) begin
            wr_flush_req <= 1'b0;
        end
    end

    always @(posedge rd_clk) begin
        if (rd_rst) begin
            rd_flush_req <= 1'b1;
        end else if (rd_ack_in_rd) begin
            rd_flush_req <= 1'b0;
        end
    end

    wire wr_flush = wr_rst | wr_flush_req | wr_ack_in_wr | rd_req_in_wr;
    wire rd_flush = rd_rst | rd_flush_req | rd_ack_in_rd | wr_req_in_rd;

    assign wr_rst_in_rd = wr_req_in_rd;

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    reg  [WIDTH-1:0] entry [0:15];
    reg  [3:0]       wr_pointer;
    reg  [3:0]       wr_pointer_gray;
    wire [3:0]       wr_pointer_next = wr_pointer + 4'd1;

    always @(posedge wr_clk) begin
        if (wr_flush) begin
            wr_pointer      <= 4'd0;
            wr_pointer_gray <= 4'd0;
        end else if (wr_en) begin
            wr_pointer      <= wr_pointer_next;
            wr_pointer_gray <= wr_pointer_next ^ (wr_pointer_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_en && !wr_flush) begin
            entry[wr_pointer] <= wr_data;
        end
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    // No full flag is kept. The read side takes an entry in every clk_core
    // cycle and the write side adds one per clk_obs cycle, so at most four
    // entries are ever in use, during the start of a flush.
    wire [3:0] wr_gray_in_rd;
    reg  [3:0] rd_pointer;

    sync_2ff #(.WIDTH(4)) u_pointer_sync (.clk(rd_clk), .d(wr_pointer_gray), .q(wr_gray_in_rd));

    wire [3:0] wr_pointer_in_rd = {wr_gray_in_rd[3],
                                   ^wr_gray_in_rd[3:2],
                                   ^wr_gray_in_rd[3:1],
                                   ^wr_gray_in_rd[3:0]};
    wire       rd_take = ~rd_flush & (rd_pointer != wr_pointer_in_rd);

    always @(posedge rd_clk) begin
        if (rd_flush) begin
            rd_pointer <= 4'd0;
            rd_valid   <= 1'b0;
        end else begin
            rd_valid <= rd_take;
            if (rd_take) begin
                rd_pointer <= rd_pointer + 4'd1;
            end
        end
    end

    always @(posedge rd_clk) begin
        if (rd_take) begin
            rd_data <= entry[rd_pointer];
        end
    end

endmodule
