// ============================================================================
// ICGx2_ASAP7_75t_L.v : behavioural model of the LVT clock gate cell
// ============================================================================

module ICGx2_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    // Transparent while CLK is low
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
