# ==============================================================================
# Makefile : okenite_dpd implementation, checks and hand-off views
# ==============================================================================

DESIGN      := okenite_dpd
BUILD       ?= build/flow
RTL_FILES   ?= $(sort $(wildcard rtl/*.v))
SDC_FUNC    ?= constraints/func.sdc

SYNTH_DIR     = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
STAMPS        = $(BUILD)/stamps
LOGS          = $(BUILD)/logs
REPORTS       = $(BUILD)/reports
FLOORPLAN_DEF = $(BUILD)/$(DESIGN)_floorplan.def
PLACED_DEF    = $(BUILD)/$(DESIGN)_placed.def
PICTURE       = $(BUILD)/$(DESIGN)_placed.png
FINAL_DEF     = $(BUILD)/$(DESIGN)_final.def
FINAL_GDS     = $(BUILD)/$(DESIGN)_final.gds
ROUTE_PICTURE = $(BUILD)/$(DESIGN)_routed.png
VIEWS         = $(BUILD)/views
VIEW_FILES    = $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef .sdc _shift.sdc \
                    _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)
EQUIV_DIR     = $(BUILD)/equiv

include tools/tools.mk

.PHONY: synth floorplan place cts route final views early picture route-picture doc-picture spare-picture \
        check-floorplan equiv ci model-check FORCE
.DELETE_ON_ERROR:

synth:           $(SYNTH_NETLIST)
floorplan:       $(ORFS_RESULTS)/2_floorplan.odb
place:           $(REPORTS)/place.rpt
cts:             $(REPORTS)/cts.rpt
route:           $(REPORTS)/route.rpt
final:           $(FINAL_DEF) $(FINAL_GDS) $(REPORTS)/clocks.rpt
views:           $(VIEW_FILES)
early:           $(PLACED_DEF)
picture:         $(PICTURE)
check-floorplan: $(REPORTS)/check_floorplan.rpt
equiv:           $(REPORTS)/equiv.rpt

# Checks of every landing, counted one by one
ci:
	bash scripts/ci.sh

# Reference model: the diagonal load, and the committed vectors, peak data
# and manual-mode cases against a fresh run of their generator
model-check:
	python3 model/check_diagonal_load.py
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	python3 model/gen_cases.py --peaks --out $(BUILD)/cases/peaks > /dev/null
	python3 model/gen_cases.py --manual --out $(BUILD)/cases/manual > /dev/null
	diff -r -q tests/cases $(BUILD)/cases

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hashes of a stage's input files and its command line. It
# is rewritten only when they change, so a stage runs again only when the
# content of what it reads has changed.
# Paths under the build folder are left out, so a copied build folder is not
# rebuilt.
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1) | cut -c1-40; echo '$(subst $(abspath $(BUILD)),BUILD,$(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOORPLAN_SCRIPTS = flow/config.mk flow/set_rc.tcl flow/floorplan.tcl flow/macros.tcl \
                    flow/scan_swap.tcl flow/pdn.tcl flow/check_grid.tcl
PLACE_SCRIPTS     = flow/config.mk flow/set_rc.tcl flow/pins.tcl flow/release_1_2_floorplan.def \
                    flow/scan_stitch.tcl flow/spares.tcl scripts/spare_plan.py flow/port_buffers.tcl
CTS_SCRIPTS       = flow/config.mk flow/set_rc.tcl flow/clock_prep.tcl flow/post_cts.tcl flow/scan_reorder.tcl \
                    $(SDC_FUNC)
ROUTE_SCRIPTS     = flow/config.mk flow/set_rc.tcl $(ROUTE_HOOKS)
FINAL_SCRIPTS     = flow/config.mk flow/set_rc.tcl $(FINAL_HOOKS)

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl,$(SYNTH_CMD))

$(STAMPS)/floorplan.sum: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS),$(ORFS))

$(STAMPS)/place.sum: $(ORFS_RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS),$(ORFS))

$(STAMPS)/cts.sum: $(ORFS_RESULTS)/3_place.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/3_place.odb $(CTS_SCRIPTS),$(ORFS))

$(STAMPS)/route.sum: $(ORFS_RESULTS)/4_cts.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/4_cts.odb $(ROUTE_SCRIPTS),$(ORFS))

$(STAMPS)/final.sum: $(ORFS_RESULTS)/5_route.odb FORCE
	$(call stamp,$(ORFS_RESULTS)/5_route.odb $(FINAL_SCRIPTS),$(ORFS))

# A layout stage in the flow, with its log and its run time in seconds
define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1): log $(LOGS)/$(1).log"
	@start=$$(date +%s); \
	    $(ORFS) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" > $(REPORTS)/runtime_$(1).txt
	@cat $(REPORTS)/runtime_$(1).txt
endef

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
$(SYNTH_NETLIST): $(STAMPS)/synth.sum
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis: $(DESIGN), log $(LOGS)/synth.log"
	@$(SYNTH_CMD) > $(LOGS)/synth.log 2>&1 || { tail -20 $(LOGS)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(LOGS)/synth.log

# ------------------------------------------------------------------------------
# Floorplan, macros, taps, power grid and scan swap
# ------------------------------------------------------------------------------
$(ORFS_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(ORFS_RESULTS)
	@cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	@cp $(SDC_FUNC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call layout_stage,floorplan,do-1_synth do-floorplan)
	@$(FLOORPLAN_SUMMARY) $(LOGS)/floorplan.log

# ------------------------------------------------------------------------------
# Placement through detailed placement
# ------------------------------------------------------------------------------
$(ORFS_RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(call layout_stage,place,do-place)
	@grep -h "^Scan chain" $(LOGS)/place.log
	@cp $(ORFS_REPORTS)/scan_chains.rpt $(REPORTS)/scan_chains.rpt

$(REPORTS)/place.rpt: RUN_SCRIPT = flow/report_place.tcl
$(REPORTS)/place.rpt: RUN_LOG    = report_place
$(REPORTS)/place.rpt: $(ORFS_RESULTS)/3_place.odb flow/report_place.tcl
	@mkdir -p $(REPORTS)
	@echo "placement report: $@"
	@env PLACE_REPORT=$(abspath $@) PLACE_PATHS=$(abspath $(REPORTS)/place_paths.rpt) \
	    PLACE_CONGESTION=$(abspath $(REPORTS)/place_congestion.rpt) \
	    $(ORFS_RUN) > $(LOGS)/report_place.log 2>&1 || { tail -20 $(LOGS)/report_place.log; exit 1; }
	@{ echo; echo "Global route estimate"; $(ROUTE_SUMMARY) $(LOGS)/report_place.log | sed 's/^/  /'; } >> $@
	@cat $@

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
$(ORFS_RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(call layout_stage,cts,do-cts)

$(REPORTS)/cts.rpt: RUN_SCRIPT = flow/report_stage.tcl
$(REPORTS)/cts.rpt: RUN_LOG    = report_cts
$(REPORTS)/cts.rpt: $(ORFS_RESULTS)/4_cts.odb flow/report_stage.tcl
	@echo "clock tree report: $@"
	@env STAGE=4_cts STAGE_REPORT=$(abspath $@) $(ORFS_RUN) > $(LOGS)/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(LOGS)/$(RUN_LOG).log; exit 1; }
	@cat $(REPORTS)/runtime_cts.txt >> $@
	@cat $@

# ------------------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------------------
$(ORFS_RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(call layout_stage,route,NUM_CORES=$(ROUTE_THREADS) do-route)

$(REPORTS)/route.rpt: RUN_SCRIPT = flow/report_stage.tcl
$(REPORTS)/route.rpt: RUN_LOG    = report_route
$(REPORTS)/route.rpt: $(ORFS_RESULTS)/5_route.odb flow/report_stage.tcl
	@echo "routing report: $@"
	@env STAGE=5_route STAGE_REPORT=$(abspath $@) $(ORFS_RUN) > $(LOGS)/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(LOGS)/$(RUN_LOG).log; exit 1; }
	@{ echo; echo "Global route"; $(ROUTE_SUMMARY) $(ORFS_LOGS)/5_1_grt.log | sed 's/^/  /'; \
	   echo; echo "Detailed route"; $(DRT_SUMMARY) $(ORFS_LOGS)/5_2_route.log | sed 's/^/  /'; \
	   echo; cat $(REPORTS)/runtime_route.txt; } >> $@
	@cat $@

# ------------------------------------------------------------------------------
# Fill, final database, DEF and GDS
# ------------------------------------------------------------------------------
$(ORFS_RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(call layout_stage,final,NUM_CORES=$(ROUTE_THREADS) do-finish do-gds)

$(FINAL_DEF): $(ORFS_RESULTS)/6_final.gds
	cp $(ORFS_RESULTS)/6_final.def $@

$(FINAL_GDS): $(ORFS_RESULTS)/6_final.gds
	cp $< $@

$(REPORTS)/clocks.rpt: RUN_SCRIPT = flow/report_clocks.tcl
$(REPORTS)/clocks.rpt: RUN_LOG    = report_clocks
$(REPORTS)/clocks.rpt: $(ORFS_RESULTS)/6_final.gds flow/report_clocks.tcl
	@echo "clock report: $@"
	@for corner in slow fast; do \
	    env CLOCK_REPORT=$(abspath $@)_$$corner SPEF_FILE=$(ORFS_RESULTS)/6_final.spef \
	        $(ORFS_RUN) CORNERS=$$corner > $(LOGS)/$(RUN_LOG)_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/$(RUN_LOG)_$$corner.log; exit 1; }; \
	done
	@cat $@_slow $@_fast > $@ && rm $@_slow $@_fast
	@cat $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Each view is written in a session of its own. The constraints of a mode come
# before its timing models, which are then written one corner a session.
$(VIEWS)/%: RUN_SCRIPT = flow/write_views.tcl
$(VIEWS)/%: RUN_LOG    = views_$(subst .,_,$(@F))

FUNC_SDC_VIEWS  = $(VIEWS)/$(DESIGN).sdc $(VIEWS)/$(DESIGN)_model.sdc
SHIFT_SDC_VIEWS = $(VIEWS)/$(DESIGN)_shift.sdc $(VIEWS)/$(DESIGN)_shift_model.sdc

# A session of write_views.tcl: the views it must leave, the first of them
# named to the script, then the script's settings and the flow's.
define view_session
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "views: $(notdir $(1)), log $(LOGS)/$(RUN_LOG).log"
	@env SPEF_FILE=$(ORFS_RESULTS)/6_final.spef VIEW_FILE=$(abspath $(firstword $(1))) $(2) \
	    $(ORFS_RUN) $(3) > $(LOGS)/$(RUN_LOG).log 2>&1 || { tail -20 $(LOGS)/$(RUN_LOG).log; exit 1; }
	@for view in $(1); do test -s $$view || { echo "views: $$view was not written"; exit 1; }; done
endef

$(VIEWS)/$(DESIGN).lef: $(ORFS_RESULTS)/6_final.gds flow/write_views.tcl
	$(call view_session,$@,VIEW_PART=abstract)

$(FUNC_SDC_VIEWS) &: $(ORFS_RESULTS)/6_final.gds flow/write_views.tcl $(SDC_FUNC)
	$(call view_session,$(FUNC_SDC_VIEWS),VIEW_PART=constraints MODE_SDC=$(abspath $(SDC_FUNC)) \
	    MODEL_SDC=$(abspath $(lastword $(FUNC_SDC_VIEWS))))

$(SHIFT_SDC_VIEWS) &: $(ORFS_RESULTS)/6_final.gds flow/write_views.tcl constraints/shift.sdc
	$(call view_session,$(SHIFT_SDC_VIEWS),VIEW_PART=constraints MODE_SDC=$(abspath constraints/shift.sdc) \
	    MODEL_SDC=$(abspath $(lastword $(SHIFT_SDC_VIEWS))))

# The shift models take this rule, because make prefers the shorter stem.
$(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS)/$(DESIGN)_shift_model.sdc $(ORFS_RESULTS)/6_final.gds flow/write_views.tcl
	$(call view_session,$@,VIEW_PART=model MODEL_SDC=$(abspath $<) MODEL_LIBRARY=$(DESIGN)_shift_$*,CORNERS=$*)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_model.sdc $(ORFS_RESULTS)/6_final.gds flow/write_views.tcl
	$(call view_session,$@,VIEW_PART=model MODEL_SDC=$(abspath $<) MODEL_LIBRARY=$(DESIGN)_$*,CORNERS=$*)

$(VIEWS)/$(DESIGN).gds: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).v: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(ORFS_RESULTS)/6_final.v $@

$(VIEWS)/$(DESIGN).spef: $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $(ORFS_RESULTS)/6_final.spef $@

route-picture: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@echo "picture: $@"
	@env PLACED_DEF=$(abspath $(FINAL_DEF)) PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen TMPDIR=/tmp openroad -no_init -exit flow/picture.tcl > $(LOGS)/route_picture.log 2>&1 \
	    || { tail -20 $(LOGS)/route_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# DEF views of the floorplan and the placed design
# ------------------------------------------------------------------------------
$(FLOORPLAN_DEF) $(PLACED_DEF): RUN_SCRIPT = flow/write_def.tcl
$(FLOORPLAN_DEF): RUN_LOG = write_def_floorplan
$(PLACED_DEF):    RUN_LOG = write_def_placed

$(FLOORPLAN_DEF): $(ORFS_RESULTS)/2_floorplan.odb flow/write_def.tcl
	@echo "DEF: $@"
	@env DEF_STAGE=2_floorplan OUT_DEF=$(abspath $@) $(ORFS_RUN) > $(LOGS)/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(LOGS)/$(RUN_LOG).log; exit 1; }

$(PLACED_DEF): $(ORFS_RESULTS)/3_place.odb flow/write_def.tcl
	@echo "DEF: $@"
	@env DEF_STAGE=3_place OUT_DEF=$(abspath $@) $(ORFS_RUN) > $(LOGS)/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(LOGS)/$(RUN_LOG).log; exit 1; }

# ------------------------------------------------------------------------------
# Checks and pictures on the placed DEF (open tools)
# ------------------------------------------------------------------------------
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS    = $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF_DIR)/$(m).lef)

SPARE_LISTING = $(ORFS_RESULTS)/spares.tsv

# The spares of the placed design are held to their plan with the floorplan.
$(REPORTS)/check_floorplan.rpt: $(FLOORPLAN_DEF) $(PLACED_DEF) scripts/check_floorplan.py scripts/check_spares.py \
                                scripts/spare_plan.py flow/config.mk
	@mkdir -p $(REPORTS)
	@status=0; \
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) \
	    --placed $(PLACED_DEF) --lef $(CHECK_LEFS) --report $@.floorplan || status=1; \
	python3 scripts/check_spares.py --def $(PLACED_DEF) --listing $(SPARE_LISTING) --lef $(CHECK_LEFS) \
	    --report $@.spares || status=1; \
	cat $@.floorplan $@.spares > $@.new; rm -f $@.floorplan $@.spares; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else echo "floorplan check: FAILED"; exit 1; fi

# The spare and tie cells on the final layout, with their tie nets
SPARE_PICTURE = $(BUILD)/$(DESIGN)_spares.png

spare-picture: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(FINAL_DEF) scripts/cell_map.py
	python3 scripts/cell_map.py $(FINAL_DEF) --cells 'spare_*' 'sparetie_*' \
	    --lef $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF_DIR)/$(m).lef) --out $@

# The README's copies, reduced to 800 pixels and 64 colours
doc-picture: $(PICTURE) $(ROUTE_PICTURE)
	convert $(PICTURE) -resize 800x -colors 64 doc/images/$(DESIGN)_placed.png
	convert $(ROUTE_PICTURE) -resize 800x -colors 64 doc/images/$(DESIGN)_routed.png

$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@echo "picture: $@"
	@env PLACED_DEF=$(abspath $(PLACED_DEF)) PICTURE=$(abspath $@) FLOW_HOME=$(FLOW_HOME) \
	    QT_QPA_PLATFORM=offscreen TMPDIR=/tmp openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	    || { tail -20 $(LOGS)/picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
$(EQUIV_DIR)/net/netlist.v: RUN_SCRIPT = flow/equiv_netlist.tcl
$(EQUIV_DIR)/net/netlist.v: RUN_LOG    = equiv_netlist
$(EQUIV_DIR)/net/netlist.v: $(ORFS_RESULTS)/3_place.odb flow/equiv_netlist.tcl
	@mkdir -p $(@D) $(LOGS)
	@echo "netlist for equivalence: $@"
	@env OUT_NETLIST=$(abspath $@) $(ORFS_RUN) > $(LOGS)/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(LOGS)/$(RUN_LOG).log; exit 1; }

$(REPORTS)/equiv.rpt: $(EQUIV_DIR)/net/netlist.v $(SYNTH_NETLIST) $(EQUIV_JOB)
	@mkdir -p $(EQUIV_DIR)/ref $(REPORTS)
	@echo "equivalence: $(EQUIV_DIR), report $@"
	@$(EQUIV_REF_CMD) > $(LOGS)/equiv_ref.log 2>&1 || { tail -20 $(LOGS)/equiv_ref.log; exit 1; }
	@rm -rf $(EQUIV_DIR)/st && cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/st
	@$(EQUIV_JOB_CMD) > $(EQUIV_DIR)/job.yaml
	@$(EQUIV_CMD) > $@.new 2>&1; status=$$?; tail -3 $@.new; \
	    if [ $$status -eq 0 ]; then mv $@.new $@; else echo "equivalence: check ended with exit $$status"; exit 1; fi

# ------------------------------------------------------------------------------
# Own checks on the final layout
# ------------------------------------------------------------------------------
include tools/checks.mk

CHECK_DIR     = $(BUILD)/checks
CELL_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS    = $(sort $(wildcard tb/models/*.v))
FINAL_NETLIST = $(ORFS_RESULTS)/6_final.v
SCAN_REPORT   = $(ORFS_REPORTS)/scan_chains.rpt

.PHONY: scan-shift reset-x reset-x-rtl reset-x-synth reset-x-final slvt-share spare-check spare-list clock-targets own-checks signoff \
        power-feed power-feed-check ir-levels ir-placed worst-paths clock-trace

scan-shift: final
	python3 scripts/scan_shift_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_REPORT) --kit $(CELL_MODELS) \
	    --exclude 'spare_*' \
	    --models $(SIM_MODELS) --work $(CHECK_DIR)/scan_shift --simulator "$(CHECK_SIM)" --report $(REPORTS)/scan_shift.rpt

reset-x: reset-x-rtl reset-x-synth reset-x-final

reset-x-rtl:
	python3 scripts/reset_x_sim.py --design design.json --models $(SIM_MODELS) --work $(CHECK_DIR)/reset_x_rtl \
	    --simulator "$(CHECK_SIM)" --report $(REPORTS)/reset_x_rtl.rpt

reset-x-synth: synth
	python3 scripts/reset_x_sim.py --netlist $(SYNTH_NETLIST) --kit $(CELL_MODELS) --models $(SIM_MODELS) \
	    --work $(CHECK_DIR)/reset_x_synth --simulator "$(CHECK_SIM)" --report $(REPORTS)/reset_x_synth.rpt

reset-x-final: final
	python3 scripts/reset_x_sim.py --netlist $(FINAL_NETLIST) --kit $(CELL_MODELS) --models $(SIM_MODELS) \
	    --work $(CHECK_DIR)/reset_x_final --simulator "$(CHECK_SIM)" --report $(REPORTS)/reset_x_final.rpt

# Spares of the final layout against their plan
spare-check: final
	python3 scripts/check_spares.py --def $(FINAL_DEF) --listing $(SPARE_LISTING) --lef $(CHECK_LEFS) \
	    --report $(REPORTS)/spare_check.rpt

# The spare and tie cells of the final layout as a table for the integration
# notes (doc/spare_cells.csv is generated here)
spare-list: final
	python3 scripts/check_spares.py --def $(FINAL_DEF) --listing $(SPARE_LISTING) --lef $(CHECK_LEFS) \
	    --csv doc/spare_cells.csv > /dev/null

slvt-share: final
	python3 scripts/slvt_share.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) --report $(REPORTS)/slvt_share.rpt

$(REPORTS)/clocks_shift.rpt: RUN_SCRIPT = flow/report_clocks.tcl
$(REPORTS)/clocks_shift.rpt: RUN_LOG    = report_clocks_shift
$(REPORTS)/clocks_shift.rpt: $(ORFS_RESULTS)/6_final.gds flow/report_clocks.tcl constraints/shift.sdc
	@echo "clock report, shift mode: $@"
	@for corner in slow fast; do \
	    env CLOCK_MODE=shift SHIFT_SDC=$(abspath constraints/shift.sdc) CLOCK_REPORT=$(abspath $@)_$$corner \
	        SPEF_FILE=$(ORFS_RESULTS)/6_final.spef $(ORFS_RUN) CORNERS=$$corner > $(LOGS)/$(RUN_LOG)_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/$(RUN_LOG)_$$corner.log; exit 1; }; \
	done
	@cat $@_slow $@_fast > $@ && rm $@_slow $@_fast

# The check's own status is kept, which a pipe into tee would lose.
clock-targets: final $(REPORTS)/clocks_shift.rpt
	@python3 scripts/check_clocks.py --regions $(REPORTS)/clock_regions.rpt $(REPORTS)/clocks.rpt \
	    $(REPORTS)/clocks_shift.rpt > $(REPORTS)/clock_targets.rpt; status=$$?; \
	    cat $(REPORTS)/clock_targets.rpt $(REPORTS)/clock_regions.rpt; exit $$status

# Stages of the latest clk_core clock path at SS and FF, each wire and cell,
# from the final database and its extraction (a diagnosis, not a check)
$(REPORTS)/insertion.rpt: RUN_SCRIPT = flow/report_insertion.tcl
$(REPORTS)/insertion.rpt: RUN_LOG    = report_insertion

clock-trace: $(REPORTS)/insertion.rpt

$(REPORTS)/insertion.rpt: $(ORFS_RESULTS)/6_final.gds flow/report_insertion.tcl
	@for corner in slow fast; do \
	    env INSERTION_REPORT=$(abspath $@)_$$corner SPEF_FILE=$(ORFS_RESULTS)/6_final.spef \
	        $(ORFS_RUN) CORNERS=$$corner > $(LOGS)/$(RUN_LOG)_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/$(RUN_LOG)_$$corner.log; exit 1; }; \
	done
	@cat $@_slow $@_fast > $@ && rm $@_slow $@_fast
	@cat $@

# Feed points of the IR check, from the final DEF's M9 straps. The committed
# file must match the layout that the sign-off run reads.
power-feed: final
	python3 scripts/power_feed.py $(FINAL_DEF) --out signoff/power_feed.toml

power-feed-check: final
	@python3 scripts/power_feed.py $(FINAL_DEF) --out $(BUILD)/power_feed.toml
	@diff -q signoff/power_feed.toml $(BUILD)/power_feed.toml > /dev/null \
	    || { echo "power feed: signoff/power_feed.toml does not match $(FINAL_DEF) (make power-feed)"; exit 1; }
	@echo "power feed: signoff/power_feed.toml matches $(FINAL_DEF)"

# Worst drop split by grid level, from the power table of a sign-off run. The
# solver is the one the sign-off command uses, so the first solve equals its
# figure.
IR_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
IR_SOLVE  = env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_splash -no_init -threads 1 -exit
DIE_SIZE  = $(shell awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(FINAL_DEF))

# Each level's share at the worst pin is held to its budget at the grade
# (Okenite-DPD block specification, section 19.10), in mV from the bump feed
# down to the rails.
IR_LEVEL_BUDGETS ?= 6.8 0.7 4.2 1.5 0.8

ir-levels: final
	@rm -rf $(BUILD)/ir_levels && mkdir -p $(BUILD)/ir_levels
	@test -s $(IR_POWER) || { echo "ir-levels: no power table $(IR_POWER) (run the sign-off power check)"; exit 1; }
	@pids=""; for net in VDD VSS; do \
	    python3 scripts/ir_levels.py --def $(FINAL_DEF) --power $(IR_POWER) --feed signoff/power_feed.toml \
	        --runner "$(IR_SOLVE)" --work $(BUILD)/ir_levels --nets $$net --budgets $(IR_LEVEL_BUDGETS) \
	        > $(BUILD)/ir_levels/$$net.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	cat $(BUILD)/ir_levels/VDD.log $(BUILD)/ir_levels/VSS.log | grep -v "^$$" > $(REPORTS)/ir_levels.rpt; \
	cat $(REPORTS)/ir_levels.rpt; \
	for net in VDD VSS; do \
	    python3 scripts/drop_map.py $(BUILD)/ir_levels/$${net}_bumps/voltage.csv --net $$net --die $(DIE_SIZE) \
	        --sources $(BUILD)/ir_levels/$${net}_bumps/sources.txt --out $(BUILD)/ir_levels/drop_map_$$net.png || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "ir-levels: FAILED"; fi; exit $$status

# Drop of the placed design, before routing: each instance takes its master's
# mean power from release 1.0's sign-off run (flow/cell_power.tsv), the SRAMs
# also their specified power, and the bumps feed the placed grid.
IR_PLACED = $(BUILD)/ir_placed

ir-placed: $(PLACED_DEF)
	@rm -rf $(IR_PLACED) && mkdir -p $(IR_PLACED)
	@python3 scripts/power_feed.py $(PLACED_DEF) --out $(IR_PLACED)/power_feed.toml
	@python3 scripts/placed_power.py --cells flow/cell_power.tsv --def $(PLACED_DEF) \
	    --out $(IR_PLACED)/instances.tsv
	@for net in VDD VSS; do \
	    python3 scripts/ir_levels.py --def $(PLACED_DEF) --power $(IR_PLACED)/instances.tsv \
	        --feed $(IR_PLACED)/power_feed.toml --runner "$(IR_SOLVE)" --work $(IR_PLACED) \
	        --nets $$net > $(IR_PLACED)/$$net.log 2>&1 & \
	done; wait
	@cat $(IR_PLACED)/ir_levels_VDD.rpt $(IR_PLACED)/ir_levels_VSS.rpt
	@for net in VDD VSS; do \
	    python3 scripts/drop_map.py $(IR_PLACED)/$${net}_bumps/voltage.csv --net $$net \
	        --die $$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000 }' $(PLACED_DEF)) \
	        --sources $(IR_PLACED)/$${net}_bumps/sources.txt --out $(IR_PLACED)/drop_map_$$net.png; \
	done

# Five worst setup and hold paths of each mode at SS and FF, from the sign-off
# run's timing reports
worst-paths:
	@mkdir -p $(REPORTS)
	python3 scripts/worst_paths.py $(SIGNOFF_OUT)/timing > $(REPORTS)/worst_paths.rpt
	@cat $(REPORTS)/worst_paths.rpt

# Every own check runs, and a miss fails the target after all have run.
own-checks:
	@failed=0; \
	for check in check-floorplan spare-check scan-shift reset-x slvt-share clock-targets unit-check ir-levels; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAILED"; failed=1; }; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Sign-off: every stage to GDS and views, the sign-off command, the own checks
# ------------------------------------------------------------------------------
SIGNOFF_OUT   ?= build/signoff/$(DESIGN)
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

signoff: final views
	@status=0; \
	$(MAKE) --no-print-directory power-feed-check || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Timing survey of release 1.4 at the 1.1 GHz grade
# ------------------------------------------------------------------------------
# Release 1.4 is built from its own commit in a worktree with its own
# constraints. Only then are the grade's constraints and limits copied in, and
# the sign-off's slack check and the path reports time its routed layout. The
# slack check fails at the grade, which is what the survey records.
SURVEY_RELEASE ?= 6902e57
SURVEY_DIR     ?= $(BUILD)/survey
SURVEY_SRC      = $(SURVEY_DIR)/release_1_4

.PHONY: timing-survey
timing-survey:
	@test -d $(SURVEY_SRC) || git worktree add --detach $(SURVEY_SRC) $(SURVEY_RELEASE)
	@git -C $(SURVEY_SRC) checkout -q -- constraints signoff
	$(MAKE) -C $(SURVEY_SRC) eco2
	cp constraints/func.sdc constraints/shift.sdc $(SURVEY_SRC)/constraints/
	cp signoff/okenite_dpd.limits.toml $(SURVEY_SRC)/signoff/
	-cd $(SURVEY_SRC) && signoff run signoff/okenite_dpd_eco2.toml --only slack -j $(SIGNOFF_CORES) \
	    --out $(abspath $(SURVEY_DIR))/slack
	@for corner in SS FF; do \
	    env SURVEY_FROM=$(abspath $(SURVEY_DIR))/slack/timing/func/$$corner/sta.tcl \
	        SURVEY_OUT=$(abspath $(SURVEY_DIR))/paths/func_$$corner \
	        openroad -no_splash -no_init -threads 1 -exit flow/survey_paths.tcl \
	        > $(SURVEY_DIR)/paths_$$corner.log 2>&1 || { tail -20 $(SURVEY_DIR)/paths_$$corner.log; exit 1; }; \
	done
	python3 scripts/timing_survey.py units $(SURVEY_DIR)/paths/func_SS/setup.rpt
	python3 scripts/timing_survey.py classes $(SURVEY_DIR)/paths/func_SS/setup.rpt --rst
