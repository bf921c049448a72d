# ==============================================================================
# set_rc.tcl : wire and via parasitics, with the grid layers
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Grid layers above M7, values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
