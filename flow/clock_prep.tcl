# ==============================================================================
# clock_prep.tcl : regional gates to their sink centroids before the tree
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Regional gates and their enable registers
# ------------------------------------------------------------------------------
# Each gate moves to the centroid of the sinks on its GCLK net, and the
# register that drives its enable moves beside it. The tree step legalizes both.
proc centre_of {pins} {
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $pins {
        set box [[$pin getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $pins]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin getIoType] eq "OUTPUT"} {
            return [$pin getInst]
        }
    }
    return NULL
}

foreach region {tx cap fit solve} {
    set gate [$block findInst u_gate_$region/u_icg]
    if {$gate eq "NULL"} {
        utl::error FLW 940 "Clock gate u_gate_$region/u_icg is missing."
    }
    set sinks {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin getIoType] eq "INPUT"} {
            lappend sinks $pin
        }
    }
    lassign [centre_of $sinks] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # Enable register and the buffers and inverters between it and the gate
    set path {}
    set driver [net_driver [[$gate findITerm ENA] getNet]]
    while {$driver ne "NULL" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        lappend path $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver ne "NULL" && [[$driver getMaster] isSequential]} {
        lappend path $driver
        set step [expr {[[$driver getMaster] getWidth]}]
        foreach cell $path {
            $cell setLocation [expr {$x - $step - [[$cell getMaster] getWidth]}] $y
            $cell setPlacementStatus PLACED
            set step [expr {$step + [[$cell getMaster] getWidth]}]
        }
    }
    utl::report [format "Clock gate %-20s %5d sinks, placed at %7.1f %7.1f um, enable %s" \
                     [$gate getName] [llength $sinks] [expr {double($x) / $dbu}] \
                     [expr {double($y) / $dbu}] \
                     [expr {$driver eq "NULL" ? "not found" : [$driver getName]}]]
}
