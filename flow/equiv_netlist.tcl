# ==============================================================================
# equiv_netlist.tcl : placed netlist for the equivalence check
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# The scan outputs are left out on both sides until the chains are stitched.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT_NETLIST)
