# ==============================================================================
# okenite_dpd.toml : sign-off configuration of okenite_dpd
# ==============================================================================

include = "signoff/okenite_dpd.limits.toml"
design  = "design.json"

# The synthesizer's three clocks share rising edges and are timed together.
related_clocks = [["clk_core", "clk_dac", "clk_axi"]]

[files]
synth = "build/flow/synth/okenite_dpd.v"
def   = "build/flow/okenite_dpd_final.def"
gds   = "build/flow/okenite_dpd_final.gds"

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

# Feed points stand for the chip's flip-chip bumps above the block, nine a
# rail, about 65 um apart along a row and 50 um between rows, each on an M9
# strap of its net. Feeding every M9 strap instead would hide the drop.
sources.VDD = [["M9", 28.96, 30.00], ["M9", 93.76, 30.00], ["M9", 158.56, 30.00], ["M9", 28.96, 80.00], ["M9", 93.76, 80.00], ["M9", 158.56, 80.00], ["M9", 28.96, 130.00], ["M9", 93.76, 130.00], ["M9", 158.56, 130.00]]
sources.VSS = [["M9", 47.36, 55.00], ["M9", 112.16, 55.00], ["M9", 176.96, 55.00], ["M9", 47.36, 105.00], ["M9", 112.16, 105.00], ["M9", 176.96, 105.00], ["M9", 47.36, 150.00], ["M9", 112.16, 150.00], ["M9", 176.96, 150.00]]
