# ==============================================================================
# macros.tcl : SRAM placement by the region map
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

set halo        $::env(MACRO_HALO_UM)
set channel     $::env(CAPTURE_CHANNEL_UM)
set obs_strip   $::env(OBS_STRIP_UM)

# x steps by sites and y by 2.16 um (8 rows and 45 M4 tracks), so the SRAM
# pins stay on M4 tracks in every position.
set x_step 0.054
set y_step 2.16

# ------------------------------------------------------------------------------
# Find each SRAM by its master and wrapper instance
# ------------------------------------------------------------------------------
proc find_sram {block wrapper master_name} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq $master_name
            && [regexp "(^|/)${wrapper}/" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one $master_name under $wrapper, found [llength $found]."
    }
    return [lindex $found 0]
}

proc macro_size {inst dbu} {
    set master [$inst getMaster]
    return [list [expr {double([$master getWidth]) / $dbu}] \
                 [expr {double([$master getHeight]) / $dbu}]]
}

# Snap a position to the grid, counted from the core origin, toward the
# inside of the core.
proc on_grid {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    if {$direction eq "up"} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [expr {$origin + $steps * $step}]
}

set macros {}
foreach {wrapper master_name} {
    u_tbl0     fakeram_256x64
    u_tbl1     fakeram_256x64
    u_cap_tx0  fakeram_256x64
    u_cap_tx1  fakeram_256x64
    u_cap_obs0 fakeram_256x64
    u_cap_obs1 fakeram_256x64
    u_eq       fakeram7_128x64
    u_ramp     fakeram7_64x28
} {
    dict set macros $wrapper [find_sram $block $wrapper $master_name]
}
if {[llength [find_macros]] != [dict size $macros]} {
    utl::error FLW 902 "The design has [llength [find_macros]] macros, the region map [dict size $macros]."
}

lassign [macro_size [dict get $macros u_tbl0] $dbu]  wide_width wide_height
lassign [macro_size [dict get $macros u_eq] $dbu]    eq_width eq_height
lassign [macro_size [dict get $macros u_ramp] $dbu]  ramp_width ramp_height

# ------------------------------------------------------------------------------
# Bump array
# ------------------------------------------------------------------------------
# The chip's supply bumps stand on a square array from the die origin, VDD
# on the origin and the rails alternating in rows and columns (integration
# notes, section 9). A column or row counts as full where its pads lie
# wholly on the die, so that they meet whole M9 straps.
set pitch [expr {double($::env(BUMP_PITCH_UM))}]
set pad   [expr {double($::env(BUMP_PAD_UM))}]
set die   [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top   [expr {double([$die yMax]) / $dbu}]

set full_columns {}
for {set i 0} {$i * $pitch - $pad / 2 <= $die_right} {incr i} {
    if {$i * $pitch - $pad / 2 >= 0 && $i * $pitch + $pad / 2 <= $die_right} {
        lappend full_columns [expr {$i * $pitch}]
    }
}
set full_rows {}
for {set j 0} {$j * $pitch - $pad / 2 <= $die_top} {incr j} {
    if {$j * $pitch - $pad / 2 >= 0 && $j * $pitch + $pad / 2 <= $die_top} {
        lappend full_rows [expr {$j * $pitch}]
    }
}
if {[llength $full_columns] < 3 || [llength $full_rows] < 3} {
    utl::error FLW 903 "The die holds $full_columns full bump columns and $full_rows full rows."
}
utl::report "Bumps: full columns at $full_columns um, full rows at $full_rows um"

# ------------------------------------------------------------------------------
# Positions
# ------------------------------------------------------------------------------
# Macros that stand side by side keep their halos apart.
set gap [expr {2 * $halo}]

# Table column: flush with the west and north core edges, pins east (MY).
set place(u_tbl1) [list $core_left [expr {$core_top - $wide_height}] MY down]
lassign $place(u_tbl1) x y
set y [on_grid $y $core_bottom $y_step down]
set place(u_tbl0) [list $core_left [expr {$y - $gap - $wide_height}] MY down]

# Capture row: above the observation strip, its top under the first full
# bump row, so that those pads lie on its SRAMs and the half pads of the
# die's south edge feed the other rail from below. The east SRAM is centred
# on the last full column. Each pair faces its own channel, and the two
# pairs stand back to back.
set last_column [lindex $full_columns end]
set capture_y [expr {max($core_bottom + $obs_strip,
                         [lindex $full_rows 0] + $pad / 2 - $wide_height)}]
set x [expr {$last_column - $wide_width / 2}]
set place(u_cap_obs1) [list $x $capture_y R0 up]
set x [expr {$x - $channel - $wide_width}]
set place(u_cap_obs0) [list $x $capture_y MY up]
set x [expr {$x - $gap - $wide_width}]
set place(u_cap_tx1)  [list $x $capture_y R0 up]
set x [expr {$x - $channel - $wide_width}]
set place(u_cap_tx0)  [list $x $capture_y MY up]
set capture_left $x

# Equation SRAM: centred on the last full column, halfway between its pads
# of the second and third full rows, which belong to opposite rails. Pins
# west (R0).
set eq_centre [expr {([lindex $full_rows 1] + [lindex $full_rows 2]) / 2}]
set place(u_eq) [list [expr {$last_column - $eq_width / 2}] \
                      [expr {$eq_centre - $eq_height / 2}] R0 down]

# Ramp profile: on the south edge, centred between two of its half pads,
# which belong to opposite rails, the last such place west of the capture
# row. Pins west (R0) toward the interpolator and mapper.
set ramp_centre [expr {$pitch / 2}]
while {$ramp_centre + $pitch + $ramp_width / 2 + $gap <= $capture_left} {
    set ramp_centre [expr {$ramp_centre + $pitch}]
}
set place(u_ramp) [list [expr {$ramp_centre - $ramp_width / 2}] $core_bottom R0 up]

# ------------------------------------------------------------------------------
# Place, fix and give each macro its halo
# ------------------------------------------------------------------------------
set halo_dbu [expr {round($halo * $dbu)}]
dict for {wrapper inst} $macros {
    lassign $place($wrapper) x y orient direction
    set x [on_grid $x $core_left $x_step down]
    set y [on_grid $y $core_bottom $y_step $direction]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set box [$inst getBBox]
    utl::report [format "Macro %-10s %-16s %-3s at %8.3f %8.3f" $wrapper \
                     [[$inst getMaster] getName] [$inst getOrient] \
                     [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
