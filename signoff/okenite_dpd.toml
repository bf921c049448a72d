# ==============================================================================
# okenite_dpd.toml : sign-off configuration of okenite_dpd
# ==============================================================================

include = ["signoff/okenite_dpd.limits.toml", "signoff/power_feed.toml"]
design  = "design.json"

# The synthesizer's three clocks share rising edges and are timed together.
related_clocks = [["clk_core", "clk_dac", "clk_axi"]]

[files]
synth = "build/flow/synth/okenite_dpd.v"
def   = "build/flow/okenite_dpd_final.def"
gds   = "build/flow/okenite_dpd_final.gds"

# ------------------------------------------------------------------------------
# Floorplan of the chip
# ------------------------------------------------------------------------------
# The start is release 1.2's floorplan: die, rows, pins and the eight SRAMs,
# fixed where release 1.2 has them, written from its final layout by
# scripts/floorplan_def.py. The SRAM places follow the chip's bump array, and
# the frozen check reads a netlist from its start, which must hold a cell.
[frozen]
start  = "flow/release_1_2_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the chip's floorplan keeps release 1.2's outline, ports, pins, pin order and SRAM places (the start's only cells); the standard cells' placement and the netlist are not kept, because the block is laid out again from synthesis at the 1.1 GHz grade"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# The kit ships only an empty stub for these two.
[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------
# The same runs with monitors on the regional clock gates and SRAM enables,
# which the design bench may not reach inside the block.
[[extra_bench]]
top      = "okenite_dpd_enable_tb"
files    = ["tb/okenite_dpd_tb.sv", "tb/okenite_dpd_enable_tb.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=reset_dac,manual_resets", "+test=reset_axi,reset_axi_window,manual_ampm", "+test=reset_obs", "+test=axi_windows,manual_swap", "+test=fail_silent,round_clear,manual_codes", "+test=fail_zero,swap_idle_word", "+test=fail_range", "+test=full_scale,manual_saturate", "+test=framing,manual_latch", "+test=rounds,swap_boundary,swap_traffic"]

# The same runs with a monitor on the two table SRAMs, which holds LIVE_TABLE
# from the first to the last write of every refresh. The monitor binds to the
# macros, which keep their names in the flattened RTL of the mutant runs.
[[extra_bench]]
top      = "okenite_dpd_swap_tb"
files    = ["tb/okenite_dpd_tb.sv", "tb/okenite_dpd_swap_tb.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=reset_dac,manual_resets", "+test=reset_axi,reset_axi_window,manual_ampm", "+test=reset_obs", "+test=axi_windows,manual_swap", "+test=fail_silent,round_clear,manual_codes", "+test=fail_zero,swap_idle_word", "+test=fail_range", "+test=full_scale,manual_saturate", "+test=framing,manual_latch", "+test=rounds,swap_boundary,swap_traffic"]

# ------------------------------------------------------------------------------
# Faults of RESULT_PEAK
# ------------------------------------------------------------------------------
# A read in clk_axi sees a load one clk_core cycle late at only one phase, so
# that fault is caught by the result_peak unit, which compares RESULT_PEAK
# with RESULT_DELAY at every clk_core edge.
[[fault]]
patch = "tests/faults/peak_no_clear.patch"
fails = "bench"

[[fault]]
patch   = "tests/faults/peak_load_late.patch"
command = "make unit-check UNIT_ARGS=--unit=result_peak"
says    = "FAIL  result_peak/"

# ------------------------------------------------------------------------------
# Faults of the manual swap
# ------------------------------------------------------------------------------
# The bit read live at a refresh's end is seen at the ports, so the bench
# catches it. A SWAP suppressed in the last cycle of stage 7 changes no port
# that the bench can time to that cycle, so it is caught by the round
# controller's unit comparison.
[[fault]]
patch = "tests/faults/manual_live.patch"
fails = "bench"

[[fault]]
patch   = "tests/faults/swap_suppressed.patch"
command = "make unit-check UNIT_ARGS=--unit=train_ctrl"
says    = "FAIL  train_ctrl/"

# The swap interlock's two faults of releases 1.0 to 1.4. The race needs a
# SWAP in the cycle that ends stage 5 or 6, and the hang a SWAP in the cycle
# after a swap, which the bench cannot time from the ports, so the round
# controller's unit and the unit that holds it with the tables catch them.
[[fault]]
patch   = "tests/faults/swap_race.patch"
command = "make unit-check UNIT_ARGS=--unit=train_ctrl"
says    = "FAIL  train_ctrl/stage5_last"

[[fault]]
patch   = "tests/faults/swap_hang.patch"
command = "make unit-check UNIT_ARGS=--unit=swap_pair"
says    = "FAIL  swap_pair/idle_done_cycle"

# ------------------------------------------------------------------------------
# Faults of release 2.0
# ------------------------------------------------------------------------------
# Each patch brings back one fault of release 2.0 that the design bench must
# see at the ports: a swap that waits for a drained path, LAST_CODE and
# ROUND_CYCLES kept through a round, and a window write that rst_axi_n drops
# while it waits for the read's access.
[[fault]]
patch = "tests/faults/swap_idle_gap.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_code_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cycles_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/owed_write_dropped.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Fault of release 2.1
# ------------------------------------------------------------------------------
# A swap that becomes pending while an idle burst's start word waits for its
# gate and phase holds that word, and the burst leaves 23 or 24 cycles after
# its handshake (swap_idle_word in entry 8).
[[fault]]
patch = "tests/faults/swap_word_held.patch"
fails = "bench"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI4-Lite byte address bits of 32-bit accesses: every register and window location is a whole word, so the slave ignores bits 1:0 as the interface specifies"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dac_n", "rst_axi_n", "rst_obs_n"]
modes  = ["func"]
reason = "each raw reset reaches only its domain's two-flop synchronizer, which passes both its assertion and its release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_obs_fifo.wr_pointer_gray*", "u_obs_fifo.wr_flush_req*", "u_obs_fifo.rd_flush_req*",
          "u_obs_fifo.u_wr_req_sync.q*", "u_obs_fifo.u_rd_req_sync.q*", "u_obs_rst.rst*"]
reason = "observation FIFO write pointer in Gray code, the flush request and acknowledge of each side, and the observation reset seen in clk_axi"

[[crossing]]
scheme = "qualified"
from   = ["u_obs_fifo.entry*"]
reason = "a FIFO word is read into clk_core only once the synchronized write pointer has passed it"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode = "func"

# The feed points stand for the chip's supply bumps over the block
# (doc/integration.rst, section on the supply). They are generated from the
# final DEF into signoff/power_feed.toml by make power-feed.
