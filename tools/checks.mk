# ==============================================================================
# checks.mk : simulator command of the project's own checks
# ==============================================================================

POPPY ?= poppy

# Four states and zero delay, with the cells' specify blocks off. The check
# scripts fill in {top}, {files} and {args}.
CHECK_SIM = $(POPPY) sim -nospecify --threads 1 --top {top} {files} {args}

# ------------------------------------------------------------------------------
# Unit comparisons with the reference model
# ------------------------------------------------------------------------------
# UNIT_ARGS=--corrupt changes one expected value of every case, and every
# case must then fail.
UNIT_ARGS ?=

.PHONY: unit-check
unit-check:
	python3 tb/units/unit_check.py --simulator "$(CHECK_SIM)" --work $(CHECK_DIR)/units \
	    --report $(REPORTS)/unit_check.rpt $(UNIT_ARGS)
