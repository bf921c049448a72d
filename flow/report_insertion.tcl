# ==============================================================================
# report_insertion.tcl : stages of the latest clk_core clock path
# ==============================================================================

# Same loading as the clock report: one corner, the project's SDC, the final
# database and its extracted parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

set report [open $::env(INSERTION_REPORT) w]

# ------------------------------------------------------------------------------
# Latest clk_core sink, flops and SRAMs
# ------------------------------------------------------------------------------
set latest {}
set latest_arrival -1.0
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
        set latest $pin
        set latest_arrival $arrival
    }
}
if {$latest eq {}} {
    utl::error FLW 960 "No clk_core clock pin found."
}

# ------------------------------------------------------------------------------
# Walk back to the port, one driver at a time
# ------------------------------------------------------------------------------
# Each stage is the wire from the driver to the pin, then the cell from its
# clock input to its output. Arrivals carry the SDC's 5% late derate.
set stages {}
set pin $latest
set wire_total 0.0
set cell_total 0.0
while {1} {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq {}} {
        set port [get_ports -quiet -of_objects $net]
        set wire [expr {[get_property $pin arrival_max_rise] - [get_property $port arrival_max_rise]}]
        set wire_total [expr {$wire_total + $wire}]
        lappend stages [list [get_full_name $port] port $wire 0.0 [llength [get_pins -of_objects $net]]]
        break
    }
    set cell   [get_cells -of_objects $driver]
    set input  [lindex [get_pins -of_objects $cell -filter "direction == input && is_clock"] 0]
    if {$input eq {}} {
        set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    set wire [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
    set cell_delay [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set wire_total [expr {$wire_total + $wire}]
    set cell_total [expr {$cell_total + $cell_delay}]
    lappend stages [list [get_full_name $cell] [get_property $cell ref_name] $wire $cell_delay \
                        [llength [get_pins -of_objects $net -filter "direction == input"]]]
    set pin $input
}

puts $report [format "Latest clk_core clock pin at corner %s: %s, %.1f ps (5%% late derate)" \
                  $::env(CORNERS) [get_full_name $latest] $latest_arrival]
puts $report [format "  %-44s %-22s %8s %8s %7s" "driver (port first)" cell "cell ps" "wire ps" fanout]
foreach stage [lreverse $stages] {
    lassign $stage name master wire cell_delay fanout
    puts $report [format "  %-44s %-22s %8.1f %8.1f %7d" $name $master $cell_delay $wire $fanout]
}
puts $report [format "  cells %.1f ps, wires %.1f ps, %d stages" $cell_total $wire_total [llength $stages]]
close $report
