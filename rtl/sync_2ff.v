// ============================================================================
// sync_2ff.v : two-flop synchronizer for levels and Gray codes
// ============================================================================

module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg [WIDTH-1:0] meta;

    always @(posedge clk) begin
        meta <= d;
        q    <= meta;
    end

endmodule
