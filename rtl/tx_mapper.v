// ============================================================================
// tx_mapper.v : symbol rings and table index
// ============================================================================

module tx_mapper (
    input  wire       clk,
    input  wire       rst,
    input  wire       tx_flush,

    input  wire       iss_valid,
    input  wire       iss_zero,
    input  wire       iss_first,
    input  wire       iss_last,
    input  wire [4:0] iss_symbol,
    input  wire [4:2] iss_prev_symbol,
    input  wire       iss_prev_none,
    input  wire [4:2] iss_next_symbol,
    input  wire       iss_next_none,

    output reg        map_valid,
    output reg        map_zero,
    output reg        map_first,
    output reg        map_last,
    output reg  [8:0] map_index
);

    // ------------------------------------------------------------------------
    // Ring codes
    // ------------------------------------------------------------------------

    // Ring 0 holds symbols 0 to 3, ring 1 symbols 4 to 15, ring 2 symbols 16
    // to 31. Code 3 marks a burst edge.
    wire [1:0] prev_ring = iss_prev_none ? 2'd3 : iss_prev_symbol[4] ? 2'd2 : (iss_prev_symbol[3:2] != 2'd0) ? 2'd1 : 2'd0;
    wire [1:0] next_ring = iss_next_none ? 2'd3 : iss_next_symbol[4] ? 2'd2 : (iss_next_symbol[3:2] != 2'd0) ? 2'd1 : 2'd0;

    // ------------------------------------------------------------------------
    // Index register
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (rst | tx_flush) begin
            map_valid <= 1'b0;
            map_zero  <= 1'b0;
            map_first <= 1'b0;
            map_last  <= 1'b0;
            map_index <= 9'd0;
        end else begin
            map_valid <= iss_valid;
            if (iss_valid) begin
                map_zero  <= iss_zero;
                map_first <= iss_first;
                map_last  <= iss_last;
                map_index <= {iss_symbol, prev_ring, next_ring};
            end
        end
    end

endmodule
