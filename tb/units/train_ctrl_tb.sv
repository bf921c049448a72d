`timescale 1ns/1ps
// ============================================================================
// train_ctrl_tb.sv : swap interlock of the round controller
// ============================================================================

module train_ctrl_tb;

  localparam int WINDOW_MAX   = 64;
  localparam int COMMAND_MAX  = 8;
  localparam int UNIT_CYCLES  = 20;
  localparam int OFFSET_BIAS  = 1024;
  localparam int CUT_STARTED  = 1;
  localparam int CUT_WAITING  = 2;
  localparam int CUT_LENGTH   = 10;
  localparam int WAIT_LIMIT   = 2000;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string       folder;
  int          refresh_cycles;
  int          window;
  int          cut;
  int          command_count;
  int          manual_start;
  int          manual_later;
  int          manual_end;
  int          expect_code;
  int          expect_live;
  logic [15:0] command_offset [0:COMMAND_MAX-1];
  logic [3:0]  expected_pending [0:WINDOW_MAX-1];

  // ==========================================================================
  // Clock and unit
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic        cmd_train_start = 1'b0;
  logic        cmd_swap = 1'b0;
  logic        cfg_manual_swap = 1'b0;
  logic        obs_rst_in_core = 1'b0;
  logic        gate_open_tx = 1'b0;
  logic        gate_open_cap = 1'b0;
  logic        gate_open_fit = 1'b0;
  logic        gate_open_solve = 1'b0;
  logic        refresh_done = 1'b0;
  logic        swap_done = 1'b0;
  logic        live_table = 1'b0;
  wire         train_tx_req;
  wire         train_cap_req;
  wire         train_fit_req;
  wire         train_solve_req;
  wire         cap_run;
  wire         search_run;
  wire         gain_start;
  wire         fit_start;
  wire         solve_start;
  wire         refresh_start;
  wire         swap_pending;
  wire         round_busy;
  wire [3:0]   round_stage;
  wire [3:0]   round_code;
  wire         ev_round_done;
  wire         ev_round_error;

  bit          cycle_mode = 1'b0;
  logic        solve_done_given = 1'b0;
  int          cap_count = 0;
  int          search_count = 0;
  int          gain_count = 0;
  int          fit_count = 0;
  int          solve_count = 0;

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
    .solve_done          (cycle_mode ? solve_done_given : solve_count == UNIT_CYCLES),
    .solve_pivot_fail    (1'b0),
    .refresh_start       (refresh_start),
    .refresh_done        (refresh_done),
    .swap_done           (swap_done),
    .live_table          (live_table),
    .swap_pending        (swap_pending),
    .spare_write_lock    (),
    .eq_write_lock       (),
    .round_busy          (round_busy),
    .round_stage         (round_stage),
    .round_code          (round_code),
    .ev_round_done       (ev_round_done),
    .ev_round_error      (ev_round_error),
    .ev_start_ignored    (),
    .res_delay           (),
    .res_gain            (),
    .res_exponent        (),
    .res_cycles          (),
    .res_peak            ()
  );

  // ==========================================================================
  // Surroundings
  // ==========================================================================
  // Each gate opens one cycle after its request, the tx gate only while
  // hold_tx is clear. Every unit but the refresh ends UNIT_CYCLES after its
  // start. A swap is made once swaps_open is set, as in a burst gap.
  logic hold_tx = 1'b0;
  logic swaps_open = 1'b0;

  always @(posedge clk) begin
    gate_open_tx <= train_tx_req & ~hold_tx;
    gate_open_cap <= train_cap_req;
    gate_open_fit <= train_fit_req;
    gate_open_solve <= train_solve_req;
    cap_count <= cap_run ? cap_count + 1 : 0;
    search_count <= search_run ? search_count + 1 : 0;
    gain_count <= gain_start ? 1 : ((gain_count > 0) ? gain_count + 1 : 0);
    fit_count <= fit_start ? 1 : ((fit_count > 0) ? fit_count + 1 : 0);
    solve_count <= solve_start ? 1 : ((solve_count > 0) ? solve_count + 1 : 0);
    swap_done <= swaps_open & swap_pending & ~swap_done;
    if (swaps_open & swap_pending & ~swap_done)
      live_table <= ~live_table;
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

  function automatic bit commanded(input int offset);
    for (int index = 0; index < command_count; index++)
      if (int'(command_offset[index]) - OFFSET_BIAS == offset)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Round
  // ==========================================================================
  // Inputs change and outputs are read at falling edges. Cycle E is the
  // refresh's last, that of its done pulse or of the cut while it waits.
  int last_cycle;
  int first_stage_cycle;
  int waited;
  int wrong;
  int pending_seen [0:WINDOW_MAX-1];

  task automatic interlock_case();
    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("refresh_cycles=%d", refresh_cycles)
        || !$value$plusargs("window=%d", window) || !$value$plusargs("cut=%d", cut)
        || !$value$plusargs("command_count=%d", command_count) || !$value$plusargs("manual_start=%d", manual_start)
        || !$value$plusargs("manual_later=%d", manual_later) || !$value$plusargs("manual_end=%d", manual_end)
        || !$value$plusargs("expect_code=%d", expect_code) || !$value$plusargs("expect_live=%d", expect_live)
        || window > WINDOW_MAX || command_count > COMMAND_MAX) begin
      result(1'b0, "vectors            plusargs missing or out of range");
      return;
    end
    $readmemh({folder, "/commands.hex"}, command_offset);
    $readmemh({folder, "/pending.hex"}, expected_pending);

    repeat (8) @(negedge clk);
    rst = 1'b0;
    hold_tx = (cut == CUT_WAITING);
    repeat (4) @(negedge clk);

    // Start, with MANUAL_SWAP as the case gives it in the accepting cycle
    cfg_manual_swap = manual_start[0];
    cmd_train_start = 1'b1;
    @(negedge clk);
    cmd_train_start = 1'b0;
    cfg_manual_swap = manual_later[0];

    // Cycle E from the refresh's start pulse, or from stage 7 while the tx
    // gate is held shut
    waited = 0;
    if (cut == CUT_WAITING) begin
      while (round_stage !== 4'd7 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      first_stage_cycle = cycle;
      last_cycle = cycle + 4;
    end else begin
      while (refresh_start !== 1'b1 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      first_stage_cycle = cycle;
      last_cycle = cycle + refresh_cycles;
    end
    result(waited < WAIT_LIMIT, $sformatf("refresh reached    after %0d cycles", waited));

    // Commands, the cut and MANUAL_SWAP around cycle E, and SWAP_PENDING
    // from E - 3 on
    while (cycle < last_cycle - 3 + window) begin
      cmd_swap = commanded(cycle - last_cycle);
      refresh_done = (cut != CUT_WAITING) && (cycle == last_cycle);
      if (cut == CUT_STARTED)
        obs_rst_in_core = (cycle >= first_stage_cycle + 5) && (cycle < first_stage_cycle + 5 + CUT_LENGTH);
      if (cut == CUT_WAITING)
        obs_rst_in_core = (cycle >= last_cycle) && (cycle < last_cycle + CUT_LENGTH);
      if (cycle >= last_cycle)
        cfg_manual_swap = manual_end[0];
      if (cycle >= last_cycle - 3)
        pending_seen[cycle - last_cycle + 3] = int'(swap_pending);
      if (cycle == last_cycle + 1) begin
        result(round_busy === 1'b0 && round_stage === 4'd0 && int'(round_code) == expect_code,
               $sformatf("round end          busy %b, stage %0d, code %0d, model code %0d", round_busy, round_stage,
                         round_code, expect_code));
        result(ev_round_done === (expect_code == 1) && ev_round_error === (expect_code != 1),
               $sformatf("end events         ROUND_DONE %b, ROUND_ERROR %b", ev_round_done, ev_round_error));
      end
      @(negedge clk);
    end
    cmd_swap = 1'b0;
    refresh_done = 1'b0;
    obs_rst_in_core = 1'b0;

    wrong = 0;
    for (int index = 0; index < window; index++)
      if (pending_seen[index] != int'(expected_pending[index])) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          $display("note: SWAP_PENDING %0d cycles from E is %0d, model %0d", index - 3, pending_seen[index],
                   expected_pending[index]);
      end
    result(wrong == 0, $sformatf("SWAP_PENDING       %0d of %0d cycles around the refresh's end differ", wrong,
                                 window));

    // The swap in the gap that follows
    swaps_open = 1'b1;
    repeat (8) @(negedge clk);
    result(swap_pending === 1'b0 && int'(live_table) == expect_live,
           $sformatf("swap in the gap    SWAP_PENDING %b, live table %b, model %0d", swap_pending, live_table,
                     expect_live));
  endtask

  // ==========================================================================
  // Cycle by cycle around stages 5 to 7
  // ==========================================================================
  // Cycle 0 is the one in which solve_start is seen. Each cycle takes its
  // SWAP command, gap, solve done and refresh done from stimulus.hex, and
  // SWAP_PENDING, STATUS.STAGE, LIVE_TABLE and the swaps made so far are
  // compared with expected.hex, {swaps[7:0], 2'b00, live, stage[3:0], pending}.
  localparam int CYCLE_MAX = 256;

  int          cycle_count;
  logic [3:0]  stimulus [0:CYCLE_MAX-1];
  logic [15:0] expected_cycle [0:CYCLE_MAX-1];

  task automatic cycle_case();
    int          swaps;
    logic        live_before;
    logic [15:0] seen;

    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("manual_start=%d", manual_start)
        || cycle_count > CYCLE_MAX) begin
      result(1'b0, "vectors            plusargs missing or out of range");
      return;
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected_cycle);
    cycle_mode = 1'b1;

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    cfg_manual_swap = manual_start[0];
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

    wrong = 0;
    swaps = 0;
    live_before = live_table;
    for (int step = 0; step < cycle_count; step++) begin
      if (live_table !== live_before)
        swaps++;
      live_before = live_table;
      seen = {swaps[7:0], 2'b00, live_table, round_stage, swap_pending};
      if (seen !== expected_cycle[step]) begin
        wrong++;
        if (wrong <= 4)
          $display("note: cycle %0d: SWAP_PENDING %b, stage %0d, live %b, %0d swaps; model %b, %0d, %b, %0d", step,
                   swap_pending, round_stage, live_table, swaps, expected_cycle[step][0], expected_cycle[step][4:1],
                   expected_cycle[step][5], expected_cycle[step][15:8]);
      end
      cmd_swap = stimulus[step][0];
      swaps_open = stimulus[step][1];
      solve_done_given = stimulus[step][2];
      refresh_done = stimulus[step][3];
      @(negedge clk);
    end
    cmd_swap = 1'b0;
    swaps_open = 1'b0;
    solve_done_given = 1'b0;
    refresh_done = 1'b0;
    result(wrong == 0, $sformatf("cycles             %0d of %0d differ from the model", wrong, cycle_count));
  endtask

  initial begin
    if ($value$plusargs("cycles=%d", cycle_count))
      cycle_case();
    else
      interlock_case();
    $display("train_ctrl: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
