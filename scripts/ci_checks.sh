#!/usr/bin/env bash
# The checks that every landing runs; each step's log is kept in build/ci
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - started)) s)"
        tail -n 40 "build/ci/$name.log"
    fi
}

# Function: testbench, mutants, and coverage since RTL freeze
step slice-function signoff run signoff/scu_slice.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_slice
step top-function signoff run signoff/scu_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top
step reset-four-state make check-xprop-rtl

# The project's own checks on inputs that they must reject
step slvt-check-sees-bad-input make check-slvt-bad

# Slice through global placement, and its netlist against the RTL
step slice-place make slice-place
step slice-floorplan-check make slice-check-floorplan
step floorplan-check-sees-bad-input make check-floorplan-bad
step slice-equivalence make slice-equiv

# Constraints at both levels
step top-synth make top-synth
step slice-early signoff run signoff/scu_slice.toml --early build/scu_slice/placed.def --out build/ci/signoff_slice_early
step top-early signoff run signoff/scu_top.toml --early build/scu_top/synth.v --out build/ci/signoff_top_early

# Revision B: the patched RTL and testbench, and their function checks
step revb-sources make revb-rtl
step patch-rule-sees-bad-input make revb-rtl-bad
step revb-slice-function signoff run signoff/scu_slice_revb.toml --only lock,design,bench --out build/ci/signoff_revb_slice
step revb-top-function signoff run signoff/scu_top_revb.toml --only lock,design,bench --out build/ci/signoff_revb_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
