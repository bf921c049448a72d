# ==============================================================================
# trunk_layers.tcl : clock trunk held to M6 and M7
# ==============================================================================

# The database keeps the trunk's non-default rule but not its layers, so the
# trunk nets are found by their rule and held to M6 and M7 again.
set trunk {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk [$net getName]
    }
}
if {$trunk eq {}} {
    utl::error FLW 950 "No net carries the clock_trunk rule."
}
set_net_routing -layers M6-M7 [get_nets $trunk]
utl::report "Clock trunk: [llength $trunk] nets held to M6 and M7"
