// ============================================================================
// gate_enables.v : enable registers of the four regional clock gates
// ============================================================================

module gate_enables (
    input  wire       clk,
    input  wire       rst,

    input  wire       tx_gate_req,
    input  wire       train_tx_req,
    input  wire       train_cap_req,
    input  wire       train_fit_req,
    input  wire       train_solve_req,
    input  wire [3:0] win_gate_req,

    output reg        gate_open_tx,
    output reg        gate_open_cap,
    output reg        gate_open_fit,
    output reg        gate_open_solve
);

    // Each register drives its gate's enable pin directly and sits beside
    // the gate. Enables reset open, so every region sees edges in reset.
    always @(posedge clk) begin
        if (rst) begin
            gate_open_tx    <= 1'b1;
            gate_open_cap   <= 1'b1;
            gate_open_fit   <= 1'b1;
            gate_open_solve <= 1'b1;
        end else begin
            gate_open_tx    <= tx_gate_req | train_tx_req | win_gate_req[0];
            gate_open_cap   <= train_cap_req | win_gate_req[1];
            gate_open_fit   <= train_fit_req | win_gate_req[2];
            gate_open_solve <= train_solve_req | win_gate_req[3];
        end
    end

endmodule
