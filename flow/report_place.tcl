# ==============================================================================
# report_place.tcl : size, density and setup timing after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $::env(PLACE_REPORT) w]

proc um2 {width height dbu} {
    return [expr {double($width) * $height / ($dbu * $dbu)}]
}

# ------------------------------------------------------------------------------
# Cells and utilization
# ------------------------------------------------------------------------------
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set vt_count [dict create L 0 R 0 SL 0]
set unit_count [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 [$master getWidth] [$master getHeight] $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr vt_count $vt
        }
        set unit [lindex [split [$inst getName] /] 0]
        if {![string match u_* $unit]} {
            set unit top
        }
        dict incr unit_count $unit
    }
}
set core [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy] $dbu]

puts $report "Placed design"
puts $report [format "  %-28s %10d" "placed cells (no taps)" $cells]
puts $report [format "  %-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "  %-28s %10.3f x %.3f um" "core" \
                  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "  %-28s %10.1f %%" "utilization" \
                  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_count {
    puts $report [format "  %-28s %10d  %5.1f %%" "cells $vt" $count [expr {100.0 * $count / $cells}]]
}
puts $report "\nCells by top-level instance"
foreach unit [lsort [dict keys $unit_count]] {
    puts $report [format "  %-28s %10d" $unit [dict get $unit_count $unit]]
}

# ------------------------------------------------------------------------------
# Regional clock gates and the centroids of their sinks
# ------------------------------------------------------------------------------
puts $report "\nClock regions: sinks and centroid of each gated clock"
foreach inst [$block getInsts] {
    set gate_clock [$inst findITerm GCLK]
    if {$gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
        continue
    }
    set sinks 0
    set sum_x 0.0
    set sum_y 0.0
    foreach sink [[$gate_clock getNet] getITerms] {
        if {[$sink getIoType] eq "INPUT"} {
            set box [[$sink getInst] getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr sinks
        }
    }
    lassign [$inst getLocation] gate_x gate_y
    puts $report [format "  %-24s %6d sinks, centroid %7.1f %7.1f um, gate at %7.1f %7.1f um" \
                      [$inst getName] $sinks \
                      [expr {$sum_x / max($sinks, 1) / $dbu}] [expr {$sum_y / max($sinks, 1) / $dbu}] \
                      [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------
puts $report "\nSetup at the slow corner, placement parasitics, ideal clocks"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set ends [find_timing_paths -path_delay max -corner slow -to $clock \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {$ends eq {}} {
        puts $report [format "  %-10s no path" $name]
        continue
    }
    puts $report [format "  %-10s worst slack %8.1f ps" $name [get_property [lindex $ends 0] slack]]
}

puts $report "\nWorst clk_core paths: slack, logic levels, start and end"
set ends [find_timing_paths -path_delay max -corner slow -to [get_clocks clk_core] \
              -group_path_count 25 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $ends 0 24] {
    set levels 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            incr levels
        }
    }
    puts $report [format "  %8.1f %3d  %s -> %s" [get_property $path_end slack] [expr {$levels - 1}] \
                      [get_full_name [get_property $path_end startpoint]] \
                      [get_full_name [get_property $path_end endpoint]]]
}
close $report

report_checks -path_delay max -corner slow -to [get_clocks clk_core] -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $::env(PLACE_PATHS)

# ------------------------------------------------------------------------------
# Global route estimate
# ------------------------------------------------------------------------------
# Only for the congestion figures: the database is not written back.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(PLACE_CONGESTION)
