`timescale 1ns/1fs
// ============================================================================
// okenite_dpd_tb.sv : self-checking top-level testbench
// ============================================================================

module okenite_dpd_tb;

  // ==========================================================================
  // Register map and codes
  // ==========================================================================
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_CTRL            = 16'h0004;
  localparam logic [15:0] REG_COMMAND         = 16'h0008;
  localparam logic [15:0] REG_STATUS          = 16'h000C;
  localparam logic [15:0] REG_EVENTS          = 16'h0010;
  localparam logic [15:0] REG_IRQ_ENABLE      = 16'h0014;
  localparam logic [15:0] REG_NOMINAL_DELAY   = 16'h0018;
  localparam logic [15:0] REG_CAPTURE_SKIP    = 16'h001C;
  localparam logic [15:0] REG_CAPTURE_TIMEOUT = 16'h0020;
  localparam logic [15:0] REG_ENERGY_FLOOR    = 16'h0024;
  localparam logic [15:0] REG_GAIN_FLOOR      = 16'h0028;
  localparam logic [15:0] REG_PIVOT_FLOOR     = 16'h002C;
  localparam logic [15:0] REG_PA_TAIL         = 16'h0030;
  localparam logic [15:0] REG_RESULT_DELAY    = 16'h0040;
  localparam logic [15:0] REG_RESULT_GAIN     = 16'h0044;
  localparam logic [15:0] REG_RESULT_EXPONENT = 16'h0048;
  localparam logic [15:0] REG_ROUND_CYCLES    = 16'h004C;
  localparam logic [15:0] REG_RESULT_PEAK     = 16'h0050;
  localparam logic [15:0] WIN_TABLE0          = 16'h1000;
  localparam logic [15:0] WIN_TABLE1          = 16'h1800;
  localparam logic [15:0] WIN_CAPTURE_TX      = 16'h2000;
  localparam logic [15:0] WIN_CAPTURE_OBS     = 16'h3000;
  localparam logic [15:0] WIN_EQ              = 16'h4000;
  localparam logic [15:0] WIN_RAMP            = 16'h4400;

  localparam logic [31:0] ID_VALUE            = 32'h4F4B4431;
  localparam logic [31:0] CTRL_TX_ENABLE      = 32'h0000_0001;
  localparam logic [31:0] CTRL_MANUAL_SWAP    = 32'h0000_0002;
  localparam logic [31:0] COMMAND_SWAP        = 32'h0000_0002;

  localparam int EV_ROUND_DONE     = 0;
  localparam int EV_ROUND_ERROR    = 1;
  localparam int EV_UNDERRUN       = 2;
  localparam int EV_RESERVED       = 3;
  localparam int EV_START_IGNORED  = 4;
  localparam int EV_FORMAT         = 5;
  localparam int EV_SWAP_DONE      = 6;
  localparam int EV_ABORT          = 7;

  localparam int ST_ROUND_BUSY     = 0;
  localparam int ST_SWAP_PENDING   = 1;
  localparam int ST_LIVE_TABLE     = 2;
  localparam int ST_BURST_ACTIVE   = 3;
  localparam int ST_CORE_IN_RESET  = 4;
  localparam int ST_DAC_IN_RESET   = 5;
  localparam int ST_OBS_IN_RESET   = 6;
  localparam int ST_DISCARDING     = 7;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam int CODE_DONE         = 1;
  localparam int CODE_TIMEOUT      = 2;
  localparam int CODE_CORE_RESET   = 3;
  localparam int CODE_OBS_RESET    = 4;
  localparam int CODE_LOW_ENERGY   = 6;
  localparam int CODE_GAIN         = 7;
  localparam int CODE_PIVOT        = 8;
  localparam int CODE_OVERFLOW     = 9;

  // ==========================================================================
  // Case file layout
  // ==========================================================================
  // Header words: 0 format tag, then {count, offset} of each section.
  localparam logic [63:0] CASE_TAG       = 64'h4F4B_4431_0000_0001;
  localparam int          CASE_WORDS     = 1 << 17;
  localparam string       CASE_FOLDER    = "tests/cases/";
  localparam string       MANUAL_FOLDER  = "manual/";
  localparam int          HDR_WORDS      = 1;
  localparam int          HDR_BURSTS     = 2;
  localparam int          HDR_VARIANTS   = 3;
  localparam int          HDR_TABLES     = 4;
  localparam int          HDR_ROUNDS     = 5;
  localparam int          HDR_RAMP       = 6;
  localparam int          HDR_SETTINGS   = 7;
  localparam int          HDR_SEGMENTS   = 8;
  localparam int          HDR_CHECKS     = 9;
  localparam int          HDR_TIMING     = 10;

  localparam int          SET_PA_DELAY        = 0;
  localparam int          SET_PA_SCALE        = 1;
  localparam int          SET_NOMINAL_DELAY   = 2;
  localparam int          SET_CAPTURE_SKIP    = 3;
  localparam int          SET_ENERGY_FLOOR    = 4;
  localparam int          SET_GAIN_FLOOR      = 5;
  localparam int          SET_PIVOT_FLOOR     = 6;
  localparam int          SET_PA_TAIL         = 7;
  localparam int          SET_CAPTURE_TIMEOUT = 8;
  localparam int          SET_OBS_MODE        = 9;
  localparam int          SET_PA_COMPRESSION  = 10;
  localparam int          SET_PA_NEXT         = 11;
  localparam int          SET_LATENCY         = 12;
  localparam int          SET_FLOOR_NEXT      = 16;
  localparam int          SET_PIVOT_NEXT      = 17;
  localparam int          SET_EQ_WORDS        = 18;
  localparam int          SET_OVERWRITE_FIRST = 19;
  localparam int          SET_OVERWRITE_COUNT = 20;
  localparam int          SET_OVERWRITE_VALUE = 21;
  localparam int          SET_NOMINAL_NEXT    = 22;
  localparam int          SET_GAIN_FLOOR_NEXT = 23;
  localparam int          SET_GAIN_FLOOR_LAST = 24;
  localparam int          SET_PA_PHASE        = 25;
  localparam int          SET_SWAP_COMMAND    = 26;
  localparam int          SET_SWAP_LATENCY    = 27;

  localparam int          BURST_TRUNCATE      = 0;
  localparam int          BURST_LATENCY       = 1;
  localparam int          BURST_THROUGHPUT    = 2;

  localparam int          OBS_LOOP            = 0;
  localparam int          OBS_SILENT          = 1;
  localparam int          OBS_ZERO            = 2;

  localparam int          ROUND_BLOCK         = 16;
  localparam int          ROUND_MANUAL        = 13;
  localparam int          EQ_WORDS            = 102;
  localparam int          FIT_EQ_WORDS        = 90;

  // Peak data: word 0 format tag, word 1 {lags a round, round count}, then
  // {capture lag, peak metric} for each lag of each round block.
  localparam logic [63:0] PEAK_TAG            = 64'h4F4B_4431_5045_414B;
  localparam int          PEAK_WORDS          = 256;
  localparam int          PEAK_LAGS           = 3;

  // Manual swap runs (release 1.4): flags of a round in word 13 of its
  // block, and checkpoints {SWAP_PENDING, LIVE_TABLE, TABLE1, TABLE0} in bits
  // 48, 32, 31:16 and 15:0, where ROUND_TABLE + r names round r's table.
  localparam int          MANUAL_REQUEST      = 1;
  localparam int          MANUAL_REFRESHED    = 2;
  localparam int          ROUND_TABLE         = 16'h8000;
  localparam int          MAX_ROUNDS          = 16;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int          AXI_WAIT_LIMIT      = 4000;
  localparam int          WORD_WAIT_LIMIT     = 200000;
  localparam int          ROUND_WAIT_LIMIT    = 200000;
  localparam int          FAIL_PRINT_LIMIT    = 40;
  localparam int          LATENCY_LIMIT       = 24;
  localparam int          IDLE_LATENCY_LOW    = 17;
  localparam int          IDLE_LATENCY_HIGH   = 20;
  localparam int          SWAP_LATENCY_LIMIT  = 22;
  localparam int          ROUND_BUDGET        = 50000;
  localparam int          WINDOW_READ_CYCLES  = 6;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        clk_core;
  logic        clk_dac;
  logic        clk_axi;
  logic        clk_obs;
  logic        rst_core_n;
  logic        rst_dac_n;
  logic        rst_axi_n;
  logic        rst_obs_n;

  logic [31:0] sym_data;
  logic        sym_valid;
  wire         sym_ready;

  wire  [15:0] dac_i;
  wire  [15:0] dac_q;
  wire         dac_valid;
  wire         dac_pa_en;

  logic [13:0] obs_i;
  logic [13:0] obs_q;
  logic        obs_valid;

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;
  wire         irq;

  logic        scan_en;
  logic [15:0] scan_in;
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
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
    .dac_pa_en     (dac_pa_en),
    .obs_i         (obs_i),
    .obs_q         (obs_q),
    .obs_valid     (obs_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Run settings and result reporting
  // ==========================================================================
  string       test_name;
  real         period_ns;
  bit          monitor_enable;
  int          dac_mask_slots;
  int          error_count;
  logic [63:0] case_data [0:CASE_WORDS-1];
  logic [63:0] peak_data [0:PEAK_WORDS-1];

  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = 1.0;
    return value;
  endfunction

  task automatic fail(input string message);
    error_count = error_count + 1;
    if (error_count <= FAIL_PRINT_LIMIT)
      $display("BENCH FAIL %t: %s", $realtime, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition)
      fail(message);
  endtask

  task automatic note(input string message);
    $display("bench %t: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_core, clk_axi and clk_dac come from one process so that their
  // rising edges fall in the same time step. Edge n is placed at n half
  // periods from time 0, computed afresh for every edge, so the rounding of
  // a half period such as 0.4545 ns never accumulates and the clk_dac phase
  // stays tied to the clk_core edge count over any run length.
  int unsigned half_count;

  initial begin : related_clocks
    real half_period;
    real next_edge;
    half_period = read_period() / 2.0;
    clk_core = 1'b0;
    clk_axi = 1'b0;
    clk_dac = 1'b0;
    half_count = 0;
    forever begin
      next_edge = (half_count + 1) * half_period;
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      half_count = half_count + 1;
      clk_core = half_count[0];
      clk_axi = (half_count % 4 == 1) || (half_count % 4 == 2);
      clk_dac = (half_count % 8 >= 1) && (half_count % 8 <= 4);
    end
  end

  // clk_obs runs 25 ppm slow against the converter clock and starts 0.1 of a
  // core period after a converter edge. Edge times are computed from the
  // edge count, so rounding to the time precision never accumulates.
  real obs_period;

  initial begin : observation_clock
    real     start_offset;
    real     next_edge;
    longint  edge_count;
    obs_period = 4.0 * read_period() * 1.000025;
    start_offset = 0.6 * read_period();
    clk_obs = 1'b0;
    edge_count = 0;
    forever begin
      next_edge = start_offset + edge_count * obs_period / 2.0;
      if (next_edge > $realtime)
        #(next_edge - $realtime);
      clk_obs = ~clk_obs;
      edge_count = edge_count + 1;
    end
  end

  // Every input is driven, and every output sampled, at the falling edge of
  // its clock, so that no simulator can order the bench against the
  // design's registers at the rising edge.
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic axi_cycles(input int count);
    repeat (count) @(negedge clk_axi);
  endtask

  function automatic int cycles_since(input real start_time);
    return $rtoi(($realtime - start_time) / period_ns + 0.5);
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================
  function automatic int section_offset(input int header);
    return int'(case_data[header][31:0]);
  endfunction

  function automatic int section_count(input int header);
    return int'(case_data[header][63:32]);
  endfunction

  function automatic logic [31:0] setting(input int index);
    return case_data[section_offset(HDR_SETTINGS) + index][31:0];
  endfunction

  // Settings from SET_PA_PHASE on are written only by the runs that use
  // them, and read as 0 elsewhere.
  function automatic logic [31:0] extended_setting(input int index);
    return (index < section_count(HDR_SETTINGS)) ? setting(index) : 32'd0;
  endfunction

  function automatic logic [31:0] table_entry(input int variant, input int entry);
    return case_data[section_offset(HDR_TABLES) + variant * 512 + entry][31:0];
  endfunction

  function automatic logic [63:0] round_word(input int round, input int index);
    return case_data[section_offset(HDR_ROUNDS) + round * ROUND_BLOCK + index];
  endfunction

  function automatic bit manual_run(input string name);
    return name.len() > 7 && name.substr(0, 6) == "manual_";
  endfunction

  task automatic load_case();
    string path;
    string folder;
    folder = manual_run(test_name) ? {CASE_FOLDER, MANUAL_FOLDER} : CASE_FOLDER;
    path = {folder, test_name, ".hex"};
    case_data[0] = 64'd0;
    $readmemh(path, case_data);
    if (case_data[0] !== CASE_TAG) begin
      fail({"case file missing or unreadable: ", path});
      finish_run();
    end
    path = {folder, "peaks/", test_name, ".hex"};
    peak_data[0] = 64'd0;
    $readmemh(path, peak_data);
    if (peak_data[0] !== PEAK_TAG || int'(peak_data[1][47:32]) != PEAK_LAGS ||
        int'(peak_data[1][31:0]) != section_count(HDR_ROUNDS)) begin
      fail({"peak data missing or not that of the case file: ", path});
      finish_run();
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_obs_n = 1'b0;
    core_cycles(48);
    #(0.3 * period_ns);
    rst_dac_n = 1'b1;
    rst_obs_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    core_cycles(16);
    monitor_enable = 1'b1;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  task automatic axi_idle();
    s_axi_awaddr = 16'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = 16'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
  endtask

  int   axi_hold_ready;
  real  axi_handshake_time;
  int   axi_read_cycles;

  // Address and data phases of a write, driven from the next falling edge.
  // Returns at the falling edge after the last of the two handshakes.
  task automatic axi_write_request(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output bit accepted);
    bit address_taken;
    bit data_taken;
    int waited;
    @(negedge clk_axi);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = (axi_hold_ready == 0);
    waited = 0;
    accepted = 1'b0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(posedge clk_axi);
      if (data_taken)
        axi_handshake_time = $realtime;
      @(negedge clk_axi);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      waited = waited + 1;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("AXI write 0x%04h: address or data never accepted", address));
        axi_idle();
        return;
      end
    end
    accepted = 1'b1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    bit accepted;
    int waited;
    response = 2'bxx;
    axi_write_request(address, data, strobe, accepted);
    if (!accepted)
      return;
    if (axi_hold_ready > 0) begin
      repeat (axi_hold_ready) @(negedge clk_axi);
      s_axi_bready = 1'b1;
    end
    waited = 0;
    while (s_axi_bvalid !== 1'b1) begin
      @(negedge clk_axi);
      waited = waited + 1;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("AXI write 0x%04h: no response", address));
        return;
      end
    end
    response = s_axi_bresp;
    @(posedge clk_axi);
  endtask

  // Completes a read whose address is already offered.
  task automatic axi_read_complete(input logic [15:0] address, output logic [31:0] data,
                                   output logic [1:0] response);
    int waited;
    data = 32'hxxxxxxxx;
    response = 2'bxx;
    waited = 0;
    while (s_axi_arready !== 1'b1) begin
      @(negedge clk_axi);
      waited = waited + 1;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("AXI read 0x%04h: address never accepted", address));
        axi_idle();
        return;
      end
    end
    @(posedge clk_axi);
    axi_handshake_time = $realtime;
    @(negedge clk_axi);
    s_axi_arvalid = 1'b0;
    if (axi_hold_ready > 0) begin
      repeat (axi_hold_ready) @(negedge clk_axi);
      s_axi_rready = 1'b1;
    end
    waited = 0;
    while (s_axi_rvalid !== 1'b1) begin
      @(negedge clk_axi);
      waited = waited + 1;
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("AXI read 0x%04h: no response", address));
        return;
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(posedge clk_axi);
    axi_read_cycles = $rtoi(($realtime - axi_handshake_time) / (2.0 * period_ns) + 0.5);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge clk_axi);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = (axi_hold_ready == 0);
    axi_read_complete(address, data, response);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== expected)
      fail($sformatf("write 0x%04h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    write_expect(address, data, RESP_OKAY);
  endtask

  task automatic read_expect(input logic [15:0] address, output logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected)
      fail($sformatf("read 0x%04h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    read_expect(address, data, RESP_OKAY);
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, data, expected, mask));
  endtask

  // ==========================================================================
  // Events and interrupt
  // ==========================================================================
  logic [31:0] events_seen;

  task automatic collect_events(output logic [31:0] events);
    reg_read(REG_EVENTS, events);
    if (events !== 32'd0)
      reg_write(REG_EVENTS, events);
    events_seen = events_seen | events;
  endtask

  // ==========================================================================
  // Framer driver
  // ==========================================================================
  // A segment header holds {burst count, first burst, word count, first word}
  // in bits 63:52, 51:40, 39:24 and 23:0. A word entry holds {burst within
  // the segment + 1, gap in core cycles from the previous handshake, word}.
  real  word_handshake_time;
  real  burst_handshake_time [0:4095];
  bit   burst_near_swap [0:4095];
  bit   burst_meets_swap [0:4095];
  bit   next_burst_meets_swap;
  int   expected_burst [0:4095];
  int   bursts_queued;
  int   words_sent;

  initial begin
    sym_data = 32'd0;
    sym_valid = 1'b0;
    words_sent = 0;
    bursts_queued = 0;
    next_burst_meets_swap = 1'b0;
  end

  // Offers a word from the next falling edge and returns at the rising edge
  // that takes it, or after limit edges without a handshake.
  task automatic offer_word(input logic [31:0] word, input int limit, output bit taken);
    bit ready_now;
    @(negedge clk_core);
    sym_data = word;
    sym_valid = 1'b1;
    taken = 1'b0;
    for (int waited = 0; waited <= limit; waited++) begin
      ready_now = (sym_ready === 1'b1);
      @(posedge clk_core);
      if (ready_now) begin
        taken = 1'b1;
        word_handshake_time = $realtime;
        return;
      end
      @(negedge clk_core);
    end
    sym_valid = 1'b0;
  endtask

  task automatic queue_segment(input int segment, output int first_position);
    logic [63:0] header;
    header = case_data[section_offset(HDR_SEGMENTS) + segment];
    first_position = bursts_queued;
    for (int burst = 0; burst < int'(header[63:52]); burst++) begin
      expected_burst[bursts_queued] = int'(header[51:40]) + burst;
      bursts_queued = bursts_queued + 1;
    end
  endtask

  task automatic send_segment(input int segment);
    send_segment_from(segment, -1.0);
  endtask

  // With first_edge at 0 or above, the first word is offered from the falling
  // edge before the clk_core edge at that time, and must be taken there.
  task automatic send_segment_from(input int segment, input real first_edge);
    logic [63:0] header;
    logic [63:0] entry;
    int          first_position;
    int          gap;
    int          burst;
    bit          taken;
    header = case_data[section_offset(HDR_SEGMENTS) + segment];
    queue_segment(segment, first_position);
    for (int index = int'(header[23:0]); index < int'(header[23:0]) + int'(header[39:24]); index++) begin
      entry = case_data[section_offset(HDR_WORDS) + index];
      gap = int'(entry[47:32]);
      burst = int'(entry[63:48]) - 1;
      if (first_edge >= 0.0 && index == int'(header[23:0])) begin
        if (first_edge < $realtime + 1.5 * period_ns)
          fail($sformatf("segment %0d: first edge %t already past", segment, first_edge));
        @(negedge clk_core);
        sym_valid = 1'b0;
        while ($realtime < first_edge - 1.75 * period_ns)
          @(negedge clk_core);
      end
      else if (gap > 0) begin
        @(negedge clk_core);
        sym_valid = 1'b0;
        repeat (gap) @(posedge clk_core);
      end
      offer_word(entry[31:0], WORD_WAIT_LIMIT, taken);
      if (!taken) begin
        fail($sformatf("segment %0d: framer word %0d never accepted", segment, index));
        break;
      end
      words_sent = words_sent + 1;
      if (first_edge >= 0.0 && index == int'(header[23:0]))
        check(word_handshake_time > first_edge - 0.1 * period_ns && word_handshake_time < first_edge + 0.1 * period_ns,
              $sformatf("segment %0d: first word taken at %t, offered for the edge at %t", segment,
                        word_handshake_time, first_edge));
      if (burst >= 0) begin
        burst_handshake_time[first_position + burst] = word_handshake_time;
        burst_near_swap[first_position + burst] = swap_possible;
        burst_meets_swap[first_position + burst] = next_burst_meets_swap;
      end
    end
    @(negedge clk_core);
    sym_valid = 1'b0;
  endtask

  // ==========================================================================
  // Converter monitor
  // ==========================================================================
  // Each burst is compared with the model's samples for the table that is
  // live. Once a swap may happen, a burst may instead match the other table,
  // which then becomes live. A burst marked truncatable may end early.
  bit          burst_open;
  int          burst_length;
  int          burst_index;
  logic [31:0] burst_samples [0:16383];
  real         burst_first_time;
  real         burst_last_time;
  real         burst_open_time [0:4095];
  real         burst_end_time [0:4095];
  int          table_content [0:1];
  int          live_index;
  bit          swap_possible;
  int          swaps_seen;
  int          variant_of_burst [0:4095];
  int          tail_count;
  bit          tail_open;
  int          latency_worst;
  int          swap_meet_latency [0:3];
  real         last_close_time;
  real         cycles_per_sample;
  int          pa_tail_setting;

  initial begin
    monitor_enable = 1'b0;
    burst_open = 1'b0;
    burst_length = 0;
    burst_index = 0;
    table_content[0] = 0;
    table_content[1] = 1;
    live_index = 0;
    swap_possible = 1'b0;
    swaps_seen = 0;
    tail_open = 1'b0;
    latency_worst = -1;
    last_close_time = 0.0;
    cycles_per_sample = -1.0;
    pa_tail_setting = 4;
  end

  function automatic logic [63:0] burst_info(input int position);
    if (position >= bursts_queued)
      return 64'd0;
    return case_data[section_offset(HDR_BURSTS) + expected_burst[position]];
  endfunction

  function automatic logic [31:0] expected_sample(input int position, input int variant, input int sample);
    logic [63:0] info;
    info = burst_info(position);
    return case_data[int'(info[31:0]) + variant * int'(info[47:32]) + sample][31:0];
  endfunction

  function automatic int first_mismatch(input int position, input int variant, input int length);
    if (variant < 0 || variant >= int'(burst_info(position)[63:56]))
      return 0;
    for (int sample = 0; sample < length; sample++)
      if (burst_samples[sample] !== expected_sample(position, variant, sample))
        return sample;
    return -1;
  endfunction

  task automatic close_burst();
    logic [63:0] info;
    int          expected_length;
    int          flags;
    int          mismatch;
    int          live;
    int          other;
    burst_open = 1'b0;
    if (burst_index >= bursts_queued) begin
      fail($sformatf("unexpected burst of %0d samples", burst_length));
      return;
    end
    info = burst_info(burst_index);
    expected_length = int'(info[47:32]);
    flags = int'(info[55:48]);
    if (burst_length != expected_length && !(flags[BURST_TRUNCATE] && burst_length < expected_length))
      fail($sformatf("burst %0d (case burst %0d): %0d samples, expected %0d", burst_index,
                     expected_burst[burst_index], burst_length, expected_length));
    live = table_content[live_index];
    other = table_content[1 - live_index];
    mismatch = first_mismatch(burst_index, live, burst_length);
    if (mismatch < 0) begin
      variant_of_burst[burst_index] = live;
    end
    else if (swap_possible && first_mismatch(burst_index, other, burst_length) < 0) begin
      note($sformatf("burst %0d runs on table %0d (variant %0d) after a swap", burst_index, 1 - live_index, other));
      live_index = 1 - live_index;
      swap_possible = 1'b0;
      swaps_seen = swaps_seen + 1;
      variant_of_burst[burst_index] = other;
    end
    else begin
      fail($sformatf("burst %0d (case burst %0d) sample %0d: 0x%08h, expected 0x%08h from table %0d (variant %0d)",
                     burst_index, expected_burst[burst_index], mismatch, burst_samples[mismatch],
                     expected_sample(burst_index, live, mismatch), live_index, live));
      variant_of_burst[burst_index] = -1;
    end
    if (flags[BURST_THROUGHPUT] && burst_length > 1)
      cycles_per_sample = (burst_last_time - burst_first_time) / period_ns / (burst_length - 1);
    if (burst_length < expected_length)
      tail_open = 1'b0;
    burst_end_time[burst_index] = burst_last_time;
    last_close_time = $realtime;
    burst_index = burst_index + 1;
  endtask

  always @(negedge clk_dac) begin : converter_monitor
    int          latency;
    int          phase;
    logic [63:0] info;
    if (monitor_enable && rst_dac_n === 1'b1 && dac_mask_slots == 0) begin
      if (burst_open && (dac_valid !== 1'b1 || burst_length == int'(burst_info(burst_index)[47:32]))) begin
        tail_open = 1'b1;
        tail_count = 0;
        close_burst();
      end
      if (dac_valid === 1'b1) begin
        if (!burst_open) begin
          burst_open = 1'b1;
          burst_length = 0;
          burst_first_time = $realtime;
          if (burst_index < 4096)
            burst_open_time[burst_index] = $realtime;
          if (dac_pa_en !== 1'b1)
            fail("dac_pa_en low with the first sample of a burst");
          // Latency counts only for a burst whose first word found the
          // converter idle. The launching clk_dac edge is half a converter
          // period before this falling edge. A swap may go ahead of the first
          // word, so the model's exact latency holds only where none can.
          info = burst_info(burst_index);
          if (burst_index < bursts_queued && burst_handshake_time[burst_index] > last_close_time) begin
            latency = $rtoi(($realtime - 2.0 * period_ns - burst_handshake_time[burst_index]) / period_ns + 0.5);
            if (latency > latency_worst)
              latency_worst = latency;
            if (latency > LATENCY_LIMIT)
              fail($sformatf("burst %0d: latency %0d cycles, more than %0d", burst_index, latency, LATENCY_LIMIT));

            // The model's latency depends on the handshake's place among the
            // four clk_core edges of a converter period.
            phase = $rtoi((burst_handshake_time[burst_index] - 0.5 * period_ns) / period_ns + 0.5) % 4;
            if (info[48 + BURST_LATENCY] && !burst_near_swap[burst_index] &&
                latency != int'(setting(SET_LATENCY + phase)))
              fail($sformatf("burst %0d: latency %0d cycles, the model gives %0d at clk_dac phase %0d", burst_index,
                             latency, setting(SET_LATENCY + phase), phase));

            // A burst whose first word was taken at the first edge that saw
            // a pending swap has the model's latency for that case.
            if (burst_meets_swap[burst_index]) begin
              note($sformatf("burst %0d: latency %0d cycles with a swap met at its first word, the model gives %0d at clk_dac phase %0d",
                             burst_index, latency, extended_setting(SET_SWAP_LATENCY + phase), phase));
              if (latency != int'(extended_setting(SET_SWAP_LATENCY + phase)))
                fail($sformatf("burst %0d: latency %0d cycles with a swap met at its first word, the model gives %0d at clk_dac phase %0d",
                               burst_index, latency, extended_setting(SET_SWAP_LATENCY + phase), phase));
              swap_meet_latency[phase] = latency;
            end
          end
        end
        if (burst_length < 16384)
          burst_samples[burst_length] = {dac_q, dac_i};
        burst_length = burst_length + 1;
        burst_last_time = $realtime;
        tail_open = 1'b0;
      end
      else begin
        if (dac_i !== 16'd0 || dac_q !== 16'd0)
          fail($sformatf("converter sample 0x%04h 0x%04h outside a burst", dac_i, dac_q));
        if (tail_open) begin
          if (dac_pa_en === 1'b1)
            tail_count = tail_count + 1;
          else begin
            if (tail_count != pa_tail_setting)
              fail($sformatf("dac_pa_en held %0d samples after a burst, PA_TAIL is %0d", tail_count,
                             pa_tail_setting));
            tail_open = 1'b0;
          end
        end
        else if (dac_pa_en !== 1'b0)
          fail("dac_pa_en high outside a burst and its tail");
      end
    end
    else begin
      if (burst_open)
        close_burst();
      tail_open = 1'b0;
      if (dac_mask_slots > 0)
        dac_mask_slots = dac_mask_slots - 1;
    end
  end

  task automatic wait_bursts(input int count, input int limit);
    int waited;
    waited = 0;
    while (burst_index < count) begin
      @(negedge clk_dac);
      waited = waited + 1;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d bursts seen", burst_index, count));
        return;
      end
    end
  endtask

  // Brings the monitor's view of the live table in line with STATUS after a
  // swap. A swap falls between bursts, from the zero tail of the burst before
  // it on, so that burst can still be leaving the converter port. A burst
  // issued before the STATUS read shows at the port within 17 cycles, and
  // the one open then is judged first, on either table. Every later burst
  // must run on the new table.
  task automatic follow_swap();
    logic [31:0] status;
    int          position;
    reg_read(REG_STATUS, status);
    if (status[ST_SWAP_PENDING])
      return;
    if (int'(status[ST_LIVE_TABLE]) != live_index) begin
      if (!swap_possible)
        fail("LIVE_TABLE changed with no swap requested");
      core_cycles(20);
      if (burst_open) begin
        position = burst_index;
        for (int waited = 0; burst_index == position; waited++) begin
          if (waited > 16384) begin
            fail($sformatf("burst %0d still open while following a swap", position));
            break;
          end
          @(negedge clk_dac);
        end
      end
      if (int'(status[ST_LIVE_TABLE]) != live_index) begin
        live_index = int'(status[ST_LIVE_TABLE]);
        swap_possible = 1'b0;
        swaps_seen = swaps_seen + 1;
      end
    end
  endtask

  // ==========================================================================
  // Port rules
  // ==========================================================================
  // Control outputs are known once reset has acted, and a write or read
  // response stays on the bus, unchanged, until it is taken.
  bit          write_response_held;
  bit          read_response_held;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;

  always @(negedge clk_axi) begin : axi_rules
    if (monitor_enable && rst_axi_n === 1'b1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, irq}))
        fail("AXI control output unknown");
      if (write_response_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
        fail("write response dropped or changed before BREADY");
      if (read_response_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
        fail("read response dropped or changed before RREADY");
      write_response_held = (s_axi_bvalid === 1'b1) && !s_axi_bready;
      read_response_held = (s_axi_rvalid === 1'b1) && !s_axi_rready;
      held_bresp = s_axi_bresp;
      held_rresp = s_axi_rresp;
      held_rdata = s_axi_rdata;
    end
    else begin
      write_response_held = 1'b0;
      read_response_held = 1'b0;
    end
  end

  always @(negedge clk_core)
    if (monitor_enable && $isunknown(sym_ready))
      fail("sym_ready unknown");

  always @(negedge clk_dac)
    if (monitor_enable && $isunknown({dac_valid, dac_pa_en}))
      fail("dac_valid or dac_pa_en unknown");

  // ==========================================================================
  // PA loopback
  // ==========================================================================
  // Memoryless compression, a turn that grows with power (AM/PM, 0 unless
  // the run sets it), a fixed rotation and a delay of pa_delay converter
  // samples, fed back on the observation port. model/gen_cases.py holds the
  // same arithmetic.
  localparam longint PA_COS         = 15396;
  localparam longint PA_SIN         = 5604;

  logic [31:0] dac_history [0:1023];
  int          dac_history_count;
  int          pa_delay;
  longint      pa_scale;
  longint      pa_compression;
  longint      pa_phase;
  int          obs_mode;

  initial begin
    dac_history_count = 0;
    pa_delay = 40;
    pa_scale = 16384;
    pa_compression = 8192;
    pa_phase = 0;
    obs_mode = OBS_LOOP;
    obs_i = 14'd0;
    obs_q = 14'd0;
    obs_valid = 1'b0;
  end

  always @(negedge clk_dac) begin
    dac_history[dac_history_count % 1024] = (dac_valid === 1'b1) ? {dac_q, dac_i} : 32'd0;
    dac_history_count = dac_history_count + 1;
  end

  function automatic longint saturate14(input longint value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  function automatic logic [27:0] pa_output(input logic [31:0] sample);
    longint in_i;
    longint in_q;
    longint power;
    longint gain;
    longint turn;
    longint compressed_i;
    longint compressed_q;
    longint rotated_i;
    longint rotated_q;
    longint out_i;
    longint out_q;
    in_i = longint'($signed(sample[15:0]));
    in_q = longint'($signed(sample[31:16]));
    power = (in_i * in_i + in_q * in_q) >>> 15;
    gain = 16384 - ((power * pa_compression) >>> 16);
    turn = (power * pa_phase) >>> 16;
    compressed_i = (in_i * gain - in_q * turn) >>> 14;
    compressed_q = (in_q * gain + in_i * turn) >>> 14;
    rotated_i = (compressed_i * PA_COS - compressed_q * PA_SIN) >>> 14;
    rotated_q = (compressed_i * PA_SIN + compressed_q * PA_COS) >>> 14;
    out_i = saturate14((rotated_i * pa_scale) >>> 16);
    out_q = saturate14((rotated_q * pa_scale) >>> 16);
    return {out_q[13:0], out_i[13:0]};
  endfunction

  always @(negedge clk_obs) begin : observation_source
    logic [27:0] echo;
    int          index;
    index = dac_history_count - pa_delay;
    echo = (index >= 0) ? pa_output(dac_history[index % 1024]) : 28'd0;
    case (obs_mode)
      OBS_SILENT: begin
        obs_valid = 1'b0;
        obs_i = 14'd0;
        obs_q = 14'd0;
      end
      OBS_ZERO: begin
        obs_valid = 1'b1;
        obs_i = 14'd0;
        obs_q = 14'd0;
      end
      default: begin
        obs_valid = 1'b1;
        obs_i = echo[13:0];
        obs_q = echo[27:14];
      end
    endcase
  end

  // ==========================================================================
  // Block set-up
  // ==========================================================================
  task automatic load_ramp();
    int offset;
    offset = section_offset(HDR_RAMP);
    for (int step = 0; step < 64; step++)
      reg_write(WIN_RAMP + 16'(4 * step), case_data[offset + step][31:0]);
  endtask

  task automatic load_table(input logic [15:0] window, input int variant);
    for (int entry = 0; entry < 512; entry++)
      reg_write(window + 16'(4 * entry), table_entry(variant, entry));
  endtask

  // Reads back a table window against a variant, every step-th entry.
  task automatic verify_table(input logic [15:0] window, input int variant, input int step, input string what);
    logic [31:0] data;
    int          wrong;
    wrong = 0;
    for (int entry = 0; entry < 512; entry += step) begin
      reg_read(window + 16'(4 * entry), data);
      if (data !== table_entry(variant, entry)) begin
        wrong = wrong + 1;
        if (wrong <= 4)
          fail($sformatf("%s: entry %0d reads 0x%08h, expected 0x%08h (variant %0d)", what, entry, data,
                         table_entry(variant, entry), variant));
      end
    end
    if (wrong > 4)
      fail($sformatf("%s: %0d entries wrong in all", what, wrong));
  endtask

  task automatic configure();
    pa_delay = int'(setting(SET_PA_DELAY));
    pa_scale = longint'(setting(SET_PA_SCALE));
    pa_compression = longint'(setting(SET_PA_COMPRESSION));
    pa_phase = longint'($signed(extended_setting(SET_PA_PHASE)));
    obs_mode = int'(setting(SET_OBS_MODE));
    pa_tail_setting = int'(setting(SET_PA_TAIL));
    reg_write(REG_NOMINAL_DELAY, setting(SET_NOMINAL_DELAY));
    reg_write(REG_CAPTURE_SKIP, setting(SET_CAPTURE_SKIP));
    reg_write(REG_CAPTURE_TIMEOUT, setting(SET_CAPTURE_TIMEOUT));
    reg_write(REG_ENERGY_FLOOR, setting(SET_ENERGY_FLOOR));
    reg_write(REG_GAIN_FLOOR, setting(SET_GAIN_FLOOR));
    reg_write(REG_PIVOT_FLOOR, setting(SET_PIVOT_FLOOR));
    reg_write(REG_PA_TAIL, setting(SET_PA_TAIL));
    reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
  endtask

  task automatic bring_up(input bit load_spare);
    reset_all();
    load_ramp();
    load_table(WIN_TABLE0, 0);
    if (load_spare)
      load_table(WIN_TABLE1, 1);
    configure();
    reg_write(REG_CTRL, 32'd1);
  endtask

  // ==========================================================================
  // Training rounds
  // ==========================================================================
  real round_start_time;
  int  round_result_lag;
  int  training_cycles;

  task automatic start_round();
    reg_write(REG_COMMAND, 32'd1);
    round_start_time = axi_handshake_time;
  endtask

  // Waits for the round's end event and returns its code.
  task automatic wait_round(output int code, output int cycles);
    logic [31:0] events;
    logic [31:0] status;
    int          waited;
    waited = 0;
    code = -1;
    cycles = -1;
    forever begin
      @(negedge clk_axi);
      if (irq === 1'b1) begin
        cycles = cycles_since(round_start_time);
        collect_events(events);
        if (events[EV_ROUND_DONE] || events[EV_ROUND_ERROR]) begin
          check(!(events[EV_ROUND_DONE] && events[EV_ROUND_ERROR]), "ROUND_DONE and ROUND_ERROR together");
          reg_read(REG_STATUS, status);
          code = int'(status[11:8]);
          check(status[ST_ROUND_BUSY] == 1'b0, "ROUND_BUSY still set after the round's end event");
          check(events[EV_ROUND_DONE] == (code == CODE_DONE),
                $sformatf("end event does not agree with LAST_CODE %0d", code));
          return;
        end
      end
      waited = waited + 1;
      if (waited > ROUND_WAIT_LIMIT) begin
        fail("round never ended");
        return;
      end
    end
  endtask

  // ==========================================================================
  // Peak metric
  // ==========================================================================
  function automatic logic [63:0] peak_entry(input int round, input int lag_index);
    return peak_data[2 + PEAK_LAGS * round + lag_index];
  endfunction

  // Lag index of the model capture that the observed capture window holds.
  // Matches with different peaks leave the capture undecided, which fails.
  task automatic capture_lag_index(input int round, output int index);
    logic [31:0] data;
    bit          match [0:PEAK_LAGS-1];
    foreach (match[lag_index])
      match[lag_index] = 1'b1;
    for (int sample = 4; sample < 1024; sample += 60) begin
      reg_read(WIN_CAPTURE_OBS + 16'(4 * sample), data);
      foreach (match[lag_index])
        if (data !== capture_sample(round, lag_index, sample))
          match[lag_index] = 1'b0;
    end
    index = -1;
    foreach (match[lag_index]) begin
      if (match[lag_index] && index < 0)
        index = lag_index;
      else if (match[lag_index] && peak_entry(round, lag_index)[29:0] != peak_entry(round, index)[29:0])
        fail($sformatf("round %0d: observed capture matches lags %0d and %0d, which differ in peak", round,
                       index, lag_index));
    end
    if (index < 0)
      fail($sformatf("round %0d: observed capture matches none of the model's lags", round));
  endtask

  // The model's peak for a round that found this lag. It is 0 for a round
  // that ended before its search. Where the case file lists no lag, the
  // search may end at an end lag whatever the loop, so the capture itself
  // tells the lag.
  task automatic expected_peak(input int round, input int lag, output logic [29:0] peak);
    logic [63:0] block;
    int          lag_first;
    int          index;
    block = round_word(round, 0);
    lag_first = int'(peak_entry(round, 0)[47:32]);
    peak = 30'd0;
    if (peak_entry(round, 0) == 64'd0)
      return;
    if (int'(block[31:16]) > 0) begin
      if (lag < lag_first || lag >= lag_first + PEAK_LAGS) begin
        fail($sformatf("round %0d: RESULT_DELAY %0d outside the lags of the peak data", round, lag));
        peak = 30'h3FFF_FFFF;
        return;
      end
      index = lag - lag_first;
    end
    else
      capture_lag_index(round, index);
    peak = (index < 0) ? 30'h3FFF_FFFF : peak_entry(round, index)[29:0];
  endtask

  task automatic check_peak(input int round, input int lag, input string what);
    logic [29:0] peak;
    expected_peak(round, lag, peak);
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, {2'b00, peak}, $sformatf("round %0d: RESULT_PEAK %s", round, what));
  endtask

  // Both results read 0 from a round's start through its search. STATUS is
  // read last, so the stage it gives bounds the stage of both reads.
  task automatic expect_results_cleared(input int stage, input string what);
    logic [31:0] status;
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, {"RESULT_PEAK ", what});
    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, {"RESULT_DELAY ", what});
    reg_read(REG_STATUS, status);
    check(status[ST_ROUND_BUSY] === 1'b1 && int'(status[15:12]) == stage,
          $sformatf("%s: STATUS 0x%04h, expected stage %0d", what, status[15:0], stage));
  endtask

  // RESULT_GAIN and RESULT_EXPONENT hold the gain pass's results from its
  // end on, whatever the round's code.
  task automatic check_gain_results(input int round, input logic [63:0] lag_entry);
    logic [31:0] data;
    reg_read(REG_RESULT_GAIN, data);
    check(data === lag_entry[31:0],
          $sformatf("round %0d: RESULT_GAIN 0x%08h, model 0x%08h", round, data, lag_entry[31:0]));
    reg_read(REG_RESULT_EXPONENT, data);
    check(data[5:0] === lag_entry[53:48],
          $sformatf("round %0d: RESULT_EXPONENT %0d, model %0d", round, data[5:0], lag_entry[53:48]));
  endtask

  // Checks a finished round against the model and returns the table variant
  // that the round's lag selects.
  task automatic check_round(input int round, input int code, input int cycles, output int variant);
    logic [63:0] block;
    logic [63:0] lag_entry;
    logic [31:0] data;
    int          lag_first;
    int          lag_count;
    int          lag;
    block = round_word(round, 0);
    lag_first = int'(block[15:0]);
    lag_count = int'(block[31:16]);
    variant = -1;
    reg_read(REG_RESULT_DELAY, data);
    lag = int'(data[9:0]);
    round_result_lag = lag;
    note($sformatf("round %0d: code %0d, lag %0d, %0d cycles", round, code, lag, cycles));
    if (lag < lag_first || lag >= lag_first + lag_count) begin
      if (code == CODE_DONE || int'(block[63:48]) == 0)
        fail($sformatf("round %0d: RESULT_DELAY %0d outside the expected lags %0d to %0d", round, lag, lag_first,
                       lag_first + lag_count - 1));
      lag = -1;
    end
    if (lag >= 0) begin
      lag_entry = round_word(round, 1 + lag - lag_first);
      check(code == int'(lag_entry[47:32]),
            $sformatf("round %0d: LAST_CODE %0d, the model gives %0d at lag %0d", round, code,
                      int'(lag_entry[47:32]), lag));
      if (code == CODE_DONE || code == CODE_GAIN)
        check_gain_results(round, lag_entry);
      if (code == CODE_DONE)
        variant = int'(block[47:32]) + lag - lag_first;
    end
    else if (int'(block[63:48]) != 0) begin
      check(code == int'(block[63:48]),
            $sformatf("round %0d: LAST_CODE %0d, expected %0d", round, code, int'(block[63:48])));
    end
    reg_read(REG_ROUND_CYCLES, data);
    if (cycles >= 0 && (int'(data) > cycles || cycles - int'(data) > 64))
      fail($sformatf("round %0d: ROUND_CYCLES %0d against %0d measured at the ports", round, data, cycles));

    // RESULT_PEAK holds the search's peak whatever the code, and a write
    // leaves it as it is.
    check_peak(round, round_result_lag, "after the round");
    write_expect(REG_RESULT_PEAK, 32'hFFFF_FFFF, RESP_OKAY);
    check_peak(round, round_result_lag, "after a write to it");
  endtask

  // ==========================================================================
  // Run end
  // ==========================================================================
  task automatic finish_run();
    if (burst_open)
      note("a burst was still open at the end of the run");
    note($sformatf("%0d bursts checked, %0d swaps followed, %0d framer words sent", burst_index, swaps_seen,
                   words_sent));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end
    $finish;
  endtask


  initial begin : watchdog
    int limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit))
      limit = 600000;
    #(limit * read_period());
    fail($sformatf("watchdog: run not finished after %0d core cycles", limit));
    finish_run();
  end

  // ==========================================================================
  // Shared run steps
  // ==========================================================================
  task automatic expect_all_bursts(input int limit);
    wait_bursts(bursts_queued, limit);
    core_cycles(400);
    if (burst_index != bursts_queued)
      fail($sformatf("%0d bursts seen, %0d expected", burst_index, bursts_queued));
  endtask

  // Waits until a word is offered and sym_ready is high, then returns in the
  // middle of that cycle, so that the next clk_core edge would complete the
  // handshake.
  task automatic wait_handshake_pending(input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      @(posedge clk_core);
      #(0.3 * period_ns);
      if (sym_valid === 1'b1 && sym_ready === 1'b1)
        return;
    end
    fail("no handshake offered to assert a reset against");
  endtask

  // Asserts for exactly one core edge that sym_ready stays low while reset
  // or in-reset conditions hold.
  bit ready_must_be_low;
  int ready_violations;

  initial begin
    ready_must_be_low = 1'b0;
    ready_violations = 0;
  end

  always @(negedge clk_core)
    if (ready_must_be_low && sym_ready !== 1'b0) begin
      ready_violations = ready_violations + 1;
      if (ready_violations <= 4)
        fail("sym_ready not low while its reset condition holds");
    end

  task automatic expect_events(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] events;
    collect_events(events);
    if ((events_seen & mask) !== (expected & mask))
      fail($sformatf("%s: events seen 0x%02h, expected 0x%02h under mask 0x%02h", what, events_seen, expected,
                     mask));
  endtask

  // Waits for a swap to be reported and follows it.
  task automatic wait_swap(input int limit);
    logic [31:0] events;
    for (int waited = 0; waited < limit; waited += 64) begin
      if (events_seen[EV_SWAP_DONE])
        break;
      axi_cycles(32);
      if (irq === 1'b1)
        collect_events(events);
    end
    if (!events_seen[EV_SWAP_DONE])
      fail("SWAP_DONE never reported");
    events_seen[EV_SWAP_DONE] = 1'b0;
    follow_swap();
  endtask

  // Case files keep every fourth captured sample: the transmitted capture,
  // then the observed capture of each lag.
  function automatic logic [31:0] capture_sample(input int round, input int lag_index, input int sample);
    int base;
    base = int'(round_word(round, 15)[31:0]);
    if (base == 0)
      return 32'hxxxxxxxx;
    return case_data[base + 256 * (1 + lag_index) + sample / 4][31:0];
  endfunction

  // Compares sampled capture words with the model's capture of a round.
  task automatic verify_capture(input int round, input int lag, input int step);
    logic [31:0] data;
    int          lag_index;
    int          wrong;
    if (round_word(round, 15) == 64'd0)
      return;
    lag_index = lag - int'(round_word(round, 0)[15:0]);
    wrong = 0;
    for (int sample = 0; sample < 1024; sample += step) begin
      reg_read(WIN_CAPTURE_TX + 16'(4 * sample), data);
      if (data !== capture_sample(round, -1, sample)) begin
        wrong = wrong + 1;
        if (wrong <= 3)
          fail($sformatf("round %0d: tx capture sample %0d reads 0x%08h, model 0x%08h", round, sample, data,
                         capture_sample(round, -1, sample)));
      end
      reg_read(WIN_CAPTURE_OBS + 16'(4 * sample), data);
      if (data !== capture_sample(round, lag_index, sample)) begin
        wrong = wrong + 1;
        if (wrong <= 3)
          fail($sformatf("round %0d: observed capture sample %0d reads 0x%08h, model 0x%08h at lag %0d", round,
                         sample, data, capture_sample(round, lag_index, sample), lag));
      end
    end
  endtask

  // Compares the equation SRAM, from word 0, with the model's round.
  task automatic verify_equations(input int round, input int lag, input int words);
    logic [31:0] data;
    logic [63:0] expected;
    int          base;
    int          wrong;
    base = int'(round_word(round, 14)[31:0]);
    if (base == 0)
      return;
    base = base + EQ_WORDS * (lag - int'(round_word(round, 0)[15:0]));
    wrong = 0;
    for (int word = 0; word < words; word++) begin
      expected = case_data[base + word];
      for (int half = 0; half < 2; half++) begin
        reg_read(WIN_EQ + 16'(8 * word + 4 * half), data);
        if (data !== expected[32 * half +: 32]) begin
          wrong = wrong + 1;
          if (wrong <= 3)
            fail($sformatf("round %0d: EQ word %0d half %0d reads 0x%08h, model 0x%08h", round, word, half, data,
                           expected[32 * half +: 32]));
        end
      end
    end
  endtask

  function automatic logic [15:0] table_window(input int index);
    return (index == 0) ? WIN_TABLE0 : WIN_TABLE1;
  endfunction

  // Runs a round to its end while the caller's traffic goes on, checks it,
  // and hands its table to the monitor as the spare.
  task automatic finish_round(input int round, output int code, output int variant);
    int cycles;
    wait_round(code, cycles);
    training_cycles = cycles;
    check_round(round, code, cycles, variant);
    if (variant >= 0) begin
      table_content[1 - live_index] = variant;
      swap_possible = 1'b1;
    end
  endtask

  // A ready flop leaves reset at the third rising edge of its clock after
  // the reset input rises. Called just after the release.
  task automatic expect_core_ready_release();
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      check((sym_ready === 1'b1) == (count == 3),
            $sformatf("sym_ready is %b after clk_core edge %0d of the release", sym_ready, count));
    end
  endtask

  // rst_core_n alone with no burst in flight. RESULT_PEAK reads 0 in the
  // reset and in a read offered before the release, whose handshake is at
  // the first clk_axi edge after it. LIVE_TABLE returns to TABLE0.
  task automatic core_reset_reading_peak(input string what);
    logic [31:0] data;
    logic [1:0]  response;
    @(negedge clk_axi);
    #(0.3 * period_ns);
    assert_core_reset({"rst_core_n ", what});
    core_cycles(38);
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, {"RESULT_PEAK during rst_core_n ", what});
    @(negedge clk_axi);
    s_axi_araddr = REG_RESULT_PEAK;
    s_axi_arvalid = 1'b1;
    #(0.45 * period_ns);
    ready_must_be_low = 1'b0;
    rst_core_n = 1'b1;
    axi_read_complete(REG_RESULT_PEAK, data, response);
    check(response === RESP_OKAY && data === 32'd0,
          $sformatf("RESULT_PEAK at the release of rst_core_n %s: 0x%08h, response %0d", what, data, response));
    live_index = 0;
    swap_possible = 1'b0;
    reg_check(REG_STATUS, 32'h0000_0004, 32'h0000_0000, {"TABLE0 live after rst_core_n ", what});
  endtask

  task automatic expect_axi_ready_release();
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk_axi);
      @(negedge clk_axi);
      check({s_axi_awready, s_axi_wready, s_axi_arready} === ((count == 3) ? 3'b111 : 3'b000),
            $sformatf("AXI readies %b%b%b after clk_axi edge %0d of the release", s_axi_awready, s_axi_wready,
                      s_axi_arready, count));
    end
  endtask

  // ==========================================================================
  // Reset assertion at the ready flops
  // ==========================================================================
  // The synchronized reset clears the ready flops just after the second edge
  // of their clock after the reset input falls. Until then they keep serving
  // the port, so a handshake at the first or second edge is taken. Each task
  // asserts its reset now, which must not be on an edge of that clock, and
  // returns just after the second edge. An idle channel keeps its ready high
  // up to that edge.
  task automatic assert_core_reset(input string what);
    logic kept;
    logic offered;
    kept = sym_ready;
    rst_core_n = 1'b0;
    #(0.05 * period_ns);
    check(sym_ready === kept, $sformatf("%s: sym_ready %b, was %b, changed at once by rst_core_n", what,
                                        sym_ready, kept));
    offered = sym_valid;
    @(posedge clk_core);
    @(negedge clk_core);
    if (kept === 1'b1 && offered !== 1'b1)
      check(sym_ready === 1'b1, {what, ": sym_ready low before the second clk_core edge of rst_core_n"});
    @(posedge clk_core);
    #(0.05 * period_ns);
    check(sym_ready === 1'b0, {what, ": sym_ready not low after the second clk_core edge of rst_core_n"});
    ready_must_be_low = 1'b1;
  endtask

  task automatic assert_axi_reset(input string what);
    logic [2:0] kept;
    logic [2:0] idle;
    kept = {s_axi_awready, s_axi_wready, s_axi_arready};
    rst_axi_n = 1'b0;
    #(0.05 * period_ns);
    check({s_axi_awready, s_axi_wready, s_axi_arready} === kept,
          $sformatf("%s: AXI readies %b%b%b, were %b, changed at once by rst_axi_n", what, s_axi_awready,
                    s_axi_wready, s_axi_arready, kept));
    idle = kept & ~{s_axi_awvalid, s_axi_wvalid, s_axi_arvalid};
    @(posedge clk_axi);
    @(negedge clk_axi);
    check(({s_axi_awready, s_axi_wready, s_axi_arready} & idle) === idle,
          $sformatf("%s: AXI readies %b%b%b low on an idle channel before the second clk_axi edge of rst_axi_n",
                    what, s_axi_awready, s_axi_wready, s_axi_arready));
    @(posedge clk_axi);
    #(0.05 * period_ns);
    check({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b000,
          $sformatf("%s: AXI readies %b%b%b not low after the second clk_axi edge of rst_axi_n", what,
                    s_axi_awready, s_axi_wready, s_axi_arready));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Segments: 0 short burst, 1 long burst that the capture triggers on,
  // 2 to 5 bursts of the traffic that runs through the round.
  task automatic run_workload();
    int code;
    int variant;
    bit round_over;
    int position;
    bring_up(1'b0);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    round_over = 1'b0;
    variant = -1;
    start_round();
    fork
      begin : traffic
        int count;
        int after_swap;
        send_segment(1);
        count = 0;
        after_swap = -1;
        while (after_swap < 3 && count < 80) begin
          send_segment(2 + count % 4);
          count = count + 1;
          if (round_over && variant >= 0 && table_content[live_index] == variant && after_swap < 0)
            after_swap = 0;
          if (after_swap >= 0)
            after_swap = after_swap + 1;
          if (round_over && variant < 0)
            break;
        end
      end
      begin : round
        finish_round(0, code, variant);
        round_over = 1'b1;
        if (variant >= 0) begin
          wait_swap(100000);
          check(live_index == 1, "the trained table is not live after the round");
          verify_table(table_window(live_index), variant, 1, "live table after the swap");
          verify_capture(0, round_result_lag, 16);
          verify_equations(0, round_result_lag, EQ_WORDS);
        end
      end
    join
    expect_all_bursts(200000);
    check(code == CODE_DONE, $sformatf("workload round ended with code %0d", code));
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
    $display("FIGURE core_cycles_per_sample %0.2f", cycles_per_sample);
    $display("FIGURE training_cycles %0d", training_cycles);
    $display("FIGURE tx_latency_cycles %0d", latency_worst);
  endtask

  // ==========================================================================
  // Run: rst_core_n alone
  // ==========================================================================
  // Segments: 0 short burst, 1 long burst cut by the reset, 2 burst after the
  // reset, 3 long burst for the clean round, 4 burst on the new table.
  task automatic run_reset_core();
    int          code;
    int          variant;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    logic [1:0]  write_response;
    bring_up(1'b0);
    reg_write(WIN_TABLE1 + 16'd160, 32'h1111_2222);
    reg_write(WIN_TABLE1 + 16'd164, 32'h3333_4444);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    start_round();
    fork
      send_segment(1);
      begin
        core_cycles(1500);
        wait_handshake_pending(400);
        fork
          begin
            axi_write(WIN_TABLE1 + 16'd164, 32'h5555_6666, 4'hF, write_response);
            check(write_response === RESP_SLVERR || write_response === RESP_OKAY,
                  $sformatf("table write issued at rst_core_n: response %0d", write_response));
          end
          begin
            axi_read(WIN_CAPTURE_TX + 16'd32, data, response);
            check(response === RESP_SLVERR,
                  $sformatf("capture read issued at rst_core_n: response %0d, expected SLVERR", response));
          end
          assert_core_reset("rst_core_n at a framer handshake");
        join
        core_cycles(14);
        check(dac_valid === 1'b0, "dac_valid still high 16 cycles into rst_core_n");
        reg_check(REG_STATUS, 32'h0000_0010, 32'h0000_0010, "CORE_IN_RESET during rst_core_n");
        reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK during rst_core_n in the capture");
        read_expect(WIN_TABLE0, data, RESP_SLVERR);
        write_expect(WIN_TABLE0, 32'h1234_5678, RESP_SLVERR);
        read_expect(WIN_RAMP, data, RESP_SLVERR);
        reg_check(REG_CTRL, 32'h0000_0001, 32'h0000_0001, "CTRL kept through rst_core_n");
        reg_write(REG_COMMAND, 32'd1);
        core_cycles(200);

        // A window read offered from the release on is either refused or
        // served with the kept contents; the one after it is served.
        @(negedge clk_axi);
        s_axi_araddr = WIN_TABLE0 + 16'd8;
        s_axi_arvalid = 1'b1;
        #(0.45 * period_ns);
        ready_must_be_low = 1'b0;
        rst_core_n = 1'b1;
        fork
          expect_core_ready_release();
        join_none
        axi_read_complete(WIN_TABLE0 + 16'd8, data, response);
        check(response === RESP_SLVERR || (response === RESP_OKAY && data === table_entry(0, 2)),
              $sformatf("TABLE0 read at the release of rst_core_n: 0x%08h, response %0d", data, response));
        read_expect(WIN_TABLE0 + 16'd12, data, RESP_OKAY);
        check(data === table_entry(0, 3), $sformatf("TABLE0 entry 3 after rst_core_n: 0x%08h", data));
        reg_check(REG_EVENTS, 32'h0000_0028, 32'd0, "no RESERVED or FORMAT from words taken at rst_core_n");
      end
    join
    send_segment(2);
    wait_bursts(bursts_queued, 20000);
    code = -1;
    wait_round(code, training_cycles);
    check(code == CODE_CORE_RESET, $sformatf("round cut by rst_core_n ended with code %0d", code));
    reg_check(REG_STATUS, 32'h0000_0013, 32'h0000_0000, "no round and no swap after rst_core_n, COMMAND dropped");
    reg_check(REG_ROUND_CYCLES, 32'hFFFF_FFFF, 32'd0, "ROUND_CYCLES cleared by rst_core_n");
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK of the round cut by rst_core_n");

    // The table write cut by the reset is performed whole or not at all.
    reg_check(WIN_TABLE1 + 16'd160, 32'hFFFF_FFFF, 32'h1111_2222, "partner of the entry written at rst_core_n");
    reg_read(WIN_TABLE1 + 16'd164, data);
    check(data === 32'h3333_4444 || data === 32'h5555_6666,
          $sformatf("entry written at rst_core_n reads 0x%08h", data));
    verify_table(WIN_TABLE0, 0, 8, "live table after rst_core_n");
    start_round();
    fork
      send_segment(3);
      finish_round(1, code, variant);
    join
    check(code == CODE_DONE, $sformatf("round after rst_core_n ended with code %0d", code));
    if (variant >= 0) begin
      wait_swap(100000);
      send_segment(4);
      verify_table(table_window(live_index), variant, 8, "live table after the clean round");
    end
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));

    // rst_core_n with the clean round's results held
    check_peak(1, round_result_lag, "before rst_core_n");
    core_reset_reading_peak("after the search");
    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY after rst_core_n after the search");

    // A round cut by rst_core_n in its delay search, triggered by a short
    // burst on TABLE0
    start_round();
    send_segment(2);
    wait_stage(2, status);
    check(int'(status[15:12]) == 2 && status[ST_ROUND_BUSY] === 1'b1,
          $sformatf("round never seen in its delay search (STATUS 0x%04h)", status[15:0]));
    core_cycles(1500);
    expect_results_cleared(2, "in the delay search");
    core_reset_reading_peak("in the delay search");
    wait_round(code, training_cycles);
    check(code == CODE_CORE_RESET, $sformatf("round cut in its search by rst_core_n ended with code %0d", code));
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK of the round cut in its search");
    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY of the round cut in its search");
    expect_all_bursts(100000);
  endtask

  // ==========================================================================
  // Run: rst_dac_n alone
  // ==========================================================================
  // Segments: 0 short burst, 1 long burst aborted by the reset, 2 burst after
  // the reset.
  task automatic run_reset_dac();
    logic [31:0] status;
    bring_up(1'b0);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    fork
      send_segment(1);
      begin
        core_cycles(900);
        wait_handshake_pending(400);
        rst_dac_n = 1'b0;
        core_cycles(12);
        ready_must_be_low = 1'b1;
        repeat (3) @(negedge clk_dac);
        for (int slot = 0; slot < 40; slot++) begin
          @(negedge clk_dac);
          if (dac_valid !== 1'b0 || dac_pa_en !== 1'b0 || dac_i !== 16'd0 || dac_q !== 16'd0) begin
            fail("converter outputs not at rest during rst_dac_n");
            break;
          end
        end
        reg_read(REG_STATUS, status);
        check(status[ST_DAC_IN_RESET] === 1'b1, "DAC_IN_RESET not set during rst_dac_n");
        @(negedge clk_dac);
        #(0.4 * period_ns);
        ready_must_be_low = 1'b0;
        rst_dac_n = 1'b1;
        dac_mask_slots = 2;
      end
    join
    core_cycles(100);
    reg_check(REG_STATUS, 32'h0000_0028, 32'h0000_0000, "no burst and DAC_IN_RESET clear after rst_dac_n");
    send_segment(2);
    expect_all_bursts(100000);
    expect_events(32'h0000_0084, 32'h0000_0080, "rst_dac_n aborts with ABORT, not UNDERRUN");
  endtask

  // ==========================================================================
  // Run: rst_axi_n alone
  // ==========================================================================
  // Segments: 0 short burst, 1 long burst that the capture triggers on,
  // 2 burst on the new table.
  task automatic run_reset_axi();
    int          code;
    int          variant;
    logic [31:0] data;
    logic [1:0]  response;
    bit          accepted;
    logic [29:0] peak;
    bring_up(1'b0);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    start_round();
    send_segment(1);
    core_cycles(40);

    // A write left in flight, then a write offered in the asserting cycle
    axi_write_request(WIN_TABLE1 + 16'd64, 32'h0BAD_0BAD, 4'hF, accepted);
    check(accepted, "write ahead of rst_axi_n not accepted");
    s_axi_awaddr = REG_IRQ_ENABLE;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_0000;
    s_axi_wvalid = 1'b1;
    #(0.5 * period_ns);
    assert_axi_reset("rst_axi_n behind a window write");
    repeat (4) begin
      @(negedge clk_axi);
      check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0,
            "AXI readies high during rst_axi_n");
    end
    axi_idle();
    axi_cycles(40);
    check(irq === 1'b0, "irq high during rst_axi_n");

    // Read offered from the release on, so that the first cycle after it
    // sees the address
    #(0.3 * period_ns);
    s_axi_araddr = REG_ID;
    s_axi_arvalid = 1'b1;
    rst_axi_n = 1'b1;
    fork
      expect_axi_ready_release();
    join_none
    axi_read_complete(REG_ID, data, response);
    check(response === RESP_OKAY && data === ID_VALUE,
          $sformatf("ID read at the release of rst_axi_n: 0x%08h, response %0d", data, response));
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0000, "CTRL default after rst_axi_n");
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_0000, "IRQ_ENABLE default after rst_axi_n");
    reg_check(REG_NOMINAL_DELAY, 32'h0000_03FF, 32'd32, "NOMINAL_DELAY default after rst_axi_n");
    reg_check(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "round still busy after rst_axi_n");
    reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    reg_write(REG_CTRL, 32'd1);
    events_seen = 32'd0;
    finish_round(0, code, variant);
    check(code == CODE_DONE, $sformatf("round through rst_axi_n ended with code %0d", code));
    if (variant >= 0) begin
      wait_swap(100000);
      send_segment(2);
      verify_table(table_window(live_index), variant, 8, "live table after the round");
    end
    expect_all_bursts(100000);

    // rst_axi_n alone after the round leaves the results, which are held in
    // clk_core. A read offered from the release is taken at the first
    // handshake that the readies allow.
    expected_peak(0, round_result_lag, peak);
    @(negedge clk_axi);
    rst_axi_n = 1'b0;
    axi_cycles(20);
    #(0.3 * period_ns);
    s_axi_araddr = REG_RESULT_PEAK;
    s_axi_arvalid = 1'b1;
    rst_axi_n = 1'b1;
    fork
      expect_axi_ready_release();
    join_none
    axi_read_complete(REG_RESULT_PEAK, data, response);
    check(response === RESP_OKAY && data === {2'b00, peak},
          $sformatf("RESULT_PEAK at the release of rst_axi_n after the round: 0x%08h, response %0d, model 0x%08h",
                    data, response, peak));
    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'(round_result_lag), "RESULT_DELAY after rst_axi_n after the round");
  endtask

  // ==========================================================================
  // Run: rst_obs_n alone
  // ==========================================================================
  // Polls STATUS until the round has left the stages below the given one,
  // and returns the last STATUS read.
  task automatic wait_stage(input int stage, output logic [31:0] status);
    int polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end while (int'(status[15:12]) < stage && status[ST_ROUND_BUSY] && polls < 20000);
  endtask

  // A round cut by rst_obs_n once its gain, fit or solve stage has started.
  // The stage runs to its end, the round then stops with code 4, and the
  // results of the gain pass and the stage's equation words are left.
  task automatic run_obs_abort_round(input int stage, input int delay, input int eq_round, input int eq_words);
    int          code;
    int          cycles;
    int          last_stage;
    int          lag;
    int          polls;
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] block;
    logic [29:0] peak;
    logic [1:0]  response;
    events_seen = 32'd0;
    start_round();
    expect_results_cleared(1, $sformatf("after TRAIN_START of the round cut in stage %0d", stage));
    send_segment(3);
    wait_stage(stage, status);
    check(int'(status[15:12]) == stage && status[ST_ROUND_BUSY] === 1'b1,
          $sformatf("round never seen in stage %0d (STATUS 0x%04h)", stage, status[15:0]));
    core_cycles(delay);
    reg_check(REG_STATUS, 32'h0000_F001, 32'h0000_0001 | (stage << 12),
              $sformatf("stage %0d still running before rst_obs_n", stage));

    @(posedge clk_obs);
    #(1.0 * period_ns);
    rst_obs_n = 1'b0;
    core_cycles(40);
    reg_read(REG_STATUS, status);
    check(status[ST_OBS_IN_RESET] === 1'b1, "OBS_IN_RESET not set during rst_obs_n");
    check(status[ST_ROUND_BUSY] === 1'b1 && int'(status[15:12]) == stage,
          $sformatf("rst_obs_n in stage %0d ended the round before the stage's end (STATUS 0x%04h)", stage,
                    status[15:0]));

    // The search is over, so RESULT_PEAK holds its peak through the reset.
    reg_read(REG_RESULT_DELAY, data);
    lag = int'(data[9:0]);
    expected_peak(1, lag, peak);
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, {2'b00, peak}, $sformatf("RESULT_PEAK during rst_obs_n in stage %0d",
                                                                         stage));

    // Bursts go on while the observation side is in reset.
    if (stage == 4)
      send_segment(2);
    else
      core_cycles(100);

    // Released just after a read is offered, so that the read's handshake is
    // at the first clk_axi edge after the release.
    @(posedge clk_obs);
    @(negedge clk_axi);
    s_axi_araddr = REG_RESULT_PEAK;
    s_axi_arvalid = 1'b1;
    #(0.3 * period_ns);
    rst_obs_n = 1'b1;
    axi_read_complete(REG_RESULT_PEAK, data, response);
    check(response === RESP_OKAY && data === {2'b00, peak},
          $sformatf("RESULT_PEAK at the release of rst_obs_n in stage %0d: 0x%08h, response %0d, model 0x%08h", stage,
                    data, response, peak));

    last_stage = stage;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[ST_ROUND_BUSY] && int'(status[15:12]) != stage)
        last_stage = int'(status[15:12]);
      polls = polls + 1;
    end while (status[ST_ROUND_BUSY] && polls < 20000);
    check(last_stage == stage,
          $sformatf("round went on to stage %0d after rst_obs_n in stage %0d", last_stage, stage));
    wait_round(code, cycles);
    check(code == CODE_OBS_RESET,
          $sformatf("round cut by rst_obs_n in stage %0d ended with code %0d", stage, code));
    expect_events(32'h0000_0053, 32'h0000_0002, "a round cut by rst_obs_n: ROUND_ERROR only");
    reg_check(REG_STATUS, 32'h0000_0007, 32'h0000_0000, "no round, no swap, TABLE0 live after the cut round");
    reg_read(REG_ROUND_CYCLES, data);
    check(int'(data) <= cycles && cycles - int'(data) <= 64,
          $sformatf("ROUND_CYCLES %0d against %0d measured at the ports", data, cycles));

    // The gain pass finished in every case, so its results are the model's.
    block = round_word(1, 0);
    reg_read(REG_RESULT_DELAY, data);
    lag = int'(data[9:0]);
    if (lag < int'(block[15:0]) || lag >= int'(block[15:0]) + int'(block[31:16]))
      fail($sformatf("round cut in stage %0d: RESULT_DELAY %0d outside the expected lags", stage, lag));
    else begin
      check_gain_results(1, round_word(1, 1 + lag - int'(block[15:0])));
      check_peak(1, lag, $sformatf("after the round cut in stage %0d", stage));
      if (eq_words > 0)
        verify_equations(eq_round, lag, eq_words);
    end
    note($sformatf("round cut in stage %0d: code %0d, lag %0d, %0d cycles", stage, code, lag, cycles));
  endtask

  // Segments: 0 short burst, 1 long burst of the round cut in its capture,
  // 2 burst after the reset, 3 long burst of the rounds cut in their gain,
  // fit and solve stages and of the clean round, 4 burst on the new table.
  task automatic run_reset_obs();
    int          code;
    int          variant;
    logic [31:0] status;
    bring_up(1'b1);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    start_round();
    fork
      send_segment(1);
      begin
        core_cycles(1500);
        @(posedge clk_obs);
        #(1.0 * period_ns);
        check(obs_valid === 1'b1, "observation not streaming when rst_obs_n is asserted");
        rst_obs_n = 1'b0;
        core_cycles(40);
        reg_read(REG_STATUS, status);
        check(status[ST_OBS_IN_RESET] === 1'b1, "OBS_IN_RESET not set during rst_obs_n");
        core_cycles(100);
        @(posedge clk_obs);
        #(1.5 * period_ns);
        rst_obs_n = 1'b1;
      end
    join
    wait_round(code, training_cycles);
    check(code == CODE_OBS_RESET, $sformatf("round cut by rst_obs_n ended with code %0d", code));
    reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_0000, "no round and no swap after rst_obs_n");
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK of the round cut in its capture");
    send_segment(2);
    wait_bursts(bursts_queued, 20000);

    // Cuts after the stage's start: the gain pass, the fit (whose words are
    // the third round block's) and the solve (the clean round's words)
    run_obs_abort_round(3, 300, 0, 0);
    run_obs_abort_round(4, 2000, 2, FIT_EQ_WORDS);
    run_obs_abort_round(5, 300, 1, EQ_WORDS);
    expect_all_bursts(100000);
    check(swaps_seen == 0, "a swap after the cut rounds");
    verify_table(WIN_TABLE0, 0, 8, "live table after the cut rounds");
    verify_table(WIN_TABLE1, 1, 8, "spare table after the cut rounds");
    core_cycles(3000);
    start_round();
    expect_results_cleared(1, "after TRAIN_START of the round after the cut rounds");
    fork
      send_segment(3);
      finish_round(1, code, variant);
    join
    check(code == CODE_DONE, $sformatf("round after rst_obs_n ended with code %0d", code));
    if (variant >= 0) begin
      wait_swap(100000);
      send_segment(4);
      verify_table(table_window(live_index), variant, 8, "live table after the clean round");
    end
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
  endtask

  // ==========================================================================
  // Run: AXI windows and registers
  // ==========================================================================
  // Segments: 0 burst with a reserved bit, 1 word with a count of 0 and a word
  // without a start flag, 2 burst after a software swap.
  task automatic run_axi_windows();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] pattern;
    logic [15:0] window_base [0:5];
    logic [15:0] unmapped [0:3];
    window_base = '{WIN_TABLE0, WIN_TABLE1, WIN_RAMP, WIN_CAPTURE_TX, WIN_CAPTURE_OBS + 16'd2048, WIN_EQ};
    unmapped = '{16'h0054, 16'h0058, 16'h0070, 16'h00D0};
    reset_all();

    // Reset values
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL reset value");
    reg_check(REG_COMMAND, 32'hFFFF_FFFF, 32'd0, "COMMAND reads 0");
    reg_check(REG_STATUS, 32'h0000_FFFF, 32'd0, "STATUS reset value");
    reg_check(REG_EVENTS, 32'hFFFF_FFFF, 32'd0, "EVENTS reset value");
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'd0, "IRQ_ENABLE reset value");
    reg_check(REG_NOMINAL_DELAY, 32'h0000_03FF, 32'd32, "NOMINAL_DELAY reset value");
    reg_check(REG_CAPTURE_SKIP, 32'h0000_03FF, 32'd64, "CAPTURE_SKIP reset value");
    reg_check(REG_CAPTURE_TIMEOUT, 32'h00FF_FFFF, 32'h0010_0000, "CAPTURE_TIMEOUT reset value");
    reg_check(REG_PA_TAIL, 32'hFFFF_FFFF, 32'd4, "PA_TAIL reset value");
    reg_check(REG_ENERGY_FLOOR, 32'hFFFF_FFFF, 32'd4096, "ENERGY_FLOOR reset value");
    reg_check(REG_GAIN_FLOOR, 32'hFFFF_FFFF, 32'h0010_0000, "GAIN_FLOOR reset value");
    reg_check(REG_PIVOT_FLOOR, 32'hFFFF_FFFF, 32'h0001_0000, "PIVOT_FLOOR reset value");
    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY reset value");
    reg_check(REG_RESULT_GAIN, 32'hFFFF_FFFF, 32'd0, "RESULT_GAIN reset value");
    reg_check(REG_RESULT_EXPONENT, 32'hFFFF_FFFF, 32'd0, "RESULT_EXPONENT reset value");
    reg_check(REG_ROUND_CYCLES, 32'hFFFF_FFFF, 32'd0, "ROUND_CYCLES reset value");
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK reset value");
    check(irq === 1'b0, "irq high after reset");

    // Read-only registers ignore writes; unlisted bits read 0
    reg_write(REG_ID, 32'h0000_0000);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_RESULT_DELAY, 32'hFFFF_FFFF);
    reg_write(REG_RESULT_PEAK, 32'hFFFF_FFFF);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_check(REG_STATUS, 32'h0000_FFFF, 32'd0, "STATUS after a write");
    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY after a write");
    reg_check(REG_RESULT_PEAK, 32'hFFFF_FFFF, 32'd0, "RESULT_PEAK after a write");
    reg_write(REG_NOMINAL_DELAY, 32'hFFFF_FFFF);
    reg_write(REG_PA_TAIL, 32'hFFFF_FFFF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(REG_NOMINAL_DELAY, 32'hFFFF_FFFF, 32'h0000_03FF, "NOMINAL_DELAY holds bits 9:0");
    reg_check(REG_PA_TAIL, 32'hFFFF_FFFF, 32'h0000_003F, "PA_TAIL holds bits 5:0");
    reg_check(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_00FF, "IRQ_ENABLE holds bits 7:0");
    reg_write(REG_IRQ_ENABLE, 32'd0);
    axi_write(REG_CAPTURE_TIMEOUT, 32'hAABB_CCDD, 4'b0010, response);
    check(response === RESP_OKAY, "byte-lane write to CAPTURE_TIMEOUT");
    reg_check(REG_CAPTURE_TIMEOUT, 32'hFFFF_FFFF, 32'h0010_CC00, "CAPTURE_TIMEOUT after a write of byte 1");

    // Loads with every gate closed, then read back
    load_ramp();
    load_table(WIN_TABLE0, 0);
    load_table(WIN_TABLE1, 1);
    verify_table(WIN_TABLE0, 0, 1, "TABLE0 after load");
    verify_table(WIN_TABLE1, 1, 1, "TABLE1 after load");
    for (int step = 0; step < 64; step++) begin
      reg_read(WIN_RAMP + 16'(4 * step), data);
      check(data[27:0] === case_data[section_offset(HDR_RAMP) + step][27:0],
            $sformatf("RAMP word %0d reads 0x%08h", step, data));
    end

    // Both halves of one SRAM word, then a byte-lane write
    pattern = table_entry(1, 100);
    reg_write(WIN_TABLE1 + 16'd400, 32'hA5A5_0101);
    reg_write(WIN_TABLE1 + 16'd404, 32'h5A5A_0202);
    reg_check(WIN_TABLE1 + 16'd400, 32'hFFFF_FFFF, 32'hA5A5_0101, "TABLE1 entry 100 after its partner's write");
    reg_check(WIN_TABLE1 + 16'd404, 32'hFFFF_FFFF, 32'h5A5A_0202, "TABLE1 entry 101");
    axi_write(WIN_TABLE1 + 16'd400, 32'h1111_7777, 4'b0011, response);
    check(response === RESP_OKAY, "byte-lane write to TABLE1");
    reg_check(WIN_TABLE1 + 16'd400, 32'hFFFF_FFFF, 32'hA5A5_7777, "TABLE1 entry 100 after a write of bytes 1:0");
    reg_check(WIN_TABLE1 + 16'd404, 32'hFFFF_FFFF, 32'h5A5A_0202, "TABLE1 entry 101 after its partner's byte write");
    reg_write(WIN_TABLE1 + 16'd400, table_entry(1, 100));
    reg_write(WIN_TABLE1 + 16'd404, table_entry(1, 101));

    // Capture and equation windows with no round
    for (int word = 0; word < 8; word++) begin
      reg_write(WIN_CAPTURE_TX + 16'(8 * word + 2048 * (word % 2)), 32'h0101_0000 * word + 32'h11);
      reg_write(WIN_CAPTURE_OBS + 16'(8 * word + 2048 * (word % 2) + 4), 32'h0202_0000 * word + 32'h22);
      reg_write(WIN_EQ + 16'(8 * word + 4 * (word % 2)), 32'h0303_0000 * word + 32'h33);
    end
    for (int word = 0; word < 8; word++) begin
      reg_check(WIN_CAPTURE_TX + 16'(8 * word + 2048 * (word % 2)), 32'hFFFF_FFFF, 32'h0101_0000 * word + 32'h11,
                "CAPTURE_TX read back");
      reg_check(WIN_CAPTURE_OBS + 16'(8 * word + 2048 * (word % 2) + 4), 32'hFFFF_FFFF,
                32'h0202_0000 * word + 32'h22, "CAPTURE_OBS read back");
      reg_check(WIN_EQ + 16'(8 * word + 4 * (word % 2)), 32'hFFFF_FFFF, 32'h0303_0000 * word + 32'h33,
                "EQ read back");
    end

    // Window read time with every gate closed
    foreach (window_base[index]) begin
      read_expect(window_base[index], data, RESP_OKAY);
      check(axi_read_cycles == WINDOW_READ_CYCLES,
            $sformatf("window read at 0x%04h with its gate closed: %0d clk_axi cycles, expected %0d",
                      window_base[index], axi_read_cycles, WINDOW_READ_CYCLES));
    end

    // Unmapped addresses, with read data 0. They include every unmapped
    // word one bit of the word index away from RESULT_PEAK, and RESULT_PEAK's
    // offset plus 0x80.
    foreach (unmapped[index]) begin
      read_expect(unmapped[index], data, RESP_DECERR);
      check(data === 32'd0, $sformatf("unmapped read at 0x%04h returns 0x%08h", unmapped[index], data));
    end
    write_expect(16'h0054, 32'hFFFF_FFFF, RESP_DECERR);
    read_expect(16'h0FFC, data, RESP_DECERR);
    read_expect(16'h4500, data, RESP_DECERR);
    read_expect(16'h8000, data, RESP_DECERR);
    write_expect(16'hFFFC, 32'hFFFF_FFFF, RESP_DECERR);
    write_expect(16'h0800, 32'hFFFF_FFFF, RESP_DECERR);

    // Slow response channels
    axi_hold_ready = 5;
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID with RREADY held low");
    reg_write(REG_PA_TAIL, setting(SET_PA_TAIL));
    axi_hold_ready = 0;
    configure();
    reg_write(REG_IRQ_ENABLE, 32'd0);

    // Events, W1C and irq
    reg_write(REG_CTRL, 32'd1);
    send_segment(0);
    send_segment(1);
    wait_bursts(bursts_queued, 20000);
    core_cycles(100);
    reg_check(REG_EVENTS, 32'h0000_00FF, 32'h0000_0028, "RESERVED and FORMAT events");
    reg_check(REG_STATUS, 32'h0000_0080, 32'h0000_0080, "DISCARDING after a word with no start flag");
    check(irq === 1'b0, "irq high with no event enabled");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0008);
    axi_cycles(4);
    check(irq === 1'b1, "irq low with RESERVED set and enabled");
    reg_write(REG_EVENTS, 32'h0000_0020);
    reg_check(REG_EVENTS, 32'h0000_00FF, 32'h0000_0008, "EVENTS after clearing FORMAT");
    axi_cycles(4);
    check(irq === 1'b1, "irq low while RESERVED is still set");
    reg_write(REG_EVENTS, 32'h0000_0000);
    reg_check(REG_EVENTS, 32'h0000_00FF, 32'h0000_0008, "EVENTS after writing zeros");
    reg_write(REG_EVENTS, 32'h0000_0008);
    axi_cycles(4);
    check(irq === 1'b0, "irq high after RESERVED was cleared");

    // Software swap, then a burst on the other table
    reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    reg_write(REG_COMMAND, 32'h0000_0002);
    swap_possible = 1'b1;
    wait_swap(20000);
    check(live_index == 1, "TABLE1 not live after a software swap");
    send_segment(2);
    expect_all_bursts(50000);
    check(swaps_seen == 1, "burst after the software swap not on TABLE1");
  endtask

  // ==========================================================================
  // Runs: round outcomes
  // ==========================================================================
  // Segments: 0 short burst, 1 long burst that the capture triggers on,
  // 2 burst after the round, 3 and 4 long bursts of later rounds. A round
  // that the model completes (full scale) must swap; every other one must
  // end with its code and leave TABLE0 live.
  task automatic run_round_failure();
    int          code;
    int          variant;
    logic [31:0] data;
    logic [31:0] status;
    bit          observed;
    bring_up(test_name == "fail_range");
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    start_round();
    observed = (setting(SET_OBS_MODE) != OBS_SILENT);
    fork
      send_segment(1);
      begin
        core_cycles(1200);
        write_expect(WIN_CAPTURE_TX + 16'd16, 32'hDEAD_BEEF, RESP_SLVERR);
        write_expect(WIN_CAPTURE_OBS + 16'd2064, 32'hDEAD_BEEF, RESP_SLVERR);
        read_expect(WIN_CAPTURE_TX + 16'd16, data, RESP_OKAY);
        check(data === capture_sample(0, -1, 4),
              $sformatf("tx capture sample 4 during the capture: 0x%08h, model 0x%08h", data,
                        capture_sample(0, -1, 4)));
        read_expect(WIN_EQ, data, RESP_OKAY);
        expect_results_cleared(1, "during the capture");

        // The capture ends 1,088 slots after the trigger, so the round is
        // in its delay search 5,200 cycles after it.
        core_cycles(3800);
        reg_read(REG_STATUS, status);
        check(status[ST_ROUND_BUSY] === 1'b1, "round not busy 5,200 cycles after its trigger");
        if (observed && status[ST_ROUND_BUSY])
          write_expect(WIN_EQ + 16'd8, 32'hDEAD_BEEF, RESP_SLVERR);
        expect_results_cleared(observed ? 2 : 1, observed ? "in the delay search" : "in a capture with no samples");
        reg_write(REG_COMMAND, 32'd1);
      end
    join
    wait_round(code, training_cycles);
    check_round(0, code, training_cycles, variant);
    if (int'(round_word(0, 0)[63:48]) != 0)
      check(code == int'(round_word(0, 0)[63:48]),
            $sformatf("round ended with code %0d, expected %0d", code, int'(round_word(0, 0)[63:48])));
    if (test_name == "fail_silent") begin
      reg_read(REG_ROUND_CYCLES, data);
      check(data == setting(SET_CAPTURE_TIMEOUT),
            $sformatf("capture time-out after %0d cycles, CAPTURE_TIMEOUT is %0d", data,
                      setting(SET_CAPTURE_TIMEOUT)));
    end
    if (code == CODE_DONE) begin
      expect_events(32'h0000_0013, 32'h0000_0011, "a completed round: ROUND_DONE and START_IGNORED");
      table_content[1 - live_index] = variant;
      swap_possible = 1'b1;
      wait_swap(100000);
      send_segment(2);
      expect_all_bursts(100000);
      verify_table(table_window(live_index), variant, 4, "live table after the round");
      check(swaps_seen == 1, "no swap after a completed round");
    end
    else begin
      expect_events(32'h0000_0053, 32'h0000_0012, "a failed round: ROUND_ERROR and START_IGNORED only");
      reg_check(REG_STATUS, 32'h0000_0007, 32'h0000_0000, "no round, no swap, TABLE0 live after a failed round");
      core_cycles(2000);
      reg_check(REG_STATUS, 32'h0000_0007, 32'h0000_0000, "still no swap after a gap");
      send_segment(2);
      expect_all_bursts(100000);
      verify_table(WIN_TABLE0, 0, 4, "live table after a failed round");
      check(swaps_seen == 0, "a swap after a failed round");
    end

    // fail_range: rounds with the search centred on the loop, against the
    // gain floor
    if (test_name == "fail_range") begin
      run_gain_floor_rounds();
      return;
    end

    // A second round on the loop: fail_silent with the energy floor above its
    // peak, fail_zero with the pivot floor above its first pivot
    if (section_count(HDR_ROUNDS) > 1) begin
      obs_mode = OBS_LOOP;
      reg_write(REG_ENERGY_FLOOR, setting(SET_FLOOR_NEXT));
      reg_write(REG_PIVOT_FLOOR, setting(SET_PIVOT_NEXT));
      events_seen = 32'd0;
      start_round();
      expect_results_cleared(1, "after TRAIN_START of the second round");
      send_segment(3);
      wait_round(code, training_cycles);
      check_round(1, code, training_cycles, variant);
      check(code == int'(round_word(1, 0)[63:48]),
            $sformatf("second round with raised floors ended with code %0d", code));
      if (code == CODE_PIVOT)
        verify_equations(1, round_result_lag, int'(setting(SET_EQ_WORDS)));
      expect_all_bursts(100000);
      reg_check(REG_STATUS, 32'h0000_0007, 32'h0000_0000, "no swap after the second failed round");
    end

    // fail_zero: a third round whose observed capture is overwritten at full
    // scale once the fit stage has begun, so that the equations overflow
    if (section_count(HDR_ROUNDS) > 2)
      run_overwritten_round(2, 4);
  endtask

  // Segments: 3 long burst of both rounds, 4 burst on the new table. The
  // first round's gain floor is one above the largest squared gain of the
  // expected lags, so it stops with code 7 at the end of its gain pass. The
  // second's equals the smallest, which is not below it, so it completes.
  task automatic run_gain_floor_rounds();
    int          code;
    int          variant;
    int          last_stage;
    int          polls;
    logic [31:0] status;
    reg_write(REG_NOMINAL_DELAY, setting(SET_NOMINAL_NEXT));
    reg_write(REG_GAIN_FLOOR, setting(SET_GAIN_FLOOR_NEXT));
    events_seen = 32'd0;
    start_round();
    expect_results_cleared(1, "after TRAIN_START of the round with the raised gain floor");
    send_segment(3);
    last_stage = 0;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      if (status[ST_ROUND_BUSY] && int'(status[15:12]) > last_stage)
        last_stage = int'(status[15:12]);
      polls = polls + 1;
    end while (status[ST_ROUND_BUSY] && polls < 20000);
    check(last_stage == 3, $sformatf("round with the raised gain floor stopped in stage %0d, expected 3", last_stage));
    wait_round(code, training_cycles);
    check_round(1, code, training_cycles, variant);
    check(code == CODE_GAIN, $sformatf("round with the raised gain floor ended with code %0d", code));
    check(irq === 1'b0, "irq still high once the round's events are cleared");
    expect_events(32'h0000_0053, 32'h0000_0002, "gain below its floor: ROUND_ERROR only");
    reg_check(REG_STATUS, 32'h0000_0007, 32'h0000_0000, "no round, no swap, TABLE0 live after code 7");
    core_cycles(2000);
    reg_check(REG_STATUS, 32'h0000_0007, 32'h0000_0000, "still no swap after code 7 and a gap");
    verify_table(WIN_TABLE0, 0, 4, "live table after code 7");
    verify_table(WIN_TABLE1, 1, 4, "spare table after code 7");

    reg_write(REG_GAIN_FLOOR, setting(SET_GAIN_FLOOR_LAST));
    events_seen = 32'd0;
    start_round();
    expect_results_cleared(1, "after TRAIN_START of the round at the gain floor");
    fork
      send_segment(3);
      finish_round(2, code, variant);
    join
    check(code == CODE_DONE, $sformatf("round with the gain floor at the gain ended with code %0d", code));
    if (variant >= 0) begin
      wait_swap(100000);
      send_segment(4);
      verify_table(table_window(live_index), variant, 4, "live table after the round at the gain floor");
    end
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
  endtask

  // Capture writes are accepted once the capture is complete, so software
  // can change the samples between the gain pass and the fit passes. The
  // exponent from the gain pass then no longer bounds the equations.
  task automatic run_overwritten_round(input int round, input int segment);
    int          code;
    int          variant;
    int          polls;
    logic [31:0] status;
    reg_write(REG_ENERGY_FLOOR, setting(SET_ENERGY_FLOOR));
    reg_write(REG_PIVOT_FLOOR, setting(SET_PIVOT_FLOOR));
    events_seen = 32'd0;
    start_round();
    expect_results_cleared(1, "after TRAIN_START of the round on an overwritten capture");
    send_segment(segment);
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls = polls + 1;
    end while (status[15:12] != 4'd4 && status[ST_ROUND_BUSY] && polls < 20000);
    check(status[15:12] == 4'd4, $sformatf("round %0d never seen in its fit stage (STATUS 0x%04h)", round,
                                           status[15:0]));
    for (int sample = 0; sample < int'(setting(SET_OVERWRITE_COUNT)); sample++)
      write_expect(WIN_CAPTURE_OBS + 16'(4 * (int'(setting(SET_OVERWRITE_FIRST)) + sample)),
                   setting(SET_OVERWRITE_VALUE), RESP_OKAY);
    reg_read(REG_STATUS, status);
    check(status[15:12] == 4'd4, "fit stage over before the capture was overwritten");
    wait_round(code, training_cycles);
    check_round(round, code, training_cycles, variant);
    check(code == CODE_OVERFLOW, $sformatf("round on an overwritten capture ended with code %0d", code));
    expect_all_bursts(100000);
    reg_check(REG_STATUS, 32'h0000_0007, 32'h0000_0000, "no swap after the overflow");
    verify_table(WIN_TABLE0, 0, 8, "live table after the overflow");
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================
  // Segments: 0 word offered while TX_ENABLE is 0, 1 bursts of 1 to 11
  // symbols, 2 burst of 100 symbols, 3 burst with a reserved bit and a word
  // with a count of 0, 4 late word and the discarded words after it,
  // 5 burst after the underrun.
  task automatic run_framing();
    logic [31:0] status;
    bit          taken;
    logic [63:0] entry;
    bring_up(1'b0);
    reg_write(REG_CTRL, 32'd0);
    entry = case_data[section_offset(HDR_WORDS) + int'(case_data[section_offset(HDR_SEGMENTS)][23:0])];
    offer_word(entry[31:0], 200, taken);
    check(!taken, "a word accepted while TX_ENABLE is 0");
    @(negedge clk_core);
    sym_valid = 1'b0;
    reg_write(REG_CTRL, 32'd1);
    send_segment(0);
    send_segment(1);
    send_segment(2);
    send_segment(3);
    wait_bursts(bursts_queued, 60000);
    expect_events(32'h0000_00AC, 32'h0000_0028, "RESERVED and FORMAT after segment 3");
    send_segment(4);
    wait_bursts(bursts_queued, 60000);
    core_cycles(200);
    reg_read(REG_STATUS, status);
    check(status[ST_DISCARDING] === 1'b1, "DISCARDING not set after an underrun");
    expect_events(32'h0000_0084, 32'h0000_0004, "UNDERRUN after the late word");
    send_segment(5);
    expect_all_bursts(60000);
    reg_read(REG_STATUS, status);
    check(status[ST_DISCARDING] === 1'b0, "DISCARDING still set after a burst start");
    note($sformatf("worst latency of a burst started from idle: %0d cycles", latency_worst));
  endtask

  // ==========================================================================
  // Run: rounds and swaps
  // ==========================================================================
  // Segments: 0 five-symbol burst for the swap trials, 1 long burst repeated
  // back to back from round 1's start to round 2's refresh, 2 burst after the
  // traffic.
  task automatic run_rounds();
    int          code;
    int          variant_first;
    int          variant_second;
    logic [31:0] events;
    logic [31:0] status;
    logic [1:0]  response;
    bit          traffic_stop;
    bit          second_started;
    bit          stage_six;
    int          second_block;
    int          spare_writes;
    int          spare_refused;
    int          written_entry [0:63];
    int          written_count;
    bit          refresh_over;
    bring_up(1'b1);

    // Swap against a burst start: the command and the burst's first word
    // are offered at offsets of 0 to 5 core cycles.
    for (int offset = 0; offset < 6; offset++) begin
      fork
        begin
          reg_write(REG_COMMAND, 32'h0000_0002);
          swap_possible = 1'b1;
        end
        begin
          @(posedge clk_axi);
          core_cycles(2 + offset);
          send_segment(0);
        end
      join
      wait_bursts(bursts_queued, 20000);
      wait_swap(20000);
    end
    check(swaps_seen == 6, $sformatf("%0d swaps in six trials", swaps_seen));
    swaps_seen = 0;

    // Round 1 on back-to-back traffic. Its swap is taken at the next burst
    // boundary, and round 2, started before that boundary, triggers on
    // round 1's table. Its round block is the one of round 1's lag.
    traffic_stop = 1'b0;
    second_started = 1'b0;
    start_round();
    fork
      begin : traffic
        while (!traffic_stop)
          send_segment(1);
      end
      begin : control
        axi_cycles(500);
        reg_write(REG_COMMAND, 32'd1);
        axi_cycles(8);
        collect_events(events);
        check(events_seen[EV_START_IGNORED] === 1'b1, "TRAIN_START during a round not reported as ignored");
        reg_check(REG_STATUS, 32'h0000_0001, 32'h0000_0001, "round 1 busy after an ignored start");
        finish_round(0, code, variant_first);
        check(code == CODE_DONE, $sformatf("round 1 ended with code %0d", code));
        reg_check(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "round 1's swap pending during traffic");
        second_block = 1 + round_result_lag - int'(round_word(0, 0)[15:0]);
        if (second_block < 1 || second_block > PEAK_LAGS)
          second_block = 1;
        pa_compression = longint'(setting(SET_PA_NEXT));
        start_round();
        expect_results_cleared(1, "after TRAIN_START of round 2");
        second_started = 1'b1;

        // One burst of segment 1 lasts 300 symbol slots and its zero tail.
        wait_swap(6000);
        check(table_content[live_index] == variant_first, "round 1's table not live after the next burst boundary");
        reg_check(REG_STATUS, 32'h0000_0003, 32'h0000_0001, "round 2 running after round 1's swap");

        // Round 2 finds no swap pending when its solve ends, so it goes on
        // to the refresh with the traffic still running.
        stage_six = 1'b0;
        do begin
          reg_read(REG_STATUS, status);
          if (status[ST_ROUND_BUSY] && status[15:12] == 4'd6)
            stage_six = 1'b1;
        end while (status[15:12] < 4'd6 && status[ST_ROUND_BUSY]);
        traffic_stop = 1'b1;
        do begin
          reg_read(REG_STATUS, status);
          if (status[ST_ROUND_BUSY] && status[15:12] == 4'd6)
            stage_six = 1'b1;
        end while (status[15:12] != 4'd7 && status[ST_ROUND_BUSY]);
        check(!stage_six, "round 2 in stage 6 with no swap pending");

        // Writes to the spare while round 2 refreshes it
        spare_writes = 0;
        spare_refused = 0;
        written_count = 0;
        refresh_over = 1'b0;
        do begin
          axi_write(table_window(1 - live_index) + 16'(4 * (spare_writes % 64) * 8), 32'hBAD0_0000 + spare_writes,
                    4'hF, response);
          if (response === RESP_SLVERR && refresh_over)
            fail("spare-table write refused after an earlier one was accepted");
          if (response === RESP_OKAY)
            refresh_over = 1'b1;
          if (response === RESP_SLVERR)
            spare_refused = spare_refused + 1;
          else if (response === RESP_OKAY && written_count < 64) begin
            written_entry[written_count] = (spare_writes % 64) * 8;
            written_count = written_count + 1;
          end
          else if (response !== RESP_OKAY)
            fail($sformatf("spare write during round 2: response %0d", response));
          spare_writes = spare_writes + 1;
        end while (irq !== 1'b1 && spare_writes < 4000);
        note($sformatf("%0d spare-table writes from the refresh's start, %0d refused", spare_writes, spare_refused));
        check(spare_refused > 0, "no spare-table write refused with SLVERR during the refresh");
        finish_round(second_block, code, variant_second);
      end
    join
    check(code == CODE_DONE, $sformatf("round 2 ended with code %0d", code));
    check(training_cycles <= ROUND_BUDGET, $sformatf("round 2 took %0d cycles, more than %0d", training_cycles,
                                                     ROUND_BUDGET));
    if (variant_second >= 0) begin
      // Entries written before the refresh began or after it ended are put
      // back from the model, since the window rightly accepted them.
      for (int index = 0; index < written_count; index++)
        reg_write(table_window(1 - live_index) + 16'(4 * written_entry[index]),
                  table_entry(variant_second, written_entry[index]));
      verify_table(table_window(1 - live_index), variant_second, 2, "round 2's table in the spare");
      wait_swap(100000);
      send_segment(2);
    end
    expect_all_bursts(100000);
    check(table_content[live_index] == variant_second, "round 2's table not live at the end");
  endtask


  // ==========================================================================
  // Runs: swap between bursts
  // ==========================================================================
  function automatic logic [63:0] timing_entry(input int index);
    return case_data[section_offset(HDR_TIMING) + index];
  endfunction

  function automatic int burst_symbols(input int position);
    return (int'(burst_info(position)[47:32]) - 64) / 4 + 1;
  endfunction

  // Edge of a burst's first issue, from its first sample at the port
  function automatic real first_issue_time(input int position);
    return burst_open_time[position] - 17.0 * period_ns;
  endfunction

  function automatic real last_issue_time(input int position);
    return first_issue_time(position) + 16.0 * (burst_symbols(position) - 1) * period_ns;
  endfunction

  // Empty sample slots at the port between a burst and the one before it
  function automatic int gap_before(input int position);
    return $rtoi((burst_open_time[position] - burst_end_time[position - 1]) / (4.0 * period_ns) + 0.5) - 1;
  endfunction

  task automatic wait_burst_open(input int position, input int limit);
    for (int waited = 0; waited < limit; waited++) begin
      if (burst_index > position || (burst_open && burst_index == position))
        return;
      @(negedge clk_dac);
    end
    fail($sformatf("burst %0d never reached the converter port", position));
  endtask

  // SWAP while a burst is sent, read back as pending before its last issue
  task automatic swap_during_burst(input int position, input int live, input string what);
    logic [31:0] status;
    wait_burst_open(position, 20000);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_possible = 1'b1;
    reg_read(REG_STATUS, status);
    check(status[ST_SWAP_PENDING] === 1'b1 && int'(status[ST_LIVE_TABLE]) == live,
          $sformatf("%s: STATUS 0x%04h after SWAP during burst %0d, expected a swap pending with table %0d live",
                    what, status[15:0], position, live));
    check($realtime < last_issue_time(position),
          $sformatf("%s: SWAP_PENDING read after the last issue of burst %0d", what, position));
  endtask

  task automatic expect_swapped_at(input int position, input int live, input string what);
    logic [31:0] status;
    wait_burst_open(position, 20000);
    reg_read(REG_STATUS, status);
    check(status[ST_SWAP_PENDING] === 1'b0 && int'(status[ST_LIVE_TABLE]) == live,
          $sformatf("%s: STATUS 0x%04h once burst %0d has started, expected no swap pending and table %0d live",
                    what, status[15:0], position, live));
  endtask

  // Each trial: burst A on TABLE0, SWAP during A, and burst B whose first
  // word is taken d clk_core edges after the end of A, IL + 256. B must run
  // on TABLE1 at the model's issue edge. A SWAP with no burst running then
  // puts TABLE0 back.
  task automatic run_swap_boundary();
    logic [63:0] entry;
    int          offset;
    int          position;
    int          issue;
    int          latency;
    int          trials;
    string       what;
    bring_up(1'b1);
    trials = section_count(HDR_TIMING);
    check(trials > 0, "swap_boundary: no trial in the case file");
    for (int trial = 0; trial < trials; trial++) begin
      entry = timing_entry(trial);
      offset = int'($signed(entry[15:0]));
      what = $sformatf("B taken at IL + 256 %s %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
      position = bursts_queued;
      fork
        send_segment(2 * trial);
        swap_during_burst(position, 0, what);
      join
      fork
        send_segment_from(2 * trial + 1, last_issue_time(position) + (256 + offset) * period_ns);
        expect_swapped_at(position + 1, 1, what);
      join
      wait_bursts(position + 2, 4000);
      check(variant_of_burst[position] == 0 && variant_of_burst[position + 1] == 1,
            $sformatf("%s: A ran on variant %0d and B on variant %0d, expected 0 and 1", what,
                      variant_of_burst[position], variant_of_burst[position + 1]));

      // Timing against the transmit model
      issue = $rtoi((first_issue_time(position + 1) - last_issue_time(position)) / period_ns + 0.5);
      latency = $rtoi((burst_open_time[position + 1] - 2.0 * period_ns - burst_handshake_time[position + 1]) /
                      period_ns + 0.5);
      note($sformatf("%s: first issue IL + %0d, latency %0d, %0d empty slots after A", what, issue, latency,
                     gap_before(position + 1)));
      check(issue == int'(entry[31:16]),
            $sformatf("%s: first issue of B at IL + %0d, the model gives IL + %0d", what, issue, entry[31:16]));
      check(gap_before(position + 1) == int'(entry[63:48]),
            $sformatf("%s: %0d empty sample slots between A and B, the model gives %0d", what,
                      gap_before(position + 1), entry[63:48]));
      if (offset <= -2)
        check(gap_before(position + 1) == 0, $sformatf("%s: B ready in time but not sent without a gap", what));
      else begin
        check(latency == int'(entry[47:32]),
              $sformatf("%s: latency %0d cycles, the model gives %0d", what, latency, entry[47:32]));
        check(latency >= 17 && latency <= 20, $sformatf("%s: latency %0d cycles from idle", what, latency));
      end

      wait_swap(2000);
      reg_write(REG_COMMAND, COMMAND_SWAP);
      swap_possible = 1'b1;
      wait_swap(2000);
      check(live_index == 0, $sformatf("%s: TABLE0 not live again after a SWAP with no burst", what));
    end
    check(swaps_seen == 2 * trials, $sformatf("%0d swaps seen in %0d trials", swaps_seen, trials));
  endtask

  // Segment 0: five bursts of 20 to 60 symbols back to back, the framer one
  // word ahead, with a SWAP during the second.
  task automatic run_swap_traffic();
    logic [63:0] entry;
    int          entries;
    bring_up(1'b1);
    fork
      send_segment(0);
      begin
        swap_during_burst(1, 0, "sustained traffic");
        expect_swapped_at(2, 1, "sustained traffic");
      end
    join
    expect_all_bursts(20000);
    entries = section_count(HDR_TIMING);
    check(entries == bursts_queued,
          $sformatf("sustained traffic: %0d timing entries for %0d bursts", entries, bursts_queued));
    for (int position = 0; position < bursts_queued && position < entries; position++) begin
      entry = timing_entry(position);
      check(variant_of_burst[position] == int'(entry[15:0]),
            $sformatf("sustained traffic: burst %0d ran on variant %0d, the model gives %0d", position,
                      variant_of_burst[position], entry[15:0]));
      if (position > 0)
        check(gap_before(position) == int'(entry[63:48]),
              $sformatf("sustained traffic: %0d empty sample slots before burst %0d, the model gives %0d",
                        gap_before(position), position, entry[63:48]));
    end
    wait_swap(2000);
    check(swaps_seen == 1 && live_index == 1, $sformatf("sustained traffic: %0d swaps, table %0d live", swaps_seen,
                                                        live_index));
  endtask

  // ==========================================================================
  // Run: swap and a start word with no burst running
  // ==========================================================================
  localparam int IDLE_WORD_QUIET = 300;
  localparam int IDLE_WORD_LEAD  = 24;

  real swap_address_time;

  // AWVALID and AWREADY are read a quarter cycle after the falling edge of
  // clk_axi, where neither can change before the rising edge that takes
  // the address.
  task automatic watch_address_handshake(input int limit);
    swap_address_time = -1.0;
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge clk_axi);
      #(0.25 * period_ns);
      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
        @(posedge clk_axi);
        swap_address_time = $realtime;
        return;
      end
    end
  endtask

  // Each step follows IDLE_WORD_QUIET cycles with no burst and no word held.
  // A SWAP write has its address handshake at clk_core edge h, and segment
  // step, one word with three symbols, is taken at w = h + d. The case file
  // gives d, h modulo 4 and the model's table and latency. Every step's swap
  // toggles the live table.
  task automatic run_swap_idle_word();
    logic [63:0] entry;
    int          steps;
    int          offset;
    int          phase;
    int          position;
    int          live_before;
    int          expected_table;
    int          ran_table;
    int          latency;
    int          model_latency;
    longint      command_index;
    bit          reads_new;
    bit          swap_met;
    real         command_edge;
    real         word_edge;
    string       what;
    bring_up(1'b1);
    steps = section_count(HDR_TIMING);
    check(steps > 0, "swap_idle_word: no step in the case file");
    for (int step = 0; step < steps; step++) begin
      entry = timing_entry(step);
      offset = int'($signed(entry[15:0]));
      reads_new = entry[16];
      swap_met = entry[17];
      phase = int'(entry[25:24]);
      model_latency = int'(entry[47:32]);
      what = $sformatf("w - h = %s%0d, h %% 4 = %0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset,
                       phase);
      if (phase % 2 != 0) begin
        fail($sformatf("%s: h must fall on a clk_axi edge", what));
        continue;
      end

      // Edges h and w, on the case file's clk_dac phase
      core_cycles(IDLE_WORD_QUIET);
      command_index = longint'($realtime / period_ns) + IDLE_WORD_LEAD;
      command_index = command_index + (phase - command_index % 4 + 4) % 4;
      command_edge = (command_index + 0.5) * period_ns;
      word_edge = command_edge + offset * period_ns;
      position = bursts_queued;
      live_before = live_index;
      swap_possible = 1'b1;

      // The write starts after the clk_axi edge at h - 2, so its address is
      // offered from the falling edge at h - 1 and taken at h.
      fork
        begin
          #(command_edge - 1.75 * period_ns - $realtime);
          reg_write(REG_COMMAND, COMMAND_SWAP);
        end
        watch_address_handshake(IDLE_WORD_LEAD);
        send_segment_from(step, word_edge);
      join
      check(swap_address_time > command_edge - 0.1 * period_ns && swap_address_time < command_edge + 0.1 * period_ns,
            $sformatf("%s: SWAP address taken at %t, planned for %t", what, swap_address_time, command_edge));
      check(axi_handshake_time > command_edge - 0.1 * period_ns && axi_handshake_time < command_edge + 0.1 * period_ns,
            $sformatf("%s: SWAP data taken at %t, planned for %t", what, axi_handshake_time, command_edge));
      check(burst_handshake_time[position] > word_edge - 0.1 * period_ns &&
            burst_handshake_time[position] < word_edge + 0.1 * period_ns,
            $sformatf("%s: word taken at %t, planned for %t", what, burst_handshake_time[position], word_edge));
      wait_bursts(position + 1, 20000);
      wait_swap(4000);
      reg_check(REG_STATUS, 32'h0000_0006, 32'(1 - live_before) << ST_LIVE_TABLE,
                {what, ": STATUS after the step's swap"});

      // Table and latency against the transmit model
      expected_table = reads_new ? 1 - live_before : live_before;
      ran_table = (variant_of_burst[position] == table_content[live_before]) ? live_before :
                  (variant_of_burst[position] == table_content[1 - live_before]) ? 1 - live_before : -1;
      latency = $rtoi((burst_open_time[position] - 2.0 * period_ns - burst_handshake_time[position]) / period_ns + 0.5);
      note($sformatf("%s: TABLE%0d, latency %0d cycles, the model gives TABLE%0d and %0d cycles%s", what, ran_table,
                     latency, expected_table, model_latency, swap_met ? ", swap met at the first word" : ""));
      check(ran_table == expected_table,
            $sformatf("%s: the burst ran on TABLE%0d, the model gives TABLE%0d (swap %s)", what, ran_table,
                      expected_table, reads_new ? "first" : "after the burst"));
      check(latency == model_latency,
            $sformatf("%s: latency %0d cycles, the model gives %0d", what, latency, model_latency));
      if (swap_met || ran_table != live_before)
        check(latency <= SWAP_LATENCY_LIMIT,
              $sformatf("%s: latency %0d cycles with a swap met at the first word, more than %0d", what, latency,
                        SWAP_LATENCY_LIMIT));
      if (ran_table == live_before)
        check(latency >= IDLE_LATENCY_LOW && latency <= IDLE_LATENCY_HIGH,
              $sformatf("%s: latency %0d cycles on the old table, outside %0d to %0d", what, latency,
                        IDLE_LATENCY_LOW, IDLE_LATENCY_HIGH));
      check(live_index == 1 - live_before,
            $sformatf("%s: TABLE%0d live after the step's swap, expected TABLE%0d", what, live_index,
                      1 - live_before));
    end
    check(swaps_seen == steps, $sformatf("swap_idle_word: %0d swaps seen in %0d steps", swaps_seen, steps));
  endtask

  // ==========================================================================
  // Run: round results cleared at a round's start
  // ==========================================================================
  // Polls STATUS and ROUND_CYCLES until LAST_CODE is loaded. While ROUND_BUSY
  // reads 1, LAST_CODE reads 0, and so does ROUND_CYCLES between two STATUS
  // reads that both show the round. Once ROUND_BUSY has fallen, LAST_CODE
  // reads 0 or the new code, never the previous one. Each rule is reported
  // at its first miss, with the count of misses. Returns the new code.
  task automatic poll_round(input int previous, input bit with_cycles, input string what, output int code,
                            output int window_reads);
    logic [31:0] status;
    logic [31:0] last_status;
    logic [31:0] cycles;
    int          polls;
    int          misses [0:2];
    code = -1;
    window_reads = 0;
    polls = 0;
    misses = '{0, 0, 0};
    reg_read(REG_STATUS, last_status);
    while (code < 0 && polls <= 20000) begin
      if (with_cycles)
        reg_read(REG_ROUND_CYCLES, cycles);
      reg_read(REG_STATUS, status);
      polls = polls + 1;
      if (status[ST_ROUND_BUSY] && int'(status[11:8]) != 0) begin
        if (misses[0] == 0)
          fail($sformatf("%s: LAST_CODE %0d while ROUND_BUSY is 1", what, status[11:8]));
        misses[0] = misses[0] + 1;
      end
      if (with_cycles && last_status[ST_ROUND_BUSY] && status[ST_ROUND_BUSY] && cycles !== 32'd0) begin
        if (misses[1] == 0)
          fail($sformatf("%s: ROUND_CYCLES %0d while ROUND_BUSY is 1", what, cycles));
        misses[1] = misses[1] + 1;
      end
      if (!status[ST_ROUND_BUSY] && int'(status[11:8]) == previous) begin
        if (misses[2] == 0)
          fail($sformatf("%s: LAST_CODE %0d of the previous round after ROUND_BUSY fell", what, previous));
        misses[2] = misses[2] + 1;
      end
      if (!status[ST_ROUND_BUSY] && int'(status[11:8]) == 0)
        window_reads = window_reads + 1;
      if (!status[ST_ROUND_BUSY] && int'(status[11:8]) != 0 && int'(status[11:8]) != previous)
        code = int'(status[11:8]);
      last_status = status;
    end
    if (code < 0)
      fail($sformatf("%s: LAST_CODE never loaded with a new code", what));
    note($sformatf("%s: %0d polls, misses %0d, %0d and %0d", what, polls, misses[0], misses[1], misses[2]));
  endtask

  // Segments: 0 short burst, 1 long burst that triggers round 1, 2 burst on
  // round 1's table. Round 0 times out with no burst. After round 1, three
  // time-out rounds that follow rounds cut by rst_core_n are polled from a
  // few cycles before their end, one clk_axi cycle later each time, to read
  // STATUS between the fall of ROUND_BUSY and the load of LAST_CODE.
  task automatic run_round_clear();
    int          code;
    int          cycles;
    int          variant;
    int          window_reads;
    int          window_total;
    int          timeout_cycles;
    real         poll_start;
    logic [31:0] status;
    logic [31:0] data;
    bring_up(1'b0);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);

    events_seen = 32'd0;
    start_round();
    wait_round(code, cycles);
    check(code == CODE_TIMEOUT, $sformatf("round 0 with no burst ended with code %0d", code));
    reg_check(REG_ROUND_CYCLES, 32'hFFFF_FFFF, setting(SET_CAPTURE_TIMEOUT), "ROUND_CYCLES of the time-out");

    // Round 1 after a round that ended with code 2
    reg_write(REG_CAPTURE_TIMEOUT, 32'h0010_0000);
    events_seen = 32'd0;
    start_round();
    fork
      send_segment(1);
      begin
        for (int mark = 100; mark <= 200; mark += 100) begin
          while ($realtime < round_start_time + (mark - 4) * period_ns)
            @(negedge clk_core);
          reg_read(REG_STATUS, status);
          reg_read(REG_ROUND_CYCLES, data);
          check(status[ST_ROUND_BUSY] === 1'b1 && int'(status[15:12]) == 1 && int'(status[11:8]) == 0,
                $sformatf("%0d cycles into round 1: STATUS 0x%04h, expected stage 1 and LAST_CODE 0", mark,
                          status[15:0]));
          check(data === 32'd0, $sformatf("%0d cycles into round 1: ROUND_CYCLES %0d, expected 0", mark, data));
        end
        poll_round(CODE_TIMEOUT, 1'b1, "round 1", code, window_reads);
        check(code == CODE_DONE, $sformatf("round 1: LAST_CODE %0d once loaded", code));
        finish_round(1, code, variant);
      end
    join
    check(code == CODE_DONE, $sformatf("round 1 ended with code %0d", code));
    check(training_cycles <= ROUND_BUDGET, $sformatf("round 1 took %0d cycles", training_cycles));
    if (variant >= 0) begin
      wait_swap(20000);
      send_segment(2);
    end
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));

    window_total = window_reads;
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(REG_CAPTURE_TIMEOUT, 32'h0010_0000);
      start_round();
      core_cycles(100);
      @(negedge clk_axi);
      #(0.3 * period_ns);
      assert_core_reset($sformatf("rst_core_n in probe round %0d", trial));
      core_cycles(40);
      @(negedge clk_axi);
      #(0.3 * period_ns);
      ready_must_be_low = 1'b0;
      rst_core_n = 1'b1;
      live_index = 0;
      swap_possible = 1'b0;
      wait_round(code, cycles);
      check(code == CODE_CORE_RESET, $sformatf("probe round %0d cut by rst_core_n ended with code %0d", trial, code));
      reg_write(REG_CAPTURE_TIMEOUT, setting(SET_CAPTURE_TIMEOUT));
      start_round();
      timeout_cycles = setting(SET_CAPTURE_TIMEOUT);
      poll_start = round_start_time + (timeout_cycles - 24) * period_ns;
      while ($realtime < poll_start)
        @(negedge clk_core);
      axi_cycles(trial);
      poll_round(CODE_CORE_RESET, 1'b0, $sformatf("time-out round %0d after code 3", trial), code, window_reads);
      window_total = window_total + window_reads;
      check(code == CODE_TIMEOUT, $sformatf("time-out round %0d: LAST_CODE %0d", trial, code));
      wait_round(code, cycles);
    end
    note($sformatf("%0d STATUS reads between the fall of ROUND_BUSY and the load of LAST_CODE", window_total));
  endtask

  // ==========================================================================
  // Run: rst_axi_n behind a window read
  // ==========================================================================
  // A window read and a TABLE0 write have their address handshakes at one
  // clk_axi edge H, so the write waits for the read. rst_axi_n falls in one
  // of the three cycles after H and is held 40 ns. The write must be
  // performed, with its response dropped.
  task automatic run_reset_axi_window();
    logic [15:0] targets [0:1];
    logic [15:0] entry_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    real         handshake_edge;
    string       what;
    targets = '{WIN_RAMP + 16'd20, WIN_TABLE1 + 16'd84};
    entry_address = WIN_TABLE0 + 16'd148;
    old_value = table_entry(0, 37);
    new_value = ~old_value;
    bring_up(1'b1);
    foreach (targets[index]) begin
      for (int cycle = 1; cycle <= 3; cycle++) begin
        what = $sformatf("TABLE0 write behind a read of 0x%04h, rst_axi_n in cycle %0d after the handshakes",
                         targets[index], cycle);
        reg_check(entry_address, 32'hFFFF_FFFF, old_value, {what, ", entry before"});
        @(negedge clk_axi);
        check({s_axi_awready, s_axi_wready, s_axi_arready} === 3'b111, {what, ": readies not all high"});
        s_axi_araddr = targets[index];
        s_axi_arvalid = 1'b1;
        s_axi_awaddr = entry_address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = new_value;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        @(posedge clk_axi);
        handshake_edge = $realtime;
        fork
          begin
            @(negedge clk_axi);
            axi_idle();
          end
          begin
            #((2.0 * (cycle - 1) + 0.5) * period_ns);
            rst_axi_n = 1'b0;
          end
        join
        #(40.0);
        @(negedge clk_axi);
        #(0.3 * period_ns);
        rst_axi_n = 1'b1;
        expect_axi_ready_release();
        repeat (40) begin
          @(negedge clk_axi);
          check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, {what, ": a response after the release"});
        end
        reg_check(entry_address, 32'hFFFF_FFFF, new_value, what);
        reg_check(entry_address + 16'd4, 32'hFFFF_FFFF, table_entry(0, 38), {what, ", partner entry"});
        reg_write(entry_address, old_value);
        note($sformatf("%s: handshakes at %t", what, handshake_edge));
      end
    end

    // The block still transmits from TABLE0
    configure();
    reg_write(REG_CTRL, 32'd1);
    send_segment(0);
    expect_all_bursts(20000);
  endtask

  // ==========================================================================
  // Manual swap (release 1.4)
  // ==========================================================================
  // Table variant that each round refreshed, -1 where it refreshed none
  int round_variant [0:MAX_ROUNDS-1];

  function automatic int checkpoint_table(input logic [15:0] content);
    if (int'(content) >= ROUND_TABLE)
      return (int'(content) - ROUND_TABLE < MAX_ROUNDS) ? round_variant[int'(content) - ROUND_TABLE] : -1;
    return int'(content);
  endfunction

  // STATUS and both tables against a checkpoint of the swap model. The
  // monitor then expects the live table that the model gives.
  task automatic expect_checkpoint(input int index, input string what);
    logic [63:0] entry;
    logic [31:0] status;
    if (index >= section_count(HDR_CHECKS)) begin
      fail($sformatf("%s: checkpoint %0d missing from the case file", what, index));
      return;
    end
    entry = case_data[section_offset(HDR_CHECKS) + index];
    reg_read(REG_STATUS, status);
    check(status[ST_SWAP_PENDING] === entry[48] && status[ST_LIVE_TABLE] === entry[32],
          $sformatf("%s: SWAP_PENDING %b and LIVE_TABLE %b, the model gives %b and %b", what,
                    status[ST_SWAP_PENDING], status[ST_LIVE_TABLE], entry[48], entry[32]));
    table_content[0] = checkpoint_table(entry[15:0]);
    table_content[1] = checkpoint_table(entry[31:16]);
    live_index = int'(entry[32]);
    swap_possible = entry[48];
    verify_table(WIN_TABLE0, table_content[0], 8, {what, ", TABLE0"});
    verify_table(WIN_TABLE1, table_content[1], 8, {what, ", TABLE1"});
  endtask

  // Checks a round's end against the model and keeps the variant of the
  // table that it refreshed. A round that requests a swap, by its code or
  // by a held SWAP command, has it done in the gap that follows.
  task automatic finish_manual_round(input int round, output int code);
    int          cycles;
    int          variant;
    int          lag_first;
    logic [63:0] block;
    logic [63:0] flags;
    wait_round(code, cycles);
    check_round(round, code, cycles, variant);
    block = round_word(round, 0);
    flags = round_word(round, ROUND_MANUAL);
    lag_first = int'(block[15:0]);
    if (int'(block[63:48]) != 0)
      check(code == int'(block[63:48]),
            $sformatf("round %0d: LAST_CODE %0d, the model gives %0d", round, code, int'(block[63:48])));
    round_variant[round] = -1;
    if (flags[MANUAL_REFRESHED] && round_result_lag >= lag_first && round_result_lag < lag_first + PEAK_LAGS)
      round_variant[round] = int'(block[47:32]) + round_result_lag - lag_first;
    if (flags[MANUAL_REQUEST]) begin
      table_content[1 - live_index] = round_variant[round];
      swap_possible = 1'b1;
      wait_swap(100000);
    end
  endtask

  // Sends the checking burst after a checkpoint and holds the gap after it,
  // in which no swap may happen.
  task automatic expect_no_swap(input string what);
    send_segment(2);
    expect_all_bursts(100000);
    core_cycles(2000);
    expect_events(32'h0000_0040, 32'h0000_0000, {what, ": no SWAP_DONE"});
    reg_check(REG_STATUS, 32'h0000_0002, 32'h0000_0000, {what, ": SWAP_PENDING still 0 after a gap"});
  endtask

  task automatic approve_swap(input int index, input string what);
    reg_write(REG_COMMAND, COMMAND_SWAP);
    swap_possible = 1'b1;
    wait_swap(20000);
    expect_checkpoint(index, what);
  endtask

  // Runs a round on segment 1, and writes CTRL during it where ctrl_during
  // is not negative.
  task automatic manual_round(input int round, input int ctrl_during, output int code);
    events_seen = 32'd0;
    start_round();
    expect_results_cleared(1, $sformatf("after TRAIN_START of round %0d", round));
    fork
      send_segment(1);
      begin
        if (ctrl_during >= 0) begin
          core_cycles(3000);
          reg_write(REG_CTRL, ctrl_during);
          reg_check(REG_CTRL, 32'hFFFF_FFFF, ctrl_during, $sformatf("CTRL written during round %0d", round));
          reg_check(REG_STATUS, 32'h0000_0001, 32'h0000_0001, $sformatf("round %0d running after the CTRL write",
                                                                      round));
        end
        finish_manual_round(round, code);
      end
    join
  endtask

  // Segments: 0 short burst, 1 long burst that triggers each round, 2 burst
  // after each checkpoint. Two rounds with MANUAL_SWAP at 1 end with code 1
  // and leave their tables spare, and a SWAP command then puts the second
  // live.
  task automatic run_manual_swap();
    int code;
    bring_up(1'b1);
    reg_write(REG_CTRL, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        pa_compression = longint'(setting(SET_PA_NEXT));
      manual_round(round, -1, code);
      check(code == CODE_DONE, $sformatf("refused round %0d ended with code %0d", round, code));
      expect_events(32'h0000_0043, 32'h0000_0001, $sformatf("refused round %0d: ROUND_DONE only", round));
      expect_checkpoint(round, $sformatf("after refused round %0d", round));
      expect_no_swap($sformatf("refused round %0d", round));
    end
    approve_swap(2, "after the SWAP command");
    send_segment(2);
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
  endtask

  // Segments as for manual_swap. Round 0 starts with MANUAL_SWAP at 0, which
  // is set during it, round 1 starts with it at 1 and it is cleared during
  // it, and round 2 starts with it at 0. Each follows the bit it started
  // with. A SWAP command brings TABLE0 back after round 0.
  task automatic run_manual_latch();
    int code;
    bring_up(1'b1);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);

    manual_round(0, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP, code);
    check(code == CODE_DONE, $sformatf("round 0 ended with code %0d", code));
    expect_checkpoint(0, "after round 0, started with MANUAL_SWAP at 0");
    send_segment(2);
    expect_all_bursts(100000);
    approve_swap(1, "TABLE0 live again");

    pa_compression = longint'(setting(SET_PA_NEXT));
    manual_round(1, CTRL_TX_ENABLE, code);
    check(code == CODE_DONE, $sformatf("round 1 ended with code %0d", code));
    expect_checkpoint(2, "after round 1, started with MANUAL_SWAP at 1");
    expect_no_swap("round 1");

    pa_compression = longint'(setting(SET_PA_COMPRESSION));
    manual_round(2, -1, code);
    check(code == CODE_DONE, $sformatf("round 2 ended with code %0d", code));
    expect_checkpoint(3, "after round 2, started with MANUAL_SWAP at 0");
    send_segment(2);
    expect_all_bursts(100000);
    check(swaps_seen == 3, $sformatf("%0d swaps seen, expected 3", swaps_seen));
  endtask

  // Segments as for manual_swap, with MANUAL_SWAP at 1 throughout: code 6
  // from the energy floor, a SWAP command held in the refresh, which puts
  // that round's table live, and an observation reset in the refresh, after
  // which the refresh completes and the round ends with code 4.
  task automatic run_manual_codes();
    int          code;
    logic [31:0] status;
    bring_up(1'b1);
    reg_write(REG_CTRL, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);

    reg_write(REG_ENERGY_FLOOR, setting(SET_FLOOR_NEXT));
    manual_round(0, -1, code);
    check(code == CODE_LOW_ENERGY, $sformatf("round with the raised energy floor ended with code %0d", code));
    expect_events(32'h0000_0043, 32'h0000_0002, "code 6 with MANUAL_SWAP at 1: ROUND_ERROR only");
    expect_checkpoint(0, "after code 6");
    expect_no_swap("code 6");
    reg_write(REG_ENERGY_FLOOR, setting(SET_ENERGY_FLOOR));

    events_seen = 32'd0;
    start_round();
    fork
      send_segment(1);
      begin
        wait_stage(7, status);
        check(int'(status[15:12]) == 7 && status[ST_ROUND_BUSY] === 1'b1,
              $sformatf("round 1 never seen in its refresh (STATUS 0x%04h)", status[15:0]));
        reg_write(REG_COMMAND, COMMAND_SWAP);
        reg_read(REG_STATUS, status);
        check(int'(status[15:12]) == 7 && status[ST_SWAP_PENDING] === 1'b0,
              $sformatf("SWAP command in the refresh: STATUS 0x%04h, expected stage 7 with no swap pending",
                        status[15:0]));
        finish_manual_round(1, code);
      end
    join
    check(code == CODE_DONE, $sformatf("round with a held SWAP ended with code %0d", code));
    expect_checkpoint(1, "after the SWAP held in the refresh");
    send_segment(2);
    expect_all_bursts(100000);
    approve_swap(2, "TABLE0 live again");

    pa_compression = longint'(setting(SET_PA_NEXT));
    events_seen = 32'd0;
    start_round();
    fork
      send_segment(1);
      begin
        wait_stage(7, status);
        check(int'(status[15:12]) == 7 && status[ST_ROUND_BUSY] === 1'b1,
              $sformatf("round 2 never seen in its refresh (STATUS 0x%04h)", status[15:0]));
        core_cycles(50);
        @(posedge clk_obs);
        #(1.0 * period_ns);
        rst_obs_n = 1'b0;
        core_cycles(40);
        reg_check(REG_STATUS, 32'h0000_F041, 32'h0000_7041, "refresh still running during rst_obs_n");
        core_cycles(100);
        @(posedge clk_obs);
        #(1.5 * period_ns);
        rst_obs_n = 1'b1;
        finish_manual_round(2, code);
      end
    join
    check(code == CODE_OBS_RESET, $sformatf("round cut in its refresh ended with code %0d", code));
    expect_events(32'h0000_0043, 32'h0000_0002, "code 4 from the refresh: ROUND_ERROR only");
    expect_checkpoint(3, "after code 4 from the refresh");
    expect_no_swap("code 4 from the refresh");
    check(swaps_seen == 2, $sformatf("%0d swaps seen, expected 2", swaps_seen));
  endtask

  // Segments as for manual_swap. CTRL's bits and byte lane, a refused round
  // through rst_axi_n, and rst_core_n after a refused round whose table
  // waits in TABLE0.
  task automatic run_manual_resets();
    int          code;
    logic [1:0]  response;
    logic [31:0] status;
    logic [31:0] written [0:5];
    logic [3:0]  strobe [0:5];
    logic [31:0] reads [0:5];
    written = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hFFFF_FFFE, 32'h0000_0001, 32'h0000_0302, 32'h0000_0003};
    strobe = '{4'b1111, 4'b1110, 4'b0001, 4'b0001, 4'b0011, 4'b0001};
    reads = '{32'h0000_0003, 32'h0000_0003, 32'h0000_0002, 32'h0000_0001, 32'h0000_0002, 32'h0000_0003};
    bring_up(1'b1);

    // CTRL holds bits 1:0, written from byte lane 0
    reg_check(REG_CTRL, 32'hFFFF_FFFF, CTRL_TX_ENABLE, "CTRL after bring-up");
    foreach (written[index]) begin
      axi_write(REG_CTRL, written[index], strobe[index], response);
      check(response === RESP_OKAY, $sformatf("CTRL write %0d: response %0d", index, response));
      reg_check(REG_CTRL, 32'hFFFF_FFFF, reads[index],
                $sformatf("CTRL after writing 0x%08h with strobe %b", written[index], strobe[index]));
    end

    // rst_axi_n in the fit stage of a round started with MANUAL_SWAP at 1
    send_segment(0);
    wait_bursts(bursts_queued, 20000);
    events_seen = 32'd0;
    start_round();
    send_segment(1);
    wait_stage(4, status);
    check(int'(status[15:12]) == 4, $sformatf("round 0 never seen in its fit stage (STATUS 0x%04h)", status[15:0]));
    @(negedge clk_axi);
    rst_axi_n = 1'b0;
    axi_cycles(20);
    #(0.3 * period_ns);
    rst_axi_n = 1'b1;
    reg_check(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL cleared by rst_axi_n");
    reg_check(REG_STATUS, 32'h0000_F001, 32'h0000_4001, "round 0 still in its fit stage after rst_axi_n");
    reg_write(REG_IRQ_ENABLE, 32'h0000_00FF);
    reg_write(REG_CTRL, CTRL_TX_ENABLE);
    finish_manual_round(0, code);
    check(code == CODE_DONE, $sformatf("round through rst_axi_n ended with code %0d", code));
    expect_checkpoint(0, "after the round through rst_axi_n");
    expect_no_swap("round through rst_axi_n");
    reg_check(REG_CTRL, 32'hFFFF_FFFF, CTRL_TX_ENABLE, "CTRL after the round");

    // TABLE1 written back to variant 1 and made live
    load_table(WIN_TABLE1, 1);
    approve_swap(1, "TABLE1 live");

    // A refused round leaves its table in TABLE0
    reg_write(REG_CTRL, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP);
    manual_round(1, -1, code);
    check(code == CODE_DONE, $sformatf("refused round with TABLE1 live ended with code %0d", code));
    expect_checkpoint(2, "after the refused round with TABLE1 live");
    expect_no_swap("refused round with TABLE1 live");

    // rst_core_n alone: CTRL is kept and the refused table goes live
    @(negedge clk_axi);
    #(0.3 * period_ns);
    assert_core_reset("rst_core_n after a refused round");
    core_cycles(38);
    reg_check(REG_CTRL, 32'hFFFF_FFFF, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP, "CTRL during rst_core_n");
    reg_check(REG_STATUS, 32'h0000_0010, 32'h0000_0010, "CORE_IN_RESET during rst_core_n");
    @(negedge clk_axi);
    #(0.45 * period_ns);
    ready_must_be_low = 1'b0;
    rst_core_n = 1'b1;
    core_cycles(20);
    reg_check(REG_CTRL, 32'hFFFF_FFFF, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP, "CTRL after rst_core_n");
    expect_checkpoint(3, "after rst_core_n");
    send_segment(2);
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
  endtask

  // Segments as for manual_swap, on a strongly compressed loop with a trigger
  // burst mostly of inner-ring symbols. The refresh saturates ring gains of
  // lane 0, so the refused table is read in full before SWAP puts it live.
  task automatic run_manual_saturate();
    int code;
    bring_up(1'b1);
    reg_write(REG_CTRL, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);

    manual_round(0, -1, code);
    check(code == CODE_DONE, $sformatf("saturating round ended with code %0d", code));
    expect_events(32'h0000_0043, 32'h0000_0001, "saturating round: ROUND_DONE only");
    expect_checkpoint(0, "after the saturating round");
    verify_table(WIN_TABLE1, table_content[1], 1, "saturated table in TABLE1, every entry");
    expect_no_swap("saturating round");

    approve_swap(1, "saturated table live");
    send_segment(2);
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
  endtask

  // Segments as for manual_swap, and 3 a short burst for the swap trials.
  // The loop's amplifier turns each sample by an angle that grows with its
  // power, so the refresh saturates the imaginary half of ring gains in both
  // lanes. The refused table is read in full before SWAP puts it live.
  task automatic run_manual_ampm();
    int code;
    bring_up(1'b1);
    reg_write(REG_CTRL, CTRL_TX_ENABLE | CTRL_MANUAL_SWAP);
    send_segment(0);
    wait_bursts(bursts_queued, 20000);

    manual_round(0, -1, code);
    check(code == CODE_DONE, $sformatf("round on the AM/PM loop ended with code %0d", code));
    expect_events(32'h0000_0043, 32'h0000_0001, "round on the AM/PM loop: ROUND_DONE only");
    expect_checkpoint(0, "after the round on the AM/PM loop");
    verify_table(WIN_TABLE1, table_content[1], 1, "AM/PM table in TABLE1, every entry");
    expect_no_swap("round on the AM/PM loop");

    approve_swap(1, "AM/PM table live");
    send_segment(2);
    expect_all_bursts(100000);
    check(swaps_seen == 1, $sformatf("%0d swaps seen, expected 1", swaps_seen));
    swap_at_first_word();
  endtask

  // Sends segment 3 so that its first word is taken at the first clk_core
  // edge that sees swap_pending, SET_SWAP_COMMAND edges after the handshake
  // of the SWAP command's write, with the tx gate closed. A clk_axi edge is
  // every second clk_core edge, so the trials are staggered by one clk_axi
  // cycle to reach both clk_dac phases that such a handshake can have.
  task automatic swap_at_first_word();
    int  command_edges;
    int  phases_reached;
    int  swaps_before;
    int  position;
    real handshake_mark;
    command_edges = int'(extended_setting(SET_SWAP_COMMAND));
    foreach (swap_meet_latency[phase])
      swap_meet_latency[phase] = -1;
    for (int trial = 0; trial < 4; trial++) begin
      core_cycles(300 + 2 * trial);
      swaps_before = swaps_seen;
      position = bursts_queued;
      handshake_mark = axi_handshake_time;
      fork
        reg_write(REG_COMMAND, COMMAND_SWAP);
        begin
          do begin
            @(posedge clk_core);
            #(0.1 * period_ns);
          end while (axi_handshake_time == handshake_mark);
          repeat (command_edges - 1) @(posedge clk_core);
          swap_possible = 1'b1;
          next_burst_meets_swap = 1'b1;
          send_segment(3);
          next_burst_meets_swap = 1'b0;
        end
      join
      check($rtoi((burst_handshake_time[position] - axi_handshake_time) / period_ns + 0.5) == command_edges,
            $sformatf("swap trial %0d: first word not taken %0d clk_core edges after the SWAP write", trial,
                      command_edges));
      wait_bursts(bursts_queued, 20000);
      check(swaps_seen == swaps_before + 1,
            $sformatf("swap trial %0d: the burst whose first word met the swap did not run on the new table", trial));
      wait_swap(20000);
    end
    foreach (swap_meet_latency[phase])
      if (swap_meet_latency[phase] >= 0)
        note($sformatf("latency with a swap met at the first word: %0d cycles at clk_dac phase %0d",
                       swap_meet_latency[phase], phase));
    phases_reached = 0;
    foreach (swap_meet_latency[phase])
      if (swap_meet_latency[phase] >= 0)
        phases_reached = phases_reached + 1;
    check(phases_reached == 2, $sformatf("swap trials reached %0d clk_dac phases, expected 2", phases_reached));
  endtask

  // ==========================================================================
  // Runs in sequence
  // ==========================================================================
  // +test may name a run of release 1.3 and a manual swap run after it,
  // separated by a comma, so that the bench keeps to twelve runs. The second
  // starts from a full reset, and the bench's own state is set back here.
  task automatic restart_bench();
    monitor_enable = 1'b0;
    burst_open = 1'b0;
    burst_length = 0;
    burst_index = 0;
    bursts_queued = 0;
    words_sent = 0;
    table_content[0] = 0;
    table_content[1] = 1;
    live_index = 0;
    swap_possible = 1'b0;
    swaps_seen = 0;
    tail_open = 1'b0;
    latency_worst = -1;
    last_close_time = 0.0;
    cycles_per_sample = -1.0;
    pa_tail_setting = 4;
    next_burst_meets_swap = 1'b0;
    events_seen = 32'd0;
    axi_hold_ready = 0;
    dac_mask_slots = 0;
    ready_must_be_low = 1'b0;
    obs_mode = OBS_LOOP;
    sym_valid = 1'b0;
    sym_data = 32'd0;
    axi_idle();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin : main_sequence
    string tests;
    string tests_left;
    int    comma;
    $timeformat(-9, 1, " ns", 12);
    error_count = 0;
    events_seen = 32'd0;
    axi_hold_ready = 0;
    dac_mask_slots = 0;
    period_ns = read_period();
    if (!$value$plusargs("test=%s", tests))
      tests = "workload";
    tests_left = tests;
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_obs_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    axi_idle();

    // Runs of release 1.3 and later, in the order given
    while (tests_left.len() > 0) begin
      comma = 0;
      while (comma < tests_left.len() && tests_left[comma] != ",")
        comma++;
      test_name = tests_left.substr(0, comma - 1);
      if (manual_run(test_name))
        break;
      tests_left = (comma < tests_left.len()) ? tests_left.substr(comma + 1, tests_left.len() - 1) : "";
      load_case();
      case (test_name)
        "workload":         run_workload();
        "reset_core":       run_reset_core();
        "reset_dac":        run_reset_dac();
        "reset_axi":        run_reset_axi();
        "reset_obs":        run_reset_obs();
        "axi_windows":      run_axi_windows();
        "fail_silent":      run_round_failure();
        "fail_zero":        run_round_failure();
        "fail_range":       run_round_failure();
        "full_scale":       run_round_failure();
        "framing":          run_framing();
        "rounds":           run_rounds();
        "swap_boundary":    run_swap_boundary();
        "swap_traffic":     run_swap_traffic();
        "swap_idle_word":   run_swap_idle_word();
        "round_clear":      run_round_clear();
        "reset_axi_window": run_reset_axi_window();
        default:            fail({"unknown test ", test_name});
      endcase
      if (tests_left.len() > 0) begin
        note($sformatf("%0d bursts checked, %0d swaps followed, %0d framer words sent", burst_index, swaps_seen,
                       words_sent));
        note({"next run: ", tests_left});
        restart_bench();
      end
    end

    // Manual swap run, alone or after the others
    if (tests_left.len() > 0) begin
      if (test_name != tests_left)
        fail({"a manual swap run must be the last of +test: ", tests});
      load_case();
      case (test_name)
        "manual_swap":     run_manual_swap();
        "manual_latch":    run_manual_latch();
        "manual_codes":    run_manual_codes();
        "manual_resets":   run_manual_resets();
        "manual_saturate": run_manual_saturate();
        "manual_ampm":     run_manual_ampm();
        default:           fail({"unknown test ", test_name});
      endcase
    end
    finish_run();
  end

endmodule
