`timescale 1ns/1ps
// ============================================================================
// swap_pair_tb.sv : round controller and tables, swap handshake
// ============================================================================

module swap_pair_tb;

  localparam int UNIT_CYCLES = 20;
  localparam int WAIT_LIMIT  = 2000;
  localparam int CYCLE_MAX   = 1024;
  localparam int IDLE_START  = 4;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  // Each cycle takes {tx_gate_req, refresh done, solve done, gap, SWAP
  // command} from stimulus.hex. expected.hex holds {swaps[7:0], 2'b00, live,
  // stage[3:0], pending} as each cycle reads. obs_reset is the cycle of a
  // one-cycle observation reset (-1 for none), and held_done asks for a
  // swap_done held high across a shut tx gate.
  string       folder;
  int          cycle_count;
  int          in_round;
  int          manual_start;
  int          obs_reset;
  int          held_done;
  logic [7:0]  stimulus [0:CYCLE_MAX-1];
  logic [15:0] expected_cycle [0:CYCLE_MAX-1];

  // ==========================================================================
  // Clock and units
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic        cmd_train_start = 1'b0;
  logic        cmd_swap = 1'b0;
  logic        cfg_manual_swap = 1'b0;
  logic        obs_rst_in_core = 1'b0;
  wire         gate_open_tx;
  wire         gate_open_cap;
  wire         gate_open_fit;
  wire         gate_open_solve;
  wire         clk_tx;
  logic        solve_done = 1'b0;
  logic        refresh_done = 1'b0;
  logic        tx_idle = 1'b0;
  logic        tx_gate_req = 1'b1;
  wire         train_tx_req;
  wire         train_cap_req;
  wire         train_fit_req;
  wire         train_solve_req;
  wire         cap_run;
  wire         search_run;
  wire         gain_start;
  wire         fit_start;
  wire         solve_start;
  wire         swap_pending;
  wire         swap_done;
  wire         live_table;
  wire [1:0]   spare_write_lock;
  wire         round_busy;
  wire [3:0]   round_stage;

  int          cap_count = 0;
  int          search_count = 0;
  int          gain_count = 0;
  int          fit_count = 0;

  train_ctrl u_train_ctrl (
    .clk                 (clk),
    .rst                 (rst),
    .cmd_train_start     (cmd_train_start),
    .cmd_swap            (cmd_swap),
    .cfg_nominal_delay   (10'd32),
    .cfg_capture_skip    (10'd64),
    .cfg_capture_timeout (24'h10_0000),
    .cfg_energy_floor    (32'd4096),
    .cfg_gain_floor      (32'h0010_0000),
    .cfg_pivot_floor     (32'h0001_0000),
    .cfg_manual_swap     (cfg_manual_swap),
    .obs_rst_in_core     (obs_rst_in_core),
    .gate_open_tx        (gate_open_tx),
    .gate_open_cap       (gate_open_cap),
    .gate_open_fit       (gate_open_fit),
    .gate_open_solve     (gate_open_solve),
    .train_tx_req        (train_tx_req),
    .train_cap_req       (train_cap_req),
    .train_fit_req       (train_fit_req),
    .train_solve_req     (train_solve_req),
    .round_capture_skip  (),
    .round_nominal_delay (),
    .round_energy_floor  (),
    .round_gain_floor    (),
    .round_pivot_floor   (),
    .cap_run             (cap_run),
    .cap_done            (cap_count == UNIT_CYCLES),
    .search_run          (search_run),
    .search_done         (search_count == UNIT_CYCLES),
    .search_lag          (10'd33),
    .search_end_lag      (1'b0),
    .search_low_energy   (1'b0),
    .search_peak         (30'd1234),
    .gain_start          (gain_start),
    .gain_lag            (),
    .gain_done           (gain_count == UNIT_CYCLES),
    .gain_ok             (1'b1),
    .gain_result         (32'h0123_4567),
    .gain_exponent       (6'd3),
    .fit_start           (fit_start),
    .fit_done            (fit_count == UNIT_CYCLES),
    .fit_overflow        (1'b0),
    .solve_start         (solve_start),
    .solve_done          (solve_done),
    .solve_pivot_fail    (1'b0),
    .refresh_start       (),
    .refresh_done        (refresh_done),
    .swap_done           (swap_done),
    .live_table          (live_table),
    .swap_pending        (swap_pending),
    .spare_write_lock    (spare_write_lock),
    .eq_write_lock       (),
    .round_busy          (round_busy),
    .round_stage         (round_stage),
    .round_code          (),
    .ev_round_done       (),
    .ev_round_error      (),
    .ev_start_ignored    (),
    .res_delay           (),
    .res_gain            (),
    .res_exponent        (),
    .res_cycles          (),
    .res_peak            ()
  );

  // Gate enables and tx gate of the block
  //
  // tx_gate_req and tx_idle come from separate stimulus bits, because both
  // are high while a swap is held in a burst's zero tail.
  gate_enables u_gate_enables (
    .clk             (clk),
    .rst             (rst),
    .tx_gate_req     (tx_gate_req),
    .train_tx_req    (train_tx_req),
    .train_cap_req   (train_cap_req),
    .train_fit_req   (train_fit_req),
    .train_solve_req (train_solve_req),
    .win_gate_req    (4'd0),
    .gate_open_tx    (gate_open_tx),
    .gate_open_cap   (gate_open_cap),
    .gate_open_fit   (gate_open_fit),
    .gate_open_solve (gate_open_solve)
  );

  clock_gate u_gate_tx (.clk(clk), .enable(gate_open_tx), .scan_en(1'b0), .gclk(clk_tx));

  tx_table u_tx_table (
    .clk              (clk_tx),
    .rst              (rst),
    .tx_flush         (1'b0),
    .map_valid        (1'b0),
    .map_zero         (1'b0),
    .map_first        (1'b0),
    .map_last         (1'b0),
    .map_index        (9'd0),
    .tbl_valid        (),
    .tbl_first        (),
    .tbl_last         (),
    .tbl_point_i      (),
    .tbl_point_q      (),
    .tx_idle          (tx_idle),
    .swap_pending     (swap_pending),
    .swap_done        (swap_done),
    .live_table       (live_table),
    .ref_we           (1'b0),
    .ref_addr         (8'd0),
    .ref_wdata        (64'd0),
    .spare_write_lock (spare_write_lock),
    .tbl0_win_req     (1'b0),
    .tbl0_win_we      (1'b0),
    .tbl0_win_addr    (9'd0),
    .tbl0_win_wdata   (32'd0),
    .tbl0_win_wstrb   (4'd0),
    .tbl0_win_done    (),
    .tbl0_win_rdata   (),
    .tbl0_win_err     (),
    .tbl1_win_req     (1'b0),
    .tbl1_win_we      (1'b0),
    .tbl1_win_addr    (9'd0),
    .tbl1_win_wdata   (32'd0),
    .tbl1_win_wstrb   (4'd0),
    .tbl1_win_done    (),
    .tbl1_win_rdata   (),
    .tbl1_win_err     ()
  );

  // ==========================================================================
  // Surroundings
  // ==========================================================================
  // The units before the solve end UNIT_CYCLES after their start, and the
  // solve and refresh end when the vectors say.
  always @(posedge clk) begin
    cap_count <= cap_run ? cap_count + 1 : 0;
    search_count <= search_run ? search_count + 1 : 0;
    gain_count <= gain_start ? 1 : ((gain_count > 0) ? gain_count + 1 : 0);
    fit_count <= fit_start ? 1 : ((fit_count > 0) ? fit_count + 1 : 0);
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

  // ==========================================================================
  // Run
  // ==========================================================================
  // Inputs change and outputs are read at falling edges. Cycle 0 is the one
  // in which solve_start is seen, or IDLE_START cycles after reset for a
  // case out of a round.
  task automatic cycle_case();
    int          waited;
    int          wrong;
    int          swaps;
    int          held;
    logic        live_before;
    logic [15:0] seen;

    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("cycles=%d", cycle_count)
        || !$value$plusargs("in_round=%d", in_round) || !$value$plusargs("manual_start=%d", manual_start)
        || !$value$plusargs("obs_reset=%d", obs_reset) || !$value$plusargs("held_done=%d", held_done)
        || cycle_count > CYCLE_MAX) begin
      result(1'b0, "vectors            plusargs missing or out of range");
      return;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected_cycle);

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (IDLE_START) @(negedge clk);
    cfg_manual_swap = manual_start[0];

    if (in_round != 0) begin
      cmd_train_start = 1'b1;
      @(negedge clk);
      cmd_train_start = 1'b0;
      cfg_manual_swap = ~manual_start[0];
      waited = 0;
      while (solve_start !== 1'b1 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      result(waited < WAIT_LIMIT, $sformatf("solve reached      after %0d cycles", waited));
    end

    wrong = 0;
    swaps = 0;
    held = 0;
    live_before = live_table;
    for (int step = 0; step < cycle_count; step++) begin
      if (live_table !== live_before)
        swaps++;
      live_before = live_table;

      // The tables see no edge at the end of this cycle
      if (swap_done === 1'b1 && gate_open_tx === 1'b0) begin
        held++;
        $display("note: cycle %0d: tx gate shut, swap_done 1, live %b, SWAP_PENDING %b, %0d swaps", step,
                 live_table, swap_pending, swaps);
      end

      seen = {swaps[7:0], 2'b00, live_table, round_stage, swap_pending};
      if (seen !== expected_cycle[step]) begin
        wrong++;
        if (wrong <= 4)
          $display("note: cycle %0d: SWAP_PENDING %b, stage %0d, live %b, %0d swaps; model %b, %0d, %b, %0d", step,
                   swap_pending, round_stage, live_table, swaps, expected_cycle[step][0], expected_cycle[step][4:1],
                   expected_cycle[step][5], expected_cycle[step][15:8]);
      end
      cmd_swap = stimulus[step][0];
      tx_idle = stimulus[step][1];
      solve_done = stimulus[step][2];
      refresh_done = stimulus[step][3];
      tx_gate_req = stimulus[step][4];
      obs_rst_in_core = (step == obs_reset);
      @(negedge clk);
    end
    cmd_swap = 1'b0;
    tx_idle = 1'b0;
    tx_gate_req = 1'b1;
    solve_done = 1'b0;
    refresh_done = 1'b0;
    obs_rst_in_core = 1'b0;
    result(wrong == 0, $sformatf("cycles             %0d of %0d differ from the model", wrong, cycle_count));
    result(held > 0 || held_done == 0, $sformatf("gate shut          swap_done held high in %0d cycles", held));
    result(round_busy === 1'b0, $sformatf("round over         busy %b, stage %0d", round_busy, round_stage));
  endtask

  initial begin
    cycle_case();
    $display("swap_pair: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
