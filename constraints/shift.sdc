# ==============================================================================
# shift.sdc : okenite_dpd scan shift mode, ps and fF
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The tester shifts every domain at 100 MHz from one source.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_axi  -period 10000 [get_ports clk_axi]
create_clock -name clk_dac  -period 10000 [get_ports clk_dac]
create_clock -name clk_obs  -period 10000 [get_ports clk_obs]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold    8 [all_clocks]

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

# Shift. Every scan flop loads SI, and the regional gates pass the clock
# whatever their enables hold.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Scan port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# A chain stays inside one clock domain. Its clock is found by walking the
# netlist from its scan port to the flop at the chain's end, then back from
# that flop's clock pin through the tree to a clock port. Until the chains
# are stitched the ports reach no flop, and clk_core stands in.
proc follow {net way} {
    if {![llength $net]} {
        return {}
    }
    return [get_pins -quiet -of_objects $net -filter "direction == $way"]
}

proc chain_clock {port} {
    if {[get_property $port direction] eq "input"} {
        lassign {input Y} way onward
    } else {
        lassign {output A} way onward
    }
    set pins [follow [get_nets -quiet [get_full_name $port]] $way]
    while {[llength $pins]} {
        set cell [get_full_name [get_cells -of_objects [lindex $pins 0]]]
        set clock_pin [get_pins -quiet $cell/CLK]
        if {[llength $clock_pin]} {
            break
        }
        set pins [follow [get_nets -quiet -of_objects [get_pins -quiet $cell/$onward]] $way]
    }
    if {![llength $pins]} {
        return clk_core
    }
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $clock_pin]
        if {[get_full_name $net] in {clk_core clk_axi clk_dac clk_obs}} {
            return [get_full_name $net]
        }
        set cell [get_full_name [get_cells -of_objects [follow $net output]]]
        set clock_pin [get_pins -quiet $cell/CLK]
        if {![llength $clock_pin]} {
            set clock_pin [get_pins $cell/A]
        }
    }
    error "no clock port behind [get_full_name $port]"
}

for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in  [get_ports scan_in\[$chain\]]
    set scan_out [get_ports scan_out\[$chain\]]

    set head_arrival [at_mean_arrival [chain_clock $scan_in]]
    set_input_delay {*}$head_arrival -max 3000 $scan_in
    set_input_delay {*}$head_arrival -min    0 $scan_in

    set tail_arrival [at_mean_arrival [chain_clock $scan_out]]
    set_output_delay {*}$tail_arrival -max 3000 $scan_out
    set_output_delay {*}$tail_arrival -min    0 $scan_out
}

# ------------------------------------------------------------------------------
# Functional ports
# ------------------------------------------------------------------------------

set framer_in  [get_ports {sym_data* sym_valid}]
set framer_out [get_ports sym_ready]
set axi_in     [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
                           s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_out    [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
                           s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}]

# The tester holds the functional inputs still and ignores the functional
# outputs while it shifts, and every scan flop loads SI. Each port is
# referenced to its own clock so that the timer sees it, and its paths are cut.
set_input_delay  0 -clock clk_core $framer_in
set_output_delay 0 -clock clk_core $framer_out
set_output_delay 0 -clock clk_dac  [get_ports dac_*]
set_input_delay  0 -clock clk_obs  [get_ports obs_*]
set_input_delay  0 -clock clk_axi  $axi_in
set_output_delay 0 -clock clk_axi  $axi_out
set_false_path -from [concat $framer_in  [get_ports obs_*] $axi_in]
set_false_path -to   [concat $framer_out [get_ports dac_*] $axi_out]

# ------------------------------------------------------------------------------
# Observation crossings
# ------------------------------------------------------------------------------

# The observation and core trees are not balanced against each other, and in
# shift the synchronizer and FIFO flops load SI, so no crossing carries data.
# The paths keep the functional bound of one core period, and hold is not
# checked.
set synthesizer [get_clocks {clk_core clk_axi clk_dac}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_obs] -to $synthesizer
set_max_delay 909 -ignore_clock_latency -from $synthesizer -to [get_clocks clk_obs]
set_false_path -hold -from [get_clocks clk_obs] -to $synthesizer
set_false_path -hold -from $synthesizer -to [get_clocks clk_obs]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each raw reset is asynchronous and reaches only synchronizer inputs. Delay
# is bounded as in functional mode, and neither edge has a hold requirement.
set resets [get_ports {rst_core_n rst_dac_n rst_axi_n rst_obs_n}]
set_max_delay 909 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
