# ==============================================================================
# eco.mk : release 1.2 engineering change on the routed release 1.1
# ==============================================================================

ECO           := $(DESIGN)_eco1
ECO_BUILD     := build/eco
ECO_SRC       := $(ECO_BUILD)/src
ECO_PATCHES    = eco/rtl.patch $(wildcard eco/tests.patch)
ECO_RTL       := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH      = $(ECO_BUILD)/synth/$(DESIGN).v

.PHONY: eco-src eco-synth

eco-src:   $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# The release's RTL, bench and cases are copied under the build folder and
# patched there. The copy's design.json names the copied files, relative to
# the project's root, from which the sign-off command runs the bench.
ECO_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v tb/units/*) \
             $(wildcard tests/cases/*) design.json $(ECO_PATCHES)

$(ECO_BUILD)/stamps/src.sum: FORCE
	$(call stamp,$(ECO_INPUTS),eco-src)

$(ECO_SRC)/design.json: $(ECO_BUILD)/stamps/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch \
	        || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@sed -e 's|"rtl/|"$(ECO_SRC)/rtl/|' -e 's|"tb/|"$(ECO_SRC)/tb/|' \
	    -e 's|"tests/cases"|"$(ECO_SRC)/tests/cases"|' design.json > $@
	@echo "eco-src: $(ECO_SRC), patched by $(ECO_PATCHES)"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The reference of the equivalence checks: the change made by hand on the
# routed database must equal this netlist register by register.
$(ECO_BUILD)/stamps/synth.sum $(ECO_SYNTH): BUILD     = $(ECO_BUILD)
$(ECO_BUILD)/stamps/synth.sum $(ECO_SYNTH): RTL_FILES = $(ECO_RTL)

$(ECO_BUILD)/stamps/synth.sum: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_RTL) $(SDC_FUNC) tools/synth.tcl,$(SYNTH_CMD))

$(ECO_SYNTH): $(ECO_BUILD)/stamps/synth.sum
	@mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	@echo "synthesis of the patched RTL, log $(ECO_BUILD)/logs/synth.log"
	@$(SYNTH_CMD) > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_BUILD)/logs/synth.log

# ------------------------------------------------------------------------------
# Start: release 1.1's final layout, held to its committed digest
# ------------------------------------------------------------------------------
# The Makefile and the flow's settings are not locked, so the rebuilt start is
# compared with the digest of release 1.1's final layout (every component
# with its master, place and orientation, every pin with its shapes) before
# the change runs.
ECO_WORK      := $(abspath $(ECO_BUILD)/orfs)
ECO_RESULTS   := $(ECO_WORK)/results/asap7/$(DESIGN)/base
ECO_LOGS      := $(ECO_WORK)/logs/asap7/$(DESIGN)/base
ECO_REPORTS   := $(ECO_BUILD)/reports
ECO_ORFS       = $(ORFS) WORK_HOME=$(ECO_WORK)
ECO_FINAL_DEF  = $(ECO_BUILD)/$(ECO)_final.def
ECO_FINAL_GDS  = $(ECO_BUILD)/$(ECO)_final.gds
START_DIGEST   = eco/release_1_1.digest

.PHONY: eco-start-check eco-edit eco-route eco-final eco

eco-start-check: $(ECO_REPORTS)/start_digest.rpt
eco-edit:        $(ECO_RESULTS)/5_1_grt.odb
eco-route:       $(ECO_RESULTS)/5_route.odb
eco-final:       $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
eco:             eco-final eco-synth

$(ECO_REPORTS)/start_digest.rpt: $(FINAL_DEF) $(START_DIGEST) scripts/layout_digest.py
	@mkdir -p $(@D)
	@python3 scripts/layout_digest.py $(FINAL_DEF) --compare $(START_DIGEST) > $@.new; status=$$?; \
	    cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

$(ECO_RESULTS)/0_start.odb: $(ECO_REPORTS)/start_digest.rpt $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(ECO_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $@
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/0_start.sdc

# ------------------------------------------------------------------------------
# Netlist change, placement of the new cells, global routing of their nets
# ------------------------------------------------------------------------------
$(ECO_BUILD)/stamps/edit.sum: $(ECO_RESULTS)/0_start.odb FORCE
	$(call stamp,$(ECO_RESULTS)/0_start.odb $(ECO_RESULTS)/0_start.sdc $(ORFS_REPORTS)/scan_chains.rpt eco/eco.tcl flow/config.mk flow/set_rc.tcl,$(ECO_ORFS))

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_BUILD)/stamps/edit.sum
	@mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs
	@echo "eco edit: log $(ECO_BUILD)/logs/edit.log"
	@env ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_cells.rpt) ECO_CHAINS=$(abspath $(ECO_REPORTS)/scan_chains.rpt) \
	    BASE_CHAINS=$(ORFS_REPORTS)/scan_chains.rpt \
	    $(ECO_ORFS) run RUN_LOG_NAME_STEM=eco_edit RUN_SCRIPT=$(abspath eco/eco.tcl) \
	    > $(ECO_BUILD)/logs/edit.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/edit.log; exit 1; }
	@mv $(ECO_RESULTS)/1_edit.odb $@
	@mv $(ECO_RESULTS)/1_edit.sdc $(ECO_RESULTS)/5_1_grt.sdc
	@grep "^ECO:" $(ECO_BUILD)/logs/edit.log

# ------------------------------------------------------------------------------
# Detailed routing, repair on the extracted routes, fill, final report, GDS
# ------------------------------------------------------------------------------
# The flow's own steps and hooks, as for release 1.1: the routed repair keeps
# the flow's margins. The start cells stay held until fill.
$(ECO_BUILD)/stamps/route.sum: $(ECO_RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$(ECO_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS) eco/release_cells.tcl,$(ECO_ORFS))

$(ECO_RESULTS)/5_route.odb: $(ECO_BUILD)/stamps/route.sum
	@echo "eco route: log $(ECO_BUILD)/logs/route.log"
	@start=$$(date +%s); \
	    $(ECO_ORFS) NUM_CORES=$(ROUTE_THREADS) PRE_FILLCELL_TCL=$(abspath eco/release_cells.tcl) \
	        do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	        > $(ECO_BUILD)/logs/route.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/route.log; exit 1; }; \
	    echo "eco route $$(( $$(date +%s) - start )) s"
	@cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_2_route.sdc
	@grep "^ECO:\|RCX-0910" $(ECO_BUILD)/logs/route.log

# The placed and repaired change before fill, for the floorplan check
ECO_PLACED_DEF = $(ECO_BUILD)/$(ECO)_placed.def

$(ECO_PLACED_DEF): RUN_SCRIPT = flow/write_def.tcl
$(ECO_PLACED_DEF): RUN_LOG    = eco_write_def_placed
$(ECO_PLACED_DEF): $(ECO_RESULTS)/5_route.odb flow/write_def.tcl
	@env DEF_STAGE=5_2_route OUT_DEF=$(abspath $@) $(ECO_RUN) > $(ECO_BUILD)/logs/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/$(RUN_LOG).log; exit 1; }

$(ECO_BUILD)/stamps/final.sum: $(ECO_RESULTS)/5_route.odb FORCE
	$(call stamp,$(ECO_RESULTS)/5_route.odb $(FINAL_SCRIPTS),$(ECO_ORFS))

$(ECO_RESULTS)/6_final.gds: $(ECO_BUILD)/stamps/final.sum
	@echo "eco final: log $(ECO_BUILD)/logs/final.log"
	@$(ECO_ORFS) do-finish do-gds > $(ECO_BUILD)/logs/final.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/final.log; exit 1; }

$(ECO_FINAL_DEF): $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.gds
	cp $< $@

# ------------------------------------------------------------------------------
# Own checks on the change's layout
# ------------------------------------------------------------------------------
# The same scripts as for release 1.1, on the change's final DEF and netlist,
# its chain report and the patched RTL.
ECO_NETLIST = $(ECO_RESULTS)/6_final.v
ECO_CHECKS  = $(ECO_BUILD)/checks
ECO_RUN     = $(ECO_ORFS) run RUN_LOG_NAME_STEM=$(RUN_LOG) RUN_SCRIPT=$(abspath $(RUN_SCRIPT))

.PHONY: eco-check-floorplan eco-scan-shift eco-reset-x eco-slvt-share eco-clock-targets eco-unit-check \
        eco-own-checks

eco-check-floorplan: $(ECO_PLACED_DEF) $(FLOORPLAN_DEF)
	@python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) \
	    --placed $(ECO_PLACED_DEF) --lef $(CHECK_LEFS) --report $(ECO_REPORTS)/check_floorplan.rpt

eco-scan-shift: eco-final
	python3 scripts/scan_shift_sim.py --netlist $(ECO_NETLIST) --chains $(ECO_REPORTS)/scan_chains.rpt \
	    --kit $(CELL_MODELS) --models $(SIM_MODELS) --work $(ECO_CHECKS)/scan_shift --simulator "$(CHECK_SIM)" \
	    --report $(ECO_REPORTS)/scan_shift.rpt

eco-reset-x: eco-final eco-synth
	python3 scripts/reset_x_sim.py --design $(ECO_SRC)/design.json --models $(SIM_MODELS) \
	    --work $(ECO_CHECKS)/reset_x_rtl --simulator "$(CHECK_SIM)" --report $(ECO_REPORTS)/reset_x_rtl.rpt
	python3 scripts/reset_x_sim.py --netlist $(ECO_SYNTH) --kit $(CELL_MODELS) --models $(SIM_MODELS) \
	    --work $(ECO_CHECKS)/reset_x_synth --simulator "$(CHECK_SIM)" --report $(ECO_REPORTS)/reset_x_synth.rpt
	python3 scripts/reset_x_sim.py --netlist $(ECO_NETLIST) --kit $(CELL_MODELS) --models $(SIM_MODELS) \
	    --work $(ECO_CHECKS)/reset_x_final --simulator "$(CHECK_SIM)" --report $(ECO_REPORTS)/reset_x_final.rpt

eco-slvt-share: eco-final
	python3 scripts/slvt_share.py --def $(ECO_FINAL_DEF) --lef $(CHECK_LEFS) --report $(ECO_REPORTS)/slvt_share.rpt

$(ECO_REPORTS)/clocks.rpt: RUN_SCRIPT = flow/report_clocks.tcl
$(ECO_REPORTS)/clocks.rpt: RUN_LOG    = report_clocks
$(ECO_REPORTS)/clocks.rpt: $(ECO_RESULTS)/6_final.gds flow/report_clocks.tcl constraints/shift.sdc
	@mkdir -p $(ECO_REPORTS)
	@for corner in slow fast; do \
	    env CLOCK_REPORT=$(abspath $@)_$$corner SPEF_FILE=$(ECO_RESULTS)/6_final.spef \
	        $(ECO_RUN) CORNERS=$$corner > $(ECO_BUILD)/logs/$(RUN_LOG)_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/logs/$(RUN_LOG)_$$corner.log; exit 1; }; \
	    env CLOCK_MODE=shift SHIFT_SDC=$(abspath constraints/shift.sdc) CLOCK_REPORT=$(abspath $@)_shift_$$corner \
	        SPEF_FILE=$(ECO_RESULTS)/6_final.spef $(ECO_RUN) CORNERS=$$corner \
	        > $(ECO_BUILD)/logs/$(RUN_LOG)_shift_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/logs/$(RUN_LOG)_shift_$$corner.log; exit 1; }; \
	done
	@cat $@_slow $@_fast > $@ && cat $@_shift_slow $@_shift_fast > $(ECO_REPORTS)/clocks_shift.rpt
	@rm $@_slow $@_fast $@_shift_slow $@_shift_fast

eco-clock-targets: $(ECO_REPORTS)/clocks.rpt
	@python3 scripts/check_clocks.py --regions $(ECO_REPORTS)/clock_regions.rpt $(ECO_REPORTS)/clocks.rpt \
	    $(ECO_REPORTS)/clocks_shift.rpt > $(ECO_REPORTS)/clock_targets.rpt; status=$$?; \
	    cat $(ECO_REPORTS)/clock_targets.rpt $(ECO_REPORTS)/clock_regions.rpt; exit $$status

# The release's three units on the patched RTL, and the result_peak unit,
# which compares RESULT_PEAK with RESULT_DELAY at every clk_core edge
eco-unit-check: eco-src
	python3 tb/units/unit_check.py --simulator "$(CHECK_SIM)" --source $(ECO_SRC) \
	    --unit tx_path --unit capture_search --unit fit_side --unit result_peak \
	    --work $(ECO_CHECKS)/units --report $(ECO_REPORTS)/unit_check.rpt $(UNIT_ARGS)

eco-own-checks:
	@failed=0; \
	for check in eco-check-floorplan eco-scan-shift eco-reset-x eco-slvt-share eco-clock-targets eco-unit-check; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAILED"; failed=1; }; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Hand-off views of the change
# ------------------------------------------------------------------------------
# As for release 1.1: each view in a session of its own, one corner a
# session for the timing models.
ECO_VIEWS      = $(ECO_BUILD)/views
ECO_VIEW_FILES = $(addprefix $(ECO_VIEWS)/$(DESIGN),.gds .lef .v .spef .sdc _shift.sdc \
                     _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)
ECO_FUNC_SDC_VIEWS  = $(ECO_VIEWS)/$(DESIGN).sdc $(ECO_VIEWS)/$(DESIGN)_model.sdc
ECO_SHIFT_SDC_VIEWS = $(ECO_VIEWS)/$(DESIGN)_shift.sdc $(ECO_VIEWS)/$(DESIGN)_shift_model.sdc

.PHONY: eco-views eco-picture
eco-views: $(ECO_VIEW_FILES)

$(ECO_VIEWS)/%: RUN_SCRIPT = flow/write_views.tcl
$(ECO_VIEWS)/%: RUN_LOG    = eco_views_$(subst .,_,$(@F))

define eco_view_session
	@mkdir -p $(ECO_VIEWS) $(ECO_BUILD)/logs
	@echo "eco views: $(notdir $(1)), log $(ECO_BUILD)/logs/$(RUN_LOG).log"
	@env SPEF_FILE=$(ECO_RESULTS)/6_final.spef VIEW_FILE=$(abspath $(firstword $(1))) $(2) \
	    $(ECO_RUN) $(3) > $(ECO_BUILD)/logs/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/$(RUN_LOG).log; exit 1; }
	@for view in $(1); do test -s $$view || { echo "eco views: $$view was not written"; exit 1; }; done
endef

$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_RESULTS)/6_final.gds flow/write_views.tcl
	$(call eco_view_session,$@,VIEW_PART=abstract)

$(ECO_FUNC_SDC_VIEWS) &: $(ECO_RESULTS)/6_final.gds flow/write_views.tcl $(SDC_FUNC)
	$(call eco_view_session,$(ECO_FUNC_SDC_VIEWS),VIEW_PART=constraints MODE_SDC=$(abspath $(SDC_FUNC)) \
	    MODEL_SDC=$(abspath $(lastword $(ECO_FUNC_SDC_VIEWS))))

$(ECO_SHIFT_SDC_VIEWS) &: $(ECO_RESULTS)/6_final.gds flow/write_views.tcl constraints/shift.sdc
	$(call eco_view_session,$(ECO_SHIFT_SDC_VIEWS),VIEW_PART=constraints MODE_SDC=$(abspath constraints/shift.sdc) \
	    MODEL_SDC=$(abspath $(lastword $(ECO_SHIFT_SDC_VIEWS))))

$(ECO_VIEWS)/$(DESIGN)_shift_%.lib: $(ECO_VIEWS)/$(DESIGN)_shift_model.sdc $(ECO_RESULTS)/6_final.gds flow/write_views.tcl
	$(call eco_view_session,$@,VIEW_PART=model MODEL_SDC=$(abspath $<) MODEL_LIBRARY=$(DESIGN)_shift_$*,CORNERS=$*)

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_VIEWS)/$(DESIGN)_model.sdc $(ECO_RESULTS)/6_final.gds flow/write_views.tcl
	$(call eco_view_session,$@,VIEW_PART=model MODEL_SDC=$(abspath $<) MODEL_LIBRARY=$(DESIGN)_$*,CORNERS=$*)

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEWS)/$(DESIGN).v: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.v $@

$(ECO_VIEWS)/$(DESIGN).spef: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.spef $@

# The change's cells and their nets on the final layout
eco-picture: $(ECO_BUILD)/$(ECO)_cells.png

$(ECO_BUILD)/$(ECO)_cells.png: $(ECO_FINAL_DEF) scripts/eco_map.py
	python3 scripts/eco_map.py $(ECO_FINAL_DEF) --cells '*eco1_*' '*res_peak_valid*' \
	    --lef $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF_DIR)/$(m).lef) --out $@

# The change leaves the grid as it is, so release 1.1's feed points serve.
.PHONY: eco-power-feed-check
eco-power-feed-check: eco-final
	@python3 scripts/power_feed.py $(ECO_FINAL_DEF) --out $(ECO_BUILD)/power_feed.toml
	@diff -q signoff/power_feed.toml $(ECO_BUILD)/power_feed.toml > /dev/null \
	    || { echo "power feed: signoff/power_feed.toml does not match $(ECO_FINAL_DEF)"; exit 1; }
	@echo "power feed: signoff/power_feed.toml matches $(ECO_FINAL_DEF)"

# Worst setup and hold of each new path group at SS and FF, from the final
# database and its extraction (a record of the change, not a check)
$(ECO_REPORTS)/eco_paths.rpt: RUN_SCRIPT = flow/report_eco_paths.tcl
$(ECO_REPORTS)/eco_paths.rpt: RUN_LOG    = report_eco_paths

.PHONY: eco-paths
eco-paths: $(ECO_REPORTS)/eco_paths.rpt

$(ECO_REPORTS)/eco_paths.rpt: $(ECO_RESULTS)/6_final.gds flow/report_eco_paths.tcl constraints/shift.sdc
	@for mode in func shift; do \
	    for corner in slow fast; do \
	        env PATH_REPORT=$(abspath $@)_$${mode}_$$corner MODE_SDC=$(abspath constraints/$$mode.sdc) \
	            SPEF_FILE=$(ECO_RESULTS)/6_final.spef $(ECO_RUN) CORNERS=$$corner \
	            > $(ECO_BUILD)/logs/$(RUN_LOG)_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(ECO_BUILD)/logs/$(RUN_LOG)_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	@{ echo "mode func"; cat $@_func_slow; tail -n +2 $@_func_fast; \
	   echo; echo "mode shift"; cat $@_shift_slow; tail -n +2 $@_shift_fast; } > $@
	@rm $@_func_slow $@_func_fast $@_shift_slow $@_shift_fast
	@cat $@

# ------------------------------------------------------------------------------
# Peaks of the change's cases, and its sign-off
# ------------------------------------------------------------------------------
# The test patch carries the peaks that the model gives, which are written
# again and compared, as make model-check does for release 1.1's cases.
.PHONY: eco-model-check eco-worst-paths eco-signoff

eco-model-check: eco-src
	rm -rf $(ECO_BUILD)/peaks
	python3 model/gen_cases.py --peaks --out $(ECO_BUILD)/peaks > /dev/null
	diff -r -q $(ECO_SRC)/tests/cases/peaks $(ECO_BUILD)/peaks

ECO_SIGNOFF_OUT ?= build/signoff/$(ECO)

eco-worst-paths:
	@mkdir -p $(ECO_REPORTS)
	python3 scripts/worst_paths.py $(ECO_SIGNOFF_OUT)/timing > $(ECO_REPORTS)/worst_paths.rpt
	@cat $(ECO_REPORTS)/worst_paths.rpt

# Run by make signoff after release 1.1's sign-off, with its SIGNOFF_FLAGS
eco-signoff: eco eco-views eco-picture
	@status=0; \
	$(MAKE) --no-print-directory eco-power-feed-check || status=1; \
	signoff run signoff/$(ECO).toml -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco-worst-paths || status=1; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status
