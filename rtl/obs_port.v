// ============================================================================
// obs_port.v : observation input registers
// ============================================================================

module obs_port (
    input  wire        clk,
    input  wire        rst,

    input  wire [13:0] obs_i,
    input  wire [13:0] obs_q,
    input  wire        obs_valid,

    output reg         port_valid,
    output reg  [13:0] port_i,
    output reg  [13:0] port_q
);

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= obs_valid;
        end
    end

    always @(posedge clk) begin
        port_i <= obs_i;
        port_q <= obs_q;
    end

endmodule
