# ==============================================================================
# okenite_dpd_eco2.toml : sign-off configuration of the release 1.4 change
# ==============================================================================

include = ["signoff/okenite_dpd.limits.toml", "signoff/power_feed.toml"]
design  = "build/eco2/src/design.json"

# The synthesizer's three clocks share rising edges and are timed together.
related_clocks = [["clk_core", "clk_dac", "clk_axi"]]

# The design is the patched copy of release 1.3's sources. files.synth is the
# synthesis of the patched RTL, so equivalence proves the netlist changed by
# hand on the spare cells against it.
[files]
synth = "build/eco2/synth/okenite_dpd.v"
def   = "build/eco2/okenite_dpd_eco2_final.def"
gds   = "build/eco2/okenite_dpd_eco2_final.gds"

# ------------------------------------------------------------------------------
# Start of the change
# ------------------------------------------------------------------------------
# The start is release 1.3's final layout as make rebuilds it, which make
# holds to the committed digest of release 1.3 before the change runs.
[frozen]
start  = "build/flow/okenite_dpd_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.3's base layers are in the mask set, so the change is made in metal on its spare cells, with its outline, ports and pins; the clock tree is not kept, because the two used spare flops become sinks of a clk_axi and a clk_core leaf net"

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
model = ["build/eco2/src/tb/models/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["build/eco2/src/tb/models/fakeram7_64x28.v"]

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------
# The same runs with monitors on the regional clock gates and SRAM enables,
# which the design bench may not reach inside the block. Five runs carry a
# manual-mode run after a release 1.3 run, from a full reset, because the
# design bench takes at most twelve runs.
[[extra_bench]]
top      = "okenite_dpd_enable_tb"
files    = ["build/eco2/src/tb/okenite_dpd_tb.sv", "build/eco2/src/tb/okenite_dpd_enable_tb.sv"]
plusargs = ["+test=workload", "+test=reset_core", "+test=reset_dac,manual_resets", "+test=reset_axi", "+test=reset_obs",
            "+test=axi_windows,manual_swap", "+test=fail_silent,manual_codes", "+test=fail_zero", "+test=fail_range",
            "+test=full_scale,manual_saturate", "+test=framing,manual_latch", "+test=rounds"]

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
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
to     = ["*sym_ready", "*s_axi_awready", "*s_axi_wready", "*s_axi_arready"]
modes  = ["func"]
reason = "the raw reset clears the ready flops at once, so no port takes a transfer in reset; their D input stays low until the synchronized reset releases, so the release edge is not sampled"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_dac_n", "rst_axi_n", "rst_obs_n"]
modes  = ["func"]
reason = "each raw reset is asserted asynchronously and released through its domain's two-flop synchronizer"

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

# ------------------------------------------------------------------------------
# Goals of the change
# ------------------------------------------------------------------------------
# No cell is added, removed, moved or resized. Nets rerouted: one and a half
# times the plan's estimate (block specification, section 17.16), 45 nets.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 67

# ------------------------------------------------------------------------------
# Faults of the change
# ------------------------------------------------------------------------------
# Each patches the change's copy of the RTL under the build folder, after
# eco2/rtl.patch. A SWAP in the last cycle of stage 7 cannot be placed from
# the ports, so the suppressed command is caught by the round controller's
# unit comparison, run on the copy as it stands (make eco2-unit-check would
# remake the copy in the fault's copy of the project, as in run 30).
[[fault]]
patch = "eco2/faults/manual_live.patch"
fails = "bench"

[[fault]]
patch   = "eco2/faults/swap_suppressed.patch"
command = "make eco2-unit-run UNIT_ARGS=--unit=train_ctrl"
says    = "FAIL  train_ctrl/"
