# ==============================================================================
# report_stage.tcl : timing, size and clocks after the tree or routing
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# Routed stages are extracted, earlier ones estimated with clock wires on M5.
# Extraction reaches the timer only through a SPEF, which is read for each
# corner, or the fast corner is left without wires.
set block [ord::get_db_block]
set routed [expr {[string match 5_* $stage] || [string match 6_* $stage]}]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file rootname $::env(STAGE_REPORT)].spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    file delete $spef
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(STAGE_REPORT) w]

# ------------------------------------------------------------------------------
# Cells, utilization and threshold voltages
# ------------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set fixed_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        set fixed_area [expr {$fixed_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr vt_count $vt
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

puts $report "Design after $stage ($parasitics, clocks propagated)"
puts $report [format "  %-30s %10d" "cells (no taps or fill)" $cells]
puts $report [format "  %-30s %10.1f um2" "cell area" $cell_area]
puts $report [format "  %-30s %10.1f %%" "utilization" \
                  [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]]
dict for {vt count} $vt_count {
    puts $report [format "  %-30s %10d  %5.1f %%" "cells $vt" $count [expr {100.0 * $count / $cells}]]
}

# ------------------------------------------------------------------------------
# Setup and hold at both corners, func mode
# ------------------------------------------------------------------------------
proc slack_summary {corner kind} {
    set ends [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path_end $ends {
        set slack [get_property $path_end slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    set first [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
    set least [expr {[llength $first] ? [get_property [lindex $first 0] slack] : "none"}]
    return [list $least $worst $total [llength $ends]]
}

puts $report "\nTiming, func mode (ps)"
puts $report [format "  %-6s %-6s %12s %10s %12s %10s" corner check "worst slack" WNS TNS failing]
foreach corner {slow fast} {
    foreach kind {max min} {
        lassign [slack_summary $corner $kind] least worst total count
        puts $report [format "  %-6s %-6s %12.1f %10.1f %12.1f %10d" $corner \
                          [expr {$kind eq "max" ? "setup" : "hold"}] $least $worst $total $count]
    }
}

# ------------------------------------------------------------------------------
# Clock latency and skew by clock
# ------------------------------------------------------------------------------
close $report
report_clock_latency -digits 1 >> $::env(STAGE_REPORT)
report_clock_skew -setup -digits 1 >> $::env(STAGE_REPORT)
report_clock_skew -hold -digits 1 >> $::env(STAGE_REPORT)
