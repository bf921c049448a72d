# ==============================================================================
# report_eco_paths.tcl : slack of the change's new paths, one corner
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

# Path groups of the change, by the cells they pass
proc cell_pins {patterns} {
    set pins {}
    foreach pattern $patterns {
        foreach inst [get_cells -quiet $pattern] {
            lappend pins {*}[get_pins -quiet -of_objects $inst -filter "direction == input"]
        }
    }
    return $pins
}

set groups [list \
    "peak to read data"       [list -from [get_cells -quiet u_align_corr/best_metric*] -through [cell_pins u_cfg_axi/eco1_peak_bit_*]] \
    "flag to read data"       [list -from [get_cells -quiet u_train_ctrl/res_peak_valid*] -through [cell_pins u_cfg_axi/eco1_peak_off]] \
    "read address decode"     [list -through [cell_pins u_cfg_axi/eco1_read_address_*]] \
    "write address decode"    [list -through [cell_pins u_cfg_axi/eco1_write_address_*]] \
    "flag load and clear"     [list -through [cell_pins u_train_ctrl/eco1_res_peak_valid_next]] \
    "peak clear"              [list -through [cell_pins u_align_corr/eco1_peak_clear*]] \
    "flag scan input"         [list -to [get_pins -quiet u_train_ctrl/res_peak_valid*/SI]] \
    "flag scan output"        [list -from [get_cells -quiet u_train_ctrl/res_peak_valid*] -to [get_pins -quiet */SI]]]

puts $report [format "%-22s %-6s %-6s %10s  %s" path corner check "slack ps" "endpoint"]
foreach {name arguments} $groups {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $report [format "%-22s %-6s %-6s %10s  %s" $name $corner $check "none" "no path found"]
            continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-22s %-6s %-6s %10.1f  %s" $name $corner $check [expr {[$path slack] * 1e12}] \
                          [get_full_name [$path pin]]]
    }
}
close $report
