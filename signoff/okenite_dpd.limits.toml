# ==============================================================================
# okenite_dpd.limits.toml : specification limits for okenite_dpd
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
macro_mw.fakeram_256x64  = 4.0 # capture and table SRAMs
macro_mw.fakeram7_128x64 = 2.0 # equation SRAM
macro_mw.fakeram7_64x28  = 2.0 # ramp profile SRAM

# ------------------------------------------------------------------------------
# Clocks: setup uncertainty 3% of the period, hold uncertainty 8 ps
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name           = "clk_dac"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "clk_obs"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "*"               # every clock shifts at 100 MHz
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "sym_*"                # framer, west
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "dac_*"                # converter, south west half
modes     = ["func"]
output_ns = [-0.3, 1.6]            # 0.3 ns hold at the converter
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "obs_*"                # observation receiver, south east half
modes     = ["func"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "s_axi_*"              # configuration, north
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.9]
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
figure = "bench_core_cycles_per_sample"   # 250 MS/s at 1.0 GHz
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
