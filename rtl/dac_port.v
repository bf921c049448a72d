// ============================================================================
// dac_port.v : converter output registers and phase toggle
// ============================================================================

module dac_port (
    input  wire        clk,
    input  wire        rst,

    input  wire [15:0] cross_i,
    input  wire [15:0] cross_q,
    input  wire        cross_valid,
    input  wire        cross_pa_en,

    output reg  [15:0] dac_i,
    output reg  [15:0] dac_q,
    output reg         dac_valid,
    output reg         dac_pa_en,
    output reg         dac_phase_tgl
);

    // The crossing registers are clk_core flops loaded one core cycle before
    // this edge, so they are read directly as a related-clock path.
    always @(posedge clk) begin
        if (rst) begin
            dac_i         <= 16'd0;
            dac_q         <= 16'd0;
            dac_valid     <= 1'b0;
            dac_pa_en     <= 1'b0;
            dac_phase_tgl <= 1'b0;
        end else begin
            dac_i         <= cross_i;
            dac_q         <= cross_q;
            dac_valid     <= cross_valid;
            dac_pa_en     <= cross_pa_en;
            dac_phase_tgl <= ~dac_phase_tgl;
        end
    end

endmodule
