# ==============================================================================
# post_cts.tcl : clock trunk rules, port budgets again, timing repair
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Trunk from the clk_core pin to the four regional gates
# ------------------------------------------------------------------------------
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            return [$pin getInst]
        }
    }
    return NULL
}

set trunk_nets  [dict create]
set trunk_cells [dict create]
foreach region {tx cap fit solve} {
    set net [[[$block findInst u_gate_$region/u_icg] findITerm CLK] getNet]
    while {$net ne "NULL"} {
        dict set trunk_nets [$net getName] $net
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            break
        }
        dict set trunk_cells [$driver getName] $driver
        set net [[$driver findITerm A] getNet]
    }
}

# Trunk buffers in SLVT
foreach {name inst} $trunk_cells {
    set master_name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_[LR]$} $master_name _ASAP7_75t_SL fast_name
    if {$fast_name ne $master_name && [$db findMaster $fast_name] ne "NULL"} {
        replace_cell $name $fast_name
    }
}

# Double width and spacing. The router holds nets of this rule to M6 and M7.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach name [dict keys $trunk_nets] {
    assign_ndr -ndr clock_trunk -net $name
}
utl::report "Clock trunk: [dict size $trunk_nets] nets, [dict size $trunk_cells] buffers in SLVT"

# ------------------------------------------------------------------------------
# clk_dac and clk_axi padded to clk_core
# ------------------------------------------------------------------------------
# Their trees are shallow and arrive 100 to 170 ps before clk_core, which
# costs hold buffers on every crossing. Buffers in series at each root bring
# the mean register arrival within 15 ps of clk_core's at the slow corner.
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set core_arrival [mean_arrival clk_core]
foreach clock {clk_dac clk_axi} {
    set port [$block findBTerm $clock]
    set box  [$port getBBox]
    set location [list [expr {double([$box xMin]) / [$block getDbUnitsPerMicron]}] \
                       [expr {double([$box yMin]) / [$block getDbUnitsPerMicron]}]]
    set before [mean_arrival $clock]
    set arrival $before
    set count 0
    while {$core_arrival - $arrival > 15.0 && $count < 16} {
        set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$port getNet] getName] \
                     -buffer_name ${clock}_pad -net_name ${clock}_pad -location $location]
        set_dont_touch $pad
        estimate_parasitics -placement
        set arrival [mean_arrival $clock]
        incr count
    }
    utl::report [format "Clock pad: %s %d buffers, mean arrival %.1f to %.1f ps against clk_core %.1f ps" \
                     $clock $count $before $arrival $core_arrival]
}

# ------------------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------------------
# at_mean_arrival reads clock_tree_built, so the SDC is read again to move
# every port budget onto the mean arrival of the propagated clock.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slew on the scan nets
# ------------------------------------------------------------------------------
# scan_en and scan_in are constants under case analysis here, and the
# estimate leaves constant nets without wires, so repair passed over an
# inverter of the scan_en tree that drove 11 loads at 0.323 ns against the
# 0.32 ns limit. Their slews are repaired with the case analysis lifted and
# the wires estimated again, with a margin for extraction. The routed slew
# came out at least 13% over this estimate on a BUFx2 that drove 15
# inverters of the scan_en tree (0.327 ns at sign-off, run 46), so the
# margin is 25%.
unset_case_analysis [get_ports {scan_en scan_in*}]
estimate_parasitics -placement
repair_design -slew_margin 25

# Repair may not touch the kept port buffers, so an output port buffer with a
# slow edge is sized up here. The scan_out buffers stand by their chain's
# last flop and drive the wire to the east edge.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {![$inst isDoNotTouch] || ![string match BUF* $master_name] || $output eq "NULL"
        || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] == 0} {
        continue
    }
    if {[get_property [get_pins [$inst getName]/Y] slew_max] > 200.0} {
        $inst setDoNotTouch 0
        replace_cell [$inst getName] BUFx6f_ASAP7_75t_R
        $inst setDoNotTouch 1
        utl::report "Port buffer [$inst getName]: $master_name to BUFx6f_ASAP7_75t_R"
    }
}
set_case_analysis 0 [get_ports {scan_en scan_in*}]
estimate_parasitics -placement

report_clock_latency -digits 1
report_tns
report_wns

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair at both corners and legalize
# ------------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Hold at the scan inputs
# ------------------------------------------------------------------------------
# The functional constraints hold scan_en and scan_in at 0, so the path from
# each scan_in port to its chain's first SI pin is timed only in shift, where
# its budget is the mean clock arrival. A chain whose first flop is clocked
# later than the mean misses hold there at FF. Each such path is timed here
# with scan_en high and the shift budget, and its net gets buffers beside the
# first flop until hold holds 55 ps at the fast corner. That is the flow's
# 15 ps and 40 ps for the routes, because the extracted routes read these
# paths up to 32 ps below this placement estimate (scan_in[5] of release
# 1.3's first layout with spares), and no later stage times them.
set chain_clocks {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    lappend chain_clocks {*}[lrepeat $count $clock]
}
unset_case_analysis [get_ports {scan_en scan_in*}]
set_case_analysis 1 [get_ports scan_en]
foreach clock [lsort -unique $chain_clocks] {
    set budget($clock) [at_mean_arrival $clock]
}
set chain 0
foreach clock $chain_clocks {
    set port [get_ports scan_in\[$chain\]]
    set_input_delay {*}$budget($clock) -min 0 $port
    set_input_delay {*}$budget($clock) -max 3000 $port
    incr chain
}
estimate_parasitics -placement

set chain 0
foreach clock $chain_clocks {
    set port  [get_ports scan_in\[$chain\]]
    set path  [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
    set added 0
    while {[llength $path] && [get_property [lindex $path 0] slack] < 55.0 && $added < 8} {
        set end  [get_property [lindex $path 0] endpoint]
        set flop [$block findInst [get_full_name [get_cells -of_objects $end]]]
        set location [$flop getLocation]
        set dbu  [$block getDbUnitsPerMicron]
        set hold [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $end] \
                      -buffer_name scan_in_hold_${chain}_$added -net_name scan_in_hold_${chain}_$added \
                      -location [list [expr {double([lindex $location 0]) / $dbu}] \
                                      [expr {double([lindex $location 1]) / $dbu}]]]
        estimate_parasitics -placement
        set path [find_timing_paths -from $port -path_delay min -corner fast -group_path_count 1]
        incr added
    }
    if {[llength $path]} {
        utl::report [format "Scan input %2d (%s): %d hold buffers, fast-corner hold slack %.1f ps" \
                         $chain $clock $added [get_property [lindex $path 0] slack]]
    }
    incr chain
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_en scan_in*}]
detailed_placement
estimate_parasitics -placement

report_clock_latency -digits 1
report_tns
report_wns
report_worst_slack -min
