# ==============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ==============================================================================

# A chain stitched by location crosses from one leaf net of the tree to the
# next wherever its band does. Such a link keeps only the common trunk for
# pessimism removal, so it loses the derate and skew of the last two levels
# and needs a hold buffer in three cases of four (release 2.0, run 37). Each
# chain keeps its flops, its first and its last flop, and is reordered so that
# flops of one leaf net follow each other, in the order of the first visit of
# each leaf along the old chain and in the old order within a leaf.
set block [ord::get_db_block]

proc scan_load {net} {
    foreach pin [$net getITerms] {
        if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI"
            && [string match SDFH* [[[$pin getInst] getMaster] getName]]} {
            return [$pin getInst]
        }
    }
    return NULL
}

# Next flop of a chain, also behind a slew buffer that placement put on a
# long link. Such a buffer is noted, and removed once the link is restitched.
proc next_flop {net} {
    set flop [scan_load $net]
    if {$flop ne "NULL"} {
        return $flop
    }
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin getIoType] eq "INPUT" && [string match BUF* [[$inst getMaster] getName]]} {
            set flop [scan_load [[$inst findITerm Y] getNet]]
            if {$flop ne "NULL"} {
                lappend ::link_buffers $inst
                return $flop
            }
        }
    }
    return NULL
}

# First flop of a chain, behind the scan_in port's buffer
proc chain_head {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set flop [scan_load $net]
        if {$flop ne "NULL"} {
            return $flop
        }
        set next NULL
        foreach pin [$net getITerms] {
            set master [[$pin getInst] getMaster]
            if {[$pin getIoType] eq "INPUT" && [string match BUF* [$master getName]]} {
                set next [[[$pin getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    utl::error FLW 960 "No scan flop found behind scan_in\[$index\]."
}

set links_before 0
set links_after  0
set link_count   0
set ::link_buffers {}
for {set index 0} {$index < 16} {incr index} {
    set chain {}
    set flop [chain_head $block $index]
    while {$flop ne "NULL"} {
        lappend chain $flop
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }

    # Leaf net of each flop, and the old chain's leaf changes
    set leaf_of [dict create]
    foreach flop $chain {
        dict set leaf_of $flop [[[$flop findITerm CLK] getNet] getName]
    }
    for {set position 1} {$position < [llength $chain]} {incr position} {
        if {[dict get $leaf_of [lindex $chain $position]] ne [dict get $leaf_of [lindex $chain [expr {$position - 1}]]]} {
            incr links_before
        }
    }

    # Interior flops grouped by leaf
    set head  [lindex $chain 0]
    set tail  [lindex $chain end]
    set order {}
    set group [dict create]
    foreach flop [lrange $chain 1 end-1] {
        set leaf [dict get $leaf_of $flop]
        if {![dict exists $group $leaf]} {
            lappend order $leaf
        }
        dict lappend group $leaf $flop
    }
    set head_leaf [dict get $leaf_of $head]
    if {[dict exists $group $head_leaf]} {
        set order [linsert [lsearch -all -inline -not -exact $order $head_leaf] 0 $head_leaf]
    }
    set tail_leaf [dict get $leaf_of $tail]
    if {[dict exists $group $tail_leaf]} {
        set order [concat [lsearch -all -inline -not -exact $order $tail_leaf] [list $tail_leaf]]
    }
    set new_chain [list $head]
    foreach leaf $order {
        lappend new_chain {*}[dict get $group $leaf]
    }
    lappend new_chain $tail
    if {[llength $new_chain] != [llength $chain]} {
        utl::error FLW 961 "Chain $index: reordered to [llength $new_chain] flops from [llength $chain]."
    }

    # Restitch the interior
    for {set position 1} {$position < [llength $new_chain]} {incr position} {
        set scan_pin [[lindex $new_chain $position] findITerm SI]
        $scan_pin disconnect
    }
    for {set position 1} {$position < [llength $new_chain]} {incr position} {
        set previous [lindex $new_chain [expr {$position - 1}]]
        [[lindex $new_chain $position] findITerm SI] connect [[$previous findITerm QN] getNet]
        if {[dict get $leaf_of [lindex $new_chain $position]] ne [dict get $leaf_of $previous]} {
            incr links_after
        }
    }
    incr link_count [expr {[llength $chain] - 1}]
}

# Slew buffers left without a load
set removed 0
foreach inst $::link_buffers {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
utl::report "Scan reorder: $link_count links, $links_before across leaf nets before, $links_after after, [llength $::link_buffers] link buffers, $removed removed"
