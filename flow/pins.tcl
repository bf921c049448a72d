# ==============================================================================
# pins.tcl : port sides by interface
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]

# Ports of one interface, found by name
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    if {$names eq {}} {
        utl::error FLW 910 "No port matches $patterns."
    }
    return $names
}

# The framer port stays below the table column, whose lowest macro sets the
# top of its stretch of the west edge.
set column_bottom $die_width
foreach inst [find_macros] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set box [$inst getBBox]
        if {[$box xMin] == [[$block getCoreArea] xMin]} {
            set column_bottom [expr {min($column_bottom, double([$box yMin]) / $dbu)}]
        }
    }
}

set corner_width [expr {round($::env(CLOCK_CORNER_UM))}]
set west_half    [expr {int(floor($die_width / 2))}]
set east_half    [expr {int(ceil($die_width / 2))}]
set die_right    [expr {int(floor($die_width))}]

# ------------------------------------------------------------------------------
# Sides
# ------------------------------------------------------------------------------
set_io_pin_constraint -region left:0-[expr {floor($column_bottom)}] \
    -pin_names [ports_matching {sym_*}]

set_io_pin_constraint -region bottom:0-$corner_width \
    -pin_names [ports_matching {clk_core clk_dac clk_axi rst_core_n rst_dac_n rst_axi_n}]

set_io_pin_constraint -region bottom:$corner_width-$west_half \
    -pin_names [ports_matching {dac_*}]

set_io_pin_constraint -region bottom:$east_half-$die_right \
    -pin_names [ports_matching {obs_* clk_obs rst_obs_n}]

set_io_pin_constraint -region top:* \
    -pin_names [ports_matching {s_axi_* irq}]

set_io_pin_constraint -region right:* \
    -pin_names [ports_matching {scan_*}]
