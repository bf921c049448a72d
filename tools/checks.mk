# ==============================================================================
# checks.mk : simulator command of the project's own checks
# ==============================================================================

POPPY ?= poppy

# Four states and zero delay, with the cells' specify blocks off. The check
# scripts fill in {top}, {files} and {args}.
CHECK_SIM = $(POPPY) sim -nospecify --threads 1 --top {top} {files} {args}
