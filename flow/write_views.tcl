# ==============================================================================
# write_views.tcl : hand-off abstract, constraints and timing models
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set view_file $::env(VIEW_FILE)
set ::clock_tree_built 1

switch $::env(VIEW_PART) {
    abstract {
        write_abstract_lef $view_file
    }

    constraints {
        # Port budgets on the extracted tree
        # The parasitics are read first, so that the reference pins of the
        # budgets are chosen on the routed clock arrival at both corners.
        read_spef $::env(SPEF_FILE)
        read_sdc $::env(MODE_SDC)
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $view_file.written

        set source [open $view_file.written]
        set lines [split [read $source] \n]
        close $source
        file delete $view_file.written

        # Hand-off copy
        # The written driving cells name the slow library. Without the
        # library each corner takes its own BUFx2.
        set target [open $view_file w]
        foreach line $lines {
            regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
            puts $target $line
        }
        close $target

        # Model copy
        # The timing model keeps a port's driving cell in every arc it
        # writes, so the model is written from constraints without them.
        set target [open $::env(MODEL_SDC) w]
        foreach line $lines {
            if {![string match "set_driving_cell *" $line]} {
                puts $target $line
            }
        }
        close $target
    }

    model {
        # One corner a session. With both corners loaded the fast model gets
        # the slow corner's clock-to-output, which hides hold at the top.
        read_spef $::env(SPEF_FILE)
        read_sdc $::env(MODEL_SDC)
        set_propagated_clock [all_clocks]
        write_timing_model -corner $::env(CORNERS) -library_name $::env(MODEL_LIBRARY) \
            $view_file
    }

    default {
        error "unknown view part $::env(VIEW_PART)"
    }
}
