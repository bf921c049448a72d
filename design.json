{
  "top": "okenite_dpd",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/sram_128x64.v",
    "rtl/sram_64x28.v",
    "rtl/gate_enables.v",
    "rtl/cfg_axi.v",
    "rtl/cfg_regs.v",
    "rtl/core_window.v",
    "rtl/obs_port.v",
    "rtl/cdc_async_fifo.v",
    "rtl/tx_symbol_in.v",
    "rtl/tx_mapper.v",
    "rtl/tx_table.v",
    "rtl/tx_rrc.v",
    "rtl/tx_ramp.v",
    "rtl/dac_port.v",
    "rtl/cap_ctrl.v",
    "rtl/align_corr.v",
    "rtl/train_ctrl.v",
    "rtl/fit_column.v",
    "rtl/fit_array.v",
    "rtl/fit_feed.v",
    "rtl/solver_rsqrt.v",
    "rtl/refresh_seq.v",
    "rtl/solver_seq.v",
    "rtl/okenite_dpd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "clk_dac",  "period_ns": 3.636, "target_ns": 3.636},
    {"port": "clk_axi",  "period_ns": 1.818, "target_ns": 1.818},
    {"port": "clk_obs",  "period_ns": 3.636, "target_ns": 3.636}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dac_n", "active": "low", "sync": false},
    {"port": "rst_axi_n", "active": "low", "sync": false},
    {"port": "rst_obs_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "okenite_dpd_tb",
    "files": ["tb/okenite_dpd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_dac,manual_resets",
      "+test=reset_axi,reset_axi_window,manual_ampm",
      "+test=reset_obs",
      "+test=axi_windows,manual_swap",
      "+test=fail_silent,round_clear,manual_codes",
      "+test=fail_zero,swap_idle_word",
      "+test=fail_range",
      "+test=full_scale,manual_saturate",
      "+test=framing,manual_latch",
      "+test=rounds,swap_boundary,swap_traffic"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/train_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_training_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
