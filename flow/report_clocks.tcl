# ==============================================================================
# report_clocks.tcl : clock latency, gate checks and crossings, one corner
# ==============================================================================

# One corner a session, as sign-off times it. With several corners in one
# session a generated clock's latency can mix them. The flow's own SDC names
# the slow library in its driving cells, so the project's SDC is read instead.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1

set mode func
if {[info exists ::env(CLOCK_MODE)]} {
    set mode $::env(CLOCK_MODE)
}
switch $mode {
    func    { read_sdc $::env(FUNC_SDC) }
    shift   { read_sdc $::env(SHIFT_SDC) }
    default { utl::error FLW 950 "Unknown clock report mode $mode." }
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set corner $::env(CORNERS)
set report [open $::env(CLOCK_REPORT) w]

# ------------------------------------------------------------------------------
# Sinks of each region, found by walking the tree forward
# ------------------------------------------------------------------------------
# A walk passes buffers and inverters and ends at any other cell's pin. From
# the clk_core port it also ends at the four regional gates, whose own sinks
# form the gated regions.
proc tree_sinks {net_name gates_name} {
    upvar $gates_name gates
    set sinks {}
    set nets [list $net_name]
    while {$nets ne {}} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
            set cell   [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                lappend nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
            } elseif {[string match ICG* $master]} {
                lappend gates [get_full_name $cell]
            } else {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

set gates {}
set regions [dict create]
dict set regions ungated [tree_sinks clk_core gates]
foreach region {tx cap fit solve} {
    set gate_clock [get_pins u_gate_$region/u_icg/GCLK]
    set no_gates {}
    dict set regions $region [tree_sinks [get_full_name [get_nets -of_objects $gate_clock]] no_gates]
}
foreach clock {clk_axi clk_dac clk_obs} {
    set no_gates {}
    dict set regions $clock [tree_sinks $clock no_gates]
}

# ------------------------------------------------------------------------------
# Register pairs of the clk_dac and clk_axi crossings
# ------------------------------------------------------------------------------
# Clock pin of the register that a path starts or ends at
proc register_clock {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}

set crossings {clk_core clk_dac clk_dac clk_core clk_core clk_axi clk_axi clk_core}
set pairs [dict create]
foreach {from to} $crossings {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -corner $corner -group_path_count 100000 -endpoint_path_count 1]
    dict set pairs "$from to $to" {}
    foreach path_end $ends {
        set start_clock [register_clock [get_property $path_end startpoint]]
        set end_clock   [register_clock [get_property $path_end endpoint]]
        if {![llength $start_clock] || ![llength $end_clock]} {
            continue
        }
        if {$from eq "clk_core"} {
            dict lappend pairs "$from to $to" [list $start_clock $end_clock]
        } else {
            dict lappend pairs "$from to $to" [list $end_clock $start_clock]
        }
    }
}

# ------------------------------------------------------------------------------
# Enable checks of the regional gates, with the SDC's derates
# ------------------------------------------------------------------------------
proc worst_path {pin delay} {
    return [find_timing_paths -to $pin -path_delay $delay -corner $::corner \
                -group_path_count 1 -endpoint_path_count 1]
}

set enable_checks [dict create]
foreach region {tx cap fit solve} {
    set enable [get_pins u_gate_$region/u_icg/ENA]
    set setup  [worst_path $enable max]
    set hold   [worst_path $enable min]
    set launch none
    if {[llength $setup]} {
        set launch [get_full_name [get_cells -of_objects [get_property [lindex $setup 0] startpoint]]]
    }
    dict set enable_checks $region [list $setup $hold $launch]
}

# ------------------------------------------------------------------------------
# Arrivals, with the SDC's derates and nominal
# ------------------------------------------------------------------------------
proc arrivals {pins} {
    set late  {}
    set early {}
    foreach pin $pins {
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [list $early $late]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc pin_arrivals {pins} {
    set found [dict create]
    foreach pin $pins {
        dict set found [get_full_name $pin] [list [get_property $pin arrival_min_rise] \
                                                  [get_property $pin arrival_max_rise]]
    }
    return $found
}

set crossing_pins {}
dict for {name pin_pairs} $pairs {
    foreach pair $pin_pairs {
        lappend crossing_pins {*}$pair
    }
}
set gate_pins [lmap gate $gates {get_pins $gate/CLK}]

set derated [dict create]
dict for {region pins} $regions {
    dict set derated $region [arrivals $pins]
}
set gate_derated     [pin_arrivals $gate_pins]
set crossing_derated [pin_arrivals $crossing_pins]

unset_timing_derate
set nominal [dict create]
dict for {region pins} $regions {
    dict set nominal $region [arrivals $pins]
}
set gate_nominal     [pin_arrivals $gate_pins]
set crossing_nominal [pin_arrivals $crossing_pins]

# ------------------------------------------------------------------------------
# Latency and skew by region
# ------------------------------------------------------------------------------
set flops_gated 0
set flops_all   0
dict for {region pins} $regions {
    if {[string match clk_* $region]} {
        continue
    }
    set flops 0
    foreach pin $pins {
        if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
            incr flops
        }
    }
    incr flops_all $flops
    if {$region ne "ungated"} {
        incr flops_gated $flops
    }
}

puts $report "Clock latency at corner $corner, mode $mode (routed, extracted parasitics, ps)"
puts $report ""
puts $report [format "  %-9s %6s   %7s %7s %7s %6s   %7s %7s %6s" \
                  region sinks min max mean skew "early" "late" skew]
puts $report [format "  %-9s %6s   %-30s   %-22s" "" "" "nominal" "5% derate"]
set core_early {}
set core_late  {}
foreach region {ungated tx cap fit solve clk_axi clk_dac clk_obs} {
    lassign [dict get $nominal $region] early late
    lassign [dict get $derated $region] derated_early derated_late
    set low  [tcl::mathfunc::min {*}$early]
    set high [tcl::mathfunc::max {*}$late]
    set derated_low  [tcl::mathfunc::min {*}$derated_early]
    set derated_high [tcl::mathfunc::max {*}$derated_late]
    puts $report [format "  %-9s %6d   %7.1f %7.1f %7.1f %6.1f   %7.1f %7.1f %6.1f" \
                      $region [llength $late] $low $high [mean $late] [expr {$high - $low}] \
                      $derated_low $derated_high [expr {$derated_high - $derated_low}]]
    if {![string match clk_* $region]} {
        lappend core_early {*}$derated_early
        lappend core_late  {*}$derated_late
    }
}
puts $report ""
puts $report "SRAM clock pins (nominal, ps)"
dict for {region pins} $regions {
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        if {[string match fakeram* [get_property $cell ref_name]]} {
            set arrival [get_property $pin arrival_max_rise]
            puts $report [format "  %-9s %-28s %7.1f" $region [get_full_name $cell] $arrival]
        }
    }
}
set core_low  [tcl::mathfunc::min {*}$core_early]
set core_high [tcl::mathfunc::max {*}$core_late]
puts $report ""
puts $report [format "  clk_core, every flop and SRAM, 5%% derate: insertion %.1f ps (limit 350), skew %.1f ps (limit 80)" \
                  $core_high [expr {$core_high - $core_low}]]
puts $report [format "  clk_core flops behind the four gates: %d of %d, %.1f %%" \
                  $flops_gated $flops_all [expr {100.0 * $flops_gated / $flops_all}]]

# ------------------------------------------------------------------------------
# Trunk to the regional gates
# ------------------------------------------------------------------------------
puts $report ""
puts $report "Trunk from the clk_core port to each regional gate's clock pin (ps)"
puts $report [format "  %-9s %-20s %8s %8s %8s" region gate nominal early late]
foreach region {tx cap fit solve} {
    set pin [get_full_name [get_pins u_gate_$region/u_icg/CLK]]
    if {![dict exists $gate_nominal $pin]} {
        puts $report [format "  %-9s %-20s %8s" $region u_gate_$region/u_icg "not on the trunk"]
        continue
    }
    lassign [dict get $gate_derated $pin] early late
    puts $report [format "  %-9s %-20s %8.1f %8.1f %8.1f" $region u_gate_$region/u_icg \
                      [lindex [dict get $gate_nominal $pin] 1] $early $late]
}

# ------------------------------------------------------------------------------
# Gate enable checks
# ------------------------------------------------------------------------------
puts $report ""
puts $report "Enable checks at the regional gates, slack with the 5% derate (ps)"
puts $report [format "  %-9s %-20s %8s %8s   %s" region gate setup hold "launched by"]
foreach region {tx cap fit solve} {
    lassign [dict get $enable_checks $region] setup hold launch
    set slacks {}
    foreach path [list $setup $hold] {
        if {[llength $path]} {
            lappend slacks [format %8.1f [get_property [lindex $path 0] slack]]
        } else {
            lappend slacks [format %8s none]
        }
    }
    puts $report [format "  %-9s %-20s %s %s   %s" $region u_gate_$region/u_icg {*}$slacks $launch]
}

# ------------------------------------------------------------------------------
# Crossings of clk_dac and clk_axi with clk_core
# ------------------------------------------------------------------------------
# The derated figure of a pair is the larger of either register's late arrival
# less the other's early arrival.
puts $report ""
puts $report "Crossings with clk_core: clock arrival of the far register less that of the near one (ps)"
puts $report [format "  %-22s %6s %8s %8s %9s %9s" crossing pairs min max "worst |d|" "5% derate"]
dict for {name pin_pairs} $pairs {
    if {![llength $pin_pairs]} {
        puts $report [format "  %-22s %6d" $name 0]
        continue
    }
    set differences {}
    set derated_worst 0.0
    foreach pair $pin_pairs {
        lassign [lmap pin $pair {get_full_name $pin}] core other
        set core_arrival  [lindex [dict get $crossing_nominal $core] 1]
        set other_arrival [lindex [dict get $crossing_nominal $other] 1]
        lappend differences [expr {$other_arrival - $core_arrival}]
        lassign [dict get $crossing_derated $core] core_early core_late
        lassign [dict get $crossing_derated $other] other_early other_late
        set derated_worst [expr {max($derated_worst, $other_late - $core_early, $core_late - $other_early)}]
    }
    set low  [tcl::mathfunc::min {*}$differences]
    set high [tcl::mathfunc::max {*}$differences]
    puts $report [format "  %-22s %6d %8.1f %8.1f %9.1f %9.1f" $name [llength $pin_pairs] \
                      $low $high [expr {max(abs($low), abs($high))}] $derated_worst]
}

# Registers on each side, both directions together
puts $report ""
puts $report "Crossing registers: late clock arrival, nominal (ps)"
puts $report [format "  %-9s %-9s %9s %8s %8s %8s" crossing side registers mean min max]
foreach clock {clk_dac clk_axi} {
    set sides [dict create clk_core {} $clock {}]
    foreach name [list "clk_core to $clock" "$clock to clk_core"] {
        foreach pair [dict get $pairs $name] {
            lassign [lmap pin $pair {get_full_name $pin}] core other
            dict set sides clk_core $core [lindex [dict get $crossing_nominal $core] 1]
            dict set sides $clock $other [lindex [dict get $crossing_nominal $other] 1]
        }
    }
    foreach side [list clk_core $clock] {
        set values [dict values [dict get $sides $side]]
        if {![llength $values]} {
            puts $report [format "  %-9s %-9s %9d" $clock $side 0]
            continue
        }
        puts $report [format "  %-9s %-9s %9d %8.1f %8.1f %8.1f" $clock $side [llength $values] \
                          [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
}
close $report
