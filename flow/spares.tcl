# ==============================================================================
# spares.tcl : spare cell clusters after global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set flow_dir [file dirname [file normalize [info script]]]

# ------------------------------------------------------------------------------
# Cluster points of the lattice, on the cells as globally placed
# ------------------------------------------------------------------------------
set lattice_def $::env(RESULTS_DIR)/3_3_spare_lattice.def
set points_file $::env(RESULTS_DIR)/spare_points.txt
write_def $lattice_def
exec python3 [file join $flow_dir .. scripts spare_plan.py] $lattice_def --points $points_file
file delete $lattice_def

set clusters {}
set handle [open $points_file]
while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
        lappend clusters $line
    }
}
close $handle
if {$clusters eq {}} {
    utl::error FLW 930 "The spare lattice gave no cluster."
}

# ------------------------------------------------------------------------------
# Rows and what already stands on them
# ------------------------------------------------------------------------------
# Fixed cells (taps, SRAMs with their halo, clusters already placed) block
# sites. The functional cells are still free, and detailed placement moves
# them off the clusters.
set halo [expr {round($::env(MACRO_HALO_UM) * $dbu)}]
set ::spare_row_height 0
set ::spare_segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set ::spare_row_height [expr {[$box yMax] - $y}]
    dict lappend ::spare_segments $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_segments]]

set ::spare_blocked [dict create]
proc block_box {x1 y1 x2 y2} {
    foreach y $::spare_row_ys {
        if {$y < $y2 && $y + $::spare_row_height > $y1} {
            dict lappend ::spare_blocked $y [list $x1 $x2]
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Free stretches of one row: its segments less what stands on them
proc free_stretches {y} {
    set free {}
    foreach segment [dict get $::spare_segments $y] {
        lassign $segment lo hi
        set pieces [list [list $lo $hi]]
        if {[dict exists $::spare_blocked $y]} {
            foreach taken [dict get $::spare_blocked $y] {
                lassign $taken t1 t2
                set next {}
                foreach piece $pieces {
                    lassign $piece p1 p2
                    if {$t2 <= $p1 || $t1 >= $p2} {
                        lappend next $piece
                        continue
                    }
                    if {$t1 > $p1} {
                        lappend next [list $p1 $t1]
                    }
                    if {$t2 < $p2} {
                        lappend next [list $t2 $p2]
                    }
                }
                set pieces $next
            }
        }
        lappend free {*}$pieces
    }
    return $free
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Each cluster fills two rows, balanced by width. Every input goes to a
# TIELO of its own cluster, at most 8 inputs a tie net.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_loads  8
set search_um  12.0
set search     [expr {round($search_um * $dbu)}]
set listing    {}
set kept       {}
set kept_nets  {}
set spare_count 0
set tie_count   0

foreach cluster $clusters {
    set name   [lindex $cluster 0]
    set kind   [lindex $cluster 1]
    set target_x [expr {round([lindex $cluster 2] * $dbu)}]
    set target_y [expr {round([lindex $cluster 3] * $dbu)}]
    set masters {}
    set inputs 0
    foreach master_name [lrange $cluster 4 end] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 931 "No master $master_name for $name."
        }
        lappend masters $master
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $tie_loads - 1) / $tie_loads}]
    for {set index 0} {$index < $ties} {incr index} {
        lappend masters $tie_master
    }

    # Two rows, widest cells first into the narrower row
    set order [lsort -decreasing -command {apply {{a b} {expr {[$a getWidth] - [$b getWidth]}}}} $masters]
    set rows {{} {}}
    set widths {0 0}
    foreach master $order {
        set side [expr {[lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
        lset rows $side [concat [lindex $rows $side] [list $master]]
        lset widths $side [expr {[lindex $widths $side] + [$master getWidth]}]
    }
    set width [tcl::mathfunc::max {*}$widths]

    # The flop in the middle of its row, so its distances are the cluster's
    foreach side {0 1} {
        set row [lindex $rows $side]
        set flop [lsearch -glob -all [lmap master $row {$master getName}] SDFH*]
        if {[llength $flop] == 1} {
            set master [lindex $row $flop]
            set row [lreplace $row $flop $flop]
            lset rows $side [linsert $row [expr {[llength $row] / 2}] $master]
        }
    }

    # Nearest window of two free rows to the point
    set best {}
    set best_distance {}
    foreach y $::spare_row_ys {
        set upper [expr {$y + $::spare_row_height}]
        if {abs($upper - $target_y) > $search || ![dict exists $::spare_segments $upper]} {
            continue
        }
        foreach lower_piece [free_stretches $y] {
            foreach upper_piece [free_stretches $upper] {
                set lo [expr {max([lindex $lower_piece 0], [lindex $upper_piece 0])}]
                set hi [expr {min([lindex $lower_piece 1], [lindex $upper_piece 1])}]
                set site [lindex [lindex [dict get $::spare_segments $y] 0] 3]
                set origin [lindex [lindex [dict get $::spare_segments $y] 0] 0]
                set lo [expr {$origin + int(ceil(double($lo - $origin) / $site)) * $site}]
                if {$hi - $lo < $width} {
                    continue
                }
                set x [expr {min(max($target_x - $width / 2, $lo), $hi - $width)}]
                set x [expr {$origin + (($x - $origin) / $site) * $site}]
                if {$x < $lo} {
                    set x [expr {$x + $site}]
                }
                if {$x + $width > $hi} {
                    continue
                }
                set distance [expr {hypot($x + $width / 2 - $target_x, $upper - $target_y)}]
                if {$distance <= $search && ($best_distance eq {} || $distance < $best_distance)} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq {}} {
        utl::error FLW 932 "No free window within $search_um um of $name at ([lindex $cluster 2], [lindex $cluster 3])."
    }
    lassign $best window_x window_y

    # Cells, placed fixed, and dont_touch once connected
    set cells {}
    set tie_cells {}
    set cell_index 0
    set tie_index 0
    foreach side {0 1} {
        set y [expr {$window_y + $side * $::spare_row_height}]
        set orient [lindex [lindex [dict get $::spare_segments $y] 0] 2]
        set x $window_x
        foreach master [lindex $rows $side] {
            if {$master eq $tie_master} {
                set inst_name [format "sparetie_%s_%d" [string range $name 6 end] $tie_index]
                incr tie_index
            } else {
                set inst_name [format "%s_%02d" $name $cell_index]
                incr cell_index
            }
            set inst [odb::dbInst_create $block $master $inst_name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend kept $inst
            if {$master eq $tie_master} {
                lappend tie_cells $inst
            } else {
                lappend cells $inst
            }
            lappend listing [format "%-22s %-22s %9.3f %9.3f %-3s %s %s" $inst_name [$master getName] \
                                 [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient $name $kind]
            set x [expr {$x + [$master getWidth]}]
        }
        block_box $window_x $y [expr {$window_x + [lindex $widths $side]}] [expr {$y + $::spare_row_height}]
    }

    # Tie nets
    set loads 0
    set tie_number -1
    set net NULL
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$net eq "NULL" || $loads == $tie_loads} {
                incr tie_number
                set tie [lindex $tie_cells $tie_number]
                set net [odb::dbNet_create $block "[$tie getName]_low"]
                lappend kept_nets $net
                [$tie findITerm L] connect $net
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }
    incr spare_count [llength $cells]
    incr tie_count [llength $tie_cells]
}

# Supplies first: the database refuses a connection to a dont_touch cell.
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}

set handle [open $::env(RESULTS_DIR)/spares.tsv w]
puts $handle [join $listing "\n"]
close $handle
utl::report "Spares: [llength $clusters] clusters, $spare_count spare cells and $tie_count tie cells, fixed and dont_touch"
