# ==============================================================================
# release_cells.tcl : start cells free again before fill
# ==============================================================================

# The change holds release 1.1's placed cells FIRM through its placement and
# repair, marked by a property. Fill is laid around them, and they leave as
# placed cells. The SRAMs keep their own status.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    set held [odb::dbIntProperty_find $inst eco_held]
    if {$held != "NULL"} {
        $inst setPlacementStatus PLACED
        odb::dbProperty_destroy $held
        incr released
    }
}
puts "ECO: $released start cells released"
