# ==============================================================================
# routed_repair.tcl : hold repair on the extracted routes
# ==============================================================================

# Fast-corner hold on the extracted routes reads below the 15 ps kept on the
# global-route estimate, so it is repaired here to the same 15 ps, because
# hold reads 4 to 6 ps worse once the block is timed inside the chip.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin 15 -extract_args [list -ext_model_file $::env(RCX_RULES)]
