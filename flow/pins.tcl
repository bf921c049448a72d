# ==============================================================================
# pins.tcl : port pins from the chip's floorplan
# ==============================================================================
# The chip's floorplan hands the block its pins: every signal pin is placed
# with its layer, shape and place from the floorplan DEF (PIN_FLOORPLAN_DEF,
# written from release 1.2's final layout by scripts/floorplan_def.py), and
# the pin placer then has none left to place. Each pin is also checked
# against the edge of its interface (doc/plan.rst, section 11).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

if {![info exists ::env(PIN_FLOORPLAN_DEF)] || ![file readable $::env(PIN_FLOORPLAN_DEF)]} {
    utl::error FLW 911 "PIN_FLOORPLAN_DEF is unset or unreadable."
}

# ------------------------------------------------------------------------------
# Read the PINS section: name, layer, shape and place of each signal pin
# ------------------------------------------------------------------------------
set handle [open $::env(PIN_FLOORPLAN_DEF)]
set text   [read $handle]
close $handle

set first [string first "\nPINS " $text]
set last  [string first "\nEND PINS" $text]
if {$first < 0 || $last < 0} {
    utl::error FLW 912 "$::env(PIN_FLOORPLAN_DEF) has no PINS section."
}
set pins {}
foreach statement [split [string range $text $first $last] ";"] {
    set statement [string map {"\n" " "} $statement]
    if {![regexp {^\s*-\s+(\S+)\s} $statement -> name]} {
        continue
    }
    if {[regexp {USE (POWER|GROUND)} $statement]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement \
              -> layer x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orient]} {
        utl::error FLW 913 "Pin $name in $::env(PIN_FLOORPLAN_DEF) has no single shape and place."
    }
    if {$orient ne "N"} {
        utl::error FLW 914 "Pin $name has orientation $orient; only N is read."
    }
    lappend pins [list $name $layer [expr {$x + ($x1 + $x2) / 2.0}] [expr {$y + ($y1 + $y2) / 2.0}] \
                      [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Every port of the netlist has a pin in the floorplan, and no other pin is there.
set ports {}
foreach bterm [$block getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
        lappend ports [$bterm getName]
    }
}
set names [lmap pin $pins {lindex $pin 0}]
set missing [lmap port $ports {expr {$port in $names ? [continue] : $port}}]
set extra   [lmap name $names {expr {$name in $ports ? [continue] : $name}}]
if {$missing ne {} || $extra ne {}} {
    utl::error FLW 915 "Ports without a floorplan pin: $missing; floorplan pins without a port: $extra."
}

# ------------------------------------------------------------------------------
# Place them
# ------------------------------------------------------------------------------
foreach pin $pins {
    lassign $pin name layer cx cy width height
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
        -pin_size [list [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Sides by interface (doc/plan.rst, section 11), as a check
# ------------------------------------------------------------------------------
proc pin_side {bterm die} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create left [expr {$cx - [$die xMin]}] right [expr {[$die xMax] - $cx}] \
                      bottom [expr {$cy - [$die yMin]}] top [expr {[$die yMax] - $cy}]]
    set side left
    dict for {name value} $distance {
        if {$value < [dict get $distance $side]} {
            set side $name
        }
    }
    return $side
}

set wrong {}
foreach {patterns side} {
    {sym_*} left
    {clk_core clk_dac clk_axi rst_core_n rst_dac_n rst_axi_n dac_* obs_* clk_obs rst_obs_n} bottom
    {s_axi_* irq} top
    {scan_*} right
} {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name] && [pin_side $bterm $die] ne $side} {
                lappend wrong "$name ([pin_side $bterm $die], not $side)"
            }
        }
    }
}
if {$wrong ne {}} {
    utl::error FLW 916 "Pins off their interface's edge: [join $wrong {, }]"
}
utl::report "Pins: [llength $pins] signal pins placed from $::env(PIN_FLOORPLAN_DEF), each on its interface's edge"
