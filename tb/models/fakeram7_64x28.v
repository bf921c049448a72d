// ============================================================================
// fakeram7_64x28.v : behavioural model of the 64x28 SRAM macro
// ============================================================================

module fakeram7_64x28 (
    output reg  [27:0] rd_out,
    input  wire [5:0]  addr_in,
    input  wire        we_in,
    input  wire [27:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [27:0] mem [0:63];

    // Read data goes unknown after a cycle without ce_in, as the kit's
    // 256x64 model does, so a reader that samples late is caught.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {28{1'bx}};
        end
    end

endmodule
