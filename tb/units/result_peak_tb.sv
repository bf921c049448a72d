`timescale 1ns/1ps
// ============================================================================
// result_peak_tb.sv : RESULT_PEAK against RESULT_DELAY at clk_core edges
// ============================================================================

module result_peak_tb;

  okenite_dpd_tb bench ();

  localparam int MAX_REPORTS = 8;

  // A read in clk_axi sees a one-cycle shift of a load or clear only at one
  // of the two clk_core phases, so both results are sampled at every
  // clk_core edge here. RESULT_PEAK may change only at an edge at which
  // RESULT_DELAY is loaded or cleared, and must read 0 once RESULT_DELAY is
  // cleared. +shift=1 compares against RESULT_DELAY one edge late, which a
  // correct design must fail. Core resets are judged too, as their clears
  // must also fall at one edge.
  int          shift;
  logic [9:0]  delay_now;
  logic [9:0]  delay_last;
  logic [9:0]  delay_older;
  logic [29:0] peak_now;
  logic [29:0] peak_last;
  bit          started;
  bit          delay_moved;
  int          loads;
  int          clears;
  int          wrong;

  initial begin
    if (!$value$plusargs("shift=%d", shift))
      shift = 0;
    started = 1'b0;
    loads = 0;
    clears = 0;
    wrong = 0;
  end

  task automatic report(input string text);
    wrong = wrong + 1;
    if (wrong <= MAX_REPORTS)
      $display("note: %t %s", $realtime, text);
  endtask

  always @(negedge bench.clk_core) begin
    delay_now = bench.dut.res_delay;
    peak_now = bench.dut.res_peak;
    if (started && !$isunknown({delay_now, peak_now, delay_last, peak_last, delay_older})) begin
      delay_moved = (shift == 0) ? (delay_now != delay_last) : (delay_last != delay_older);
      if (peak_now != peak_last && !delay_moved)
        report($sformatf("RESULT_PEAK 0x%08h -> 0x%08h at an edge that leaves RESULT_DELAY", peak_last, peak_now));
      if (delay_moved && delay_now == 10'd0 && peak_now != 30'd0)
        report($sformatf("RESULT_DELAY cleared, RESULT_PEAK still 0x%08h", peak_now));
      if (delay_moved && peak_now != peak_last) begin
        if (delay_now == 10'd0)
          clears = clears + 1;
        else
          loads = loads + 1;
      end
    end
    started = 1'b1;
    delay_older = delay_last;
    delay_last = delay_now;
    peak_last = peak_now;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int passed;
  int failed;

  task automatic result(input bit ok, input string text);
    if (ok) begin
      passed = passed + 1;
      $display("PASS  %s", text);
    end else begin
      failed = failed + 1;
      $display("FAIL  %s", text);
    end
  endtask

  // The testbench ends the run with $finish once its own checks are done.
  final begin
    passed = 0;
    failed = 0;
    result(bench.error_count == 0, $sformatf("testbench         %0d errors in %s", bench.error_count,
                                               bench.test_name));
    result(wrong == 0, $sformatf("clk_core edges    %0d where RESULT_PEAK and RESULT_DELAY disagree", wrong));
    result(loads > 0, $sformatf("peak loads        %0d with RESULT_DELAY, %0d clears", loads, clears));
    $display("result_peak: %0d passed, %0d failed", passed, failed);
  end

endmodule
