# ==============================================================================
# okenite_dpd.limits.toml : specification limits for okenite_dpd, 1.1 GHz grade
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2.0              # static drop per rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # grid on M8 and M9

[power]
macro_mw.fakeram_256x64  = 4.4 # capture and table SRAMs, 4 mW at 1.0 GHz scaled
macro_mw.fakeram7_128x64 = 2.2 # equation SRAM, 2 mW at 1.0 GHz scaled
macro_mw.fakeram7_64x28  = 2.2 # ramp profile SRAM, 2 mW at 1.0 GHz scaled

# ------------------------------------------------------------------------------
# Clocks at 1.1 GHz: period rounded down to 1 ps, setup uncertainty 3% of
# the period rounded up, hold uncertainty 8 ps
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.818
uncertainty_ns = [0.008, 0.0546]

[[timing.clock]]
name           = "clk_dac"
modes          = ["func"]
period_ns      = 3.636
uncertainty_ns = [0.008, 0.1091]

[[timing.clock]]
name           = "clk_obs"
modes          = ["func"]
period_ns      = 3.636
uncertainty_ns = [0.008, 0.1091]

[[timing.clock]]
name           = "*"               # every clock shifts at 100 MHz
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Ports: each budget keeps its share of its clock period at 1.0 GHz, rounded up
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "sym_*"                # framer, west
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "dac_*"                # converter, south west half
modes     = ["func"]
output_ns = [-0.3, 1.455]          # 40% of clk_dac, 0.3 ns hold at the converter
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "obs_*"                # observation receiver, south east half
modes     = ["func"]
input_ns  = [0.0, 1.818]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "s_axi_*"              # configuration, north
modes     = ["func"]
input_ns  = [0.0, 0.819]
output_ns = [0.0, 0.819]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.819]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"               # tester, 30% of the shift period
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"                    # clocks, resets and ports outside their mode
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# Goals from the testbench's workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_core_cycles_per_sample"   # 275 MS/s at 1.1 GHz
max    = 4.0

[[goal]]
figure = "bench_training_cycles"          # one training round
max    = 50000

[[goal]]
figure = "bench_tx_latency_cycles"        # first symbol to converter port
max    = 24

[[goal]]
figure = "die_area_um2"                   # frozen outline: 1.2:1 at 52% starting utilization
max    = 29335
