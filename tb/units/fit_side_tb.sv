`timescale 1ns/1ps
// ============================================================================
// fit_side_tb.sv : fit feed and array against the reference model
// ============================================================================

module fit_side_tb;

  localparam int FIT_COLUMNS = 4;
  localparam int MAX_RESULTS = 128;
  localparam int MAX_REPORTS = 8;
  localparam int GAIN_RESULTS = FIT_COLUMNS;
  localparam int WAIT_LIMIT = 40000;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string       folder;
  int          lag;
  int          norm_re;
  int          norm_im;
  longint      peak;
  int          result_count;
  logic [63:0] tx_image [0:511];
  logic [63:0] obs_image [0:511];
  logic [87:0] expected [0:MAX_RESULTS-1];

  // ==========================================================================
  // Clock and units
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic gain_start = 1'b0;
  logic fit_start = 1'b0;

  wire                      fit_rd_en;
  wire [9:0]                fit_rd_tx_index;
  wire [9:0]                fit_rd_obs_index;
  wire                      fit_rd_valid;
  wire [15:0]               fit_rd_tx_i;
  wire [15:0]               fit_rd_tx_q;
  wire [15:0]               fit_rd_obs_i;
  wire [15:0]               fit_rd_obs_q;
  wire [31:0]               gain_peak;
  wire                      feed_flush;
  wire                      feed_valid;
  wire                      feed_first;
  wire                      feed_last;
  wire [32*FIT_COLUMNS-1:0] feed_a;
  wire [32*FIT_COLUMNS-1:0] feed_b;
  wire [1:0]                res_valid;
  wire [2:0]                res_column;
  wire [43:0]               res0_re;
  wire [43:0]               res0_im;

  // The captures are loaded behind the SRAMs, and cap_ctrl serves only the
  // fit read port.
  cap_ctrl u_cap_ctrl (
    .clk                (clk),
    .rst                (rst),
    .cap_run            (1'b0),
    .round_capture_skip (10'd0),
    .cap_done           (),
    .tap_valid          (1'b0),
    .tap_burst_start    (1'b0),
    .tap_i              (16'd0),
    .tap_q              (16'd0),
    .obs_rd_valid       (1'b0),
    .obs_rd_i           (14'd0),
    .obs_rd_q           (14'd0),
    .align_tx_rd_en     (1'b0),
    .align_tx_rd_addr   (9'd0),
    .align_tx_rd_data   (),
    .align_obs_rd_en    (1'b0),
    .align_obs_rd_addr  (9'd0),
    .align_obs_rd_data  (),
    .fit_rd_en          (fit_rd_en),
    .fit_rd_tx_index    (fit_rd_tx_index),
    .fit_rd_obs_index   (fit_rd_obs_index),
    .fit_rd_valid       (fit_rd_valid),
    .fit_rd_tx_i        (fit_rd_tx_i),
    .fit_rd_tx_q        (fit_rd_tx_q),
    .fit_rd_obs_i       (fit_rd_obs_i),
    .fit_rd_obs_q       (fit_rd_obs_q),
    .cap_tx0_win_req    (1'b0),
    .cap_tx0_win_we     (1'b0),
    .cap_tx0_win_addr   (9'd0),
    .cap_tx0_win_wdata  (32'd0),
    .cap_tx0_win_wstrb  (4'd0),
    .cap_tx0_win_done   (),
    .cap_tx0_win_rdata  (),
    .cap_tx0_win_err    (),
    .cap_tx1_win_req    (1'b0),
    .cap_tx1_win_we     (1'b0),
    .cap_tx1_win_addr   (9'd0),
    .cap_tx1_win_wdata  (32'd0),
    .cap_tx1_win_wstrb  (4'd0),
    .cap_tx1_win_done   (),
    .cap_tx1_win_rdata  (),
    .cap_tx1_win_err    (),
    .cap_obs0_win_req   (1'b0),
    .cap_obs0_win_we    (1'b0),
    .cap_obs0_win_addr  (9'd0),
    .cap_obs0_win_wdata (32'd0),
    .cap_obs0_win_wstrb (4'd0),
    .cap_obs0_win_done  (),
    .cap_obs0_win_rdata (),
    .cap_obs0_win_err   (),
    .cap_obs1_win_req   (1'b0),
    .cap_obs1_win_we    (1'b0),
    .cap_obs1_win_addr  (9'd0),
    .cap_obs1_win_wdata (32'd0),
    .cap_obs1_win_wstrb (4'd0),
    .cap_obs1_win_done  (),
    .cap_obs1_win_rdata (),
    .cap_obs1_win_err   ()
  );

  fit_feed #(
    .FIT_COLUMNS (FIT_COLUMNS)
  ) u_fit_feed (
    .clk              (clk),
    .rst              (rst),
    .gain_start       (gain_start),
    .gain_lag         (lag[9:0]),
    .fit_start        (fit_start),
    .fit_rd_en        (fit_rd_en),
    .fit_rd_tx_index  (fit_rd_tx_index),
    .fit_rd_obs_index (fit_rd_obs_index),
    .fit_rd_valid     (fit_rd_valid),
    .fit_rd_tx_i      (fit_rd_tx_i),
    .fit_rd_tx_q      (fit_rd_tx_q),
    .fit_rd_obs_i     (fit_rd_obs_i),
    .fit_rd_obs_q     (fit_rd_obs_q),
    .norm_gain        ({norm_im[15:0], norm_re[15:0]}),
    .gain_peak        (gain_peak),
    .feed_flush       (feed_flush),
    .feed_valid       (feed_valid),
    .feed_first       (feed_first),
    .feed_last        (feed_last),
    .feed_a           (feed_a),
    .feed_b           (feed_b)
  );

  fit_array #(
    .FIT_COLUMNS (FIT_COLUMNS)
  ) u_fit_array (
    .clk        (clk),
    .rst        (rst),
    .feed_flush (feed_flush),
    .feed_valid (feed_valid),
    .feed_first (feed_first),
    .feed_last  (feed_last),
    .feed_a     (feed_a),
    .feed_b     (feed_b),
    .sv_select  (1'b0),
    .sv_flush   (1'b0),
    .sv_valid   (2'b00),
    .sv_first   (2'b00),
    .sv_last    (2'b00),
    .sv_negate  (2'b00),
    .sv_a       (64'd0),
    .sv_b       (64'd0),
    .sv_init    (64'd0),
    .res_valid  (res_valid),
    .res_column (res_column),
    .res0_re    (res0_re),
    .res0_im    (res0_im),
    .res1_re    (),
    .res1_im    ()
  );

  // ==========================================================================
  // Result monitor
  // ==========================================================================
  // Results leave on lane 0 one column a cycle, in column order, so result
  // k of a run is entry FIT_COLUMNS * pass + column.
  int received = 0;
  int wrong = 0;
  int order_wrong = 0;

  always @(negedge clk) begin
    if (!rst && res_valid[0] === 1'b1) begin
      if (res_column !== 3'(received % FIT_COLUMNS))
        order_wrong = order_wrong + 1;
      if (received >= result_count || {res0_im, res0_re} !== expected[received]) begin
        wrong = wrong + 1;
        if (wrong <= MAX_REPORTS)
          $display("note: result %0d is re %0d im %0d, model re %0d im %0d", received, $signed(res0_re),
                   $signed(res0_im), $signed(expected[received][43:0]), $signed(expected[received][87:44]));
      end
      received = received + 1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed = 0;
  int failed = 0;

  task automatic result(input bit ok, input string text);
    if (ok) begin
      passed = passed + 1;
      $display("PASS  %s", text);
    end else begin
      failed = failed + 1;
      $display("FAIL  %s", text);
    end
  endtask

  task automatic pulse(ref logic start);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic wait_results(input int count);
    int waited;
    waited = 0;
    while (received < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    repeat (20) @(negedge clk);
  endtask

  int gain_wrong;

  initial begin
    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("lag=%d", lag)
        || !$value$plusargs("norm_re=%d", norm_re) || !$value$plusargs("norm_im=%d", norm_im)
        || !$value$plusargs("peak=%d", peak) || !$value$plusargs("result_count=%d", result_count)) begin
      $display("FAIL  vectors           a plusarg of the vector folder is missing");
      $display("fit_side: 0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/tx_image.hex"}, tx_image);
    $readmemh({folder, "/obs_image.hex"}, obs_image);
    $readmemh({folder, "/results.hex"}, expected);
    for (int word = 0; word < 256; word++) begin
      u_cap_ctrl.u_cap_tx0.u_mem.mem[word] = tx_image[word];
      u_cap_ctrl.u_cap_tx1.u_mem.mem[word] = tx_image[256 + word];
      u_cap_ctrl.u_cap_obs0.u_mem.mem[word] = obs_image[word];
      u_cap_ctrl.u_cap_obs1.u_mem.mem[word] = obs_image[256 + word];
    end

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Gain pass
    pulse(gain_start);
    wait_results(GAIN_RESULTS);
    gain_wrong = wrong;
    result(received == GAIN_RESULTS && gain_wrong == 0,
           $sformatf("gain pass sums    %0d of %0d received, %0d differ from the model", received, GAIN_RESULTS,
                     gain_wrong));
    result(gain_peak === 32'(peak), $sformatf("gain pass peak    %0d, model %0d", gain_peak, peak));

    // Normal equations
    pulse(fit_start);
    wait_results(result_count);
    result(received == result_count && wrong == gain_wrong,
           $sformatf("equation sums     %0d of %0d received, %0d differ from the model", received - GAIN_RESULTS,
                     result_count - GAIN_RESULTS, wrong - gain_wrong));
    result(order_wrong == 0, $sformatf("column order      %0d results out of order", order_wrong));
    $display("fit_side: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
