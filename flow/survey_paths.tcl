# ==============================================================================
# survey_paths.tcl : path reports of a timing survey, one mode and corner
# ==============================================================================
# The sign-off's timing session is repeated from its own sta.tcl
# (SURVEY_FROM), or from SURVEY_LIBS, SURVEY_ODB, SURVEY_SPEF and SURVEY_SDC.
# The SPEF is read again after the SDC, as the sign-off does, because a load
# set by the SDC is timed wrongly until the parasitics are read again.

proc survey_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

if {[set from [survey_env SURVEY_FROM]] ne ""} {
    # Its 'set ::so::NAME VALUE' lines are evaluated in a safe interpreter.
    set handle [open $from]
    set text [read $handle]
    close $handle
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    foreach line [split $text \n] {
        if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} { $reader eval $line }
    }
    foreach key {libs odb spef sdc vars root} {
        if {![$reader eval [list info exists ::so::$key]]} { error "survey: $from sets no ::so::$key" }
    }
    set libs [$reader eval {set ::so::libs}]
    set odb  [$reader eval {set ::so::odb}]
    set spef [$reader eval {set ::so::spef}]
    set sdcs [$reader eval {set ::so::sdc}]
    set vars [$reader eval {set ::so::vars}]
    set root [$reader eval {set ::so::root}]
    interp delete $reader
    # SURVEY_SDC and SURVEY_ROOT, if set, stand in for the sign-off's (to time
    # the same layout and parasitics under other constraints).
    set sdcs [survey_env SURVEY_SDC $sdcs]
    set root [survey_env SURVEY_ROOT $root]
} else {
    set libs [survey_env SURVEY_LIBS]
    set odb  [survey_env SURVEY_ODB]
    set spef [survey_env SURVEY_SPEF]
    set sdcs [survey_env SURVEY_SDC]
    set root [survey_env SURVEY_ROOT [pwd]]
    set vars [list SIGNOFF_MODE [survey_env SURVEY_MODE func] SIGNOFF_CORNER [survey_env SURVEY_CORNER SS] \
                   SIGNOFF_ROLE [survey_env SURVEY_ROLE slow]]
    foreach {name value} [list SURVEY_LIBS $libs SURVEY_ODB $odb SURVEY_SDC $sdcs] {
        if {$value eq ""} { error "survey: set SURVEY_FROM or $name" }
    }
}
set out   [file normalize [survey_env SURVEY_OUT .]]
set count [survey_env SURVEY_COUNT 100000]
file mkdir $out
puts "survey: odb $odb"
puts "survey: spef [expr {$spef eq {} ? {(estimated)} : $spef}]"
puts "survey: sdc $sdcs vars $vars"

# ------------------------------------------------------------------------------
# Load as the sign-off does
# ------------------------------------------------------------------------------
suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb
if {[set pre [survey_env SURVEY_PRE]] ne ""} { source $pre }
set ideal [expr {[survey_env SURVEY_IDEAL 0] == 1}]

proc survey_spef {spef} {
    if {$spef eq ""} { estimate_parasitics -placement; return }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
survey_spef $spef

source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {!$ideal}]

# As in the sign-off: a latency on a pin is only a wish to the tree builder,
# and a load on a supply port is skipped.
rename ::sta::set_clock_latency_cmd ::sta::survey_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { survey_clock_latency_cmd $clock $pin {*}$args }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::survey_$command
    proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { survey_%s $port {*}$args }} $command]
}

set here [pwd]
foreach {name value} $vars { set ::$name $value; set ::env($name) $value }
cd $root
foreach file $sdcs { uplevel #0 [list source $file] }
cd $here
if {!$ideal} { foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
survey_spef $spef

# ------------------------------------------------------------------------------
# Failing paths
# ------------------------------------------------------------------------------
set fields {input_pin fanout}
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0 \
    -fields $fields -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -slack_max 0 \
    -fields $fields -digits 1 > $out/hold.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    -fields $fields -digits 1 > $out/hold_worst.rpt
report_tns -digits 1 > $out/tns.rpt
report_wns -digits 1 >> $out/tns.rpt
report_worst_slack -max -digits 1 >> $out/tns.rpt
report_worst_slack -min -digits 1 >> $out/tns.rpt

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Each group: name, side, -from/-to/-through arguments, and which ends count
# (reg: neither end a port; any: all).
proc survey_ports {patterns} {
    set found {}
    foreach pattern $patterns { lappend found {*}[get_ports -quiet $pattern] }
    return $found
}
set clocks [lmap clock [all_clocks] { get_name $clock }]
set groups {}
foreach launch $clocks {
    foreach capture $clocks {
        lappend groups [list "$launch>$capture" max [list -from [get_clocks $launch] -to [get_clocks $capture]] reg]
    }
}
set port_groups {
    sym_in   {-from} {sym_data* sym_valid}
    sym_out  {-to}   {sym_ready}
    dac_out  {-to}   {dac_*}
    obs_in   {-from} {obs_*}
    axi_in   {-from} {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}
    axi_out  {-to}   {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq}
    scan_in  {-from} {scan_in*}
    scan_out {-to}   {scan_out*}
    resets   {-from} {rst_core_n rst_dac_n rst_axi_n rst_obs_n}
}
foreach {name way patterns} $port_groups {
    set ports [survey_ports $patterns]
    if {![llength $ports]} continue
    lappend groups [list $name max [list $way $ports] any]
    lappend groups [list $name min [list $way $ports] any]
}
# Clock gate enables: every input pin of an integrated clock gate but its clock.
set enables {}
foreach instance [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {![sta::is_clock $pin]} { lappend enables $pin }
    }
}
if {[llength $enables]} {
    lappend groups [list gate_enable max [list -to $enables] any]
    lappend groups [list gate_enable min [list -to $enables] any]
}

set tsv [open $out/groups.tsv w]
puts $tsv [join {group side paths failing worst_ps tns_ps start end launch capture} \t]
set rpt [open $out/groups.rpt w]
close $rpt
foreach group $groups {
    lassign $group name side arguments ends
    set paths [sta::find_timing_paths -path_delay $side {*}$arguments -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set kept {}
    foreach end $paths {
        set start_pin [get_property $end startpoint]
        set end_pin [$end pin]
        if {$ends eq "reg" && ([$end_pin is_top_level_port] || [$start_pin is_top_level_port])} continue
        lappend kept $end
    }
    if {![llength $kept]} {
        puts $tsv [join [list $name $side 0 0 - - - - - -] \t]
        continue
    }
    set worst [lindex $kept 0]
    set failing 0
    set tns 0.0
    foreach end $kept {
        set slack [expr {[$end slack] * 1e12}]
        if {$slack < 0} { incr failing; set tns [expr {$tns + $slack}] }
    }
    set start_name [get_full_name [get_property $worst startpoint]]
    set launch [get_property $worst startpoint_clock]
    set capture [get_property $worst endpoint_clock]
    puts $tsv [join [list $name $side [llength $kept] $failing [format %.1f [expr {[$worst slack] * 1e12}]] \
        [format %.1f $tns] $start_name [get_full_name [$worst pin]] \
        [expr {$launch eq "NULL" || $launch eq "" ? "-" : [get_name $launch]}] \
        [expr {$capture eq "NULL" || $capture eq "" ? "-" : [get_name $capture]}]] \t]
    set rpt [open $out/groups.rpt a]
    puts $rpt "==== group $name $side"
    close $rpt
    sta::redirect_file_append_begin $out/groups.rpt
    sta::report_path_ends [list $worst]
    sta::redirect_file_end
}
close $tsv
puts "survey: reports in $out"
