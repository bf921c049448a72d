# ==============================================================================
# report_paths.tcl : slack of the change's new paths, one corner
# ==============================================================================

# Read as report_clocks.tcl reads the final database: one corner a session,
# the project's SDC of the mode, the final extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner $::env(CORNERS)
set report [open $::env(PATH_REPORT) w]

# The two used flops, by the nets that their outputs drive
proc flop_of {net} {
    set pins [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $pins] != 1} {
        error "ECO: no single driver of $net"
    }
    return [get_cells -of_objects $pins]
}
set manual  [flop_of eco2_manual_swap_n]
set latched [flop_of eco2_round_manual_n]
set command [get_cells u_core_window/cmd_swap*]

set groups [list \
    "CTRL write"              [list -to [get_pins -of_objects $manual -filter "name == D"]] \
    "CTRL read data"          [list -through [get_nets eco2_read_bit1]] \
    "CTRL to latched copy"    [list -from $manual -to [get_pins -of_objects $latched -filter "name == D"]] \
    "latched copy to request" [list -from $latched -through [get_nets eco2_swap_request_n]] \
    "SWAP to request"         [list -from $command -through [get_nets eco2_swap_request_n]] \
    "chain into CTRL bit"     [list -to [get_pins -of_objects $manual -filter "name == SI"]] \
    "chain out of CTRL bit"   [list -from $manual -through [get_nets eco2_manual_swap_n] -to [get_pins */SI]] \
    "chain into latched copy" [list -to [get_pins -of_objects $latched -filter "name == SI"]] \
    "chain out of latched"    [list -from $latched -through [get_nets eco2_round_manual_n] -to [get_pins */SI]]]

puts $report [format "%-24s %-6s %-6s %10s  %s" path corner check "slack ps" "endpoint"]
foreach {name arguments} $groups {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $report [format "%-24s %-6s %-6s %10s  %s" $name $corner $check "none" "no constrained path"]
            continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-24s %-6s %-6s %10.1f  %s" $name $corner $check [expr {[$path slack] * 1e12}] \
                          [get_full_name [$path pin]]]
    }
}
close $report
