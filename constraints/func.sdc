# ==============================================================================
# func.sdc : okenite_dpd functional mode, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# clk_core, clk_axi and clk_dac share the transmit synthesizer and have
# coincident rising edges, so every crossing among them is timed as a
# one-cycle path of one core period (909 ps at the 1.1 GHz grade).
create_clock -name clk_core -period  909 [get_ports clk_core]
create_clock -name clk_axi  -period 1818 [get_ports clk_axi]
create_clock -name clk_dac  -period 3636 [get_ports clk_dac]
create_clock -name clk_obs  -period 3636 [get_ports clk_obs]

set_clock_uncertainty -setup  27.3 [get_clocks clk_core]
set_clock_uncertainty -setup  54.6 [get_clocks clk_axi]
set_clock_uncertainty -setup 109.1 [get_clocks clk_dac]
set_clock_uncertainty -setup 109.1 [get_clocks clk_obs]
set_clock_uncertainty -hold     8   [all_clocks]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# SRAMs with a typical view only
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in this mode. Holding scan_en low leaves the four regional
# gates under their own enables and every scan flop loading D.
set_case_analysis 0 [get_ports scan_en]

# The chip holds scan_in low outside shift. Each scan_out is the last flop of
# its chain ANDed with scan_en, so it stays at 0 here and needs no budget.
set_case_analysis 0 [get_ports scan_in*]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before.
source /opt/signoff/sdc.tcl

# Framer, west, clk_core
set core_arrival [at_mean_arrival clk_core]
set framer_in    [get_ports {sym_data* sym_valid}]
set framer_out   [get_ports sym_ready]
set_input_delay  {*}$core_arrival -max 410 $framer_in
set_input_delay  {*}$core_arrival -min   0 $framer_in
set_output_delay {*}$core_arrival -max 410 $framer_out
set_output_delay {*}$core_arrival -min   0 $framer_out

# Converter, south west, clk_dac
# The converter needs 0.3 ns of hold after its clock edge, hence the negative
# minimum output delay.
set dac_arrival [at_mean_arrival clk_dac]
set_output_delay {*}$dac_arrival -max 1455 [get_ports dac_*]
set_output_delay {*}$dac_arrival -min -300 [get_ports dac_*]

# Observation receiver, south east, clk_obs
set obs_arrival [at_mean_arrival clk_obs]
set_input_delay {*}$obs_arrival -max 1818 [get_ports obs_*]
set_input_delay {*}$obs_arrival -min    0 [get_ports obs_*]

# Configuration, north, clk_axi
set axi_arrival [at_mean_arrival clk_axi]
set axi_in  [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                        s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                        s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]
set_input_delay  {*}$axi_arrival -max 819 $axi_in
set_input_delay  {*}$axi_arrival -min   0 $axi_in
set_output_delay {*}$axi_arrival -max 819 $axi_out
set_output_delay {*}$axi_arrival -min   0 $axi_out

# ------------------------------------------------------------------------------
# Observation crossings
# ------------------------------------------------------------------------------

# Every path between clk_obs and the synthesizer's clocks is a crossing. The
# FIFO write pointer (Gray code), the flush handshake and the observation
# reset view pass only through two-flop synchronizers, and a FIFO word is read
# only behind the synchronized pointer. Each path is held to one core period,
# so that the pointer bits land in one sampling window and a word is stable
# before its pointer is seen. Hold has no meaning between asynchronous clocks.
set synthesizer [get_clocks {clk_core clk_axi clk_dac}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_obs] -to $synthesizer
set_max_delay 909 -ignore_clock_latency -from $synthesizer -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_obs] -to $synthesizer
set_false_path -hold -from $synthesizer -to [get_clocks clk_obs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each raw reset is asynchronous and reaches only the first flop of its
# domain's synchronizer, so neither edge has a hold requirement. Delay is
# bounded to one core period. The ready flops' asynchronous clears come from
# the synchronized resets and are timed as recovery and removal.
set resets [get_ports {rst_core_n rst_dac_n rst_axi_n rst_obs_n}]
set_max_delay 909 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
