# ==============================================================================
# write_def.tcl : one stage of the layout as DEF
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb $::env(DEF_STAGE).sdc
write_def $::env(OUT_DEF)
