# ==============================================================================
# write_views.tcl : hand-off LEF, constraints and timing models
# ==============================================================================

# The final SDC is not read here: each part reads exactly the constraints
# that its view is written from.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set ::clock_tree_built 1

switch $::env(VIEW_PART) {
    func {
        # Abstract and the functional constraints as timed on the routed tree
        write_abstract_lef $views/$design.lef
        read_sdc $::env(FUNC_SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF_FILE)
        write_sdc -no_timestamp $views/$design.sdc

        # The models are written without the port driving cells, which would
        # otherwise be counted into every arc.
        set source [open $views/$design.sdc]
        set target [open $views/${design}_model.sdc w]
        foreach line [split [read $source] \n] {
            if {![string match "set_driving_cell*" $line]} {
                puts $target $line
            }
        }
        close $source
        close $target
    }
    shift {
        read_sdc $::env(SHIFT_SDC)
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF_FILE)
        write_sdc -no_timestamp $views/${design}_shift.sdc
    }
    model {
        # One corner a session, so that each model holds its own corner's
        # clock-to-output times.
        read_sdc $views/${design}_model.sdc
        set_propagated_clock [all_clocks]
        read_spef $::env(SPEF_FILE)
        set corner $::env(CORNERS)
        write_timing_model -corner $corner -library_name ${design}_$corner \
            $views/${design}_$corner.lib
    }
}
