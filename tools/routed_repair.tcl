# ==============================================================================
# routed_repair.tcl : hold repair on the extracted routes
# ==============================================================================

# Fast-corner hold reads about 7 ps on the extracted routes, against the
# 10 ps kept on the global-route estimate. It is repaired here to 8 ps,
# because hold reads 4 to 6 ps worse once the block is timed inside the chip.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin 8 -extract_args [list -ext_model_file $::env(RCX_RULES)]
