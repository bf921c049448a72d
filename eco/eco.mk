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
	$(call stamp,$(ECO_RESULTS)/0_start.odb $(ECO_RESULTS)/0_start.sdc eco/eco.tcl flow/config.mk flow/set_rc.tcl,$(ECO_ORFS))

$(ECO_RESULTS)/5_1_grt.odb: $(ECO_BUILD)/stamps/edit.sum
	@mkdir -p $(ECO_REPORTS) $(ECO_BUILD)/logs
	@echo "eco edit: log $(ECO_BUILD)/logs/edit.log"
	@env ECO_REPORT=$(abspath $(ECO_REPORTS)/eco_cells.rpt) \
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
