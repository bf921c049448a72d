`timescale 1ns/1ps
// ============================================================================
// capture_search_tb.sv : capture and delay search against the model
// ============================================================================

module capture_search_tb;

  localparam int MAX_ENTRIES = 2048;
  localparam int MAX_REPORTS = 8;
  localparam int SEARCH_LIMIT = 6000;
  localparam int SEARCH_CYCLES = 4141;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string       folder;
  int          slot_count;
  int          pop_count;
  int          arm_cycle;
  int          skip;
  int          nominal;
  longint      energy_floor;
  int          lag;
  int          end_lag;
  int          low_energy;
  int          done_cycle;
  logic [64:0] slots [0:MAX_ENTRIES-1];
  logic [63:0] pops [0:MAX_ENTRIES-1];
  logic [63:0] tx_image [0:511];
  logic [63:0] obs_image [0:511];
  logic [29:0] metrics [0:31];

  // ==========================================================================
  // Clock and units
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    if (!rst)
      cycle <= cycle + 1;
  end

  logic        cap_run = 1'b0;
  logic        search_run = 1'b0;
  logic        tap_valid = 1'b0;
  logic        tap_burst_start = 1'b0;
  logic [15:0] tap_i = 16'd0;
  logic [15:0] tap_q = 16'd0;
  logic        obs_rd_valid = 1'b0;
  logic [13:0] obs_rd_i = 14'd0;
  logic [13:0] obs_rd_q = 14'd0;

  wire         cap_done;
  wire         search_done;
  wire  [9:0]  search_lag;
  wire         search_end_lag;
  wire         search_low_energy;
  wire         align_tx_rd_en;
  wire  [8:0]  align_tx_rd_addr;
  wire  [31:0] align_tx_rd_data;
  wire         align_obs_rd_en;
  wire  [8:0]  align_obs_rd_addr;
  wire  [31:0] align_obs_rd_data;

  cap_ctrl u_cap_ctrl (
    .clk                (clk),
    .rst                (rst),
    .cap_run            (cap_run),
    .round_capture_skip (skip[9:0]),
    .cap_done           (cap_done),
    .tap_valid          (tap_valid),
    .tap_burst_start    (tap_burst_start),
    .tap_i              (tap_i),
    .tap_q              (tap_q),
    .obs_rd_valid       (obs_rd_valid),
    .obs_rd_i           (obs_rd_i),
    .obs_rd_q           (obs_rd_q),
    .align_tx_rd_en     (align_tx_rd_en),
    .align_tx_rd_addr   (align_tx_rd_addr),
    .align_tx_rd_data   (align_tx_rd_data),
    .align_obs_rd_en    (align_obs_rd_en),
    .align_obs_rd_addr  (align_obs_rd_addr),
    .align_obs_rd_data  (align_obs_rd_data),
    .fit_rd_en          (1'b0),
    .fit_rd_tx_index    (10'd0),
    .fit_rd_obs_index   (10'd0),
    .fit_rd_valid       (),
    .fit_rd_tx_i        (),
    .fit_rd_tx_q        (),
    .fit_rd_obs_i       (),
    .fit_rd_obs_q       (),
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

  align_corr u_align_corr (
    .clk                 (clk),
    .rst                 (rst),
    .search_run          (search_run),
    .round_nominal_delay (nominal[9:0]),
    .round_energy_floor  (energy_floor[31:0]),
    .search_done         (search_done),
    .search_lag          (search_lag),
    .search_end_lag      (search_end_lag),
    .search_low_energy   (search_low_energy),
    .align_tx_rd_en      (align_tx_rd_en),
    .align_tx_rd_addr    (align_tx_rd_addr),
    .align_tx_rd_data    (align_tx_rd_data),
    .align_obs_rd_en     (align_obs_rd_en),
    .align_obs_rd_addr   (align_obs_rd_addr),
    .align_obs_rd_data   (align_obs_rd_data)
  );

  // ==========================================================================
  // Sample streams
  // ==========================================================================
  // An entry stamped c is driven in cycle c, the cycle that follows rising
  // edge c counted from the end of reset.
  int slot_next = 0;
  int pop_next = 0;

  always @(negedge clk) begin
    tap_valid = 1'b0;
    tap_burst_start = 1'b0;
    obs_rd_valid = 1'b0;
    if (!rst && slot_next < slot_count && int'(slots[slot_next][63:32]) == cycle) begin
      tap_valid = 1'b1;
      tap_burst_start = slots[slot_next][64];
      tap_i = slots[slot_next][15:0];
      tap_q = slots[slot_next][31:16];
      slot_next = slot_next + 1;
    end
    if (!rst && pop_next < pop_count && int'(pops[pop_next][63:32]) == cycle) begin
      obs_rd_valid = 1'b1;
      obs_rd_i = pops[pop_next][13:0];
      obs_rd_q = pops[pop_next][27:14];
      pop_next = pop_next + 1;
    end
    if (!rst && cycle == arm_cycle)
      cap_run = 1'b1;
  end

  // ==========================================================================
  // Metric monitor
  // ==========================================================================
  int metrics_seen = 0;
  int metrics_wrong = 0;

  always @(negedge clk) begin
    if (u_align_corr.metric_valid === 1'b1) begin
      if (u_align_corr.metric !== metrics[u_align_corr.metric_index]) begin
        metrics_wrong = metrics_wrong + 1;
        if (metrics_wrong <= MAX_REPORTS)
          $display("note: metric of lag index %0d is %0d, model %0d", u_align_corr.metric_index,
                   u_align_corr.metric, metrics[u_align_corr.metric_index]);
      end
      metrics_seen = metrics_seen + 1;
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

  function automatic logic [63:0] stored_word(input bit observed, input int word);
    if (observed)
      return (word < 256) ? u_cap_ctrl.u_cap_obs0.u_mem.mem[word] : u_cap_ctrl.u_cap_obs1.u_mem.mem[word - 256];
    return (word < 256) ? u_cap_ctrl.u_cap_tx0.u_mem.mem[word] : u_cap_ctrl.u_cap_tx1.u_mem.mem[word - 256];
  endfunction

  function automatic int image_errors(input bit observed);
    int errors;
    logic [63:0] expected;
    errors = 0;
    for (int word = 0; word < 512; word++) begin
      expected = observed ? obs_image[word] : tx_image[word];
      if (stored_word(observed, word) !== expected) begin
        errors = errors + 1;
        if (errors <= MAX_REPORTS)
          $display("note: %s capture word %0d is %h, model %h", observed ? "observed" : "transmitted", word,
                   stored_word(observed, word), expected);
      end
    end
    return errors;
  endfunction

  int done_seen;
  int waited;
  int tx_errors;
  int obs_errors;

  initial begin
    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("slot_count=%d", slot_count)
        || !$value$plusargs("pop_count=%d", pop_count) || !$value$plusargs("arm_cycle=%d", arm_cycle)
        || !$value$plusargs("skip=%d", skip) || !$value$plusargs("nominal=%d", nominal)
        || !$value$plusargs("energy_floor=%d", energy_floor) || !$value$plusargs("lag=%d", lag)
        || !$value$plusargs("end_lag=%d", end_lag) || !$value$plusargs("low_energy=%d", low_energy)
        || !$value$plusargs("done_cycle=%d", done_cycle)) begin
      $display("FAIL  vectors           a plusarg of the vector folder is missing");
      $display("capture_search: 0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/slots.hex"}, slots);
    $readmemh({folder, "/pops.hex"}, pops);
    $readmemh({folder, "/tx_image.hex"}, tx_image);
    $readmemh({folder, "/obs_image.hex"}, obs_image);
    $readmemh({folder, "/metrics.hex"}, metrics);

    repeat (8) @(negedge clk);
    rst = 1'b0;

    // Capture
    done_seen = -1;
    waited = 0;
    while (done_seen < 0 && waited < 4 * MAX_ENTRIES + 100) begin
      @(negedge clk);
      if (cap_done === 1'b1)
        done_seen = cycle;
      waited = waited + 1;
    end
    result(done_seen == done_cycle, $sformatf("capture done      in cycle %0d, model %0d", done_seen, done_cycle));

    // The last word reaches its SRAM one cycle after cap_done rises.
    repeat (2) @(negedge clk);
    tx_errors = image_errors(1'b0);
    obs_errors = image_errors(1'b1);
    result(tx_errors == 0, $sformatf("transmitted words %0d of 512 differ from the model", tx_errors));
    result(obs_errors == 0, $sformatf("observed words    %0d of 512 differ from the model", obs_errors));

    // Delay search
    search_run = 1'b1;
    waited = 0;
    while (search_done !== 1'b1 && waited < SEARCH_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    result(search_done === 1'b1 && waited == SEARCH_CYCLES,
           $sformatf("search done       after %0d cycles, plan %0d", waited, SEARCH_CYCLES));
    result(metrics_seen == 32 && metrics_wrong == 0,
           $sformatf("lag metrics       %0d of 32 seen, %0d differ from the model", metrics_seen, metrics_wrong));
    result(search_lag === 10'(lag), $sformatf("found lag         %0d, model %0d", search_lag, lag));
    result(search_end_lag === 1'(end_lag) && search_low_energy === 1'(low_energy),
           $sformatf("end lag, floor    %b %b, model %0d %0d", search_end_lag, search_low_energy, end_lag,
                     low_energy));
    $display("capture_search: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
