# ==============================================================================
# eco.tcl : RESULT_PEAK netlist change on the routed release 1.1
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc

set db    [ord::get_db]
set block [ord::get_db_block]
set added {}
set touched {}

# ------------------------------------------------------------------------------
# Queries
# ------------------------------------------------------------------------------
# A register by its RTL name, whatever suffix synthesis gave it
proc register {name} {
    set prefix "[string map {[ \\[ ] \\]} $name]\$_"
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

proc expect_master {inst pattern} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "ECO: [$inst getName] is $master, not $pattern"
    }
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net == "NULL"} {
        error "ECO: net $name exists"
    }
    lappend ::touched $net
    return $net
}

# A new cell on the given nets, first placed at the mean of the cells that
# share them; its output gets a new net of the same name with _out added.
proc new_cell {name master pins {output Y}} {
    set lib_master [$::db findMaster $master]
    if {$lib_master == "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $::block $lib_master $name]
    if {$inst == "NULL"} {
        error "ECO: instance $name exists"
    }
    set xs {}
    set ys {}
    foreach {pin net} $pins {
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[$other isPlaced]} {
                lassign [$other getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
    }
    set out [new_net "${name}_out"]
    [$inst findITerm $output] connect $out
    if {[llength $xs] > 0} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
    lappend ::added $inst
    return $out
}

# Cuts a register's D pin from its net and returns that net
proc take_d {inst} {
    set iterm [$inst findITerm D]
    set net [$iterm getNet]
    $iterm disconnect
    lappend ::touched $net
    return $net
}

proc give_d {inst net} {
    [$inst findITerm D] connect $net
}

# ------------------------------------------------------------------------------
# Start cells held in place, fill taken out
# ------------------------------------------------------------------------------
set start_cells 0
set fill_removed 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill_removed
    } elseif {[$inst getPlacementStatus] == "PLACED"} {
        $inst setPlacementStatus FIRM
        odb::dbIntProperty_create $inst eco_held 1
        incr start_cells
    }
}
puts "ECO: $start_cells start cells held in place, $fill_removed fill cells taken out"

global_route -start_incremental

# ------------------------------------------------------------------------------
# Search peak kept after the search
# ------------------------------------------------------------------------------
# best_metric and best_index take their hold and load selects from one AO332
# and one OR3, which both read the unit's clear (reset, or state idle) from an
# AND2. The two selects get a clear that is also off while search_run is low.
set best0       [register {u_align_corr/best_metric[0]}]
set best_d      [driver [pin_net $best0 D]]
expect_master $best_d OAI22*
foreach pin {A1 A2 B1 B2} {
    set source [driver [pin_net $best_d $pin]]
    switch -glob [[$source getMaster] getName] {
        INV* {set hold_buffer $source}
        BUF* {set load_buffer $source}
    }
}
set hold_select [driver [pin_net $hold_buffer A]]
expect_master $hold_select AO332*
set clear_n     [pin_net $hold_select A1]
set clear_and   [driver $clear_n]
expect_master $clear_and AND2*
set idle_n      [pin_net $clear_and B]
set reset_n     [pin_net $clear_and A]
set load_select [driver [pin_net $load_buffer A]]
expect_master $load_select OR3*
set load_term   [driver [pin_net $load_select B]]
expect_master $load_term AO21*
set clear       [pin_net $load_term B]
expect_master [driver $clear] INV*
if {[pin_net [driver $clear] A] != $clear_n} {
    error "ECO: the load select does not read the unit's clear"
}

set search_run_n [pin_net [register u_train_ctrl/search_run] QN]
set peak_clear_n [new_cell u_align_corr/eco1_peak_clear_n OA21x2_ASAP7_75t_R \
                      [list A1 $idle_n A2 $search_run_n B $reset_n]]
set peak_clear   [new_cell u_align_corr/eco1_peak_clear INVx1_ASAP7_75t_R [list A $peak_clear_n]]
foreach pin {A1 B1 C1} {
    [$hold_select findITerm $pin] disconnect
    [$hold_select findITerm $pin] connect $peak_clear_n
}
[$load_term findITerm B] disconnect
[$load_term findITerm B] connect $peak_clear
lappend touched $clear_n $clear

# ------------------------------------------------------------------------------
# Peak valid flag, loaded and cleared with RESULT_DELAY
# ------------------------------------------------------------------------------
# Most RESULT_DELAY bits take D = OAI22(QN, enable, lag QN, not load), where
# the enable is clear or load (an OR2) and not load a NAND2 of not reset and
# load. With the data at 1 the same gate is an OAI21.
set delay_gate NULL
for {set bit 0} {$bit < 10 && $delay_gate == "NULL"} {incr bit} {
    set delay0 [register "u_train_ctrl/res_delay\[$bit\]"]
    set gate [driver [pin_net $delay0 D]]
    if {[string match OAI22* [[$gate getMaster] getName]]} {
        set delay_gate $gate
    }
}
if {$delay_gate == "NULL"} {
    error "ECO: no RESULT_DELAY bit with an OAI22 at D"
}
foreach pin {A1 A2 B1 B2} {
    set source [driver [pin_net $delay_gate $pin]]
    switch -glob [[$source getMaster] getName] {
        OR2* {set delay_enable [pin_net $delay_gate $pin]}
        NAND2* {set delay_not_load [pin_net $delay_gate $pin]}
    }
}
set valid_master [$db findMaster SDFHx1_ASAP7_75t_L]
set valid [odb::dbInst_create $block $valid_master {u_train_ctrl/res_peak_valid$_SDFFE_PP0P_}]
lappend added $valid
set valid_qn [new_net u_train_ctrl/eco1_res_peak_valid_qn]
[$valid findITerm QN] connect $valid_qn
set valid_d [new_cell u_train_ctrl/eco1_res_peak_valid_next OAI21x1_ASAP7_75t_R \
                 [list A1 $valid_qn A2 $delay_enable B $delay_not_load]]
give_d $valid $valid_d
foreach pin {CLK SE} {
    [$valid findITerm $pin] connect [pin_net $delay0 $pin]
    lappend touched [pin_net $delay0 $pin]
}
lassign [$delay0 getLocation] x y
$valid setLocation $x $y
$valid setPlacementStatus PLACED

# ------------------------------------------------------------------------------
# Read of word 20
# ------------------------------------------------------------------------------
# A read waiting at 0x0050 (C) was answered DECERR with data 0. It is now
# answered OKAY with {2'b0, peak} when the flag is set: rresp's D is ANDed
# with not C, rdata[29:0]'s D ORed with C AND valid AND best_metric.
proc address_ones {prefix} {
    # bits 15:7, 5, 3 and 2 of the word address 0x0014 are 0, so their QN is 1
    set nets {}
    foreach bit {15 14 13 12 11 10 9 8 7 5 3 2} {
        lappend nets [pin_net [register "${prefix}\[$bit\]"] QN]
    }
    return $nets
}

set axi_reset_n [pin_net [register u_axi_rst/rst] QN]
set ar_ones     [address_ones u_cfg_axi/ar_addr]
set ar_zeros    [new_cell u_cfg_axi/eco1_read_zeros NOR3x1_ASAP7_75t_R \
                     [list A [pin_net [register {u_cfg_axi/ar_addr[6]}] QN] \
                           B [pin_net [register {u_cfg_axi/ar_addr[4]}] QN] \
                           C [pin_net [register u_cfg_axi/ar_held] QN]]]
set read_terms {}
foreach index {0 1 2} {
    lappend read_terms [new_cell u_cfg_axi/eco1_read_address_$index AND4x1_ASAP7_75t_R \
        [list A [lindex $ar_ones [expr {4 * $index}]] B [lindex $ar_ones [expr {4 * $index + 1}]] \
              C [lindex $ar_ones [expr {4 * $index + 2}]] D [lindex $ar_ones [expr {4 * $index + 3}]]]]
}
lappend read_terms [new_cell u_cfg_axi/eco1_read_state AND4x1_ASAP7_75t_R \
    [list A [pin_net [register u_cfg_axi/s_axi_rvalid] QN] B [pin_net [register u_cfg_axi/read_on_path] QN] \
          C $axi_reset_n D $ar_zeros]]
set read_peak   [new_cell u_cfg_axi/eco1_read_peak AND4x1_ASAP7_75t_R \
                     [list A [lindex $read_terms 0] B [lindex $read_terms 1] \
                           C [lindex $read_terms 2] D [lindex $read_terms 3]]]
set read_peak_n [new_cell u_cfg_axi/eco1_read_peak_n INVx1_ASAP7_75t_R [list A $read_peak]]

foreach bit {0 1} {
    set resp [register "u_cfg_axi/s_axi_rresp\[$bit\]"]
    set old  [take_d $resp]
    give_d $resp [new_cell u_cfg_axi/eco1_rresp_$bit AND2x2_ASAP7_75t_R [list A $old B $read_peak_n]]
}

set peak_off [new_cell u_cfg_axi/eco1_peak_off OR2x6_ASAP7_75t_R [list A $read_peak_n B $valid_qn]]
for {set bit 0} {$bit < 30} {incr bit} {
    set data [register "u_cfg_axi/s_axi_rdata\[$bit\]"]
    set best [pin_net [register "u_align_corr/best_metric\[$bit\]"] QN]
    set term [new_cell u_cfg_axi/eco1_peak_bit_$bit NOR2x1_ASAP7_75t_R [list A $peak_off B $best]]
    set old  [take_d $data]
    give_d $data [new_cell u_cfg_axi/eco1_rdata_$bit OR2x2_ASAP7_75t_R [list A $old B $term]]
}

# peak_off drives the 30 NOR2 gates, so it is moved among them.
set peak_off_cell [$block findInst u_cfg_axi/eco1_peak_off]
set xs {}
set ys {}
foreach iterm [$peak_off getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
}
$peak_off_cell setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                           [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]

# ------------------------------------------------------------------------------
# Write of word 20
# ------------------------------------------------------------------------------
# A write waiting at 0x0050 (W) was answered DECERR. It is now a register
# write that no register takes, answered OKAY: bresp's D is ANDed with not W.
set aw_ones  [address_ones u_cfg_axi/aw_addr]
set aw_zeros [new_cell u_cfg_axi/eco1_write_zeros NOR2x1_ASAP7_75t_R \
                  [list A [pin_net [register {u_cfg_axi/aw_addr[6]}] QN] \
                        B [pin_net [register {u_cfg_axi/aw_addr[4]}] QN]]]
set held_zeros [new_cell u_cfg_axi/eco1_write_held NOR2x1_ASAP7_75t_R \
                    [list A [pin_net [register u_cfg_axi/aw_held] QN] B [pin_net [register u_cfg_axi/w_held] QN]]]
set write_terms {}
foreach index {0 1 2} {
    lappend write_terms [new_cell u_cfg_axi/eco1_write_address_$index AND4x1_ASAP7_75t_R \
        [list A [lindex $aw_ones [expr {4 * $index}]] B [lindex $aw_ones [expr {4 * $index + 1}]] \
              C [lindex $aw_ones [expr {4 * $index + 2}]] D [lindex $aw_ones [expr {4 * $index + 3}]]]]
}
lappend write_terms [new_cell u_cfg_axi/eco1_write_state AND4x1_ASAP7_75t_R \
    [list A [pin_net [register u_cfg_axi/s_axi_bvalid] QN] B [pin_net [register u_cfg_axi/write_on_path] QN] \
          C $axi_reset_n D $aw_zeros]]
set write_peak [new_cell u_cfg_axi/eco1_write_peak AND5x1_ASAP7_75t_R \
                    [list A [lindex $write_terms 0] B [lindex $write_terms 1] C [lindex $write_terms 2] \
                          D [lindex $write_terms 3] E $held_zeros]]
set write_peak_n [new_cell u_cfg_axi/eco1_write_peak_n INVx1_ASAP7_75t_R [list A $write_peak]]

foreach bit {0 1} {
    set resp [register "u_cfg_axi/s_axi_bresp\[$bit\]"]
    set old  [take_d $resp]
    give_d $resp [new_cell u_cfg_axi/eco1_bresp_$bit AND2x2_ASAP7_75t_R [list A $old B $write_peak_n]]
}

# ------------------------------------------------------------------------------
# Scan: the flag joins a clk_core chain of the shorter length
# ------------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SI pins, buffers and
# inverters. The flag goes behind the nearest flop of a chain one flop shorter
# than the longest, so the clk_core chains stay balanced.
proc scan_next {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] == "SI"} {
            return [list $inst $iterm]
        }
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set step [scan_next [pin_net $inst Y]]
            if {[llength $step] > 0} {
                return [list [lindex $step 0] $iterm]
            }
        }
    }
    return {}
}

set chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set flops {}
    set step [scan_next [$bterm getNet]]
    while {[llength $step] > 0} {
        set flop [lindex $step 0]
        lappend flops $flop
        set step [scan_next [pin_net $flop QN]]
    }
    dict set chains $index $flops
}

set core_clock [pin_net $delay0 CLK]
set longest 0
dict for {index flops} $chains {
    set longest [expr {max($longest, [llength $flops])}]
}
lassign [$valid getLocation] vx vy
set best_distance -1
dict for {index flops} $chains {
    if {[llength $flops] != $longest - 1} {
        continue
    }
    # the chain's clock is the one of its flops, clk_core for these lengths
    foreach flop [lrange $flops 0 end-1] {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $vx) + abs($y - $vy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set behind $flop
            set behind_chain $index
        }
    }
}
set scan_net [pin_net $behind QN]
lassign [scan_next $scan_net] next_flop scan_load
$scan_load disconnect
$scan_load connect $valid_qn
[$valid findITerm SI] connect $scan_net
lappend touched $scan_net
puts "ECO: res_peak_valid joins chain $behind_chain behind [$behind getName],\
      [expr {[llength [dict get $chains $behind_chain]] + 1}] flops"

# Chain report of the change, in the format of the stitch's report, with the
# clock of each chain taken from release 1.1's report
set clocks {}
set base_report [open $::env(BASE_CHAINS)]
gets $base_report
while {[gets $base_report line] >= 0} {
    if {[llength $line] >= 2} {
        dict set clocks [lindex $line 0] [lindex $line 1]
    }
}
close $base_report
set report [open $::env(ECO_CHAINS) w]
puts $report [format "%-6s %-9s %6s  %-10s  %-52s  %s" chain clock length inversions "first flop" "last flop"]
foreach index [lsort -integer [dict keys $chains]] {
    set flops {}
    set step [scan_next [[$block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $step] > 0} {
        lappend flops [lindex $step 0]
        set step [scan_next [pin_net [lindex $step 0] QN]]
    }
    puts $report [format "%-6s %-9s %6d  %-10d  %-52s  %s" $index [dict get $clocks $index] [llength $flops] \
                      [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ------------------------------------------------------------------------------
# Placement of the new cells, routing of the changed nets
# ------------------------------------------------------------------------------
global_connect
detailed_placement
check_placement

set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

puts "ECO: [llength $added] cells added, [llength $touched] nets to route"
set report [open $::env(ECO_REPORT) w]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $report [format "%-48s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report

orfs_write_db $::env(RESULTS_DIR)/1_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/1_edit.sdc
