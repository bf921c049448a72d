# ==============================================================================
# ir_levels.tcl : static drop of one rail, grid levels made ideal
# ==============================================================================

# Sheet resistance in ohm per square and via resistance in ohm per cut, the
# kit's values. M8, M9 and Pad take M7's sheet resistance.
set layer_ohms {
    M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487  V4 11.8
    M5 0.463  V5 11.8  M6 0.380  V6 8.2   M7 0.401  V7 8.2   M8 0.401  V8 6.3
    M9 0.401  V9 6.3   Pad 0.401
}

# Specified SRAM power on top of the Liberty power (mW), from the limits
# file, as the sign-off command adds it
if {![info exists ::env(IR_MACRO_MW)] || [llength $::env(IR_MACRO_MW)] == 0} {
    utl::error FLW 951 "IR_MACRO_MW gives no SRAM power."
}
set macro_mw $::env(IR_MACRO_MW)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(IR_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set net   [$block findNet $::env(IR_NET)]

# ------------------------------------------------------------------------------
# Resistances, levels made ideal
# ------------------------------------------------------------------------------
foreach {layer ohms} $layer_ohms {
    if {[lsearch -exact $::env(IR_IDEAL) $layer] >= 0} {
        set ohms 1e-6
    }
    [$tech findLayer $layer] setResistance $ohms
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# ------------------------------------------------------------------------------
# Instance power from the sign-off run's power table
# ------------------------------------------------------------------------------
# The table names instances without the layout's escapes.
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [string map {\\ {}} [$inst getName]] $inst
}

set table [open $::env(IR_POWER)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    if {![dict exists $insts $name]} {
        utl::error FLW 950 "Instance $name of the power table is not in the layout."
    }
    if {[dict exists $macro_mw $cell]} {
        set total [expr {$total + [dict get $macro_mw $cell] * 1e-3}]
    }
    psm::set_inst_power [dict get $insts $name] [sta::cmd_scene] $total
}
close $table

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------
# The solver feeds a net at its pins, so the M9 strap pins become plain wires
# and one new pin holds the feed points, each a strap-wide square.
set wire [odb::dbSWire_create $net ROUTED]
foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set term [lindex [$net getBTerms] 0]
set pin  [odb::dbBPin_create $term]
set half [expr {round(0.8 * $dbu)}]
set feed [open $::env(IR_SOURCES)]
while {[gets $feed line] >= 0} {
    lassign $line layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
}
close $feed
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(IR_NET) -voltage_file $::env(IR_OUT)
