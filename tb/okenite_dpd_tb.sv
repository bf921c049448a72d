`timescale 1ns/1ps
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
  localparam logic [15:0] WIN_TABLE0          = 16'h1000;
  localparam logic [15:0] WIN_TABLE1          = 16'h1800;
  localparam logic [15:0] WIN_CAPTURE_TX      = 16'h2000;
  localparam logic [15:0] WIN_CAPTURE_OBS     = 16'h3000;
  localparam logic [15:0] WIN_EQ              = 16'h4000;
  localparam logic [15:0] WIN_RAMP            = 16'h4400;

  localparam logic [31:0] ID_VALUE            = 32'h4F4B4431;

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
  localparam int CODE_CORE_RESET   = 3;
  localparam int CODE_OBS_RESET    = 4;
  localparam int CODE_PIVOT        = 8;
  localparam int CODE_OVERFLOW     = 9;

  // ==========================================================================
  // Case file layout
  // ==========================================================================
  // Header words: 0 format tag, then {count, offset} of each section.
  localparam logic [63:0] CASE_TAG       = 64'h4F4B_4431_0000_0001;
  localparam int          CASE_WORDS     = 1 << 17;
  localparam int          HDR_WORDS      = 1;
  localparam int          HDR_BURSTS     = 2;
  localparam int          HDR_VARIANTS   = 3;
  localparam int          HDR_TABLES     = 4;
  localparam int          HDR_ROUNDS     = 5;
  localparam int          HDR_RAMP       = 6;
  localparam int          HDR_SETTINGS   = 7;
  localparam int          HDR_SEGMENTS   = 8;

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

  localparam int          BURST_TRUNCATE      = 0;
  localparam int          BURST_LATENCY       = 1;
  localparam int          BURST_THROUGHPUT    = 2;

  localparam int          OBS_LOOP            = 0;
  localparam int          OBS_SILENT          = 1;
  localparam int          OBS_ZERO            = 2;

  localparam int          ROUND_BLOCK         = 16;
  localparam int          EQ_WORDS            = 102;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int          AXI_WAIT_LIMIT      = 4000;
  localparam int          WORD_WAIT_LIMIT     = 200000;
  localparam int          ROUND_WAIT_LIMIT    = 200000;
  localparam int          FAIL_PRINT_LIMIT    = 40;
  localparam int          LATENCY_LIMIT       = 24;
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
  // rising edges fall in the same time step.
  int unsigned half_count;

  initial begin : related_clocks
    real half_period;
    half_period = read_period() / 2.0;
    clk_core = 1'b0;
    clk_axi = 1'b0;
    clk_dac = 1'b0;
    half_count = 0;
    forever begin
      #(half_period);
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

  function automatic logic [31:0] table_entry(input int variant, input int entry);
    return case_data[section_offset(HDR_TABLES) + variant * 512 + entry][31:0];
  endfunction

  function automatic logic [63:0] round_word(input int round, input int index);
    return case_data[section_offset(HDR_ROUNDS) + round * ROUND_BLOCK + index];
  endfunction

  task automatic load_case();
    string path;
    path = {"tests/cases/", test_name, ".hex"};
    case_data[0] = 64'd0;
    $readmemh(path, case_data);
    if (case_data[0] !== CASE_TAG) begin
      fail({"case file missing or unreadable: ", path});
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
  int   expected_burst [0:4095];
  int   bursts_queued;
  int   words_sent;

  initial begin
    sym_data = 32'd0;
    sym_valid = 1'b0;
    words_sent = 0;
    bursts_queued = 0;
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
      if (gap > 0) begin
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
      if (burst >= 0) begin
        burst_handshake_time[first_position + burst] = word_handshake_time;
        burst_near_swap[first_position + burst] = swap_possible;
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
  int          table_content [0:1];
  int          live_index;
  bit          swap_possible;
  int          swaps_seen;
  int          variant_of_burst [0:4095];
  int          tail_count;
  bit          tail_open;
  int          latency_worst;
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
  // swap that fell into a gap with no burst after it yet.
  task automatic follow_swap();
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[ST_SWAP_PENDING])
      return;
    if (int'(status[ST_LIVE_TABLE]) != live_index) begin
      if (!swap_possible)
        fail("LIVE_TABLE changed with no swap requested");
      live_index = int'(status[ST_LIVE_TABLE]);
      swap_possible = 1'b0;
      swaps_seen = swaps_seen + 1;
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
  // Memoryless compression, a fixed rotation and a delay of pa_delay converter
  // samples, fed back on the observation port. model/gen_cases.py holds the
  // same arithmetic.
  localparam longint PA_COS         = 15396;
  localparam longint PA_SIN         = 5604;

  logic [31:0] dac_history [0:1023];
  int          dac_history_count;
  int          pa_delay;
  longint      pa_scale;
  longint      pa_compression;
  int          obs_mode;

  initial begin
    dac_history_count = 0;
    pa_delay = 40;
    pa_scale = 16384;
    pa_compression = 8192;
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
    compressed_i = (in_i * gain) >>> 14;
    compressed_q = (in_q * gain) >>> 14;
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
      if (code == CODE_DONE) begin
        reg_read(REG_RESULT_GAIN, data);
        check(data === lag_entry[31:0],
              $sformatf("round %0d: RESULT_GAIN 0x%08h, model 0x%08h", round, data, lag_entry[31:0]));
        reg_read(REG_RESULT_EXPONENT, data);
        check(data[5:0] === lag_entry[53:48],
              $sformatf("round %0d: RESULT_EXPONENT %0d, model %0d", round, data[5:0], lag_entry[53:48]));
        variant = int'(block[47:32]) + lag - lag_first;
      end
    end
    else if (int'(block[63:48]) != 0) begin
      check(code == int'(block[63:48]),
            $sformatf("round %0d: LAST_CODE %0d, expected %0d", round, code, int'(block[63:48])));
    end
    reg_read(REG_ROUND_CYCLES, data);
    if (cycles >= 0 && (int'(data) > cycles || cycles - int'(data) > 64))
      fail($sformatf("round %0d: ROUND_CYCLES %0d against %0d measured at the ports", round, data, cycles));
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
          begin
            rst_core_n = 1'b0;
            #(0.05 * period_ns);
            check(sym_ready === 1'b0, "sym_ready not cleared at once by rst_core_n");
            ready_must_be_low = 1'b1;
          end
        join
        core_cycles(16);
        check(dac_valid === 1'b0, "dac_valid still high 16 cycles into rst_core_n");
        reg_check(REG_STATUS, 32'h0000_0010, 32'h0000_0010, "CORE_IN_RESET during rst_core_n");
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
      end
    join
    send_segment(2);
    wait_bursts(bursts_queued, 20000);
    code = -1;
    wait_round(code, training_cycles);
    check(code == CODE_CORE_RESET, $sformatf("round cut by rst_core_n ended with code %0d", code));
    reg_check(REG_STATUS, 32'h0000_0013, 32'h0000_0000, "no round and no swap after rst_core_n, COMMAND dropped");
    reg_check(REG_ROUND_CYCLES, 32'hFFFF_FFFF, 32'd0, "ROUND_CYCLES cleared by rst_core_n");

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
    rst_axi_n = 1'b0;
    #(0.05 * period_ns);
    check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0 && s_axi_arready === 1'b0,
          "AXI readies not cleared at once by rst_axi_n");
    repeat (4) begin
      @(negedge clk_axi);
      check(s_axi_awready === 1'b0 && s_axi_wready === 1'b0, "AXI readies high during rst_axi_n");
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
  endtask

  // ==========================================================================
  // Run: rst_obs_n alone
  // ==========================================================================
  // Segments: 0 short burst, 1 long burst of the cut round, 2 burst after the
  // reset, 3 long burst of the clean round, 4 burst on the new table.
  task automatic run_reset_obs();
    int          code;
    int          variant;
    logic [31:0] status;
    bring_up(1'b0);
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
    send_segment(2);
    wait_bursts(bursts_queued, 20000);
    core_cycles(3000);
    start_round();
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
    window_base = '{WIN_TABLE0, WIN_TABLE1, WIN_RAMP, WIN_CAPTURE_TX, WIN_CAPTURE_OBS + 16'd2048, WIN_EQ};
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
    check(irq === 1'b0, "irq high after reset");

    // Read-only registers ignore writes; unlisted bits read 0
    reg_write(REG_ID, 32'h0000_0000);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_RESULT_DELAY, 32'hFFFF_FFFF);
    reg_check(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_check(REG_STATUS, 32'h0000_FFFF, 32'd0, "STATUS after a write");
    reg_check(REG_RESULT_DELAY, 32'hFFFF_FFFF, 32'd0, "RESULT_DELAY after a write");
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

    // Unmapped addresses
    read_expect(16'h0050, data, RESP_DECERR);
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
    bring_up(1'b0);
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

        // The capture ends 1,088 slots after the trigger, so the round is
        // in its delay search 5,200 cycles after it.
        core_cycles(3800);
        reg_read(REG_STATUS, status);
        check(status[ST_ROUND_BUSY] === 1'b1, "round not busy 5,200 cycles after its trigger");
        if (observed && status[ST_ROUND_BUSY])
          write_expect(WIN_EQ + 16'd8, 32'hDEAD_BEEF, RESP_SLVERR);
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

    // A second round on the loop: fail_silent with the energy floor above its
    // peak, fail_zero with the pivot floor above its first pivot
    if (section_count(HDR_ROUNDS) > 1) begin
      obs_mode = OBS_LOOP;
      reg_write(REG_ENERGY_FLOOR, setting(SET_FLOOR_NEXT));
      reg_write(REG_PIVOT_FLOOR, setting(SET_PIVOT_NEXT));
      events_seen = 32'd0;
      start_round();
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
  // back to back through both rounds, 2 burst after the traffic.
  task automatic run_rounds();
    int          code;
    int          variant_first;
    int          variant_second;
    logic [31:0] events;
    logic [31:0] status;
    logic [1:0]  response;
    bit          traffic_stop;
    bit          second_started;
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

    // Round 1 on back-to-back traffic, then round 2 before round 1's swap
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
        pa_compression = longint'(setting(SET_PA_NEXT));
        start_round();
        second_started = 1'b1;

        // Round 2 must wait in stage 6 while round 1's swap waits for a gap.
        do begin
          axi_cycles(200);
          reg_read(REG_STATUS, status);
        end while (status[15:12] != 4'd6 && status[ST_ROUND_BUSY]);
        check(status[ST_ROUND_BUSY] === 1'b1 && status[ST_SWAP_PENDING] === 1'b1,
              $sformatf("round 2 not waiting for round 1's swap (STATUS 0x%04h)", status[15:0]));
        axi_cycles(2000);
        reg_check(REG_STATUS, 32'h0000_F003, 32'h0000_6003, "round 2 still in stage 6 with the swap pending");
        traffic_stop = 1'b1;
      end
    join
    wait_swap(100000);
    check(table_content[live_index] == variant_first, "round 1's table not live after the gap");

    // Writes to the spare while round 2 refreshes it
    do begin
      reg_read(REG_STATUS, status);
    end while (status[15:12] != 4'd7 && status[ST_ROUND_BUSY]);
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
    finish_round(1, code, variant_second);
    check(code == CODE_DONE, $sformatf("round 2 ended with code %0d", code));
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
  // Main sequence
  // ==========================================================================
  initial begin : main_sequence
    $timeformat(-9, 1, " ns", 12);
    error_count = 0;
    events_seen = 32'd0;
    axi_hold_ready = 0;
    dac_mask_slots = 0;
    period_ns = read_period();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    rst_core_n = 1'b0;
    rst_dac_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_obs_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    axi_idle();
    load_case();
    case (test_name)
      "workload":      run_workload();
      "reset_core":    run_reset_core();
      "reset_dac":     run_reset_dac();
      "reset_axi":     run_reset_axi();
      "reset_obs":     run_reset_obs();
      "axi_windows":   run_axi_windows();
      "fail_silent":   run_round_failure();
      "fail_zero":     run_round_failure();
      "fail_range":    run_round_failure();
      "full_scale":    run_round_failure();
      "framing":       run_framing();
      "rounds":        run_rounds();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
