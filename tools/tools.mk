# ==============================================================================
# tools.mk : synthesis, layout and equivalence tool command lines
# ==============================================================================

GATESYN   ?= gatesyn
LAYPNR    ?= /usr/local/bin/laypnr
EQCHECK   ?= eqcheck
FLOW_HOME ?= /opt/orfs/flow

TOOL_THREADS  ?= 4
ROUTE_THREADS ?= 8

# ------------------------------------------------------------------------------
# Libraries at the slow corner
# ------------------------------------------------------------------------------
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_KINDS   = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                SIMPLE_%_SS_nldm_211120.lib.gz

# LVT first: it sets the units and gives the flops.
SLOW_STD_LIBS = $(foreach vt,LVT RVT SLVT,\
                  $(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(ASAP7_KINDS))))
MACRO_LIBS    = $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x64.lib fakeram7_128x64.lib fakeram7_64x28.lib)

# Flops stay LVT DFFHQN, which the scan swap turns into SDFH.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                 *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------
SYNTH_CMD = env DESIGN_NAME=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) \
                SYNTH_THREADS=$(TOOL_THREADS) \
                SYNTH_STD_LIBS="$(SLOW_STD_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
                SYNTH_DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)" \
                SDC_FILE=$(SDC_FUNC) SDC_DIR=/opt/signoff TMPDIR=/tmp \
            $(GATESYN) tools/synth.tcl

# Cells, area and slack by the synthesis estimate
SYNTH_SUMMARY = grep -h "FLOW-040"

# ------------------------------------------------------------------------------
# Layout (laypnr in the ORFS flow)
# ------------------------------------------------------------------------------
ORFS_WORK    = $(abspath $(BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/$(DESIGN)/base
ORFS_LOGS    = $(ORFS_WORK)/logs/asap7/$(DESIGN)/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/$(DESIGN)/base

# laypnr's own commands and options: the tree builder's skew bound (without
# it, skew is spent on timing), the trunk's layers before global routing, and
# the ECO on the routed database, which opens the final stage and repairs
# timing and limits on the extracted routes before the final DEF, GDS,
# netlist and SPEF are written.
CTS_SKEW_ARGS = -max_skew 40
ROUTE_HOOKS   = tools/trunk_layers.tcl
FINAL_HOOKS   = tools/routed_repair.tcl

# The netlist comes from gatesyn: -o keeps the flow's own synthesis from running.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
           OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) \
           CTS_SKEW_ARGS="$(CTS_SKEW_ARGS)" \
           PRE_GLOBAL_ROUTE_TCL=$(abspath tools/trunk_layers.tcl) \
           PRE_FINAL_REPORT_TCL=$(abspath tools/routed_repair.tcl) \
           VERILOG_FILES="$(abspath $(RTL_FILES))" SDC_FILE=$(abspath $(SDC_FUNC)) \
           SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
           -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Overflow, tightest area and wire length of a global route. GRT-9038 is
# printed after each of the router's own iterations, so only the first is
# kept, and the final overflow is read from the congestion table's total.
ROUTE_SUMMARY = awk '/GRT-9038/ && !seen { print; seen = 1 } /GRT-9011|GRT-0018/ { print } \
                     /^Total  / { print "Final overflow: " $$9 " tracks (congestion table total)"; total = 1 } \
                     END { if (!total) { print "Final overflow: no congestion table in the log"; exit 1 } }'

# Outline, SRAMs, scan swap and the grid's connectivity from the floorplan log
FLOORPLAN_SUMMARY = grep -h "^Floorplan:\|^Macro \|^Scan swap:\|PSM-0040"

# Violations and wire length of the detailed route
DRT_SUMMARY = grep -h "DRT-0198\|DRT-0199\|Total wire length =\|Total number of vias =\|violations"

# A script of the project's in laypnr, with the flow's libraries and settings
ORFS_RUN = $(ORFS) run RUN_LOG_NAME_STEM=$(RUN_LOG) RUN_SCRIPT=$(abspath $(RUN_SCRIPT))

# ------------------------------------------------------------------------------
# Equivalence (gatesyn reference, eqcheck)
# ------------------------------------------------------------------------------
EQUIV_WALL_S ?= 1800
EQUIV_JOB     = tools/eqcheck/job.yaml

EQUIV_REF_CMD = $(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_STD_LIBS) $(MACRO_LIBS)) \
                    --remove-port scan_out \
                    --findings $(EQUIV_DIR)/ref/ref.found -o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES)

comma := ,
EQUIV_LIBS = $(subst ' ','$(comma) ',$(strip $(foreach lib,$(SLOW_STD_LIBS) $(MACRO_LIBS),'$(lib)')))

# An x in the reference lets the netlist hold any value there.
EQUIV_GOLDEN_X = $$(grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/ref/ref.found \
                     && echo dont_care || echo free)

EQUIV_JOB_CMD = sed -e 's|@TOP@|$(DESIGN)|' -e 's|@THREADS@|$(TOOL_THREADS)|' \
                    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
                    -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" $(EQUIV_JOB)

# eqcheck refuses paths through links, so it runs in the real folder.
EQUIV_CMD = (cd $$(realpath $(EQUIV_DIR)) && TMPDIR=/tmp $(EQCHECK) --config job.yaml)
