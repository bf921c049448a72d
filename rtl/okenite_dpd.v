// ============================================================================
// okenite_dpd.v : 32APSK burst modulator with trained predistortion
// ============================================================================

module okenite_dpd #(
    parameter FIT_COLUMNS = 3
) (
    input  wire        clk_core,
    input  wire        clk_dac,
    input  wire        clk_axi,
    input  wire        clk_obs,
    input  wire        rst_core_n,
    input  wire        rst_dac_n,
    input  wire        rst_axi_n,
    input  wire        rst_obs_n,

    // framer
    input  wire [31:0] sym_data,
    input  wire        sym_valid,
    output wire        sym_ready,

    // converter
    output wire [15:0] dac_i,
    output wire [15:0] dac_q,
    output wire        dac_valid,
    output wire        dac_pa_en,

    // observation receiver
    input  wire [13:0] obs_i,
    input  wire [13:0] obs_q,
    input  wire        obs_valid,

    // configuration
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire        irq,

    // test
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Chains are stitched after placement, which drives scan_out.
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_rst;
    wire dac_rst;
    wire axi_rst;
    wire obs_rst;
    wire dac_rst_in_core;
    wire obs_rst_in_core;
    wire core_rst_in_axi;
    wire dac_rst_in_axi;
    wire obs_rst_in_axi;

    reset_sync u_core_rst (.clk(clk_core), .rst_n(rst_core_n), .rst(core_rst));
    reset_sync u_dac_rst  (.clk(clk_dac),  .rst_n(rst_dac_n),  .rst(dac_rst));
    reset_sync u_axi_rst  (.clk(clk_axi),  .rst_n(rst_axi_n),  .rst(axi_rst));
    reset_sync u_obs_rst  (.clk(clk_obs),  .rst_n(rst_obs_n),  .rst(obs_rst));

    sync_2ff u_dac_rst_in_core (.clk(clk_core), .d(dac_rst),  .q(dac_rst_in_core));
    sync_2ff u_core_rst_in_axi (.clk(clk_axi),  .d(core_rst), .q(core_rst_in_axi));
    sync_2ff u_dac_rst_in_axi  (.clk(clk_axi),  .d(dac_rst),  .q(dac_rst_in_axi));
    sync_2ff u_obs_rst_in_axi  (.clk(clk_axi),  .d(obs_rst),  .q(obs_rst_in_axi));

    // ------------------------------------------------------------------------
    // Regional clock gates
    // ------------------------------------------------------------------------

    wire       clk_tx;
    wire       clk_cap;
    wire       clk_fit;
    wire       clk_solve;
    wire       gate_open_tx;
    wire       gate_open_cap;
    wire       gate_open_fit;
    wire       gate_open_solve;
    wire       tx_gate_req;
    wire       train_tx_req;
    wire       train_cap_req;
    wire       train_fit_req;
    wire       train_solve_req;
    wire [3:0] win_gate_req;

    gate_enables u_gate_enables (
        .clk             (clk_core),
        .rst             (core_rst),
        .tx_gate_req     (tx_gate_req),
        .train_tx_req    (train_tx_req),
        .train_cap_req   (train_cap_req),
        .train_fit_req   (train_fit_req),
        .train_solve_req (train_solve_req),
        .win_gate_req    (win_gate_req),
        .gate_open_tx    (gate_open_tx),
        .gate_open_cap   (gate_open_cap),
        .gate_open_fit   (gate_open_fit),
        .gate_open_solve (gate_open_solve)
    );

    clock_gate u_gate_tx    (.clk(clk_core), .enable(gate_open_tx),    .scan_en(scan_en), .gclk(clk_tx));
    clock_gate u_gate_cap   (.clk(clk_core), .enable(gate_open_cap),   .scan_en(scan_en), .gclk(clk_cap));
    clock_gate u_gate_fit   (.clk(clk_core), .enable(gate_open_fit),   .scan_en(scan_en), .gclk(clk_fit));
    clock_gate u_gate_solve (.clk(clk_core), .enable(gate_open_solve), .scan_en(scan_en), .gclk(clk_solve));

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------

    wire        reg_wr_en;
    wire [4:0]  reg_wr_addr;
    wire [31:0] reg_wr_data;
    wire [3:0]  reg_wr_strb;
    wire [4:0]  reg_rd_addr;
    wire [31:0] reg_rd_data;

    wire        axi_win_req;
    wire        axi_win_write;
    wire [2:0]  axi_win_target;
    wire [9:0]  axi_win_index;
    wire [31:0] axi_win_wdata;
    wire [3:0]  axi_win_wstrb;
    wire        core_win_busy;
    wire        core_win_ack;
    wire [31:0] core_win_rdata;
    wire        core_win_err;

    wire        cfg_tx_enable;
    wire        cfg_manual_swap;
    wire [5:0]  cfg_pa_tail;
    wire [9:0]  cfg_nominal_delay;
    wire [9:0]  cfg_capture_skip;
    wire [23:0] cfg_capture_timeout;
    wire [31:0] cfg_energy_floor;
    wire [31:0] cfg_gain_floor;
    wire [31:0] cfg_pivot_floor;
    wire        cmd_train_start_axi;
    wire        cmd_swap_axi;
    wire        cmd_train_start;
    wire        cmd_swap;
    wire [7:0]  event_hold;

    cfg_axi u_cfg_axi (
        .clk             (clk_axi),
        .rst             (axi_rst),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .reg_wr_en       (reg_wr_en),
        .reg_wr_addr     (reg_wr_addr),
        .reg_wr_data     (reg_wr_data),
        .reg_wr_strb     (reg_wr_strb),
        .reg_rd_addr     (reg_rd_addr),
        .reg_rd_data     (reg_rd_data),
        .axi_win_req     (axi_win_req),
        .axi_win_write   (axi_win_write),
        .axi_win_target  (axi_win_target),
        .axi_win_index   (axi_win_index),
        .axi_win_wdata   (axi_win_wdata),
        .axi_win_wstrb   (axi_win_wstrb),
        .core_win_busy   (core_win_busy),
        .core_win_ack    (core_win_ack),
        .core_win_rdata  (core_win_rdata),
        .core_win_err    (core_win_err),
        .core_rst_in_axi (core_rst_in_axi)
    );

    wire        round_busy;
    wire        swap_pending;
    wire        live_table;
    wire        tx_burst_active;
    wire        st_discarding;
    wire [3:0]  round_stage;
    wire [3:0]  round_code;
    wire [3:0]  round_code_hold;
    wire [9:0]  res_delay;
    wire [31:0] res_gain;
    wire [5:0]  res_exponent;
    wire [31:0] res_cycles;
    wire [29:0] res_peak;

    cfg_regs u_cfg_regs (
        .clk                 (clk_axi),
        .rst                 (axi_rst),
        .wr_en               (reg_wr_en),
        .wr_addr             (reg_wr_addr),
        .wr_data             (reg_wr_data),
        .wr_strb             (reg_wr_strb),
        .rd_addr             (reg_rd_addr),
        .rd_data             (reg_rd_data),
        .round_busy          (round_busy),
        .swap_pending        (swap_pending),
        .live_table          (live_table),
        .burst_active        (tx_burst_active),
        .discarding          (st_discarding),
        .round_stage         (round_stage),
        .round_code          (round_code_hold),
        .res_delay           (res_delay),
        .res_gain            (res_gain),
        .res_exponent        (res_exponent),
        .res_cycles          (res_cycles),
        .res_peak            (res_peak),
        .event_hold          (event_hold),
        .core_rst_in_axi     (core_rst_in_axi),
        .dac_rst_in_axi      (dac_rst_in_axi),
        .obs_rst_in_axi      (obs_rst_in_axi),
        .cfg_tx_enable       (cfg_tx_enable),
        .cfg_manual_swap     (cfg_manual_swap),
        .cfg_pa_tail         (cfg_pa_tail),
        .cfg_nominal_delay   (cfg_nominal_delay),
        .cfg_capture_skip    (cfg_capture_skip),
        .cfg_capture_timeout (cfg_capture_timeout),
        .cfg_energy_floor    (cfg_energy_floor),
        .cfg_gain_floor      (cfg_gain_floor),
        .cfg_pivot_floor     (cfg_pivot_floor),
        .cmd_train_start_axi (cmd_train_start_axi),
        .cmd_swap_axi        (cmd_swap_axi),
        .irq                 (irq)
    );

    // ------------------------------------------------------------------------
    // SRAM windows
    // ------------------------------------------------------------------------

    wire        win_we;
    wire [8:0]  win_addr;
    wire [31:0] win_wdata;
    wire [3:0]  win_wstrb;

    wire        tbl0_win_req;
    wire        tbl0_win_done;
    wire [31:0] tbl0_win_rdata;
    wire        tbl0_win_err;
    wire        tbl1_win_req;
    wire        tbl1_win_done;
    wire [31:0] tbl1_win_rdata;
    wire        tbl1_win_err;
    wire        ramp_win_req;
    wire        ramp_win_done;
    wire [31:0] ramp_win_rdata;
    wire        ramp_win_err;
    wire        cap_tx0_win_req;
    wire        cap_tx0_win_done;
    wire [31:0] cap_tx0_win_rdata;
    wire        cap_tx0_win_err;
    wire        cap_tx1_win_req;
    wire        cap_tx1_win_done;
    wire [31:0] cap_tx1_win_rdata;
    wire        cap_tx1_win_err;
    wire        cap_obs0_win_req;
    wire        cap_obs0_win_done;
    wire [31:0] cap_obs0_win_rdata;
    wire        cap_obs0_win_err;
    wire        cap_obs1_win_req;
    wire        cap_obs1_win_done;
    wire [31:0] cap_obs1_win_rdata;
    wire        cap_obs1_win_err;
    wire        eq_win_req;
    wire        eq_win_done;
    wire [31:0] eq_win_rdata;
    wire        eq_win_err;

    wire        ev_round_done;
    wire        ev_round_error;
    wire        ev_underrun;
    wire        ev_reserved;
    wire        ev_start_ignored;
    wire        ev_format;
    wire        swap_done;
    wire        ev_abort;

    core_window u_core_window (
        .clk                 (clk_core),
        .rst                 (core_rst),
        .axi_win_req         (axi_win_req),
        .axi_win_write       (axi_win_write),
        .axi_win_target      (axi_win_target),
        .axi_win_index       (axi_win_index),
        .axi_win_wdata       (axi_win_wdata),
        .axi_win_wstrb       (axi_win_wstrb),
        .core_win_busy       (core_win_busy),
        .core_win_ack        (core_win_ack),
        .core_win_rdata      (core_win_rdata),
        .core_win_err        (core_win_err),
        .gate_open_tx        (gate_open_tx),
        .gate_open_cap       (gate_open_cap),
        .gate_open_solve     (gate_open_solve),
        .win_gate_req        (win_gate_req),
        .win_we              (win_we),
        .win_addr            (win_addr),
        .win_wdata           (win_wdata),
        .win_wstrb           (win_wstrb),
        .tbl0_win_req        (tbl0_win_req),
        .tbl0_win_done       (tbl0_win_done),
        .tbl0_win_rdata      (tbl0_win_rdata),
        .tbl0_win_err        (tbl0_win_err),
        .tbl1_win_req        (tbl1_win_req),
        .tbl1_win_done       (tbl1_win_done),
        .tbl1_win_rdata      (tbl1_win_rdata),
        .tbl1_win_err        (tbl1_win_err),
        .ramp_win_req        (ramp_win_req),
        .ramp_win_done       (ramp_win_done),
        .ramp_win_rdata      (ramp_win_rdata),
        .ramp_win_err        (ramp_win_err),
        .cap_tx0_win_req     (cap_tx0_win_req),
        .cap_tx0_win_done    (cap_tx0_win_done),
        .cap_tx0_win_rdata   (cap_tx0_win_rdata),
        .cap_tx0_win_err     (cap_tx0_win_err),
        .cap_tx1_win_req     (cap_tx1_win_req),
        .cap_tx1_win_done    (cap_tx1_win_done),
        .cap_tx1_win_rdata   (cap_tx1_win_rdata),
        .cap_tx1_win_err     (cap_tx1_win_err),
        .cap_obs0_win_req    (cap_obs0_win_req),
        .cap_obs0_win_done   (cap_obs0_win_done),
        .cap_obs0_win_rdata  (cap_obs0_win_rdata),
        .cap_obs0_win_err    (cap_obs0_win_err),
        .cap_obs1_win_req    (cap_obs1_win_req),
        .cap_obs1_win_done   (cap_obs1_win_done),
        .cap_obs1_win_rdata  (cap_obs1_win_rdata),
        .cap_obs1_win_err    (cap_obs1_win_err),
        .eq_win_req          (eq_win_req),
        .eq_win_done         (eq_win_done),
        .eq_win_rdata        (eq_win_rdata),
        .eq_win_err          (eq_win_err),
        .cmd_train_start_axi (cmd_train_start_axi),
        .cmd_swap_axi        (cmd_swap_axi),
        .cmd_train_start     (cmd_train_start),
        .cmd_swap            (cmd_swap),
        .event_pulse         ({ev_abort, swap_done, ev_format, ev_start_ignored,
                               ev_reserved, ev_underrun, ev_round_error, ev_round_done}),
        .event_hold          (event_hold),
        .round_code          (round_code),
        .round_code_hold     (round_code_hold)
    );

    // ------------------------------------------------------------------------
    // Observation port and FIFO
    // ------------------------------------------------------------------------

    wire        port_valid;
    wire [13:0] port_i;
    wire [13:0] port_q;
    wire        obs_rd_valid;
    wire [13:0] obs_rd_i;
    wire [13:0] obs_rd_q;

    obs_port u_obs_port (
        .clk        (clk_obs),
        .rst        (obs_rst),
        .obs_i      (obs_i),
        .obs_q      (obs_q),
        .obs_valid  (obs_valid),
        .port_valid (port_valid),
        .port_i     (port_i),
        .port_q     (port_q)
    );

    cdc_async_fifo #(
        .WIDTH (28)
    ) u_obs_fifo (
        .wr_clk       (clk_obs),
        .wr_rst       (obs_rst),
        .wr_en        (port_valid),
        .wr_data      ({port_q, port_i}),
        .rd_clk       (clk_core),
        .rd_rst       (core_rst),
        .rd_valid     (obs_rd_valid),
        .rd_data      ({obs_rd_q, obs_rd_i}),
        .wr_rst_in_rd (obs_rst_in_core)
    );

    // ------------------------------------------------------------------------
    // Transmit path
    // ------------------------------------------------------------------------

    wire        dac_phase_tgl;
    wire        tx_busy;
    wire        tx_idle;
    wire        tx_flush;
    wire        tap_valid;
    wire        tap_burst_start;
    wire [15:0] tap_i;
    wire [15:0] tap_q;

    wire        iss_valid;
    wire        iss_zero;
    wire        iss_first;
    wire        iss_last;
    wire [4:0]  iss_symbol;
    wire [4:2]  iss_prev_symbol;
    wire        iss_prev_none;
    wire [4:2]  iss_next_symbol;
    wire        iss_next_none;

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

    wire        ref_we;
    wire [7:0]  ref_addr;
    wire [63:0] ref_wdata;
    wire [1:0]  spare_write_lock;

    tx_symbol_in u_tx_symbol_in (
        .clk             (clk_core),
        .rst             (core_rst),
        .sym_data        (sym_data),
        .sym_valid       (sym_valid),
        .sym_ready       (sym_ready),
        .cfg_tx_enable   (cfg_tx_enable),
        .dac_rst_in_core (dac_rst_in_core),
        .dac_phase_tgl   (dac_phase_tgl),
        .gate_open_tx    (gate_open_tx),
        .tx_busy         (tx_busy),
        .swap_pending    (swap_pending),
        .swap_done       (swap_done),
        .tx_gate_req     (tx_gate_req),
        .tx_idle         (tx_idle),
        .tx_burst_active (tx_burst_active),
        .tx_flush        (tx_flush),
        .ev_underrun     (ev_underrun),
        .ev_reserved     (ev_reserved),
        .ev_format       (ev_format),
        .ev_abort        (ev_abort),
        .st_discarding   (st_discarding),
        .tap_valid       (tap_valid),
        .iss_valid       (iss_valid),
        .iss_zero        (iss_zero),
        .iss_first       (iss_first),
        .iss_last        (iss_last),
        .iss_symbol      (iss_symbol),
        .iss_prev_symbol (iss_prev_symbol),
        .iss_prev_none   (iss_prev_none),
        .iss_next_symbol (iss_next_symbol),
        .iss_next_none   (iss_next_none)
    );

    tx_mapper u_tx_mapper (
        .clk             (clk_tx),
        .rst             (core_rst),
        .tx_flush        (tx_flush),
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
        .clk              (clk_tx),
        .rst              (core_rst),
        .tx_flush         (tx_flush),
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
        .tx_idle          (tx_idle),
        .swap_pending     (swap_pending),
        .swap_done        (swap_done),
        .live_table       (live_table),
        .ref_we           (ref_we),
        .ref_addr         (ref_addr),
        .ref_wdata        (ref_wdata),
        .spare_write_lock (spare_write_lock),
        .tbl0_win_req     (tbl0_win_req),
        .tbl0_win_we      (win_we),
        .tbl0_win_addr    (win_addr),
        .tbl0_win_wdata   (win_wdata),
        .tbl0_win_wstrb   (win_wstrb),
        .tbl0_win_done    (tbl0_win_done),
        .tbl0_win_rdata   (tbl0_win_rdata),
        .tbl0_win_err     (tbl0_win_err),
        .tbl1_win_req     (tbl1_win_req),
        .tbl1_win_we      (win_we),
        .tbl1_win_addr    (win_addr),
        .tbl1_win_wdata   (win_wdata),
        .tbl1_win_wstrb   (win_wstrb),
        .tbl1_win_done    (tbl1_win_done),
        .tbl1_win_rdata   (tbl1_win_rdata),
        .tbl1_win_err     (tbl1_win_err)
    );

    tx_rrc u_tx_rrc (
        .clk         (clk_tx),
        .rst         (core_rst),
        .tx_flush    (tx_flush),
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
        .clk             (clk_tx),
        .rst             (core_rst),
        .tx_flush        (tx_flush),
        .cfg_pa_tail     (cfg_pa_tail),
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
        .ramp_win_req    (ramp_win_req),
        .ramp_win_we     (win_we),
        .ramp_win_addr   (win_addr[5:0]),
        .ramp_win_wdata  (win_wdata),
        .ramp_win_wstrb  (win_wstrb),
        .ramp_win_done   (ramp_win_done),
        .ramp_win_rdata  (ramp_win_rdata),
        .ramp_win_err    (ramp_win_err)
    );

    dac_port u_dac_port (
        .clk           (clk_dac),
        .rst           (dac_rst),
        .cross_i       (cross_i),
        .cross_q       (cross_q),
        .cross_valid   (cross_valid),
        .cross_pa_en   (cross_pa_en),
        .dac_i         (dac_i),
        .dac_q         (dac_q),
        .dac_valid     (dac_valid),
        .dac_pa_en     (dac_pa_en),
        .dac_phase_tgl (dac_phase_tgl)
    );

    // ------------------------------------------------------------------------
    // Training round control
    // ------------------------------------------------------------------------

    wire [9:0]  round_capture_skip;
    wire [9:0]  round_nominal_delay;
    wire [31:0] round_energy_floor;
    wire [31:0] round_gain_floor;
    wire [31:0] round_pivot_floor;
    wire        cap_run;
    wire        cap_done;
    wire        search_run;
    wire        search_done;
    wire [9:0]  search_lag;
    wire        search_end_lag;
    wire        search_low_energy;
    wire [29:0] search_peak;
    wire        gain_start;
    wire [9:0]  gain_lag;
    wire        gain_done;
    wire        gain_ok;
    wire [31:0] gain_result;
    wire [5:0]  gain_exponent;
    wire        fit_start;
    wire        fit_done;
    wire        fit_overflow;
    wire        solve_start;
    wire        solve_done;
    wire        solve_pivot_fail;
    wire        refresh_start;
    wire        refresh_done;
    wire        eq_write_lock;

    train_ctrl u_train_ctrl (
        .clk                 (clk_core),
        .rst                 (core_rst),
        .cmd_train_start     (cmd_train_start),
        .cmd_swap            (cmd_swap),
        .cfg_nominal_delay   (cfg_nominal_delay),
        .cfg_capture_skip    (cfg_capture_skip),
        .cfg_capture_timeout (cfg_capture_timeout),
        .cfg_energy_floor    (cfg_energy_floor),
        .cfg_gain_floor      (cfg_gain_floor),
        .cfg_pivot_floor     (cfg_pivot_floor),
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
        .round_capture_skip  (round_capture_skip),
        .round_nominal_delay (round_nominal_delay),
        .round_energy_floor  (round_energy_floor),
        .round_gain_floor    (round_gain_floor),
        .round_pivot_floor   (round_pivot_floor),
        .cap_run             (cap_run),
        .cap_done            (cap_done),
        .search_run          (search_run),
        .search_done         (search_done),
        .search_lag          (search_lag),
        .search_end_lag      (search_end_lag),
        .search_low_energy   (search_low_energy),
        .search_peak         (search_peak),
        .gain_start          (gain_start),
        .gain_lag            (gain_lag),
        .gain_done           (gain_done),
        .gain_ok             (gain_ok),
        .gain_result         (gain_result),
        .gain_exponent       (gain_exponent),
        .fit_start           (fit_start),
        .fit_done            (fit_done),
        .fit_overflow        (fit_overflow),
        .solve_start         (solve_start),
        .solve_done          (solve_done),
        .solve_pivot_fail    (solve_pivot_fail),
        .refresh_start       (refresh_start),
        .refresh_done        (refresh_done),
        .swap_done           (swap_done),
        .live_table          (live_table),
        .swap_pending        (swap_pending),
        .spare_write_lock    (spare_write_lock),
        .eq_write_lock       (eq_write_lock),
        .round_busy          (round_busy),
        .round_stage         (round_stage),
        .round_code          (round_code),
        .ev_round_done       (ev_round_done),
        .ev_round_error      (ev_round_error),
        .ev_start_ignored    (ev_start_ignored),
        .res_delay           (res_delay),
        .res_gain            (res_gain),
        .res_exponent        (res_exponent),
        .res_cycles          (res_cycles),
        .res_peak            (res_peak)
    );

    // ------------------------------------------------------------------------
    // Capture and alignment
    // ------------------------------------------------------------------------

    wire        align_tx_rd_en;
    wire [8:0]  align_tx_rd_addr;
    wire [31:0] align_tx_rd_data;
    wire        align_obs_rd_en;
    wire [8:0]  align_obs_rd_addr;
    wire [31:0] align_obs_rd_data;
    wire        fit_rd_en;
    wire [9:0]  fit_rd_tx_index;
    wire [9:0]  fit_rd_obs_index;
    wire        fit_rd_valid;
    wire [15:0] fit_rd_tx_i;
    wire [15:0] fit_rd_tx_q;
    wire [15:0] fit_rd_obs_i;
    wire [15:0] fit_rd_obs_q;

    cap_ctrl u_cap_ctrl (
        .clk                (clk_cap),
        .rst                (core_rst),
        .cap_run            (cap_run),
        .round_capture_skip (round_capture_skip),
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
        .fit_rd_en          (fit_rd_en),
        .fit_rd_tx_index    (fit_rd_tx_index),
        .fit_rd_obs_index   (fit_rd_obs_index),
        .fit_rd_valid       (fit_rd_valid),
        .fit_rd_tx_i        (fit_rd_tx_i),
        .fit_rd_tx_q        (fit_rd_tx_q),
        .fit_rd_obs_i       (fit_rd_obs_i),
        .fit_rd_obs_q       (fit_rd_obs_q),
        .cap_tx0_win_req    (cap_tx0_win_req),
        .cap_tx0_win_we     (win_we),
        .cap_tx0_win_addr   (win_addr),
        .cap_tx0_win_wdata  (win_wdata),
        .cap_tx0_win_wstrb  (win_wstrb),
        .cap_tx0_win_done   (cap_tx0_win_done),
        .cap_tx0_win_rdata  (cap_tx0_win_rdata),
        .cap_tx0_win_err    (cap_tx0_win_err),
        .cap_tx1_win_req    (cap_tx1_win_req),
        .cap_tx1_win_we     (win_we),
        .cap_tx1_win_addr   (win_addr),
        .cap_tx1_win_wdata  (win_wdata),
        .cap_tx1_win_wstrb  (win_wstrb),
        .cap_tx1_win_done   (cap_tx1_win_done),
        .cap_tx1_win_rdata  (cap_tx1_win_rdata),
        .cap_tx1_win_err    (cap_tx1_win_err),
        .cap_obs0_win_req   (cap_obs0_win_req),
        .cap_obs0_win_we    (win_we),
        .cap_obs0_win_addr  (win_addr),
        .cap_obs0_win_wdata (win_wdata),
        .cap_obs0_win_wstrb (win_wstrb),
        .cap_obs0_win_done  (cap_obs0_win_done),
        .cap_obs0_win_rdata (cap_obs0_win_rdata),
        .cap_obs0_win_err   (cap_obs0_win_err),
        .cap_obs1_win_req   (cap_obs1_win_req),
        .cap_obs1_win_we    (win_we),
        .cap_obs1_win_addr  (win_addr),
        .cap_obs1_win_wdata (win_wdata),
        .cap_obs1_win_wstrb (win_wstrb),
        .cap_obs1_win_done  (cap_obs1_win_done),
        .cap_obs1_win_rdata (cap_obs1_win_rdata),
        .cap_obs1_win_err   (cap_obs1_win_err)
    );

    align_corr u_align_corr (
        .clk                 (clk_cap),
        .rst                 (core_rst),
        .search_run          (search_run),
        .round_nominal_delay (round_nominal_delay),
        .round_energy_floor  (round_energy_floor),
        .search_done         (search_done),
        .search_lag          (search_lag),
        .search_end_lag      (search_end_lag),
        .search_low_energy   (search_low_energy),
        .search_peak         (search_peak),
        .align_tx_rd_en      (align_tx_rd_en),
        .align_tx_rd_addr    (align_tx_rd_addr),
        .align_tx_rd_data    (align_tx_rd_data),
        .align_obs_rd_en     (align_obs_rd_en),
        .align_obs_rd_addr   (align_obs_rd_addr),
        .align_obs_rd_data   (align_obs_rd_data)
    );

    // ------------------------------------------------------------------------
    // Fit array, solver and refresh
    // ------------------------------------------------------------------------

    wire [31:0]               norm_gain;
    wire [31:0]               gain_peak;
    wire                      feed_flush;
    wire                      feed_valid;
    wire                      feed_first;
    wire                      feed_last;
    wire [32*FIT_COLUMNS-1:0] feed_a;
    wire [32*FIT_COLUMNS-1:0] feed_b;
    wire                      sv_select;
    wire                      sv_flush;
    wire [1:0]                sv_valid;
    wire [1:0]                sv_first;
    wire [1:0]                sv_last;
    wire [1:0]                sv_negate;
    wire [63:0]               sv_a;
    wire [63:0]               sv_b;
    wire [63:0]               sv_init;
    wire [1:0]                res_valid;
    wire [2:0]                res_column;
    wire [43:0]               res0_re;
    wire [43:0]               res0_im;
    wire [43:0]               res1_re;
    wire [43:0]               res1_im;

    fit_feed #(
        .FIT_COLUMNS (FIT_COLUMNS)
    ) u_fit_feed (
        .clk              (clk_fit),
        .rst              (core_rst),
        .gain_start       (gain_start),
        .gain_lag         (gain_lag),
        .fit_start        (fit_start),
        .fit_rd_en        (fit_rd_en),
        .fit_rd_tx_index  (fit_rd_tx_index),
        .fit_rd_obs_index (fit_rd_obs_index),
        .fit_rd_valid     (fit_rd_valid),
        .fit_rd_tx_i      (fit_rd_tx_i),
        .fit_rd_tx_q      (fit_rd_tx_q),
        .fit_rd_obs_i     (fit_rd_obs_i),
        .fit_rd_obs_q     (fit_rd_obs_q),
        .norm_gain        (norm_gain),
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
        .clk        (clk_fit),
        .rst        (core_rst),
        .feed_flush (feed_flush),
        .feed_valid (feed_valid),
        .feed_first (feed_first),
        .feed_last  (feed_last),
        .feed_a     (feed_a),
        .feed_b     (feed_b),
        .sv_select  (sv_select),
        .sv_flush   (sv_flush),
        .sv_valid   (sv_valid),
        .sv_first   (sv_first),
        .sv_last    (sv_last),
        .sv_negate  (sv_negate),
        .sv_a       (sv_a),
        .sv_b       (sv_b),
        .sv_init    (sv_init),
        .res_valid  (res_valid),
        .res_column (res_column),
        .res0_re    (res0_re),
        .res0_im    (res0_im),
        .res1_re    (res1_re),
        .res1_im    (res1_im)
    );

    solver_seq u_solver (
        .clk              (clk_solve),
        .rst              (core_rst),
        .gain_start       (gain_start),
        .gain_done        (gain_done),
        .gain_ok          (gain_ok),
        .gain_result      (gain_result),
        .gain_exponent    (gain_exponent),
        .fit_start        (fit_start),
        .fit_done         (fit_done),
        .fit_overflow     (fit_overflow),
        .solve_start      (solve_start),
        .solve_done       (solve_done),
        .solve_pivot_fail (solve_pivot_fail),
        .refresh_start    (refresh_start),
        .refresh_done     (refresh_done),
        .cfg_gain_floor   (round_gain_floor),
        .cfg_pivot_floor  (round_pivot_floor),
        .eq_write_lock    (eq_write_lock),
        .gate_open_tx     (gate_open_tx),
        .norm_gain        (norm_gain),
        .gain_peak        (gain_peak),
        .sv_select        (sv_select),
        .sv_flush         (sv_flush),
        .sv_valid         (sv_valid),
        .sv_first         (sv_first),
        .sv_last          (sv_last),
        .sv_negate        (sv_negate),
        .sv_a             (sv_a),
        .sv_b             (sv_b),
        .sv_init          (sv_init),
        .res_valid        (res_valid),
        .res_column       (res_column),
        .res0_re          (res0_re),
        .res0_im          (res0_im),
        .res1_re          (res1_re),
        .res1_im          (res1_im),
        .ref_we           (ref_we),
        .ref_addr         (ref_addr),
        .ref_wdata        (ref_wdata),
        .eq_win_req       (eq_win_req),
        .eq_win_we        (win_we),
        .eq_win_addr      (win_addr[7:0]),
        .eq_win_wdata     (win_wdata),
        .eq_win_wstrb     (win_wstrb),
        .eq_win_done      (eq_win_done),
        .eq_win_rdata     (eq_win_rdata),
        .eq_win_err       (eq_win_err)
    );

endmodule
