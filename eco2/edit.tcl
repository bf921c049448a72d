# ==============================================================================
# edit.tcl : MANUAL_SWAP wired onto release 1.3's spare cells
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 0_start.odb 0_start.sdc

set db      [ord::get_db]
set block   [ord::get_db_block]
set used    {}
set touched {}
set ties    {}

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

# The output of an inverter that a net drives, which is the net's complement
proc complement {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    error "ECO: no inverter on [$net getName]"
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# The first unused spare of a master in a cluster. Its dont_touch is cleared,
# with that of its tie nets, until the change is made.
proc spare {cluster master} {
    set inst "NULL"
    foreach candidate [lsort -dictionary [lmap i [$::block getInsts] {$i getName}]] {
        if {[string match ${cluster}_* $candidate]} {
            set found [$::block findInst $candidate]
            if {[[$found getMaster] getName] == $master && [lsearch -exact $::used $found] < 0} {
                set inst $found
                break
            }
        }
    }
    if {$inst == "NULL"} {
        error "ECO: no free $master in $cluster"
    }
    set name [$inst getName]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net != "NULL"} {
            if {![string match TIELO* [[[driver $net] getMaster] getName]]} {
                error "ECO: $name/[[$iterm getMTerm] getName] is not on a tie cell"
            }
            $net setDoNotTouch 0
            lappend ::ties $net
        } elseif {[$iterm isOutputSignal] && $net != "NULL"} {
            error "ECO: $name/[[$iterm getMTerm] getName] already drives [$net getName]"
        }
    }
    lappend ::used $inst
    return $inst
}

# An input pin of a spare moved from its tie net onto a functional net
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old != "NULL"} {
        $iterm disconnect
        lappend ::touched $old
    }
    $iterm connect $net
    lappend ::touched $net
}

# The output pin of a spare on a new net
proc output {inst pin name} {
    set net [odb::dbNet_create $::block $name]
    if {$net == "NULL"} {
        error "ECO: net $name exists"
    }
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
    return $net
}

# A load pin taken from its net and put on another
proc move_load {inst pin net} {
    set iterm [$inst findITerm $pin]
    lappend ::touched [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net
}

# ------------------------------------------------------------------------------
# Nets of release 1.3 that the change reads
# ------------------------------------------------------------------------------
# CTRL.TX_ENABLE: its D is an AO32 that loads (~rst & wdata[0]) while the
# write enable (write to CTRL with wstrb[0], or reset) is high.
set tx_enable   [register u_cfg_regs/cfg_tx_enable]
set tx_next     [driver [pin_net $tx_enable D]]
expect_master $tx_next AO32*
set write_ctrl  [pin_net $tx_next A1]
set write_ctrl_n [pin_net $tx_next B2]
if {[pin_net [driver $write_ctrl_n] A] != $write_ctrl} {
    error "ECO: CTRL write enable and its complement not found"
}
set enable_gate [driver $write_ctrl]
expect_master $enable_gate AO21*
set axi_reset   [pin_net $enable_gate B]
set wdata1_n    [pin_net [register {u_cfg_axi/w_data[1]}] QN]

# Read data bit 1: s_axi_rdata[1] loads an AO21 whose B input is the OR of
# every register term of bit 1, already qualified by the register read.
set rdata1      [register {u_cfg_axi/s_axi_rdata[1]}]
set rdata1_next [driver [pin_net $rdata1 D]]
expect_master $rdata1_next AO32*
set rdata1_value [driver [pin_net $rdata1_next A2]]
expect_master $rdata1_value AO21*
set register_terms [pin_net $rdata1_value B]
expect_master [driver $register_terms] OR4*

# The read qualification's complement is the NAND2 that the register selects
# of the read mux share; the STATUS select contains it.
set address_n {}
foreach bit {2 3 4 5 6} {
    dict set address_n $bit [pin_net [register "u_cfg_axi/ar_addr\[$bit\]"] QN]
}
set read_ok_n {}
foreach iterm [[dict get $address_n 4] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && [string match OR4* [[$gate getMaster] getName]]} {
        if {[string match NAND2* [[[driver [pin_net $gate A]] getMaster] getName]]} {
            lappend read_ok_n [pin_net $gate A]
        }
    }
}
set read_ok_n [lsort -unique $read_ok_n]
if {[llength $read_ok_n] != 1} {
    error "ECO: [llength $read_ok_n] read qualifications found"
}

# Round start: round_energy_floor[0] loads CTRL's floor through an AO32 on
# the start (accept) and its complement.
set floor0      [register {u_train_ctrl/round_energy_floor[0]}]
set floor0_next [driver [pin_net $floor0 D]]
if {[string match BUF* [[$floor0_next getMaster] getName]] || [string match HB* [[$floor0_next getMaster] getName]]} {
    set floor0_next [driver [pin_net $floor0_next A]]
}
expect_master $floor0_next AO32*
set accept      [pin_net $floor0_next A1]
set accept_n    [pin_net $floor0_next B2]
# The start is an AND2 and its complement an OR2 of the same two flop
# outputs, each inverted once.
proc sources {gate} {
    set found {}
    foreach pin {A B} {
        set net [pin_net $gate $pin]
        set source [driver $net]
        if {[string match INV* [[$source getMaster] getName]]} {
            set net [pin_net $source A]
        }
        lappend found [$net getName]
    }
    return [lsort $found]
}
expect_master [driver $accept] AND2*
expect_master [driver $accept_n] OR2*
if {[sources [driver $accept]] != [sources [driver $accept_n]]} {
    error "ECO: round start and its complement not found"
}

# Swap request: swap_pending's AO32 takes (in_refresh & T) where T is an
# AOI21 of ~swap_held, ~done and stay_in_refresh. Its ~done input is the
# term that the change replaces.
set pending      [register u_train_ctrl/swap_pending]
set pending_next [driver [pin_net $pending D]]
expect_master $pending_next AO32*
set pending_term [driver [pin_net $pending_next A3]]
expect_master $pending_term AOI21*
set held_n       [pin_net [register u_train_ctrl/swap_held] QN]
if {[pin_net $pending_term A1] != $held_n} {
    error "ECO: swap request term does not read swap_held"
}
set done_n       [pin_net $pending_term A2]
set done_inv     [driver $done_n]
expect_master $done_inv INV*
set done         [pin_net $done_inv A]
expect_master [driver $done] AND4*
set swap_command [complement [pin_net [register u_core_window/cmd_swap] QN]]

global_route -start_incremental

# ------------------------------------------------------------------------------
# CTRL.MANUAL_SWAP (cluster spare_c09, clk_axi)
# ------------------------------------------------------------------------------
# D = enable ? (~rst & wdata[1]) : q, written as an AOI22 of the complements,
# since the flop gives QN only.
set manual       [spare spare_c09 SDFHx1_ASAP7_75t_L]
set manual_n     [output $manual QN eco2_manual_swap_n]
set data_n_gate  [spare spare_c09 OR2x2_ASAP7_75t_R]
wire $data_n_gate A $axi_reset
wire $data_n_gate B $wdata1_n
set data_n       [output $data_n_gate Y eco2_manual_data_n]
set manual_gate  [spare spare_c09 AOI22x1_ASAP7_75t_R]
wire $manual_gate A1 $write_ctrl
wire $manual_gate A2 $data_n
wire $manual_gate B1 $write_ctrl_n
wire $manual_gate B2 $manual_n
wire $manual D [output $manual_gate Y eco2_manual_next]
wire $manual CLK [pin_net $tx_enable CLK]

# Read of bit 1 at CTRL: qualified read, ~a3 and manual from a NOR3, the rest
# of the word address from an AND4, a2 and the old terms from an AO21.
set read_gate1   [spare spare_c09 NOR3x1_ASAP7_75t_R]
wire $read_gate1 A $read_ok_n
wire $read_gate1 B $manual_n
wire $read_gate1 C [complement [dict get $address_n 3]]
set read_term1   [output $read_gate1 Y eco2_read_manual]
set read_gate2   [spare spare_c09 AND4x1_ASAP7_75t_R]
wire $read_gate2 A $read_term1
wire $read_gate2 B [dict get $address_n 4]
wire $read_gate2 C [dict get $address_n 5]
wire $read_gate2 D [dict get $address_n 6]
set read_term2   [output $read_gate2 Y eco2_read_ctrl]
set read_gate3   [spare spare_c09 AO21x1_ASAP7_75t_R]
wire $read_gate3 A1 $read_term2
wire $read_gate3 A2 [complement [dict get $address_n 2]]
wire $read_gate3 B $register_terms
move_load $rdata1_value B [output $read_gate3 Y eco2_read_bit1]

# ------------------------------------------------------------------------------
# Latched copy and swap request (cluster spare_c04, clk_core)
# ------------------------------------------------------------------------------
set latched      [spare spare_c04 SDFHx1_ASAP7_75t_L]
set latched_n    [output $latched QN eco2_round_manual_n]
set latch_gate   [spare spare_c04 AOI22x1_ASAP7_75t_R]
wire $latch_gate A1 $accept
wire $latch_gate A2 $manual_n
wire $latch_gate B1 $accept_n
wire $latch_gate B2 $latched_n
wire $latched D [output $latch_gate Y eco2_round_manual_next]
wire $latched CLK [pin_net $pending CLK]

# The swap request's ~done input becomes ~(done & ~manual | SWAP), so a
# command in the last cycle of stage 7 counts as held.
set request_gate [spare spare_c04 AOI21x1_ASAP7_75t_R]
wire $request_gate A1 $done
wire $request_gate A2 $latched_n
wire $request_gate B $swap_command
move_load $pending_term A2 [output $request_gate Y eco2_swap_request_n]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The chain load that follows a net, through buffers and inverters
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

proc chain_flops {index} {
    set flops {}
    set step [scan_next [[$::block findBTerm "scan_in\[$index\]"] getNet]]
    while {[llength $step] > 0} {
        lappend flops [lindex $step 0]
        set step [scan_next [pin_net [lindex $step 0] QN]]
    }
    return $flops
}

set chains {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        dict set chains $index [chain_flops $index]
    }
}

# A used flop joins the nearest flop of its clock's shortest chains, behind
# it. The chain check wants each clock's chains within one flop of each other,
# so only a chain one flop short of the longest of its clock can take it. The
# shift path into the flop passes a spare buffer of its cluster, because the
# direct hop held only 12.8 ps at FF against the 15 ps kept.
proc stitch {flop clock cluster name {ahead_of {}}} {
    set lengths {}
    dict for {index flops} $::chains {
        if {[dict get $::clocks $index] == $clock} {
            lappend lengths [llength $flops]
        }
    }
    set shortest [tcl::mathfunc::min {*}$lengths]
    set allowed {}
    dict for {index flops} $::chains {
        if {[dict get $::clocks $index] == $clock && [llength $flops] == $shortest} {
            lappend allowed $index
        }
    }
    puts "ECO: chains of $clock with $shortest flops: $allowed"
    lassign [$flop getLocation] fx fy
    set best -1
    dict for {index flops} $::chains {
        if {[lsearch -exact $allowed $index] < 0} {
            continue
        }
        foreach candidate [lrange $flops 0 end-1] next [lrange $flops 1 end] {
            lassign [$candidate getLocation] x y
            set distance [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$ahead_of != "" && $next != $ahead_of} {
                continue
            }
            if {$best < 0 || $distance < $best} {
                set best $distance
                set behind $candidate
                set chain $index
            }
        }
    }
    if {$best < 0} {
        error "ECO: no place in the chains of $clock for [$flop getName]"
    }
    set scan_net [pin_net $behind QN]
    lassign [scan_next $scan_net] next_flop scan_load
    set previous [$scan_load getNet]
    $scan_load disconnect
    $scan_load connect [pin_net $flop QN]
    lappend ::touched $previous
    set buffer [spare $cluster BUFx2_ASAP7_75t_R]
    wire $buffer A $scan_net
    wire $flop SI [output $buffer Y $name]
    wire $flop SE [pin_net $behind SE]
    puts "ECO: [$flop getName] joins chain $chain behind [$behind getName], ahead of [$next_flop getName],\
          [expr {$best / 1000.0}] um away"
    dict set ::chains $chain [chain_flops $chain]
}

set clocks {}
set base_report [open $::env(BASE_CHAINS)]
gets $base_report
while {[gets $base_report line] >= 0} {
    if {[llength $line] >= 2} {
        dict set clocks [lindex $line 0] [lindex $line 1]
    }
}
close $base_report

# The CTRL bit shares its leaf with s_axi_rdata[0], whose scan input held 16.3
# ps from cfg_capture_timeout[7] on another leaf and 15.0 ps once the bit's
# sink had slowed the leaf. The bit therefore takes that hop: it feeds
# s_axi_rdata[0] from its own leaf, and its buffered scan input takes the
# hop from the other leaf.
stitch $manual clk_axi spare_c09 eco2_manual_scan_in [register {u_cfg_axi/s_axi_rdata[0]}]
stitch $latched clk_core spare_c04 eco2_round_manual_scan_in

# Chain report of the change, in the stitch's format
set report [open $::env(ECO_CHAINS) w]
puts $report [format "%-6s %-9s %6s  %-10s  %-52s  %s" chain clock length inversions "first flop" "last flop"]
foreach index [lsort -integer [dict keys $chains]] {
    set flops [dict get $chains $index]
    puts $report [format "%-6s %-9s %6d  %-10d  %-52s  %s" $index [dict get $clocks $index] [llength $flops] \
                      [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

# ------------------------------------------------------------------------------
# Names, dont_touch and routing of the changed nets
# ------------------------------------------------------------------------------
# The used spares keep their names. A trial renamed the two flops to their
# RTL registers, and the frozen check then counted two cells removed and two
# added.
foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $ties] {
    if {[$net getITermCount] > 1} {
        $net setDoNotTouch 1
    }
}

set report [open $::env(ECO_REPORT) w]
foreach inst $used {
    lassign [$inst getLocation] x y
    puts $report [format "%-32s %-22s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
                      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] != "NULL"} {
            puts $report [format "    %-6s %s" [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        }
    }
}
close $report

set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] != "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

puts "ECO: [llength $used] spares used, [llength $touched] nets to route"
orfs_write_db $::env(RESULTS_DIR)/1_edit.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/1_edit.sdc
