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
