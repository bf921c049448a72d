`timescale 1ns/1ps
// ============================================================================
// okenite_dpd_enable_tb.sv : regional gate and SRAM enable intervals
// ============================================================================

// Pin levels of the bound monitors, and the number bound
package enable_pins;
  localparam int REGIONS = 4;
  localparam int SRAMS   = 8;

  logic gate_enable [0:REGIONS-1];
  logic sram_enable [0:SRAMS-1];
  int   gates_bound;
  int   srams_bound;

  // Index of the first key that the instance path holds, or -1
  function automatic int key_index(input string path, input string keys [$]);
    foreach (keys[index])
      for (int at = 0; at + keys[index].len() <= path.len(); at++)
        if (path.substr(at, at + keys[index].len() - 1) == keys[index])
          return index;
    return -1;
  endfunction
endpackage

// ============================================================================
// Pin monitors, bound to the kit's clock gate cell and to the SRAM macros
// ============================================================================
// The cells and macros keep their instance names in the hierarchical RTL and
// in the flattened RTL that the mutant runs use, so the monitors are bound by
// cell and find their region or SRAM from the instance path.
module gate_pin_monitor (input wire ENA);
  int region;

  initial begin
    region = enable_pins::key_index($sformatf("%m"), '{"u_gate_tx.", "u_gate_cap.", "u_gate_fit.", "u_gate_solve."});
    if (region < 0)
      $display("BENCH FAIL: clock gate %m belongs to no region");
    else
      enable_pins::gates_bound++;
  end

  always @(ENA or region)
    if (region >= 0)
      enable_pins::gate_enable[region] = ENA;
endmodule

module sram_pin_monitor (input wire ce_in);
  int sram;

  initial begin
    sram = enable_pins::key_index($sformatf("%m"), '{"u_tbl0.", "u_tbl1.", "u_ramp.", "u_cap_tx0.", "u_cap_tx1.",
                                                      "u_cap_obs0.", "u_cap_obs1.", "u_eq."});
    if (sram < 0)
      $display("BENCH FAIL: SRAM %m is not one of the eight");
    else
      enable_pins::srams_bound++;
  end

  always @(ce_in or sram)
    if (sram >= 0)
      enable_pins::sram_enable[sram] = ce_in;
endmodule

// ============================================================================
// Bench
// ============================================================================
module okenite_dpd_enable_tb;

  okenite_dpd_tb bench ();

  bind ICGx2_ASAP7_75t_L gate_pin_monitor u_gate_pin_monitor (.ENA(ENA));
  bind fakeram_256x64    sram_pin_monitor u_sram_pin_monitor (.ce_in(ce_in));
  bind fakeram7_128x64   sram_pin_monitor u_sram_pin_monitor (.ce_in(ce_in));
  bind fakeram7_64x28    sram_pin_monitor u_sram_pin_monitor (.ce_in(ce_in));

  localparam int REGION_TX      = 0;
  localparam int REGION_CAPTURE = 1;
  localparam int REGION_FIT     = 2;
  localparam int REGION_SOLVE   = 3;

  localparam int SRAM_TBL0      = 0;
  localparam int SRAM_TBL1      = 1;
  localparam int SRAM_RAMP      = 2;
  localparam int SRAM_CAP_TX0   = 3;
  localparam int SRAM_EQ        = 7;
  localparam int NO_SRAM        = -1;

  localparam logic [15:0] REG_COMMAND = 16'h0008;
  localparam logic [15:0] REG_STATUS  = 16'h000C;

  // Margins in clk_core cycles. A reset is taken as over once its input has
  // been high for RESET_SETTLE cycles, which covers the synchronizers and the
  // converter reset seen in clk_core. The transmit path is taken as empty
  // once dac_pa_en has been low for PATH_SETTLE cycles and no word has been
  // taken for WORD_SETTLE cycles. A STATUS read clears the round and swap
  // flags only if no command was written within COMMAND_SETTLE cycles before
  // its address, so that the command has reached clk_core.
  localparam int RESET_SETTLE   = 32;
  localparam int PATH_SETTLE    = 16;
  localparam int WORD_SETTLE    = 300;
  localparam int COMMAND_SETTLE = 32;
  localparam int AXI_RESET_HOLD = 1000;
  localparam int IDLE_CYCLES    = 3;
  localparam int RESET_ACTED    = 8;
  localparam int PRINT_LIMIT    = 20;
  localparam int FIRST_CHECK_NS = 200;

  // The SRAM that a window address reaches, or NO_SRAM for a register
  function automatic int window_sram(input logic [15:0] address);
    if (address >= 16'h1000 && address < 16'h1800)
      return SRAM_TBL0;
    if (address >= 16'h1800 && address < 16'h2000)
      return SRAM_TBL1;
    if (address >= 16'h2000 && address < 16'h3000)
      return SRAM_CAP_TX0 + int'(address[11]);
    if (address >= 16'h3000 && address < 16'h4000)
      return SRAM_CAP_TX0 + 2 + int'(address[11]);
    if (address >= 16'h4000 && address < 16'h4400)
      return SRAM_EQ;
    if (address >= 16'h4400 && address < 16'h4500)
      return SRAM_RAMP;
    return NO_SRAM;
  endfunction

  function automatic int sram_region(input int sram);
    if (sram == SRAM_EQ)
      return REGION_SOLVE;
    if (sram >= SRAM_CAP_TX0)
      return REGION_CAPTURE;
    return REGION_TX;
  endfunction

  // ==========================================================================
  // AXI snoop
  // ==========================================================================
  // One read and one write are in flight at most. A window access is in
  // progress from its address handshake (the later of AW and W for a write)
  // to its response handshake.
  longint      core_cycle;
  int          read_sram;
  int          write_sram;
  logic [15:0] read_address;
  logic [15:0] write_address;
  logic [31:0] write_data;
  bit          write_address_taken;
  bit          write_data_taken;
  longint      read_issue_cycle;
  longint      command_cycle;
  longint      axi_reset_cycle;
  bit          round_possible;
  bit          swap_possible;

  initial begin
    core_cycle = 0;
    read_sram = NO_SRAM;
    write_sram = NO_SRAM;
    write_address_taken = 1'b0;
    write_data_taken = 1'b0;
    read_issue_cycle = 0;
    command_cycle = -COMMAND_SETTLE;
    axi_reset_cycle = -AXI_RESET_HOLD;
    round_possible = 1'b0;
    swap_possible = 1'b0;
  end

  always @(posedge bench.clk_axi) begin : axi_snoop
    logic [15:0] address;
    logic [31:0] data;
    if (bench.rst_axi_n !== 1'b1) begin
      write_address_taken = 1'b0;
      write_data_taken = 1'b0;
      axi_reset_cycle = core_cycle;
    end
    else begin
      if (bench.s_axi_awvalid === 1'b1 && bench.s_axi_awready === 1'b1) begin
        write_address = bench.s_axi_awaddr;
        write_address_taken = 1'b1;
      end
      if (bench.s_axi_wvalid === 1'b1 && bench.s_axi_wready === 1'b1) begin
        write_data = bench.s_axi_wdata;
        write_data_taken = 1'b1;
      end
      if (write_address_taken && write_data_taken) begin
        address = {write_address[15:2], 2'b00};
        data = write_data;
        write_address_taken = 1'b0;
        write_data_taken = 1'b0;
        write_sram = window_sram(address);
        if (address == REG_COMMAND) begin
          command_cycle = core_cycle;
          if (data[0])
            round_possible = 1'b1;
          if (data[1])
            swap_possible = 1'b1;
        end
      end
      if (bench.s_axi_bvalid === 1'b1 && bench.s_axi_bready === 1'b1)
        write_sram = NO_SRAM;

      if (bench.s_axi_arvalid === 1'b1 && bench.s_axi_arready === 1'b1) begin
        read_address = {bench.s_axi_araddr[15:2], 2'b00};
        read_sram = window_sram(read_address);
        read_issue_cycle = core_cycle;
      end
      if (bench.s_axi_rvalid === 1'b1 && bench.s_axi_rready === 1'b1) begin
        read_sram = NO_SRAM;

        // A round ends, and a pending swap is made, only after a command, so
        // STATUS reading no round and no swap clears both until the next one.
        if (read_address == REG_STATUS && bench.s_axi_rresp === 2'b00 && bench.s_axi_rdata[1:0] === 2'b00 &&
            read_issue_cycle - command_cycle >= COMMAND_SETTLE) begin
          round_possible = 1'b0;
          swap_possible = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Idle intervals
  // ==========================================================================
  // The requests of each region's gate (doc/plan.rst, section 8.2) and the
  // users of each SRAM are bounded from the ports: rounds and swaps by the
  // commands and STATUS, windows by their AXI accesses, and the transmit path
  // by the framer handshakes, dac_pa_en and the bursts that the testbench
  // has seen complete.
  int core_high;
  int dac_high;
  int core_low;
  int pa_low;
  int since_word;
  int region_count [0:3];
  int sram_count [0:7];
  int gate_checks [0:3];
  int sram_checks [0:7];
  int failures;
  string region_name [0:3];
  string sram_name [0:7];

  initial begin
    region_name = '{"tx", "capture", "fit", "solve"};
    sram_name = '{"u_tbl0", "u_tbl1", "u_ramp", "u_cap_tx0", "u_cap_tx1", "u_cap_obs0", "u_cap_obs1", "u_eq"};
    core_high = 0;
    dac_high = 0;
    core_low = 0;
    pa_low = 0;
    since_word = WORD_SETTLE;
    failures = 0;
    foreach (region_count[index]) begin
      region_count[index] = 0;
      gate_checks[index] = 0;
    end
    foreach (sram_count[index]) begin
      sram_count[index] = 0;
      sram_checks[index] = 0;
    end
  end

  // Failures count in the testbench's own verdict.
  task automatic enable_fail(input string message);
    failures = failures + 1;
    if (failures <= PRINT_LIMIT)
      bench.fail(message);
  endtask

  always @(posedge bench.clk_core) begin
    core_cycle = core_cycle + 1;
    if (bench.sym_valid === 1'b1 && bench.sym_ready === 1'b1)
      since_word = 0;
    else if (since_word < WORD_SETTLE)
      since_word = since_word + 1;
  end

  always @(negedge bench.clk_core) begin : interval_check
    bit core_settled;
    bit dac_settled;
    bit windows_settled;
    bit path_empty;
    bit quiet [0:3];
    bit sram_quiet [0:7];

    core_high = (bench.rst_core_n === 1'b1) ? core_high + 1 : 0;
    core_low = (bench.rst_core_n === 1'b0) ? core_low + 1 : 0;
    dac_high = (bench.rst_dac_n === 1'b1) ? dac_high + 1 : 0;
    pa_low = (bench.dac_pa_en === 1'b0 && bench.dac_valid === 1'b0) ? pa_low + 1 : 0;
    core_settled = core_high >= RESET_SETTLE && bench.rst_axi_n === 1'b1 && bench.rst_obs_n === 1'b1;
    dac_settled = dac_high >= RESET_SETTLE;
    windows_settled = core_cycle - axi_reset_cycle >= AXI_RESET_HOLD;
    path_empty = pa_low >= PATH_SETTLE && since_word >= WORD_SETTLE && bench.burst_open == 1'b0 &&
                 bench.burst_index == bench.bursts_queued;

    quiet[REGION_TX] = core_settled && dac_settled && path_empty && !round_possible && !swap_possible;
    quiet[REGION_CAPTURE] = core_settled && !round_possible;
    quiet[REGION_FIT] = core_settled && !round_possible;
    quiet[REGION_SOLVE] = core_settled && !round_possible;
    for (int sram = 0; sram < enable_pins::SRAMS; sram++)
      sram_quiet[sram] = quiet[sram_region(sram)] && windows_settled && sram != read_sram && sram != write_sram;
    sram_quiet[SRAM_RAMP] = core_settled && dac_settled && path_empty && windows_settled &&
                            read_sram != SRAM_RAMP && write_sram != SRAM_RAMP;
    for (int sram = 0; sram < enable_pins::SRAMS; sram++)
      if (sram == read_sram || sram == write_sram || !windows_settled)
        quiet[sram_region(sram)] = 1'b0;

    // A gate's enable follows its requests one edge later, so a region must
    // have been quiet for a few cycles before its enable is judged.
    foreach (quiet[region]) begin
      region_count[region] = quiet[region] ? region_count[region] + 1 : 0;
      if (region_count[region] >= IDLE_CYCLES) begin
        gate_checks[region] = gate_checks[region] + 1;
        if (enable_pins::gate_enable[region] !== 1'b0)
          enable_fail($sformatf("%s gate enabled while the region has no request", region_name[region]));
      end
      if (core_low >= RESET_ACTED && enable_pins::gate_enable[region] !== 1'b1)
        enable_fail($sformatf("%s gate not held open in core reset", region_name[region]));
    end
    foreach (sram_quiet[sram]) begin
      sram_count[sram] = sram_quiet[sram] ? sram_count[sram] + 1 : 0;
      if (sram_count[sram] >= IDLE_CYCLES) begin
        sram_checks[sram] = sram_checks[sram] + 1;
        if (enable_pins::sram_enable[sram] !== 1'b0)
          enable_fail($sformatf("%s enabled with no hardware or window access", sram_name[sram]));
      end
    end
  end

  // Every gate and SRAM must be bound and judged in some idle interval, or
  // the run would check nothing. A miss found at the end prints after the
  // testbench's verdict, which then is no longer the last line.
  initial begin
    #(FIRST_CHECK_NS);
    if (enable_pins::gates_bound != enable_pins::REGIONS || enable_pins::srams_bound != enable_pins::SRAMS)
      enable_fail($sformatf("%0d clock gates and %0d SRAMs bound, expected %0d and %0d", enable_pins::gates_bound,
                            enable_pins::srams_bound, enable_pins::REGIONS, enable_pins::SRAMS));
  end

  final begin
    foreach (gate_checks[region])
      if (gate_checks[region] == 0)
        $display("BENCH FAIL: %s gate never judged in an idle interval", region_name[region]);
    foreach (sram_checks[sram])
      if (sram_checks[sram] == 0)
        $display("BENCH FAIL: %s never judged in an idle interval", sram_name[sram]);
  end

endmodule
