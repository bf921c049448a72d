# ==============================================================================
# eco2.mk : release 1.4 metal-only change on release 1.3
# ==============================================================================

ECO2          := $(DESIGN)_eco2
ECO2_BUILD    := build/eco2
ECO2_SRC      := $(ECO2_BUILD)/src
ECO2_PATCHES   = eco2/rtl.patch $(wildcard eco2/tests.patch)
ECO2_RTL      := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SYNTH     = $(ECO2_BUILD)/synth/$(DESIGN).v

.PHONY: eco2-src eco2-synth

eco2-src:   $(ECO2_SRC)/design.json
eco2-synth: $(ECO2_SYNTH)

# ------------------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------------------
# Release 1.3's RTL, bench, cases and design.json are copied under the build
# folder and patched there. The change's own cases go into the copy's case
# folder, and the copy's design.json names the copied files relative to the
# project's root, from which the sign-off command runs the bench.
ECO2_INPUTS = $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v tb/units/*) design.json $(ECO2_PATCHES) \
              $(sort $(shell find tests/cases $(wildcard eco2/cases) -type f))

$(ECO2_BUILD)/stamps/src.sum: FORCE
	$(call stamp,$(ECO2_INPUTS),eco2-src)

$(ECO2_SRC)/design.json: $(ECO2_BUILD)/stamps/src.sum
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb design.json $(ECO2_SRC)/
	@cp -r tests/cases $(ECO2_SRC)/tests/
	@if [ -d eco2/cases ]; then cp -r eco2/cases $(ECO2_SRC)/tests/cases/manual; fi
	@for patch in $(ECO2_PATCHES); do \
	    patch -d $(ECO2_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch \
	        || { echo "eco2-src: $$patch does not apply"; rm -f $@; exit 1; }; \
	done
	@sed -i -e 's|"rtl/|"$(ECO2_SRC)/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tb/|' \
	    -e 's|"tests/cases"|"$(ECO2_SRC)/tests/cases"|' $@
	@echo "eco2-src: $(ECO2_SRC), patched by $(ECO2_PATCHES)"

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The reference of the equivalence checks: the netlist changed by hand on the
# spare cells must equal this netlist register by register.
$(ECO2_BUILD)/stamps/synth.sum $(ECO2_SYNTH): BUILD     = $(ECO2_BUILD)
$(ECO2_BUILD)/stamps/synth.sum $(ECO2_SYNTH): RTL_FILES = $(ECO2_RTL)

$(ECO2_BUILD)/stamps/synth.sum: $(ECO2_SRC)/design.json FORCE
	$(call stamp,$(ECO2_RTL) $(SDC_FUNC) tools/synth.tcl,$(SYNTH_CMD))

$(ECO2_SYNTH): $(ECO2_BUILD)/stamps/synth.sum
	@mkdir -p $(ECO2_BUILD)/synth $(ECO2_BUILD)/logs
	@echo "synthesis of the patched RTL, log $(ECO2_BUILD)/logs/synth.log"
	@$(SYNTH_CMD) > $(ECO2_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO2_BUILD)/logs/synth.log

# ------------------------------------------------------------------------------
# Start: release 1.3's final layout, held to its committed digest
# ------------------------------------------------------------------------------
# The digest holds every component with its master, place and orientation,
# every pin with its shapes, and every net with its connections, wires and
# vias, one hash a net. It was written from a rebuild of release 1.3 that
# reproduced release 1.3's recorded spare list and sign-off figures.
ECO2_WORK      := $(abspath $(ECO2_BUILD)/orfs)
ECO2_RESULTS   := $(ECO2_WORK)/results/asap7/$(DESIGN)/base
ECO2_REPORTS   := $(ECO2_BUILD)/reports
ECO2_ORFS       = $(ORFS) WORK_HOME=$(ECO2_WORK)
ECO2_RUN        = $(ECO2_ORFS) run RUN_LOG_NAME_STEM=$(RUN_LOG) RUN_SCRIPT=$(abspath $(RUN_SCRIPT))
ECO2_FINAL_DEF  = $(ECO2_BUILD)/$(ECO2)_final.def
ECO2_FINAL_GDS  = $(ECO2_BUILD)/$(ECO2)_final.gds
ECO2_DIGEST     = eco2/release_1_3.digest

.PHONY: eco2-start-check eco2-edit eco2-route eco2-final eco2

eco2-start-check: $(ECO2_REPORTS)/start_digest.rpt
eco2-edit:        $(ECO2_RESULTS)/1_edit.odb
eco2-route:       $(ECO2_RESULTS)/5_route.odb
eco2-final:       $(ECO2_FINAL_DEF) $(ECO2_FINAL_GDS)
eco2:             eco2-final eco2-synth

$(ECO2_REPORTS)/start_digest.rpt: $(FINAL_DEF) $(ECO2_DIGEST) scripts/layout_digest.py
	@mkdir -p $(@D)
	@python3 scripts/layout_digest.py $(FINAL_DEF) --compare $(ECO2_DIGEST) > $@.new; status=$$?; \
	    cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else exit 1; fi

$(ECO2_RESULTS)/0_start.odb: $(ECO2_REPORTS)/start_digest.rpt $(ORFS_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_RESULTS)
	cp $(ORFS_RESULTS)/6_final.odb $@
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO2_RESULTS)/0_start.sdc

# ------------------------------------------------------------------------------
# Netlist change on the spares and global routing of the changed nets
# ------------------------------------------------------------------------------
$(ECO2_BUILD)/stamps/edit.sum: $(ECO2_RESULTS)/0_start.odb FORCE
	$(call stamp,$(ECO2_RESULTS)/0_start.odb $(ECO2_RESULTS)/0_start.sdc $(SCAN_REPORT) eco2/edit.tcl \
	    flow/config.mk flow/set_rc.tcl,$(ECO2_ORFS))

$(ECO2_RESULTS)/1_edit.odb: $(ECO2_BUILD)/stamps/edit.sum
	@mkdir -p $(ECO2_REPORTS) $(ECO2_BUILD)/logs
	@echo "eco2 edit: log $(ECO2_BUILD)/logs/edit.log"
	@env ECO_REPORT=$(abspath $(ECO2_REPORTS)/eco_cells.rpt) ECO_CHAINS=$(abspath $(ECO2_REPORTS)/scan_chains.rpt) \
	    BASE_CHAINS=$(SCAN_REPORT) \
	    $(ECO2_ORFS) run RUN_LOG_NAME_STEM=eco2_edit RUN_SCRIPT=$(abspath eco2/edit.tcl) \
	    > $(ECO2_BUILD)/logs/edit.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/edit.log; exit 1; }
	@grep "^ECO:" $(ECO2_BUILD)/logs/edit.log

# ------------------------------------------------------------------------------
# Detailed routing of the changed nets, final report and GDS
# ------------------------------------------------------------------------------
# No repair and no fill stage: the filler cells of release 1.3 stay.
$(ECO2_BUILD)/stamps/route.sum: $(ECO2_RESULTS)/1_edit.odb FORCE
	$(call stamp,$(ECO2_RESULTS)/1_edit.odb eco2/route.tcl flow/config.mk flow/set_rc.tcl,$(ECO2_ORFS))

$(ECO2_RESULTS)/5_route.odb: $(ECO2_BUILD)/stamps/route.sum
	@echo "eco2 route: log $(ECO2_BUILD)/logs/route.log"
	@start=$$(date +%s); \
	    $(ECO2_ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_LOG_NAME_STEM=eco2_route RUN_SCRIPT=$(abspath eco2/route.tcl) \
	        > $(ECO2_BUILD)/logs/route.log 2>&1 || { tail -20 $(ECO2_BUILD)/logs/route.log; exit 1; }; \
	    echo "eco2 route $$(( $$(date +%s) - start )) s"
	@$(DRT_SUMMARY) $(ECO2_BUILD)/logs/route.log | tail -4

$(ECO2_BUILD)/stamps/final.sum: $(ECO2_RESULTS)/5_route.odb FORCE
	$(call stamp,$(ECO2_RESULTS)/5_route.odb $(FINAL_SCRIPTS),$(ECO2_ORFS))

$(ECO2_RESULTS)/6_final.gds: $(ECO2_BUILD)/stamps/final.sum
	@echo "eco2 final: log $(ECO2_BUILD)/logs/final.log"
	@$(ECO2_ORFS) do-finish do-gds > $(ECO2_BUILD)/logs/final.log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/logs/final.log; exit 1; }

$(ECO2_FINAL_DEF): $(ECO2_RESULTS)/6_final.gds
	cp $(ECO2_RESULTS)/6_final.def $@

$(ECO2_FINAL_GDS): $(ECO2_RESULTS)/6_final.gds
	cp $< $@

# Nets whose entries differ from release 1.3's final layout (a record)
$(ECO2_REPORTS)/nets_changed.rpt: $(ECO2_FINAL_DEF) $(FINAL_DEF) scripts/layout_digest.py
	python3 scripts/layout_digest.py $(ECO2_FINAL_DEF) --nets $(FINAL_DEF) > $@

# ------------------------------------------------------------------------------
# Own checks on the change's layout
# ------------------------------------------------------------------------------
# The release's scripts on the change's final DEF and netlist, its chain
# report and the patched RTL. The floorplan check reads the change's final
# DEF without its filler and decap cells, which were laid after placement.
ECO2_NETLIST    = $(ECO2_RESULTS)/6_final.v
ECO2_CHECKS     = $(ECO2_BUILD)/checks
ECO2_PLACED_DEF = $(ECO2_BUILD)/$(ECO2)_placed.def

$(ECO2_PLACED_DEF): $(ECO2_FINAL_DEF) scripts/placed_view.py
	python3 scripts/placed_view.py $(ECO2_FINAL_DEF) --out $@

.PHONY: eco2-check-floorplan eco2-spare-check eco2-spare-list eco2-scan-shift eco2-reset-x eco2-slvt-share \
        eco2-clock-targets eco2-unit-check eco2-unit-run eco2-gds-layers eco2-own-checks

eco2-check-floorplan: $(ECO2_PLACED_DEF) $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) \
	    --placed $(ECO2_PLACED_DEF) --lef $(CHECK_LEFS) --report $(ECO2_REPORTS)/check_floorplan.rpt

# Unused spares against their plan, used ones listed by name
eco2-spare-check: eco2-final
	python3 scripts/check_spares.py --def $(ECO2_FINAL_DEF) --listing $(SPARE_LISTING) --lef $(CHECK_LEFS) \
	    --used $(ECO2_REPORTS)/eco_cells.rpt --report $(ECO2_REPORTS)/spare_check.rpt

# The spare and tie cells of the change's layout, the used ones marked
# (doc/spare_cells.csv is generated here from release 1.4)
eco2-spare-list: eco2-final
	python3 scripts/check_spares.py --def $(ECO2_FINAL_DEF) --listing $(SPARE_LISTING) --lef $(CHECK_LEFS) \
	    --used $(ECO2_REPORTS)/eco_cells.rpt --csv doc/spare_cells.csv > /dev/null

eco2-scan-shift: eco2-final
	python3 scripts/scan_shift_sim.py --netlist $(ECO2_NETLIST) --chains $(ECO2_REPORTS)/scan_chains.rpt \
	    --kit $(CELL_MODELS) --exclude 'spare_*' --models $(SIM_MODELS) --work $(ECO2_CHECKS)/scan_shift \
	    --simulator "$(CHECK_SIM)" --report $(ECO2_REPORTS)/scan_shift.rpt

eco2-reset-x: eco2-final eco2-synth
	python3 scripts/reset_x_sim.py --design $(ECO2_SRC)/design.json --models $(SIM_MODELS) \
	    --work $(ECO2_CHECKS)/reset_x_rtl --simulator "$(CHECK_SIM)" --report $(ECO2_REPORTS)/reset_x_rtl.rpt
	python3 scripts/reset_x_sim.py --netlist $(ECO2_SYNTH) --kit $(CELL_MODELS) --models $(SIM_MODELS) \
	    --work $(ECO2_CHECKS)/reset_x_synth --simulator "$(CHECK_SIM)" --report $(ECO2_REPORTS)/reset_x_synth.rpt
	python3 scripts/reset_x_sim.py --netlist $(ECO2_NETLIST) --kit $(CELL_MODELS) --models $(SIM_MODELS) \
	    --work $(ECO2_CHECKS)/reset_x_final --simulator "$(CHECK_SIM)" --report $(ECO2_REPORTS)/reset_x_final.rpt

# Only metal and via masks from M2 to M7 may differ from release 1.3's GDS.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
ECO2_LAYERS     = M2 V1 M3 V2 M4 V3 M5 V4 M6 V5 M7 V6

eco2-gds-layers: eco2-final
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $(FINAL_GDS) $(ECO2_FINAL_GDS) \
	    --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --allow $(ECO2_LAYERS) \
	    --report $(ECO2_REPORTS)/gds_layers.rpt

eco2-slvt-share: eco2-final
	python3 scripts/slvt_share.py --def $(ECO2_FINAL_DEF) --lef $(CHECK_LEFS) --report $(ECO2_REPORTS)/slvt_share.rpt

$(ECO2_REPORTS)/clocks.rpt: RUN_SCRIPT = flow/report_clocks.tcl
$(ECO2_REPORTS)/clocks.rpt: RUN_LOG    = eco2_report_clocks
$(ECO2_REPORTS)/clocks.rpt: $(ECO2_RESULTS)/6_final.gds flow/report_clocks.tcl constraints/shift.sdc
	@mkdir -p $(ECO2_REPORTS)
	@for corner in slow fast; do \
	    env CLOCK_REPORT=$(abspath $@)_$$corner SPEF_FILE=$(ECO2_RESULTS)/6_final.spef \
	        $(ECO2_RUN) CORNERS=$$corner > $(ECO2_BUILD)/logs/$(RUN_LOG)_$$corner.log 2>&1 \
	        || { tail -20 $(ECO2_BUILD)/logs/$(RUN_LOG)_$$corner.log; exit 1; }; \
	    env CLOCK_MODE=shift SHIFT_SDC=$(abspath constraints/shift.sdc) CLOCK_REPORT=$(abspath $@)_shift_$$corner \
	        SPEF_FILE=$(ECO2_RESULTS)/6_final.spef $(ECO2_RUN) CORNERS=$$corner \
	        > $(ECO2_BUILD)/logs/$(RUN_LOG)_shift_$$corner.log 2>&1 \
	        || { tail -20 $(ECO2_BUILD)/logs/$(RUN_LOG)_shift_$$corner.log; exit 1; }; \
	done
	@cat $@_slow $@_fast > $@ && cat $@_shift_slow $@_shift_fast > $(ECO2_REPORTS)/clocks_shift.rpt
	@rm $@_slow $@_fast $@_shift_slow $@_shift_fast

eco2-clock-targets: $(ECO2_REPORTS)/clocks.rpt
	@python3 scripts/check_clocks.py --regions $(ECO2_REPORTS)/clock_regions.rpt $(ECO2_REPORTS)/clocks.rpt \
	    $(ECO2_REPORTS)/clocks_shift.rpt > $(ECO2_REPORTS)/clock_targets.rpt; status=$$?; \
	    cat $(ECO2_REPORTS)/clock_targets.rpt $(ECO2_REPORTS)/clock_regions.rpt; exit $$status

# The release's units on the patched RTL and bench, with the change's own.
# eco2-unit-run runs them on the copy as it stands, with no remake of it, so a
# fault planted in the copy stays there.
eco2-unit-check: eco2-src
	@$(MAKE) --no-print-directory eco2-unit-run

eco2-unit-run:
	python3 $(ECO2_SRC)/tb/units/unit_check.py --simulator "$(CHECK_SIM)" --source $(ECO2_SRC) \
	    --work $(ECO2_CHECKS)/units --report $(ECO2_REPORTS)/unit_check.rpt $(UNIT_ARGS)

eco2-own-checks:
	@failed=0; \
	for check in eco2-check-floorplan eco2-spare-check eco2-gds-layers eco2-scan-shift eco2-reset-x \
	             eco2-slvt-share eco2-clock-targets eco2-unit-check; do \
	    $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAILED"; failed=1; }; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Hand-off views of the change
# ------------------------------------------------------------------------------
# As for release 1.3: each view in a session of its own, one corner a
# session for the timing models.
ECO2_VIEWS      = $(ECO2_BUILD)/views
ECO2_VIEW_FILES = $(addprefix $(ECO2_VIEWS)/$(DESIGN),.gds .lef .v .spef .sdc _shift.sdc \
                      _slow.lib _fast.lib _shift_slow.lib _shift_fast.lib)
ECO2_FUNC_SDC_VIEWS  = $(ECO2_VIEWS)/$(DESIGN).sdc $(ECO2_VIEWS)/$(DESIGN)_model.sdc
ECO2_SHIFT_SDC_VIEWS = $(ECO2_VIEWS)/$(DESIGN)_shift.sdc $(ECO2_VIEWS)/$(DESIGN)_shift_model.sdc

.PHONY: eco2-views eco2-picture
eco2-views: $(ECO2_VIEW_FILES)

$(ECO2_VIEWS)/%: RUN_SCRIPT = flow/write_views.tcl
$(ECO2_VIEWS)/%: RUN_LOG    = eco2_views_$(subst .,_,$(@F))

define eco2_view_session
	@mkdir -p $(ECO2_VIEWS) $(ECO2_BUILD)/logs
	@echo "eco2 views: $(notdir $(1)), log $(ECO2_BUILD)/logs/$(RUN_LOG).log"
	@env SPEF_FILE=$(ECO2_RESULTS)/6_final.spef VIEW_FILE=$(abspath $(firstword $(1))) $(2) \
	    $(ECO2_RUN) $(3) > $(ECO2_BUILD)/logs/$(RUN_LOG).log 2>&1 \
	    || { tail -20 $(ECO2_BUILD)/logs/$(RUN_LOG).log; exit 1; }
	@for view in $(1); do test -s $$view || { echo "eco2 views: $$view was not written"; exit 1; }; done
endef

$(ECO2_VIEWS)/$(DESIGN).lef: $(ECO2_RESULTS)/6_final.gds flow/write_views.tcl
	$(call eco2_view_session,$@,VIEW_PART=abstract)

$(ECO2_FUNC_SDC_VIEWS) &: $(ECO2_RESULTS)/6_final.gds flow/write_views.tcl $(SDC_FUNC)
	$(call eco2_view_session,$(ECO2_FUNC_SDC_VIEWS),VIEW_PART=constraints MODE_SDC=$(abspath $(SDC_FUNC)) \
	    MODEL_SDC=$(abspath $(lastword $(ECO2_FUNC_SDC_VIEWS))))

$(ECO2_SHIFT_SDC_VIEWS) &: $(ECO2_RESULTS)/6_final.gds flow/write_views.tcl constraints/shift.sdc
	$(call eco2_view_session,$(ECO2_SHIFT_SDC_VIEWS),VIEW_PART=constraints MODE_SDC=$(abspath constraints/shift.sdc) \
	    MODEL_SDC=$(abspath $(lastword $(ECO2_SHIFT_SDC_VIEWS))))

$(ECO2_VIEWS)/$(DESIGN)_shift_%.lib: $(ECO2_VIEWS)/$(DESIGN)_shift_model.sdc $(ECO2_RESULTS)/6_final.gds flow/write_views.tcl
	$(call eco2_view_session,$@,VIEW_PART=model MODEL_SDC=$(abspath $<) MODEL_LIBRARY=$(DESIGN)_shift_$*,CORNERS=$*)

$(ECO2_VIEWS)/$(DESIGN)_%.lib: $(ECO2_VIEWS)/$(DESIGN)_model.sdc $(ECO2_RESULTS)/6_final.gds flow/write_views.tcl
	$(call eco2_view_session,$@,VIEW_PART=model MODEL_SDC=$(abspath $<) MODEL_LIBRARY=$(DESIGN)_$*,CORNERS=$*)

$(ECO2_VIEWS)/$(DESIGN).gds: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_VIEWS)
	cp $< $@

$(ECO2_VIEWS)/$(DESIGN).v: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_VIEWS)
	cp $(ECO2_RESULTS)/6_final.v $@

$(ECO2_VIEWS)/$(DESIGN).spef: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_VIEWS)
	cp $(ECO2_RESULTS)/6_final.spef $@

# The used spares and their nets on the final layout
eco2-picture: $(ECO2_BUILD)/$(ECO2)_spares.png

$(ECO2_BUILD)/$(ECO2)_spares.png: $(ECO2_FINAL_DEF) scripts/cell_map.py $(ECO2_REPORTS)/eco_cells.rpt
	python3 scripts/cell_map.py $(ECO2_FINAL_DEF) --cells $$(awk '/^[^ ]/ { print $$1 }' $(ECO2_REPORTS)/eco_cells.rpt) \
	    --lef $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_64x28,$(ASAP7_LEF_DIR)/$(m).lef) --out $@

# The change leaves the grid as it is, so release 1.3's feed points serve.
.PHONY: eco2-power-feed-check
eco2-power-feed-check: eco2-final
	@python3 scripts/power_feed.py $(ECO2_FINAL_DEF) --out $(ECO2_BUILD)/power_feed.toml
	@diff -q signoff/power_feed.toml $(ECO2_BUILD)/power_feed.toml > /dev/null \
	    || { echo "power feed: signoff/power_feed.toml does not match $(ECO2_FINAL_DEF)"; exit 1; }
	@echo "power feed: signoff/power_feed.toml matches $(ECO2_FINAL_DEF)"

# Worst setup and hold through the change's cells at SS and FF in each mode,
# from the final database and its extraction (a record, not a check)
$(ECO2_REPORTS)/eco_paths.rpt: RUN_SCRIPT = eco2/report_paths.tcl
$(ECO2_REPORTS)/eco_paths.rpt: RUN_LOG    = eco2_report_paths

.PHONY: eco2-paths
eco2-paths: $(ECO2_REPORTS)/eco_paths.rpt

$(ECO2_REPORTS)/eco_paths.rpt: $(ECO2_RESULTS)/6_final.gds eco2/report_paths.tcl constraints/shift.sdc
	@for mode in func shift; do \
	    for corner in slow fast; do \
	        env PATH_REPORT=$(abspath $@)_$${mode}_$$corner MODE_SDC=$(abspath constraints/$$mode.sdc) \
	            ECO_CELLS=$(abspath $(ECO2_REPORTS)/eco_cells.rpt) SPEF_FILE=$(ECO2_RESULTS)/6_final.spef \
	            $(ECO2_RUN) CORNERS=$$corner > $(ECO2_BUILD)/logs/$(RUN_LOG)_$${mode}_$$corner.log 2>&1 \
	            || { tail -20 $(ECO2_BUILD)/logs/$(RUN_LOG)_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	done
	@{ echo "mode func"; cat $@_func_slow $@_func_fast; echo; echo "mode shift"; cat $@_shift_slow $@_shift_fast; } > $@
	@rm $@_func_slow $@_func_fast $@_shift_slow $@_shift_fast
	@cat $@

# ------------------------------------------------------------------------------
# Cases of the manual mode, and the change's sign-off
# ------------------------------------------------------------------------------
.PHONY: eco2-model-check eco2-worst-paths eco2-signoff

# The manual mode's cases come from the model (gen_cases.py --manual) and are
# committed in eco2/cases; they are written again and compared.
eco2-model-check:
	rm -rf $(ECO2_BUILD)/cases
	python3 model/gen_cases.py --manual --out $(ECO2_BUILD)/cases > /dev/null
	diff -r -q eco2/cases $(ECO2_BUILD)/cases

ECO2_SIGNOFF_OUT ?= build/signoff/$(ECO2)

eco2-worst-paths:
	@mkdir -p $(ECO2_REPORTS)
	python3 scripts/worst_paths.py $(ECO2_SIGNOFF_OUT)/timing > $(ECO2_REPORTS)/worst_paths.rpt
	@cat $(ECO2_REPORTS)/worst_paths.rpt

# Run by make signoff after release 1.3's sign-off, with its SIGNOFF_FLAGS
eco2-signoff: eco2 eco2-views eco2-picture $(ECO2_REPORTS)/nets_changed.rpt
	@status=0; \
	$(MAKE) --no-print-directory eco2-power-feed-check || status=1; \
	signoff run signoff/$(ECO2).toml -j $(SIGNOFF_CORES) --out $(ECO2_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco2-worst-paths || status=1; \
	$(MAKE) --no-print-directory eco2-paths || status=1; \
	$(MAKE) --no-print-directory eco2-own-checks || status=1; \
	exit $$status
