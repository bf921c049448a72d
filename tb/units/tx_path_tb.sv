`timescale 1ns/1ps
// ============================================================================
// tx_path_tb.sv : transmit path units against the reference model
// ============================================================================

module tx_path_tb;

  localparam int MAX_ISSUES  = 4096;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_REPORTS = 8;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  string       folder;
  int          issue_count;
  int          sample_count;
  logic [63:0] table_words [0:255];
  logic [27:0] ramp_words [0:63];
  logic [31:0] issues [0:MAX_ISSUES-1];
  logic [32:0] expected [0:MAX_SAMPLES-1];

  // ==========================================================================
  // Clock and units
  // ==========================================================================
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = ~clk;

  logic       iss_valid = 1'b0;
  logic       iss_zero = 1'b0;
  logic       iss_first = 1'b0;
  logic       iss_last = 1'b0;
  logic [4:0] iss_symbol = 5'd0;
  logic [4:2] iss_prev_symbol = 3'd0;
  logic       iss_prev_none = 1'b1;
  logic [4:2] iss_next_symbol = 3'd0;
  logic       iss_next_none = 1'b1;

  wire        map_valid;
  wire        map_zero;
  wire        map_first;
  wire        map_last;
  wire [8:0]  map_index;
  wire        tbl_valid;
  wire        tbl_first;
  wire        tbl_last;
  wire [15:0] tbl_point_i;
  wire [15:0] tbl_point_q;
  wire        smp_strobe;
  wire        smp_first;
  wire        smp_down;
  wire [15:0] rrc_i;
  wire [15:0] rrc_q;
  wire [15:0] cross_i;
  wire [15:0] cross_q;
  wire        cross_valid;
  wire        cross_pa_en;
  wire [15:0] tap_i;
  wire [15:0] tap_q;
  wire        tap_burst_start;
  wire        tx_busy;

  tx_mapper u_tx_mapper (
    .clk             (clk),
    .rst             (rst),
    .tx_flush        (1'b0),
    .iss_valid       (iss_valid),
    .iss_zero        (iss_zero),
    .iss_first       (iss_first),
    .iss_last        (iss_last),
    .iss_symbol      (iss_symbol),
    .iss_prev_symbol (iss_prev_symbol),
    .iss_prev_none   (iss_prev_none),
    .iss_next_symbol (iss_next_symbol),
    .iss_next_none   (iss_next_none),
    .map_valid       (map_valid),
    .map_zero        (map_zero),
    .map_first       (map_first),
    .map_last        (map_last),
    .map_index       (map_index)
  );

  tx_table u_tx_table (
    .clk              (clk),
    .rst              (rst),
    .tx_flush         (1'b0),
    .map_valid        (map_valid),
    .map_zero         (map_zero),
    .map_first        (map_first),
    .map_last         (map_last),
    .map_index        (map_index),
    .tbl_valid        (tbl_valid),
    .tbl_first        (tbl_first),
    .tbl_last         (tbl_last),
    .tbl_point_i      (tbl_point_i),
    .tbl_point_q      (tbl_point_q),
    .tx_idle          (1'b0),
    .swap_pending     (1'b0),
    .swap_done        (),
    .live_table       (),
    .ref_we           (1'b0),
    .ref_addr         (8'd0),
    .ref_wdata        (64'd0),
    .spare_write_lock (2'b00),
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

  tx_rrc u_tx_rrc (
    .clk         (clk),
    .rst         (rst),
    .tx_flush    (1'b0),
    .tbl_valid   (tbl_valid),
    .tbl_first   (tbl_first),
    .tbl_last    (tbl_last),
    .tbl_point_i (tbl_point_i),
    .tbl_point_q (tbl_point_q),
    .smp_strobe  (smp_strobe),
    .smp_first   (smp_first),
    .smp_down    (smp_down),
    .rrc_i       (rrc_i),
    .rrc_q       (rrc_q)
  );

  tx_ramp u_tx_ramp (
    .clk             (clk),
    .rst             (rst),
    .tx_flush        (1'b0),
    .cfg_pa_tail     (6'd4),
    .smp_strobe      (smp_strobe),
    .smp_first       (smp_first),
    .smp_down        (smp_down),
    .rrc_i           (rrc_i),
    .rrc_q           (rrc_q),
    .cross_i         (cross_i),
    .cross_q         (cross_q),
    .cross_valid     (cross_valid),
    .cross_pa_en     (cross_pa_en),
    .tap_i           (tap_i),
    .tap_q           (tap_q),
    .tap_burst_start (tap_burst_start),
    .tx_busy         (tx_busy),
    .ramp_win_req    (1'b0),
    .ramp_win_we     (1'b0),
    .ramp_win_addr   (6'd0),
    .ramp_win_wdata  (32'd0),
    .ramp_win_wstrb  (4'd0),
    .ramp_win_done   (),
    .ramp_win_rdata  (),
    .ramp_win_err    ()
  );

  // ==========================================================================
  // Sample monitor
  // ==========================================================================
  // The crossing registers load at a strobe edge, so a sample is read in the
  // cycle after the strobe, with the burst start that loads beside it.
  int  taken = 0;
  int  wrong = 0;
  int  starts_wrong = 0;
  logic strobe_seen = 1'b0;

  always @(posedge clk) begin
    strobe_seen <= smp_strobe & ~rst;
  end

  always @(negedge clk) begin
    if (strobe_seen && cross_valid === 1'b1) begin
      if (taken >= sample_count) begin
        wrong = wrong + 1;
        if (wrong <= MAX_REPORTS)
          $display("note: sample %0d beyond the %0d expected", taken, sample_count);
      end else begin
        if ({cross_q, cross_i} !== expected[taken][31:0]) begin
          wrong = wrong + 1;
          if (wrong <= MAX_REPORTS)
            $display("note: sample %0d is I %0d Q %0d, model I %0d Q %0d", taken, $signed(cross_i),
                     $signed(cross_q), $signed(expected[taken][15:0]), $signed(expected[taken][31:16]));
        end
        if (tap_burst_start !== expected[taken][32]) begin
          starts_wrong = starts_wrong + 1;
          if (starts_wrong <= MAX_REPORTS)
            $display("note: sample %0d has burst start %b, model %b", taken, tap_burst_start, expected[taken][32]);
        end
      end
      taken = taken + 1;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic issue(input logic [31:0] word);
    repeat (int'(word[31:16]) - 1) @(negedge clk);
    iss_valid = 1'b1;
    iss_zero = word[15];
    iss_first = word[14];
    iss_last = word[13];
    iss_symbol = word[12:8];
    iss_prev_symbol = word[7:5];
    iss_prev_none = word[4];
    iss_next_symbol = word[3:1];
    iss_next_none = word[0];
    @(negedge clk);
    iss_valid = 1'b0;
  endtask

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

  initial begin
    if (!$value$plusargs("vectors=%s", folder) || !$value$plusargs("issue_count=%d", issue_count)
        || !$value$plusargs("sample_count=%d", sample_count)) begin
      $display("FAIL  vectors           +vectors, +issue_count and +sample_count are needed");
      $display("tx_path: 0 passed, 1 failed");
      $finish;
    end
    $readmemh({folder, "/table.hex"}, table_words);
    $readmemh({folder, "/ramp.hex"}, ramp_words);
    $readmemh({folder, "/issues.hex"}, issues);
    $readmemh({folder, "/expected.hex"}, expected);

    // Tables and ramp are loaded behind the windows, which the top-level
    // testbench covers.
    for (int word = 0; word < 256; word++)
      u_tx_table.u_tbl0.u_mem.mem[word] = table_words[word];
    for (int step = 0; step < 64; step++)
      u_tx_ramp.u_ramp.u_mem.mem[step] = ramp_words[step];

    repeat (8) @(negedge clk);
    rst = 1'b0;
    repeat (8) @(negedge clk);

    for (int number = 0; number < issue_count; number++)
      issue(issues[number]);
    repeat (400) @(negedge clk);

    result(taken == sample_count, $sformatf("samples           %0d of %0d expected", taken, sample_count));
    result(wrong == 0, $sformatf("sample values     %0d differ from the model", wrong));
    result(starts_wrong == 0, $sformatf("burst starts      %0d misplaced", starts_wrong));
    $display("tx_path: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
