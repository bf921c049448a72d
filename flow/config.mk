# ==============================================================================
# config.mk : layout settings of okenite_dpd on ASAP7
# ==============================================================================

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
export DESIGN_NAME     = okenite_dpd
export DESIGN_NICKNAME = okenite_dpd
export PLATFORM        = asap7

export VERILOG_FILES  ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE       ?= $(PROJECT_DIR)/constraints/func.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
# LVT is listed first, so flops, clock buffers, taps and fill are LVT.
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_NAMES  = fakeram_256x64 fakeram7_128x64 fakeram7_64x28
MACRO_LEFS   = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS   = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# DFFHQx4 has no scan twin, so flops stay LVT DFFHQN for the scan swap.
export DONT_USE_CELLS  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                         *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL

# M8 and M9 carry the grid and need a resistance for drop analysis.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/set_rc.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Frozen at RTL freeze: 52% and 1.2:1 on that synthesis, in whole sites and
# row pairs (doc/plan.rst, section 11.1).
export CORE_TARGET_UTILIZATION = 52
export CORE_WIDTH_TO_HEIGHT    = 1.2
export CORE_WIDTH_UM           = 175.554
export CORE_HEIGHT_UM          = 146.340
export CORE_MARGIN_UM          = 2.16
export MACRO_HALO_UM           = 2.0
export BUMP_PITCH_UM           = 45.0
export BUMP_PAD_UM             = 16.0
export CAPTURE_CHANNEL_UM      = 18.0
export OBS_STRIP_UM            = 8.1
export CONFIG_STRIP_UM         = 8.1
export CLOCK_CORNER_UM         = 10

# Synthesis leaves buffer trees to placement, which rebuilds them, so the
# floorplan removes them in place of timing repair without wires.
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_X   = $(MACRO_HALO_UM)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO_UM)
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/check_grid.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Regions get no guides, because the placer takes every region, suggested
# ones too, as a fence (GPL-0301). They follow from the SRAM and pin positions.
# The pins are the chip floorplan's: release 1.2's, written from its final
# layout by scripts/floorplan_def.py.
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export PIN_FLOORPLAN_DEF      = $(FLOW_DIR)/release_1_2_floorplan.def
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains per clock domain, stitched by location after global placement
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS            = clk_core:13 clk_axi:1 clk_dac:1 clk_obs:1
export SCAN_BAND_UM           = 10.8

# Spare flops stay out of the chains: their clock pins are tied, so they have
# no clock to be grouped by, and a later change that uses one scans it.
export SCAN_EXCLUDE           = spare_*

# Spare cell clusters, inserted after global placement and the stitch
# (doc/plan.rst, section 18)
export PRE_RESIZE_TCL         = $(FLOW_DIR)/spares.tcl

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
# The trunk root is SLVT and the rest of the tree LVT. The trunk gets its own
# rule after the tree, so the tree builder applies none. CTS_SKEW_ARGS, the
# tree builder's own skew bound, comes with the tool's command line.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_prep.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS               = -apply_ndr none -root_buf BUFx16f_ASAP7_75t_SL \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                                $(CTS_SKEW_ARGS)

# The port budgets move with the tree, so the post-tree hook reads the SDC
# again and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC               = $(PROJECT_DIR)/constraints/func.sdc

# Hold is repaired to 15 ps, because the chip's flat timing reads hold inside
# the block 4 to 6 ps worse than the block alone (doc/plan.rst, section 14.1).
export HOLD_SLACK_MARGIN      = 15
export SETUP_SLACK_MARGIN     = 0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7


# ------------------------------------------------------------------------------
# Run control
# ------------------------------------------------------------------------------
export NUM_CORES           ?= 4
export SKIP_REPORT_METRICS ?= 1
