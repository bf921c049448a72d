// ============================================================================
// reset_sync.v : two-flop reset synchronizer, active-high output
// ============================================================================

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output reg  rst
);

    reg meta;

    // Assertion also passes both flops, because the domain's flops take a
    // synchronous reset and must never see it change mid-cycle.
    always @(posedge clk) begin
        meta <= ~rst_n;
        rst  <= meta;
    end

endmodule
