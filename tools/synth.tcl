# ==============================================================================
# synth.tcl : gatesyn synthesis of okenite_dpd at the slow corner
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings from tools.mk
# ------------------------------------------------------------------------------
set top         $::env(DESIGN_NAME)
set out_dir     $::env(SYNTH_DIR)

set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT comes first: the flops and clock cells are taken from it.
foreach lib $::env(SYNTH_STD_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
read_rtl -top $top {*}$::env(RTL_FILES)

# Registers pair one to one with the RTL, in their stored polarity, for the
# equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units are kept as modules, with logic optimised across their borders, so
# every cell carries the path of its unit for counts and placement regions.
set_keep_hierarchy -all -across

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# The layout estimate leaves out the constraints' 5% late derate unless it is
# given as a figure. Without it every path is built to the bare period and
# reads about 40 ps late at placement.
set_layout_estimate -figures {derate 0.05}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results                  > $out_dir/results.rpt
report_cell_usage               > $out_dir/cells_by_module.rpt
report_cell_usage -flat         > $out_dir/cells.rpt
report_estimate -path_count 20  > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.rpt

write_netlist $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
