# ==============================================================================
# floorplan.tcl : frozen core and die outline
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------
# Each DFFHQN flop is counted at the size of its SDFH twin, because the scan
# swap right after this step is what placement starts from.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
        if {$twin ne "NULL"} {
            set master $twin
            incr flop_count
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------
# The outline was fixed at RTL freeze from that synthesis (doc/plan.rst,
# section 11.1), so a later netlist changes the utilization, never the die.
set core_width  $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set margin      $::env(CORE_MARGIN_UM)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "Floorplan: cells %.1f um2 (%d flops at scan size), macros %.1f um2" \
                 $cell_area $flop_count $macro_area]
utl::report [format "Floorplan: core %.3f x %.3f um, die %.1f um2, %.1f%% utilization" \
                 $core_width $core_height [expr {$die_width * $die_height}] \
                 [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
