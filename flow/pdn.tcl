# ==============================================================================
# pdn.tcl : VDD and VSS grid, M1 rails to M9 straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Widths and pitches follow the drop budget (doc/plan.rst, section 12). Every
# layer but M7 repeats each rail at 5.4 um, so that a 16 um bump pad lands on
# three straps of its net and each strap crossing of a rail gets a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.40 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.40 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.100 -pitch  5.40 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.100 -pitch  5.40 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default cut arrays break via spacing on V6 and V8, so the cuts are
# spread to the pitches that the rule deck accepts.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the whole macro. The ramp SRAM draws
# 2.2 mW from 88 um2 at the 1.1 GHz grade, so every SRAM gets its own dense M5
# to M7 straps: M5 meets each bar every 1.08 um, M6 gathers M5 every 2.16 um,
# and M7 takes M6 to the M8 straps every 5.4 um. At 2.16 um the V4 arrays on
# the ramp SRAM's bars dropped 2.03 mV against their 2.0 mV share.
set sram_masters {}
foreach inst [find_macros] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $sram_masters $name] < 0} {
        lappend sram_masters $name
    }
}

# The SRAM straps stop 1 um from the macro, half its placement halo, so that
# the core straps still reach the first rail beside it.
set halo [expr {$::env(MACRO_HALO_UM) / 2.0}]
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]

add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.300
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.300
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 2.156 -pitch 5.40 -offset 0.600

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M7 M8}
