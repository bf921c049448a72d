# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, per clock domain
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set scan_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set scan_and    [$db findMaster AND2x2_ASAP7_75t_R]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
# Walk back from a clock pin's net through buffers, inverters and clock gates
# to the input port that drives it.
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops [dict create]
set port_of_net [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set spare 0
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
            set spare 1
        }
    }
    if {$spare} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set net_name  [$clock_net getName]
    if {![dict exists $port_of_net $net_name]} {
        dict set port_of_net $net_name [clock_port $clock_net]
    }
    dict lappend flops [dict get $port_of_net $net_name] $inst
}

# ------------------------------------------------------------------------------
# Chains per domain
# ------------------------------------------------------------------------------
# SCAN_CHAINS lists domain:count pairs. Chains are numbered in that order.
set chain_plan {}
set planned 0
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock count
    lappend chain_plan $clock $count
    incr planned $count
}
foreach clock [dict keys $flops] {
    if {[lsearch -exact [dict keys $chain_plan] $clock] < 0} {
        utl::error FLW 930 "[llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chains."
    }
}
if {$planned != 16} {
    utl::error FLW 931 "SCAN_CHAINS gives $planned chains, the block has 16 scan ports."
}

# Serpentine order over bands of SCAN_BAND_UM: west to east in even bands and
# back in odd ones, so that flops next to each other in the order are close.
proc serpentine {band insts} {
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap item $keyed {lindex $item 2}]
}

# A chain must not end on the first flop of a synchronizer, whose output is
# then seen at scan_out. Such a flop is moved back before the last plain one.
proc synchronizer_head {inst} {
    return [regexp {(^|/)meta[^/]*\$_DFF} [$inst getName]]
}

proc keep_end_plain {chain} {
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![synchronizer_head [lindex $chain $index]]} {
            break
        }
    }
    if {$index < 0 || $index == $last} {
        return $chain
    }
    set plain [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $plain]]
}

set band   [expr {round($::env(SCAN_BAND_UM) * $dbu)}]
set chains {}
foreach {clock count} $chain_plan {
    set ordered [serpentine $band [dict get $flops $clock]]
    set total   [llength $ordered]
    set first   0
    for {set part 0} {$part < $count} {incr part} {
        set next [expr {($total * ($part + 1)) / $count}]
        lappend chains $clock [keep_end_plain [lrange $ordered $first [expr {$next - 1}]]]
        set first $next
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
proc place_beside {inst anchor} {
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus PLACED
}

# A port's net, made if the port has none
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        utl::error FLW 932 "Port $name is missing."
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Cells left with no load once a port is driven anew, such as the tie cell
# and buffer that held scan_out low
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin getIoType] eq "OUTPUT"} {
                set driver [$pin getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "NULL"} {
            return
        }
        set input NULL
        foreach pin [$driver getITerms] {
            if {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
                set input [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

set scan_en [port_net $block scan_en]
set report  [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-5s  %-8s  %6s  %-10s  %-52s  %s" \
                  chain clock length inversions "first flop" "last flop"]

set index 0
foreach {clock chain} $chains {
    set head [lindex $chain 0]
    set tail [lindex $chain end]

    # scan_in through a buffer to the first SI
    set in_net [port_net $block "scan_in\[$index\]"]
    foreach pin [$in_net getITerms] {
        $pin disconnect
    }
    set previous $in_net
    foreach flop $chain {
        set scan_pin [$flop findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    insert_buffer -buffer_cell [$scan_buffer getName] -net [$in_net getName] \
        -buffer_name scan_in_buffer_$index -net_name scan_in_$index \
        -location [lmap value [$head getLocation] {expr {double($value) / $dbu}}]

    # scan_out from the last QN ANDed with scan_en, then a buffer
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_dead_drivers $old_net
    }
    set out_net [port_net $block "scan_out\[$index\]"]
    set gate [odb::dbInst_create $block $scan_and scan_out_and_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en
    [$gate findITerm Y] connect $out_net
    place_beside $gate $tail
    insert_buffer -buffer_cell [$scan_buffer getName] -net [$out_net getName] \
        -buffer_name scan_out_buffer_$index -net_name scan_out_$index \
        -location [lmap value [$tail getLocation] {expr {double($value) / $dbu}}]

    # SDFH has QN only, so each flop inverts the shifted bit once.
    puts $report [format "%-5d  %-8s  %6d  %-10d  %-52s  %s" $index $clock [llength $chain] \
                      [llength $chain] [$head getName] [$tail getName]]
    utl::report [format "Scan chain %2d: %-8s %5d flops" $index $clock [llength $chain]]
    incr index
}
close $report

# ------------------------------------------------------------------------------
# Port buffers, scan ports included
# ------------------------------------------------------------------------------
source [file join [file dirname [info script]] port_buffers.tcl]
