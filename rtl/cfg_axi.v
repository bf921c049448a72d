// ============================================================================
// cfg_axi.v : AXI4-Lite slave, address decode and window path
// ============================================================================

module cfg_axi (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    output reg  [1:0]  s_axi_bresp,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,

    // register block
    output wire        reg_wr_en,
    output wire [4:0]  reg_wr_addr,
    output wire [31:0] reg_wr_data,
    output wire [3:0]  reg_wr_strb,
    output wire [4:0]  reg_rd_addr,
    input  wire [31:0] reg_rd_data,

    // window path to clk_core, level handshake
    output reg         axi_win_req,
    output reg         axi_win_write,
    output reg  [2:0]  axi_win_target,
    output reg  [9:0]  axi_win_index,
    output wire [31:0] axi_win_wdata,
    output wire [3:0]  axi_win_wstrb,
    input  wire        core_win_busy,
    input  wire        core_win_ack,
    input  wire [31:0] core_win_rdata,
    input  wire        core_win_err,
    input  wire        core_rst_in_axi
);

    localparam [1:0] RESP_OKAY   = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;
    localparam [1:0] RESP_DECERR = 2'b11;

    localparam [1:0] KIND_DECERR = 2'd0;
    localparam [1:0] KIND_REG    = 2'd1;
    localparam [1:0] KIND_WINDOW = 2'd2;

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------

    function [1:0] address_kind;
        input [15:2] address;
        begin
            if (address[15:7] == 9'd0 && (address[6:2] <= 5'd12 || address[6:4] == 3'b100 || address[6:2] == 5'd20)) begin
                address_kind = KIND_REG;
            end else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h3) begin
                address_kind = KIND_WINDOW;
            end else if (address[15:10] == 6'b010000 || address[15:8] == 8'h44) begin
                address_kind = KIND_WINDOW;
            end else begin
                address_kind = KIND_DECERR;
            end
        end
    endfunction

    // table 0, table 1, capture tx, capture obs, eq, ramp
    function [2:0] address_target;
        input [15:10] address;
        begin
            if (address[15:12] == 4'h1) begin
                address_target = {2'b00, address[11]};
            end else if (address[15:12] == 4'h2) begin
                address_target = 3'd2;
            end else if (address[15:12] == 4'h3) begin
                address_target = 3'd3;
            end else if (address[10]) begin
                address_target = 3'd5;
            end else begin
                address_target = 3'd4;
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Channel handshakes
    // ------------------------------------------------------------------------

    reg  [15:0] aw_addr;
    reg  [15:0] ar_addr;
    reg  [31:0] w_data;
    reg  [3:0]  w_strb;
    reg         aw_held;
    reg         w_held;
    reg         ar_held;
    reg         write_owed;
    wire        write_kept;
    wire        owed_answered;

    wire aw_fire = s_axi_awvalid & s_axi_awready;
    wire w_fire  = s_axi_wvalid & s_axi_wready;
    wire ar_fire = s_axi_arvalid & s_axi_arready;
    wire b_fire  = s_axi_bvalid & s_axi_bready;
    wire r_fire  = s_axi_rvalid & s_axi_rready;

    wire aw_held_next = (aw_held | aw_fire) & ~b_fire & ~owed_answered;
    wire w_held_next  = (w_held | w_fire) & ~b_fire & ~owed_answered;
    wire ar_held_next = (ar_held | ar_fire) & ~r_fire;

    always @(posedge clk) begin
        if (rst) begin
            aw_held <= write_kept;
            w_held  <= write_kept;
            ar_held <= 1'b0;
        end else begin
            aw_held <= aw_held_next;
            w_held  <= w_held_next;
            ar_held <= ar_held_next;
        end
    end

    always @(posedge clk) begin
        if (aw_fire) begin
            aw_addr <= s_axi_awaddr;
        end
        if (w_fire) begin
            w_data <= s_axi_wdata;
            w_strb <= s_axi_wstrb;
        end
        if (ar_fire) begin
            ar_addr <= s_axi_araddr;
        end
    end

    // The synchronized reset clears the ready flops asynchronously, in the
    // cycle before the slave's flops take their reset, so no handshake falls
    // on that edge and every handshake is seen by all flops alike. They are
    // kept out of the scan chains.
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s_axi_awready <= 1'b0;
        end else begin
            s_axi_awready <= ~aw_held_next;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s_axi_wready <= 1'b0;
        end else begin
            s_axi_wready <= ~w_held_next;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            s_axi_arready <= 1'b0;
        end else begin
            s_axi_arready <= ~ar_held_next;
        end
    end

    // ------------------------------------------------------------------------
    // Access dispatch
    // ------------------------------------------------------------------------

    reg        write_on_path;
    reg        read_on_path;

    wire [1:0] write_kind    = address_kind(aw_addr[15:2]);
    wire [1:0] read_kind     = address_kind(ar_addr[15:2]);
    wire       write_waiting = aw_held & w_held & ~s_axi_bvalid & ~write_on_path;
    wire       read_waiting  = ar_held & ~s_axi_rvalid & ~read_on_path;
    wire       path_free     = ~axi_win_req & ~core_win_busy & ~core_rst_in_axi;
    wire       path_answer   = axi_win_req & (core_win_ack | core_rst_in_axi);
    wire [1:0] path_resp     = (core_rst_in_axi | core_win_err) ? RESP_SLVERR : RESP_OKAY;

    // The path is taken only when the core side is idle, because after
    // rst_axi_n alone the core may still finish an access whose answer
    // must not be given to the next one.
    wire read_for_path  = read_waiting & (read_kind == KIND_WINDOW);
    wire write_for_path = write_waiting & (write_kind == KIND_WINDOW);
    reg  write_older;

    // Window accesses go in the order of their handshakes, the later of
    // AW and W for a write. A tie goes to the read.
    always @(posedge clk) begin
        if (rst) begin
            write_older <= write_kept;
        end else if (write_for_path && !read_for_path) begin
            write_older <= 1'b1;
        end else if (!write_for_path) begin
            write_older <= 1'b0;
        end
    end

    wire read_to_path  = read_for_path & path_free & ~(write_for_path & write_older);
    wire write_to_path = write_for_path & path_free & ~read_to_path;

    // A window write with both handshakes taken is owed to the core, also
    // while it waits for the read's access. The slave's reset keeps it until
    // the core has answered, and drops the response.
    assign write_kept    = aw_held & w_held & (write_kind == KIND_WINDOW) & ~s_axi_bvalid & ~core_rst_in_axi
                         & (write_owed | ~write_on_path) & ~owed_answered;
    assign owed_answered = write_owed & (core_rst_in_axi | (write_on_path & path_answer));

    always @(posedge clk) begin
        if (rst) begin
            write_owed <= write_kept;
        end else if (owed_answered) begin
            write_owed <= 1'b0;
        end
    end

    assign reg_wr_en     = write_waiting & (write_kind == KIND_REG);
    assign reg_wr_addr   = aw_addr[6:2];
    assign reg_wr_data   = w_data;
    assign reg_wr_strb   = w_strb;
    assign reg_rd_addr   = ar_addr[6:2];
    assign axi_win_wdata = w_data;
    assign axi_win_wstrb = w_strb;

    always @(posedge clk) begin
        if (rst & ~write_owed) begin
            axi_win_req    <= 1'b0;
            axi_win_write  <= 1'b0;
            axi_win_target <= 3'd0;
            axi_win_index  <= 10'd0;
            write_on_path  <= 1'b0;
            read_on_path   <= 1'b0;
        end else if (path_answer) begin
            axi_win_req   <= 1'b0;
            write_on_path <= 1'b0;
            read_on_path  <= 1'b0;
        end else if (read_to_path) begin
            axi_win_req    <= 1'b1;
            axi_win_write  <= 1'b0;
            axi_win_target <= address_target(ar_addr[15:10]);
            axi_win_index  <= ar_addr[11:2];
            read_on_path   <= 1'b1;
        end else if (write_to_path) begin
            axi_win_req    <= 1'b1;
            axi_win_write  <= 1'b1;
            axi_win_target <= address_target(aw_addr[15:10]);
            axi_win_index  <= aw_addr[11:2];
            write_on_path  <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Write response
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= RESP_OKAY;
        end else if (b_fire) begin
            s_axi_bvalid <= 1'b0;
        end else if (write_on_path && path_answer && !write_owed) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= path_resp;
        end else if (write_waiting && !write_owed) begin
            case (write_kind)
                KIND_REG: begin
                    s_axi_bvalid <= 1'b1;
                    s_axi_bresp  <= RESP_OKAY;
                end
                KIND_WINDOW: begin
                    if (core_rst_in_axi) begin
                        s_axi_bvalid <= 1'b1;
                        s_axi_bresp  <= RESP_SLVERR;
                    end
                end
                default: begin
                    s_axi_bvalid <= 1'b1;
                    s_axi_bresp  <= RESP_DECERR;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Read response
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= RESP_OKAY;
            s_axi_rdata  <= 32'd0;
        end else if (r_fire) begin
            s_axi_rvalid <= 1'b0;
        end else if (read_on_path && path_answer) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= path_resp;
            s_axi_rdata  <= (path_resp == RESP_OKAY) ? core_win_rdata : 32'd0;
        end else if (read_waiting) begin
            case (read_kind)
                KIND_REG: begin
                    s_axi_rvalid <= 1'b1;
                    s_axi_rresp  <= RESP_OKAY;
                    s_axi_rdata  <= reg_rd_data;
                end
                KIND_WINDOW: begin
                    if (core_rst_in_axi) begin
                        s_axi_rvalid <= 1'b1;
                        s_axi_rresp  <= RESP_SLVERR;
                        s_axi_rdata  <= 32'd0;
                    end
                end
                default: begin
                    s_axi_rvalid <= 1'b1;
                    s_axi_rresp  <= RESP_DECERR;
                    s_axi_rdata  <= 32'd0;
                end
            endcase
        end
    end

endmodule
