# ==============================================================================
# check_grid.tcl : supply net connectivity after the grid is built
# ==============================================================================

# Every cell, tap and SRAM pin must reach the straps. A break stops the build
# here rather than at the router.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning \
        -error_file $::env(REPORTS_DIR)/grid_${net}.rpt
}
