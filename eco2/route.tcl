# ==============================================================================
# route.tcl : detailed routing of the change's nets
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_edit.odb 1_edit.sdc
set_propagated_clock [all_clocks]

# The router's own settings of the flow's routing stage. No repair follows,
# because a metal-only change adds, resizes and moves no cell.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "ECO: the change leaves nets unrouted"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
