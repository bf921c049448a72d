# ==============================================================================
# release_cells.tcl : start cells free again before fill
# ==============================================================================

# The change holds release 1.1's cells FIRM through its placement and
# repair. Fill is laid around them, and they leave as placed cells.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] == "FIRM"} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "ECO: $released start cells released"
