#!/usr/bin/env bash
# ==============================================================================
# ci.sh : the checks of make ci, each counted as a step
# ==============================================================================
set -euo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export QT_QPA_PLATFORM=offscreen

CONFIG=signoff/okenite_dpd.toml
PLACED_DEF=build/flow/okenite_dpd_placed.def
CI_DIR=build/ci
CORES=4
FUNCTION_CORES=12

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "==== ${name}: $*"
    local start=${SECONDS}
    if "$@"; then
        passed=$((passed + 1))
        echo "==== ${name}: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "==== ${name}: FAILED in $((SECONDS - start)) s"
    fi
}

mkdir -p "${CI_DIR}"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The function checks read only the sources, so they run beside synthesis and
# placement. They take twelve threads, because their three benches are built
# and run for coverage and the mutants, and they bound the time of CI.
signoff run "${CONFIG}" --only lock,design,bench,coverage,mutants -j "${FUNCTION_CORES}" --out "${CI_DIR}/function" \
    > "${CI_DIR}/function.log" 2>&1 &
function_pid=$!

function_checks() {
    local status=0
    wait "${function_pid}" || status=$?
    cat "${CI_DIR}/function.log"
    return "${status}"
}

# The early run reads only the placed DEF, so it runs beside equivalence and
# the function checks.
start_early() {
    make early
    signoff run "${CONFIG}" --early "${PLACED_DEF}" -j "${CORES}" --out "${CI_DIR}/early" \
        > "${CI_DIR}/early.log" 2>&1 &
    early_pid=$!
}

early_checks() {
    local status=0
    [ -n "${early_pid:-}" ] || { echo "early: not started, because placement failed"; return 1; }
    wait "${early_pid}" || status=$?
    cat "${CI_DIR}/early.log"
    return "${status}"
}

step model       make model-check
step units       make unit-check
step synthesis   make synth
step placement   make place
step early-start start_early
step equivalence make equiv
step floorplan   make check-floorplan
step function    function_checks
step early       early_checks

if [ "${failed}" -ne 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
