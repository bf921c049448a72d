diff -ruN a/tb/okenite_dpd_tb.sv b/tb/okenite_dpd_tb.sv
--- a/tb/okenite_dpd_tb.sv	2026-12-20 19:38:05.642701509 +0000
+++ b/tb/okenite_dpd_tb.sv	2026-12-20 19:49:02.636185145 +0000
@@ -25,6 +25,7 @@
   localparam logic [15:0] REG_RESULT_GAIN     = 16'h0044;
   localparam logic [15:0] REG_RESULT_EXPONENT = 16'h0048;
   localparam logic [15:0] REG_ROUND_CYCLES    = 16'h004C;
+  localparam logic [15:0] REG_RESULT_PEAK     = 16'h0050;
   localparam logic [15:0] WIN_TABLE0          = 16'h1000;
   localparam logic [15:0] WIN_TABLE1          = 16'h1800;
   localparam logic [15:0] WIN_CAPTURE_TX      = 16'h2000;
@@ -69,6 +70,7 @@
   // Header words: 0 format tag, then {count, offset} of each section.
   localparam logic [63:0] CASE_TAG       = 64'h4F4B_4431_0000_0001;
   localparam int          CASE_WORDS     = 1 << 17;
+  localparam string       CASE_FOLDER    = "build/eco/src/tests/cases/";
   localparam int          HDR_WORDS      = 1;
   localparam int          HDR_BURSTS     = 2;
   localparam int          HDR_VARIANTS   = 3;
@@ -113,6 +115,12 @@
   localparam int          EQ_WORDS            = 102;
   localparam int          FIT_EQ_WORDS        = 90;
 
+  // Peak data: word 0 format tag, word 1 {lags a round, round count}, then
+  // {capture lag, peak metric} for each lag of each round block.
+  localparam logic [63:0] PEAK_TAG            = 64'h4F4B_4431_5045_414B;
+  localparam int          PEAK_WORDS          = 256;
+  localparam int          PEAK_LAGS           = 3;
+
   // ==========================================================================
   // Limits
   // ==========================================================================
@@ -222,6 +230,7 @@
   int          dac_mask_slots;
   int          error_count;
   logic [63:0] case_data [0:CASE_WORDS-1];
+  logic [63:0] peak_data [0:PEAK_WORDS-1];
 
   function automatic real read_period();
     real value;
@@ -330,13 +339,21 @@
 
   task automatic load_case();
     string path;
-    path = {"tests/cases/", test_name, ".hex"};
+    path = {CASE_FOLDER, test_name, ".hex"};
     case_data[0] = 64'd0;
     $readmemh(path, case_data);
     if (case_data[0] !== CASE_TAG) begin
       fail({"case file missing or unreadable: ", path});
       finish_run();
     end
+    path = {CASE_FOLDER, "peaks/", test_name, ".hex"};
+    peak_data[0] = 64'd0;
+    $readmemh(path, peak_data);
+    if (peak_data[0] !== PEAK_TAG || int'(peak_data[1][47:32]) != PEAK_LAGS ||
+        int'(peak_data[1][31:0]) != section_count(HDR_ROUNDS)) begin
+      fail({"peak data missing or not that of the case file: ", path});
+      finish_run();
+    end
   endtask
 
   // ==========================================================================
@@ -1047,6 +1064,81 @@
     end
   endtask
 
+  // ==========================================================================
+  // Peak metric
+  // ==========================================================================
+  function automatic logic [63:0] peak_entry(input int round, input int lag_index);
+    return peak_data[2 + PEAK_LAGS * round + lag_index];
+  endfunction
+
+  // Lag index of the model capture that the observed capture window holds.
+  // Matches with different peaks leave the capture undecided, which fails.
+  task automatic capture_lag_index(input int round, output int index);
+    logic [31:0] data;
+    bit          match [0:PEAK_LAGS-1];
+    foreach (match[lag_index])
+      match[lag_index] = 1'b1;
+    for (int sample = 4; sample < 1024; sample += 60) begin
+      reg_read(WIN_CAPTURE_OBS + 16'(4 * sample), data);
+      foreach (match[lag_index])
+        if (data !== capture_sample(round, lag_index, sample))
+          match[lag_index] = 1'b0;
+    end
+    index = -1;
+    foreach (match[lag_index]) begin
+      if (match[lag_index] && index < 0)
+        index = lag_index;
+      else if (match[lag_index] && peak_entry(round, lag_index)[29:0] != peak_entry(round, index)[29:0])
+        fail($sformatf("round %0d: observed capture matches lags %0d and %0d, which differ in peak", round,
+                       index, lag_index));
+    end
+    if (index < 0)
+      fail($sformatf("round %0d: observed capture matches none of the model's lags", round));
+  endtask
+
+  // The model's peak for a round that found this lag. It is 0 for a round
+  // that ended before its search. Where the case file lists no lag, the
+  // search may end at an end lag whatever the loop, so the capture itself
+  // tells the lag.
+  task automatic expected_peak(input int round, input int lag, output logic [29:0] peak);
+    logic [63:0] block;
+    int          lag_first;
+    int          index;
+    block = round_word(round, 0);
+    lag_first = int'(peak_entry(round, 0)[47:32]);
+    peak = 30'd0;
+    if (peak_entry(round, 0) == 64'd0)
+      return;
+    if (int'(block[31:16]) > 0) begin
+      if (lag < lag_first || lag >= lag_first + PEAK_LAGS) begin
+        fail($sformatf("round %0d: RESULT_DELAY %0d outside the lags of the peak data", round, lag));
+        peak = 30'h3FFF_FFFF;
+        return;
+      end
+      index = lag - lag_first;
+    end
+    else
+      capture_lag_index(round, index);
+    peak = (index < 0) ? 30'h3FFF_FFFF : peak_entry(round, index)[29:0];
+  endtask
+
+  task automatic check_peak(input int round, input int lag, input string what);
+    logic [29:0] peak;
+    expected_peak(round, lag, peak);
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, {2'b00, peak}, $sformatf("round %0d: RESULT_PEAK %s", round, what));
+  endtask
+
+  // Both results read 0 from a round's start through its search. STATUS is
+  // read last, so the stage it gives bounds the stage of both reads.
+  task automatic expect_results_cleared(input int stage, input string what);
+    logic [31:0] status;
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, {"RESULT_PEAK ", what});
+    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, {"RESULT_DELAY ", what});
+    reg_read(REG_STATUS, status);
+    check(status[ST_ROUND_BUSY] === 1'b1 && int'(status[15:12]) == stage,
+          $sformatf("%s: STATUS 0x%04h, expected stage %0d", what, status[15:0], stage));
+  endtask
+
   // RESULT_GAIN and RESULT_EXPONENT hold the gain pass's results from its
   // end on, whatever the round's code.
   task automatic check_gain_results(input int round, input logic [63:0] lag_entry);
@@ -1099,6 +1191,12 @@
     reg_read(REG_ROUND_CYCLES, data);
     if (cycles >= 0 && (int'(data) > cycles || cycles - int'(data) > 64))
       fail($sformatf("round %0d: ROUND_CYCLES %0d against %0d measured at the ports", round, data, cycles));
+
+    // RESULT_PEAK holds the search's peak whatever the code, and a write
+    // leaves it as it is.
+    check_peak(round, round_result_lag, "after the round");
+    write_expect(REG_RESULT_PEAK, 32'hFFFF_FFFF, RESP_OKAY);
+    check_peak(round, round_result_lag, "after a write to it");
   endtask
 
   // ==========================================================================
@@ -1282,6 +1380,32 @@
     end
   endtask
 
+  // rst_core_n alone with no burst in flight. RESULT_PEAK reads 0 in the
+  // reset and in a read offered before the release, whose handshake is at
+  // the first clk_axi edge after it. LIVE_TABLE returns to TABLE0.
+  task automatic core_reset_reading_peak(input string what);
+    logic [31:0] data;
+    logic [1:0]  response;
+    @(negedge clk_axi);
+    rst_core_n = 1'b0;
+    #(0.05 * period_ns);
+    ready_must_be_low = 1'b1;
+    core_cycles(40);
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, {"RESULT_PEAK during rst_core_n ", what});
+    @(negedge clk_axi);
+    s_axi_araddr = REG_RESULT_PEAK;
+    s_axi_arvalid = 1'b1;
+    #(0.45 * period_ns);
+    ready_must_be_low = 1'b0;
+    rst_core_n = 1'b1;
+    axi_read_complete(REG_RESULT_PEAK, data, response);
+    check(response === RESP_OKAY && data === 32'd0,
+          $sformatf("RESULT_PEAK at the release of rst_core_n %s: 0x%08h, response %0d", what, data, response));
+    live_index = 0;
+    swap_possible = 1'b0;
+    reg_check(REG_STATUS, 32'h0000_0004, 32'h0000_0000, {"TABLE0 live after rst_core_n ", what});
+  endtask
+
   task automatic expect_axi_ready_release();
     for (int count = 1; count <= 3; count++) begin
       @(posedge clk_axi);
@@ -1355,6 +1479,7 @@
     int          code;
     int          variant;
     logic [31:0] data;
+    logic [31:0] status;
     logic [1:0]  response;
     logic [1:0]  write_response;
     bring_up(1'b0);
@@ -1389,6 +1514,7 @@
         core_cycles(16);
         check(dac_valid === 1'b0, "dac_valid still high 16 cycles into rst_core_n");
         reg_check(REG_STATUS, 32'h0000_0010, 32'h0000_0010, "CORE_IN_RESET during rst_core_n");
+        reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK during rst_core_n in the capture");
         read_expect(WIN_TABLE0, data, RESP_SLVERR);
         write_expect(WIN_TABLE0, 32'h1234_5678, RESP_SLVERR);
         read_expect(WIN_RAMP, data, RESP_SLVERR);
@@ -1421,6 +1547,7 @@
     check(code == CODE_CORE_RESET, $sformatf("round cut by rst_core_n ended with code %0d", code));
     reg_check(REG_STATUS, 32'h0000_0013, 32'h0000_0000, "no round and no swap after rst_core_n, COMMAND dropped");
     reg_check(REG_ROUND_CYCLES, 32'hFFFF_FFFF, 32'd0, "ROUND_CYCLES cleared by rst_core_n");
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK of the round cut by rst_core_n");
 
     // The table write cut by the reset is performed whole or not at all.
     reg_check(WIN_TABLE1 + 16'd160, 32'hFFFF_FFFF, 32'h1111_2222, "partner of the entry written at rst_core_n");
@@ -1441,6 +1568,27 @@
     end
     expect_all_bursts(100000);
     check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
+
+    // rst_core_n with the clean round's results held
+    check_peak(1, round_result_lag, "before rst_core_n");
+    core_reset_reading_peak("after the search");
+    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY after rst_core_n after the search");
+
+    // A round cut by rst_core_n in its delay search, triggered by a short
+    // burst on TABLE0
+    start_round();
+    send_segment(2);
+    wait_stage(2, status);
+    check(int'(status[15:12]) == 2 && status[ST_ROUND_BUSY] === 1'b1,
+          $sformatf("round never seen in its delay search (STATUS 0x%04h)", status[15:0]));
+    core_cycles(1500);
+    expect_results_cleared(2, "in the delay search");
+    core_reset_reading_peak("in the delay search");
+    wait_round(code, training_cycles);
+    check(code == CODE_CORE_RESET, $sformatf("round cut in its search by rst_core_n ended with code %0d", code));
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK of the round cut in its search");
+    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY of the round cut in its search");
+    expect_all_bursts(100000);
   endtask
 
   // ==========================================================================
@@ -1496,6 +1644,7 @@
     logic [31:0] data;
     logic [1:0]  response;
     bit          accepted;
+    logic [29:0] peak;
     bring_up(1'b0);
     send_segment(0);
     wait_bursts(bursts_queued, 20000);
@@ -1550,6 +1699,26 @@
       verify_table(table_window(live_index), variant, 8, "live table after the round");
     end
     expect_all_bursts(100000);
+
+    // rst_axi_n alone after the round leaves the results, which are held in
+    // clk_core. A read offered from the release is taken at the first
+    // handshake that the readies allow.
+    expected_peak(0, round_result_lag, peak);
+    @(negedge clk_axi);
+    rst_axi_n = 1'b0;
+    axi_cycles(20);
+    #(0.3 * period_ns);
+    s_axi_araddr = REG_RESULT_PEAK;
+    s_axi_arvalid = 1'b1;
+    rst_axi_n = 1'b1;
+    fork
+      expect_axi_ready_release();
+    join_none
+    axi_read_complete(REG_RESULT_PEAK, data, response);
+    check(response === RESP_OKAY && data === {2'b00, peak},
+          $sformatf("RESULT_PEAK at the release of rst_axi_n after the round: 0x%08h, response %0d, model 0x%08h",
+                    data, response, peak));
+    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'(round_result_lag), "RESULT_DELAY after rst_axi_n after the round");
   endtask
 
   // ==========================================================================
@@ -1578,8 +1747,11 @@
     logic [31:0] status;
     logic [31:0] data;
     logic [63:0] block;
+    logic [29:0] peak;
+    logic [1:0]  response;
     events_seen = 32'd0;
     start_round();
+    expect_results_cleared(1, $sformatf("after TRAIN_START of the round cut in stage %0d", stage));
     send_segment(3);
     wait_stage(stage, status);
     check(int'(status[15:12]) == stage && status[ST_ROUND_BUSY] === 1'b1,
@@ -1598,14 +1770,31 @@
           $sformatf("rst_obs_n in stage %0d ended the round before the stage's end (STATUS 0x%04h)", stage,
                     status[15:0]));
 
+    // The search is over, so RESULT_PEAK holds its peak through the reset.
+    reg_read(REG_RESULT_DELAY, data);
+    lag = int'(data[9:0]);
+    expected_peak(1, lag, peak);
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, {2'b00, peak}, $sformatf("RESULT_PEAK during rst_obs_n in stage %0d",
+                                                                         stage));
+
     // Bursts go on while the observation side is in reset.
     if (stage == 4)
       send_segment(2);
     else
       core_cycles(100);
+
+    // Released just after a read is offered, so that the read's handshake is
+    // at the first clk_axi edge after the release.
     @(posedge clk_obs);
-    #(1.5 * period_ns);
+    @(negedge clk_axi);
+    s_axi_araddr = REG_RESULT_PEAK;
+    s_axi_arvalid = 1'b1;
+    #(0.3 * period_ns);
     rst_obs_n = 1'b1;
+    axi_read_complete(REG_RESULT_PEAK, data, response);
+    check(response === RESP_OKAY && data === {2'b00, peak},
+          $sformatf("RESULT_PEAK at the release of rst_obs_n in stage %0d: 0x%08h, response %0d, model 0x%08h", stage,
+                    data, response, peak));
 
     last_stage = stage;
     polls = 0;
@@ -1634,6 +1823,7 @@
       fail($sformatf("round cut in stage %0d: RESULT_DELAY %0d outside the expected lags", stage, lag));
     else begin
       check_gain_results(1, round_word(1, 1 + lag - int'(block[15:0])));
+      check_peak(1, lag, $sformatf("after the round cut in stage %0d", stage));
       if (eq_words > 0)
         verify_equations(eq_round, lag, eq_words);
     end
@@ -1671,6 +1861,7 @@
     wait_round(code, training_cycles);
     check(code == CODE_OBS_RESET, $sformatf("round cut by rst_obs_n ended with code %0d", code));
     reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_0000, "no round and no swap after rst_obs_n");
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK of the round cut in its capture");
     send_segment(2);
     wait_bursts(bursts_queued, 20000);
 
@@ -1685,6 +1876,7 @@
     verify_table(WIN_TABLE1, 1, 8, "spare table after the cut rounds");
     core_cycles(3000);
     start_round();
+    expect_results_cleared(1, "after TRAIN_START of the round after the cut rounds");
     fork
       send_segment(3);
       finish_round(1, code, variant);
@@ -1709,7 +1901,9 @@
     logic [1:0]  response;
     logic [31:0] pattern;
     logic [15:0] window_base [0:5];
+    logic [15:0] unmapped [0:3];
     window_base = '{WIN_TABLE0, WIN_TABLE1, WIN_RAMP, WIN_CAPTURE_TX, WIN_CAPTURE_OBS + 16'd2048, WIN_EQ};
+    unmapped = '{16'h0054, 16'h0058, 16'h0070, 16'h00D0};
     reset_all();
 
     // Reset values
@@ -1730,15 +1924,18 @@
     reg_check(REG_RESULT_GAIN, 32'hFFFF_FFFF, 32'd0, "RESULT_GAIN reset value");
     reg_check(REG_RESULT_EXPONENT, 32'hFFFF_FFFF, 32'd0, "RESULT_EXPONENT reset value");
     reg_check(REG_ROUND_CYCLES, 32'hFFFF_FFFF, 32'd0, "ROUND_CYCLES reset value");
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK reset value");
     check(irq === 1'b0, "irq high after reset");
 
     // Read-only registers ignore writes; unlisted bits read 0
     reg_write(REG_ID, 32'h0000_0000);
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_write(REG_RESULT_DELAY, 32'hFFFF_FFFF);
+    reg_write(REG_RESULT_PEAK, 32'hFFFF_FFFF);
     reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
     reg_check(REG_STATUS, 32'h0000_FFFF, 32'd0, "STATUS after a write");
     reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY after a write");
+    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK after a write");
     reg_write(REG_NOMINAL_DELAY, 32'hFFFF_FFFF);
     reg_write(REG_PA_TAIL, 32'hFFFF_FFFF);
     reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
@@ -1798,8 +1995,14 @@
                       window_base[index], axi_read_cycles, WINDOW_READ_CYCLES));
     end
 
-    // Unmapped addresses
-    read_expect(16'h0050, data, RESP_DECERR);
+    // Unmapped addresses, with read data 0. They include every unmapped
+    // word one bit of the word index away from RESULT_PEAK, and RESULT_PEAK's
+    // offset plus 0x80.
+    foreach (unmapped[index]) begin
+      read_expect(unmapped[index], data, RESP_DECERR);
+      check(data === 32'd0, $sformatf("unmapped read at 0x%04h returns 0x%08h", unmapped[index], data));
+    end
+    write_expect(16'h0054, 32'hFFFF_FFFF, RESP_DECERR);
     read_expect(16'h0FFC, data, RESP_DECERR);
     read_expect(16'h4500, data, RESP_DECERR);
     read_expect(16'h8000, data, RESP_DECERR);
@@ -1876,6 +2079,7 @@
               $sformatf("tx capture sample 4 during the capture: 0x%08h, model 0x%08h", data,
                         capture_sample(0, -1, 4)));
         read_expect(WIN_EQ, data, RESP_OKAY);
+        expect_results_cleared(1, "during the capture");
 
         // The capture ends 1,088 slots after the trigger, so the round is
         // in its delay search 5,200 cycles after it.
@@ -1884,6 +2088,7 @@
         check(status[ST_ROUND_BUSY] === 1'b1, "round not busy 5,200 cycles after its trigger");
         if (observed && status[ST_ROUND_BUSY])
           write_expect(WIN_EQ + 16'd8, 32'hDEAD_BEEF, RESP_SLVERR);
+        expect_results_cleared(observed ? 2 : 1, observed ? "in the delay search" : "in a capture with no samples");
         reg_write(REG_COMMAND, 32'd1);
       end
     join
@@ -1934,6 +2139,7 @@
       reg_write(REG_PIVOT_FLOOR, setting(SET_PIVOT_NEXT));
       events_seen = 32'd0;
       start_round();
+      expect_results_cleared(1, "after TRAIN_START of the second round");
       send_segment(3);
       wait_round(code, training_cycles);
       check_round(1, code, training_cycles, variant);
@@ -1965,6 +2171,7 @@
     reg_write(REG_GAIN_FLOOR, setting(SET_GAIN_FLOOR_NEXT));
     events_seen = 32'd0;
     start_round();
+    expect_results_cleared(1, "after TRAIN_START of the round with the raised gain floor");
     send_segment(3);
     last_stage = 0;
     polls = 0;
@@ -1989,6 +2196,7 @@
     reg_write(REG_GAIN_FLOOR, setting(SET_GAIN_FLOOR_LAST));
     events_seen = 32'd0;
     start_round();
+    expect_results_cleared(1, "after TRAIN_START of the round at the gain floor");
     fork
       send_segment(3);
       finish_round(2, code, variant);
@@ -2015,6 +2223,7 @@
     reg_write(REG_PIVOT_FLOOR, setting(SET_PIVOT_FLOOR));
     events_seen = 32'd0;
     start_round();
+    expect_results_cleared(1, "after TRAIN_START of the round on an overwritten capture");
     send_segment(segment);
     polls = 0;
     do begin
@@ -2136,6 +2345,7 @@
         reg_check(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "round 1's swap pending during traffic");
         pa_compression = longint'(setting(SET_PA_NEXT));
         start_round();
+        expect_results_cleared(1, "after TRAIN_START of round 2");
         second_started = 1'b1;
 
         // Round 2 must wait in stage 6 while round 1's swap waits for a gap.
diff -ruN a/tb/units/result_peak_tb.sv b/tb/units/result_peak_tb.sv
--- a/tb/units/result_peak_tb.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/units/result_peak_tb.sv	2026-12-20 19:39:34.054052873 +0000
@@ -0,0 +1,95 @@
+`timescale 1ns/1ps
+// ============================================================================
+// result_peak_tb.sv : RESULT_PEAK against RESULT_DELAY at clk_core edges
+// ============================================================================
+
+module result_peak_tb;
+
+  okenite_dpd_tb bench ();
+
+  localparam int MAX_REPORTS = 8;
+
+  // A read in clk_axi sees a one-cycle shift of a load or clear only at one
+  // of the two clk_core phases, so both results are sampled at every
+  // clk_core edge here. RESULT_PEAK may change only at an edge at which
+  // RESULT_DELAY is loaded or cleared, and must read 0 once RESULT_DELAY is
+  // cleared. +shift=1 compares against RESULT_DELAY one edge late, which a
+  // correct design must fail. Core resets are judged too, as their clears
+  // must also fall at one edge.
+  int          shift;
+  logic [9:0]  delay_now;
+  logic [9:0]  delay_last;
+  logic [9:0]  delay_older;
+  logic [29:0] peak_now;
+  logic [29:0] peak_last;
+  bit          started;
+  bit          delay_moved;
+  int          loads;
+  int          clears;
+  int          wrong;
+
+  initial begin
+    if (!$value$plusargs("shift=%d", shift))
+      shift = 0;
+    started = 1'b0;
+    loads = 0;
+    clears = 0;
+    wrong = 0;
+  end
+
+  task automatic report(input string text);
+    wrong = wrong + 1;
+    if (wrong <= MAX_REPORTS)
+      $display("note: %t %s", $realtime, text);
+  endtask
+
+  always @(negedge bench.clk_core) begin
+    delay_now = bench.dut.res_delay;
+    peak_now = bench.dut.res_peak;
+    if (started && !$isunknown({delay_now, peak_now, delay_last, peak_last, delay_older})) begin
+      delay_moved = (shift == 0) ? (delay_now != delay_last) : (delay_last != delay_older);
+      if (peak_now != peak_last && !delay_moved)
+        report($sformatf("RESULT_PEAK 0x%08h -> 0x%08h at an edge that leaves RESULT_DELAY", peak_last, peak_now));
+      if (delay_moved && delay_now == 10'd0 && peak_now != 30'd0)
+        report($sformatf("RESULT_DELAY cleared, RESULT_PEAK still 0x%08h", peak_now));
+      if (delay_moved && peak_now != peak_last) begin
+        if (delay_now == 10'd0)
+          clears = clears + 1;
+        else
+          loads = loads + 1;
+      end
+    end
+    started = 1'b1;
+    delay_older = delay_last;
+    delay_last = delay_now;
+    peak_last = peak_now;
+  end
+
+  // ==========================================================================
+  // Checks
+  // ==========================================================================
+  int passed;
+  int failed;
+
+  task automatic result(input bit ok, input string text);
+    if (ok) begin
+      passed = passed + 1;
+      $display("PASS  %s", text);
+    end else begin
+      failed = failed + 1;
+      $display("FAIL  %s", text);
+    end
+  endtask
+
+  // The testbench ends the run with $finish once its own checks are done.
+  final begin
+    passed = 0;
+    failed = 0;
+    result(bench.error_count == 0, $sformatf("testbench         %0d errors in %s", bench.error_count,
+                                               bench.test_name));
+    result(wrong == 0, $sformatf("clk_core edges    %0d where RESULT_PEAK and RESULT_DELAY disagree", wrong));
+    result(loads > 0, $sformatf("peak loads        %0d with RESULT_DELAY, %0d clears", loads, clears));
+    $display("result_peak: %0d passed, %0d failed", passed, failed);
+  end
+
+endmodule
diff -ruN a/tests/cases/peaks/axi_windows.hex b/tests/cases/peaks/axi_windows.hex
--- a/tests/cases/peaks/axi_windows.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/axi_windows.hex	2026-12-20 19:38:54.812811086 +0000
@@ -0,0 +1,3 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000000
diff -ruN a/tests/cases/peaks/fail_range.hex b/tests/cases/peaks/fail_range.hex
--- a/tests/cases/peaks/fail_range.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/fail_range.hex	2026-12-20 19:38:56.232714492 +0000
@@ -0,0 +1,12 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000003
+2f00043f90
+300003709d
+310001b64d
+2f00059675
+3000059675
+3100059675
+2f00059675
+3000059675
+3100059675
diff -ruN a/tests/cases/peaks/fail_silent.hex b/tests/cases/peaks/fail_silent.hex
--- a/tests/cases/peaks/fail_silent.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/fail_silent.hex	2026-12-20 19:38:54.926379922 +0000
@@ -0,0 +1,9 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000002
+0
+0
+0
+1f00046702
+2000046702
+2100046702
diff -ruN a/tests/cases/peaks/fail_zero.hex b/tests/cases/peaks/fail_zero.hex
--- a/tests/cases/peaks/fail_zero.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/fail_zero.hex	2026-12-20 19:38:55.588827830 +0000
@@ -0,0 +1,12 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000003
+1f00000000
+2000000000
+2100000000
+1f0005ab89
+200005ab89
+210005ab89
+1f00012110
+2000012110
+2100012110
diff -ruN a/tests/cases/peaks/framing.hex b/tests/cases/peaks/framing.hex
--- a/tests/cases/peaks/framing.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/framing.hex	2026-12-20 19:38:56.529531544 +0000
@@ -0,0 +1,3 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000000
diff -ruN a/tests/cases/peaks/full_scale.hex b/tests/cases/peaks/full_scale.hex
--- a/tests/cases/peaks/full_scale.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/full_scale.hex	2026-12-20 19:38:56.489712989 +0000
@@ -0,0 +1,6 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000001
+1f0711f209
+200711f209
+210711f209
diff -ruN a/tests/cases/peaks/reset_axi.hex b/tests/cases/peaks/reset_axi.hex
--- a/tests/cases/peaks/reset_axi.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/reset_axi.hex	2026-12-20 19:38:54.217385444 +0000
@@ -0,0 +1,6 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000001
+2d0005a710
+2e0005a710
+2f0005a710
diff -ruN a/tests/cases/peaks/reset_core.hex b/tests/cases/peaks/reset_core.hex
--- a/tests/cases/peaks/reset_core.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/reset_core.hex	2026-12-20 19:38:53.859787420 +0000
@@ -0,0 +1,9 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000002
+0
+0
+0
+1f00066e08
+2000066e08
+2100066e08
diff -ruN a/tests/cases/peaks/reset_dac.hex b/tests/cases/peaks/reset_dac.hex
--- a/tests/cases/peaks/reset_dac.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/reset_dac.hex	2026-12-20 19:38:53.899706975 +0000
@@ -0,0 +1,3 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000000
diff -ruN a/tests/cases/peaks/reset_obs.hex b/tests/cases/peaks/reset_obs.hex
--- a/tests/cases/peaks/reset_obs.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/reset_obs.hex	2026-12-20 19:38:54.780564970 +0000
@@ -0,0 +1,12 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000003
+0
+0
+0
+1f0005659a
+200005659a
+210005659a
+1f0005659a
+200005659a
+210005659a
diff -ruN a/tests/cases/peaks/rounds.hex b/tests/cases/peaks/rounds.hex
--- a/tests/cases/peaks/rounds.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/rounds.hex	2026-12-20 19:38:57.090558854 +0000
@@ -0,0 +1,9 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000002
+1f00057d20
+2000057d20
+2100057d20
+1f0005510a
+200005510a
+210005510a
diff -ruN a/tests/cases/peaks/workload.hex b/tests/cases/peaks/workload.hex
--- a/tests/cases/peaks/workload.hex	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/cases/peaks/workload.hex	2026-12-20 19:38:53.582122622 +0000
@@ -0,0 +1,6 @@
+// model/gen_cases.py generated this file
+4f4b44315045414b
+300000001
+1f00001211
+2000001211
+2100001211
