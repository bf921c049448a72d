# ==============================================================================
# routed_repair.tcl : ECO on the routed database
# ==============================================================================

# The final stage opens with this ECO, so the final DEF, GDS, netlist and
# SPEF, and every check that reads them, hold the repaired layout. Fillers
# come out first, so that repair can place its cells, and go back after it.
# The final stage clears the flow's filler list, so the masters are read
# from the fillers in place.
set filler_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [lsearch -exact $filler_masters [$master getName]] < 0} {
        lappend filler_masters [$master getName]
    }
}
if {$filler_masters eq {}} {
    utl::error FLW 970 "The routed database holds no fillers."
}
remove_fillers

# The port budgets were fixed at the tree stage, on the reference register
# nearest the mean clock arrival of the placement estimate. The SDC is read
# again on the extracted routes, so that the budgets follow the routed tree
# as the sign-off command reads them. Without it the converter's output hold
# read 15.0 ps here and 13.7 ps at sign-off (run 38).
if {![info exists ::env(FUNC_SDC)]} {
    utl::error FLW 971 "FUNC_SDC is not set."
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Hold is repaired to 15 ps in every round, because hold reads 4 to 6 ps
# worse once the block is timed inside the chip. Setup, slew and capacitance
# are repaired with no margin.
repair_routed_timing -hold_margin 15 -extract_args [list -ext_model_file $::env(RCX_RULES)]

filler_placement $filler_masters
global_connect
check_placement -verbose
