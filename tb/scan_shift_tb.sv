`timescale 1ns/1ps
// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

module scan_shift_tb;

  localparam int CHAINS     = 16;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA      = 256;
  localparam real PERIOD    = 10.0;

  // ==========================================================================
  // Chain table
  // ==========================================================================
  // One word a chain, bit 31 set where scan_out carries the complement.
  logic [31:0] chain_word [0:CHAINS-1];
  int          chain_length [0:CHAINS-1];
  logic        chain_invert [0:CHAINS-1];
  int          cycles;

  // ==========================================================================
  // Ports
  // ==========================================================================
  wire         clk_core;
  wire         clk_dac;
  wire         clk_axi;
  wire         clk_obs;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire         sym_ready;
  wire  [15:0] dac_i;
  wire  [15:0] dac_q;
  wire         dac_valid;
  wire         dac_pa_en;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;

  okenite_dpd dut (
    .clk_core      (clk_core),
    .clk_dac       (clk_dac),
    .clk_axi       (clk_axi),
    .clk_obs       (clk_obs),
    .rst_core_n    (1'b1),
    .rst_dac_n     (1'b1),
    .rst_axi_n     (1'b1),
    .rst_obs_n     (1'b1),
    .sym_data      (32'd0),
    .sym_valid     (1'b0),
    .sym_ready     (sym_ready),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .dac_pa_en     (dac_pa_en),
    .obs_i         (14'd0),
    .obs_q         (14'd0),
    .obs_valid     (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Shift clocks
  // ==========================================================================
  // Every clock runs at the shift rate and in phase, so that one edge moves
  // every chain by one flop.
  logic shift_clock = 1'b0;
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  assign clk_core = shift_clock;
  assign clk_dac  = shift_clock;
  assign clk_axi  = shift_clock;
  assign clk_obs  = shift_clock;

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // A 16-bit LFSR per chain, each from its own seed, so that two chains of
  // equal length with their ports swapped still fail.
  logic [15:0] lfsr [0:CHAINS-1];
  logic        sent     [0:CHAINS-1][0:MAX_CYCLES-1];
  logic        received [0:CHAINS-1][0:MAX_CYCLES-1];

  function automatic logic [15:0] lfsr_next(input logic [15:0] value);
    return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
  endfunction

  // Chain length at which the output matches the whole record, or -1
  function automatic int matching_length(input int chain, input logic invert);
    for (int delay = 1; delay < cycles - EXTRA / 2; delay++) begin
      automatic bit matched = 1'b1;
      for (int cycle = delay - 1; cycle < cycles && matched; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - delay + 1] ^ invert)) begin
          matched = 1'b0;
        end
      end
      if (matched) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    automatic string table_file;
    automatic int    longest = 0;
    automatic int    passed = 0;
    automatic int    failed = 0;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan: no chain table given (+chains=FILE)");
    end
    $readmemh(table_file, chain_word);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain])) begin
        $fatal(1, "scan: chain table %s has no entry for chain %0d", table_file, chain);
      end
      chain_length[chain] = chain_word[chain][30:0];
      chain_invert[chain] = chain_word[chain][31];
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      lfsr[chain] = 16'hACE1 + 16'(chain * 16'h1357);
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: chains of %0d flops exceed the %0d-cycle record", longest, MAX_CYCLES);
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Data changes at the falling edge, away from every capture edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      if (cycle > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          received[chain][cycle - 1] = scan_out[chain];
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = lfsr_next(lfsr[chain]);
      end
    end
    @(negedge shift_clock);
    for (int chain = 0; chain < CHAINS; chain++) begin
      received[chain][cycles - 1] = scan_out[chain];
    end

    // Bit n leaves a chain of L flops after edge n + L - 1.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = chain_length[chain];
      automatic int errors = 0;
      automatic int first_error = -1;
      for (int cycle = length - 1; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - length + 1] ^ chain_invert[chain])) begin
          if (errors == 0) begin
            first_error = cycle;
          end
          errors++;
        end
      end
      if (errors == 0) begin
        passed++;
        $display("PASS  chain %2d  %4d flops, %s", chain, length,
                 chain_invert[chain] ? "inverted" : "true");
      end else begin
        automatic int found_true = matching_length(chain, 1'b0);
        automatic int found_inverted = matching_length(chain, 1'b1);
        failed++;
        $display("FAIL  chain %2d  %4d flops, %s: %0d of %0d bits wrong from cycle %0d, got %b; %s",
                 chain, length, chain_invert[chain] ? "inverted" : "true", errors, cycles - length + 1,
                 first_error, received[chain][first_error],
                 found_true > 0 ? $sformatf("the output matches %0d flops, true", found_true) :
                 found_inverted > 0 ? $sformatf("the output matches %0d flops, inverted", found_inverted) :
                 "the output matches no length");
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
