// ============================================================================
// sram_128x64.v : 128x64 SRAM with hardware port and AXI window
// ============================================================================

module sram_128x64 (
    input  wire        clk,
    input  wire        rst,

    input  wire        hw_ce,
    input  wire        hw_we,
    input  wire [6:0]  hw_addr,
    input  wire [63:0] hw_wdata,
    output wire [63:0] hw_rdata,

    input  wire        win_req,
    input  wire        win_we,
    input  wire [7:0]  win_addr,
    input  wire [31:0] win_wdata,
    input  wire [3:0]  win_wstrb,
    input  wire        win_write_lock,
    output reg         win_done,
    output wire [31:0] win_rdata,
    output reg         win_err
);

    // ------------------------------------------------------------------------
    // Window sequence
    // ------------------------------------------------------------------------

    localparam [1:0] PHASE_IDLE  = 2'd0;
    localparam [1:0] PHASE_READ  = 2'd1;
    localparam [1:0] PHASE_DATA  = 2'd2;
    localparam [1:0] PHASE_WRITE = 2'd3;

    reg  [1:0]  phase;
    reg  [63:0] word;
    wire [63:0] mem_rdata;

    wire [6:0]  win_word = win_addr[7:1];
    wire        win_half = win_addr[0];
    wire        locked   = win_we & win_write_lock;
    wire        hw_hit   = hw_ce & hw_we & (hw_addr == win_word);
    wire        win_read_cycle  = (phase == PHASE_READ) & ~hw_ce & ~locked & ~rst;
    wire        win_write_cycle = (phase == PHASE_WRITE) & ~hw_ce & ~locked & ~rst;

    // byte merge into the addressed half
    wire [31:0] byte_mask = {{8{win_wstrb[3]}}, {8{win_wstrb[2]}}, {8{win_wstrb[1]}}, {8{win_wstrb[0]}}};
    wire [31:0] half_old  = win_half ? word[63:32] : word[31:0];
    wire [31:0] half_new  = (half_old & ~byte_mask) | (win_wdata & byte_mask);
    wire [63:0] merged    = win_half ? {half_new, word[31:0]} : {word[63:32], half_new};

    assign win_rdata = half_old;

    // A hardware write to the held word between the read and the write
    // cycle restarts the access, so the window never writes back stale data.
    always @(posedge clk) begin
        if (rst) begin
            phase    <= PHASE_IDLE;
            win_done <= 1'b0;
            win_err  <= 1'b0;
        end else begin
            win_done <= 1'b0;
            case (phase)
                PHASE_IDLE: begin
                    if (win_req) begin
                        phase   <= PHASE_READ;
                        win_err <= 1'b0;
                    end
                end
                PHASE_READ: begin
                    if (locked) begin
                        phase    <= PHASE_IDLE;
                        win_done <= 1'b1;
                        win_err  <= 1'b1;
                    end else if (win_read_cycle) begin
                        phase <= PHASE_DATA;
                    end
                end
                PHASE_DATA: begin
                    if (hw_hit) begin
                        phase <= PHASE_READ;
                    end else if (win_we) begin
                        phase <= PHASE_WRITE;
                    end else begin
                        phase    <= PHASE_IDLE;
                        win_done <= 1'b1;
                    end
                end
                default: begin
                    if (locked) begin
                        phase    <= PHASE_IDLE;
                        win_done <= 1'b1;
                        win_err  <= 1'b1;
                    end else if (hw_hit) begin
                        phase <= PHASE_READ;
                    end else if (win_write_cycle) begin
                        phase    <= PHASE_IDLE;
                        win_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (phase == PHASE_DATA) begin
            word <= mem_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    wire        mem_ce    = hw_ce | win_read_cycle | win_write_cycle;
    wire        mem_we    = hw_ce ? hw_we : win_write_cycle;
    wire [6:0]  mem_addr  = hw_ce ? hw_addr : win_word;
    wire [63:0] mem_wdata = hw_ce ? hw_wdata : merged;

    assign hw_rdata = mem_rdata;

    fakeram7_128x64 u_mem (
        .clk     (clk),
        .ce_in   (mem_ce),
        .we_in   (mem_we),
        .addr_in (mem_addr),
        .wd_in   (mem_wdata),
        .rd_out  (mem_rdata)
    );

endmodule
