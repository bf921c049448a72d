# ==============================================================================
# floorplan.tcl : core and die outline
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
# Outline
# ------------------------------------------------------------------------------
# A frozen outline stands in the settings as fixed numbers, so that a later
# netlist changes the utilization, never the die (doc/plan.rst, section 11.1).
# Until it is frozen, the core follows the netlist at the target utilization
# and aspect ratio, in whole row pairs (0.54 um) and sites (0.054 um).
if {$::env(CORE_WIDTH_UM) ne "" && $::env(CORE_HEIGHT_UM) ne ""} {
    set core_width  $::env(CORE_WIDTH_UM)
    set core_height $::env(CORE_HEIGHT_UM)
} else {
    set core_area   [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_TARGET_UTILIZATION)}]
    set row_pairs   [expr {int(ceil(sqrt($core_area / $::env(CORE_WIDTH_TO_HEIGHT)) / 0.54 - 1e-9))}]
    set core_height [expr {$row_pairs * 0.54}]
    set sites       [expr {int(ceil($core_area / $core_height / 0.054 - 1e-9))}]
    set core_width  [expr {$sites * 0.054}]
    utl::report [format "Floorplan: outline from the netlist, %.1f um2 at %s%%, %d row pairs, %d sites" \
                     $core_area $::env(CORE_TARGET_UTILIZATION) $row_pairs $sites]
}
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
