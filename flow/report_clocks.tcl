# ==============================================================================
# report_clocks.tcl : clock latency and skew by region, one corner
# ==============================================================================

# One corner a session, as sign-off times it. The flow's own SDC names the
# slow library in its driving cells, so the project's SDC is read instead.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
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

set derated [dict create]
dict for {region pins} $regions {
    dict set derated $region [arrivals $pins]
}
set gate_derated [arrivals [lmap gate $gates {get_pins $gate/CLK}]]

unset_timing_derate
set nominal [dict create]
dict for {region pins} $regions {
    dict set nominal $region [arrivals $pins]
}
set gate_nominal [arrivals [lmap gate $gates {get_pins $gate/CLK}]]

# ------------------------------------------------------------------------------
# Report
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

puts $report "Clock latency at corner $corner (routed, extracted parasitics, ps)"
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
puts $report [format "  regional gate clock pins: nominal %.1f to %.1f ps, derated %.1f to %.1f ps" \
                  [tcl::mathfunc::min {*}[lindex $gate_nominal 0]] [tcl::mathfunc::max {*}[lindex $gate_nominal 1]] \
                  [tcl::mathfunc::min {*}[lindex $gate_derated 0]] [tcl::mathfunc::max {*}[lindex $gate_derated 1]]]
puts $report [format "  clk_core flops behind the four gates: %d of %d, %.1f %%" \
                  $flops_gated $flops_all [expr {100.0 * $flops_gated / $flops_all}]]

# ------------------------------------------------------------------------------
# Crossing registers of clk_dac and clk_axi against clk_core (nominal)
# ------------------------------------------------------------------------------
# Clock pin of the register that a path starts or ends at
proc register_clock {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    return [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"]
}

puts $report ""
puts $report "Crossings with clk_core: clock arrival of the far register less that of the near one (nominal, ps)"
puts $report [format "  %-22s %6s %8s %8s %8s" crossing pairs min max "worst |d|"]
foreach {from to} {clk_core clk_dac clk_dac clk_core clk_core clk_axi clk_axi clk_core} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -corner $corner -group_path_count 100000 -endpoint_path_count 1]
    set differences {}
    foreach path_end $ends {
        set start_clock [register_clock [get_property $path_end startpoint]]
        set end_clock   [register_clock [get_property $path_end endpoint]]
        if {![llength $start_clock] || ![llength $end_clock]} {
            continue
        }
        set near [expr {$from eq "clk_core" ? $start_clock : $end_clock}]
        set far  [expr {$from eq "clk_core" ? $end_clock : $start_clock}]
        lappend differences [expr {[get_property $far arrival_max_rise] - [get_property $near arrival_max_rise]}]
    }
    if {$differences eq {}} {
        puts $report [format "  %-22s %6d" "$from to $to" 0]
        continue
    }
    set low  [tcl::mathfunc::min {*}$differences]
    set high [tcl::mathfunc::max {*}$differences]
    puts $report [format "  %-22s %6d %8.1f %8.1f %8.1f" "$from to $to" [llength $differences] \
                      $low $high [expr {max(abs($low), abs($high))}]]
}
close $report
