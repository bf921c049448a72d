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

# Hold is repaired to 15 ps in every round, because hold reads 4 to 6 ps
# worse once the block is timed inside the chip. Setup, slew and capacitance
# are repaired with no margin.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin 15 -extract_args [list -ext_model_file $::env(RCX_RULES)]

filler_placement $filler_masters
global_connect
check_placement -verbose
