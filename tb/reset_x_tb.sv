`timescale 1ns/1ps
// ============================================================================
// reset_x_tb.sv : control outputs known through and after reset
// ============================================================================

module reset_x_tb;

  localparam real CORE_PERIOD  = 1.0;
  localparam real OBS_PERIOD   = 3.9;
  localparam real RELEASE_TIME = 100.3;
  localparam real END_TIME     = 500.0;
  localparam int  SETTLE_EDGES = 8;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_dac and clk_axi rise with every fourth and every second clk_core edge.
  // clk_obs runs free at a slightly shorter period and its own phase.
  logic clk_core = 1'b0;
  logic clk_dac = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_obs = 1'b0;
  int   core_edges = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  always @(posedge clk_core) begin
    core_edges <= core_edges + 1;
  end

  always @(clk_core) begin
    if (clk_core) begin
      clk_axi = (core_edges % 2 == 0);
      clk_dac = (core_edges % 4 == 0) || (core_edges % 4 == 1);
    end
  end

  initial begin
    #0.37;
    forever #(OBS_PERIOD / 2) clk_obs = ~clk_obs;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  // Every input is driven to an idle value, with both AXI response readies high.
  logic        rst_core_n = 1'b0;
  logic        rst_dac_n = 1'b0;
  logic        rst_axi_n = 1'b0;
  logic        rst_obs_n = 1'b0;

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
  wire  [15:0] scan_out;

  okenite_dpd dut (
    .clk_core      (clk_core),
    .clk_dac       (clk_dac),
    .clk_axi       (clk_axi),
    .clk_obs       (clk_obs),
    .rst_core_n    (rst_core_n),
    .rst_dac_n     (rst_dac_n),
    .rst_axi_n     (rst_axi_n),
    .rst_obs_n     (rst_obs_n),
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
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Each output is sampled at the falling edge of its own clock, from the
  // SETTLE_EDGES-th edge after the resets are asserted to the end of the run.
  localparam int OUTPUTS = 12;

  string names [0:OUTPUTS-1] = '{"sym_ready", "scan_out", "dac_valid", "dac_pa_en", "dac_i", "dac_q",
                                 "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
                                 "s_axi_rvalid", "irq"};
  int    samples  [0:OUTPUTS-1];
  int    unknowns [0:OUTPUTS-1];
  real   first_unknown [0:OUTPUTS-1];

  function automatic string padded(input string text);
    string result = text;
    while (result.len() < 14) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic sample(input int index, input logic [15:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknowns[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknowns[index]++;
    end
  endtask

  int core_seen = 0;
  int dac_seen = 0;
  int axi_seen = 0;

  always @(negedge clk_core) begin
    core_seen++;
    if (core_seen >= SETTLE_EDGES) begin
      sample(0, {15'd0, sym_ready});
      sample(1, scan_out);
    end
  end

  always @(negedge clk_dac) begin
    dac_seen++;
    if (dac_seen >= SETTLE_EDGES) begin
      sample(2, {15'd0, dac_valid});
      sample(3, {15'd0, dac_pa_en});
      sample(4, dac_i);
      sample(5, dac_q);
    end
  end

  always @(negedge clk_axi) begin
    axi_seen++;
    if (axi_seen >= SETTLE_EDGES) begin
      sample(6, {15'd0, s_axi_awready});
      sample(7, {15'd0, s_axi_wready});
      sample(8, {15'd0, s_axi_arready});
      sample(9, {15'd0, s_axi_bvalid});
      sample(10, {15'd0, s_axi_rvalid});
      sample(11, {15'd0, irq});
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    automatic int passed = 0;
    automatic int failed = 0;

    for (int index = 0; index < OUTPUTS; index++) begin
      samples[index] = 0;
      unknowns[index] = 0;
    end

    #(RELEASE_TIME);
    rst_core_n = 1'b1;
    rst_dac_n  = 1'b1;
    rst_axi_n  = 1'b1;
    rst_obs_n  = 1'b1;
    $display("reset: released at %.1f ns, checked to %.1f ns", RELEASE_TIME, END_TIME);

    #(END_TIME - RELEASE_TIME);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (samples[index] == 0) begin
        failed++;
        $display("FAIL  %s never sampled", padded(names[index]));
      end else if (unknowns[index] == 0) begin
        passed++;
        $display("PASS  %s known at all %0d samples", padded(names[index]), samples[index]);
      end else begin
        failed++;
        $display("FAIL  %s unknown at %0d of %0d samples, first at %.1f ns", padded(names[index]),
                 unknowns[index], samples[index], first_unknown[index]);
      end
    end

    $display("reset: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("reset: %0d outputs unknown", failed);
    end
    $finish;
  end

endmodule
