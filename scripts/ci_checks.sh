#!/usr/bin/env bash
# The checks that every landing runs, in four lanes side by side; each step's log is kept in build/ci
set -uo pipefail
ci=build/ci
mkdir -p "$ci"
rm -f "$ci"/*.verdict "$ci"/*.times

# Every step, in the order of the summary
steps="top-function
    slice-function revc-slice-function
    reset-four-state slvt-check-sees-bad-input slice-place slice-floorplan-check floorplan-check-sees-bad-input
    slice-equivalence slice-early top-synth top-early fast-slice-place fast-slice-early
    revb-sources patch-rule-sees-bad-input fast-sources revc-sources revb-slice-function revb-top-function
    fast-slice-function fast-top-function revc-top-function revd-sources reve-sources revd-top-function
    reve-top-function revf-sources revf-top-function"

# The lanes' threads add up to the machine's 15 cores, and each lane runs its steps one after another.
# Two makes in one build folder would rewrite the same content stamps at once, so every make that
# builds a folder stays in the one lane that owns it.
top_threads=7
slice_threads=3
layout_threads=3
sources_threads=2

cpu_seconds() {
    awk 'NR == 2 {
        total = 0
        for (field = 1; field <= 2; field++) {
            split($field, part, /[ms]/)
            total += part[1] * 60 + part[2]
        }
        printf "%d", total
    }' "$1"
}

# run STEP COMMAND...: the step's verdict, wall time and processor time
run() {
    local name=$1
    shift
    local started=$SECONDS verdict=FAIL
    times > "$ci/$name.times"
    if "$@" > "$ci/$name.log" 2>&1; then
        verdict=PASS
    fi
    times >> "$ci/$name.times"
    local cpu=$(( $(tail -n 2 "$ci/$name.times" | cpu_seconds /dev/stdin) - $(head -n 2 "$ci/$name.times" | cpu_seconds /dev/stdin) ))
    echo "$verdict $name ($((SECONDS - started)) s, $cpu s of processor time)"
    echo "$verdict" > "$ci/$name.verdict"
}

# finished STEP: waits for the step to end, and is true if it passed
finished() {
    until [ -e "$ci/$1.verdict" ]; do
        sleep 2
    done
    [ "$(cat "$ci/$1.verdict")" = PASS ]
}

# after NEEDED STEP COMMAND...: runs the step once NEEDED has passed, and fails it unrun otherwise
after() {
    local needed=$1 name=$2
    shift 2
    if finished "$needed"; then
        run "$name" "$@"
    else
        echo "$needed failed, so $name was not run" > "$ci/$name.log"
        echo "FAIL $name (not run, needs $needed)"
        echo FAIL > "$ci/$name.verdict"
    fi
}

# Top: testbench, mutants and coverage since RTL freeze
top_lane() {
    local j=$top_threads
    run top-function signoff run signoff/scu_top.toml --only lock,design,bench,mutants,coverage -j $j \
        --out $ci/signoff_top
    after reve-sources reve-top-function signoff run signoff/scu_top_reve.toml --only lock,design,bench -j $j \
        --out $ci/signoff_reve_top
}

# Slice: the same, then revision C's slice function check
slice_lane() {
    local j=$slice_threads
    run slice-function signoff run signoff/scu_slice.toml --only lock,design,bench,mutants,coverage -j $j \
        --out $ci/signoff_slice
    after revc-sources revc-slice-function signoff run signoff/scu_slice_revc.toml --only lock,design,bench -j $j \
        --out $ci/signoff_revc_slice
    after revd-sources revd-top-function signoff run signoff/scu_top_revd.toml --only lock,design,bench -j $j \
        --out $ci/signoff_revd_top
}

# Layout: the own checks, the slice through global placement with its checks, the constraints of
# both levels and of the grade's slice, and revision F's function check
layout_lane() {
    local j=$layout_threads
    run reset-four-state make check-xprop-rtl THREADS=$j
    run slvt-check-sees-bad-input make check-slvt-bad THREADS=$j
    run slice-place make slice-place THREADS=$j
    after slice-place slice-floorplan-check make slice-check-floorplan THREADS=$j
    after slice-place floorplan-check-sees-bad-input make check-floorplan-bad THREADS=$j
    after slice-place slice-equivalence make slice-equiv THREADS=$j
    after slice-place slice-early signoff run signoff/scu_slice.toml --early build/scu_slice/placed.def -j $j \
        --out $ci/signoff_slice_early
    after slice-place top-synth make top-synth THREADS=$j
    after top-synth top-early signoff run signoff/scu_top.toml --early build/scu_top/synth.v -j $j \
        --out $ci/signoff_top_early

    # The grade's slice reads the patched copies, which only the sources lane makes.
    finished revc-sources
    after fast-sources fast-slice-place make fast-slice-place THREADS=$j
    after fast-slice-place fast-slice-early signoff run signoff/scu_slice_fast.toml --early build/fast/scu_slice/placed.def \
        -j $j --out $ci/signoff_fast_slice_early
    after revf-sources revf-top-function signoff run signoff/scu_top_revf.toml --only lock,design,bench -j $j \
        --out $ci/signoff_revf_top
}

# Sources: the patched copies of revisions B to F and of the grade, each before the function
# checks that read it
sources_lane() {
    local j=$sources_threads
    run revb-sources make revb-rtl THREADS=1
    run patch-rule-sees-bad-input make revb-rtl-bad THREADS=1
    after revb-sources fast-sources make fast-rtl THREADS=1
    after fast-sources revc-sources make revc-rtl THREADS=1
    after revb-sources revd-sources make revd-rtl THREADS=1
    after revc-sources reve-sources make reve-rtl THREADS=1
    run revf-sources make revf-rtl THREADS=1
    after revb-sources revb-slice-function signoff run signoff/scu_slice_revb.toml --only lock,design,bench -j $j \
        --out $ci/signoff_revb_slice
    after revb-sources revb-top-function signoff run signoff/scu_top_revb.toml --only lock,design,bench -j $j \
        --out $ci/signoff_revb_top
    after fast-sources fast-slice-function signoff run signoff/scu_slice_fast.toml --only lock,design,bench -j $j \
        --out $ci/signoff_fast_slice
    after fast-sources fast-top-function signoff run signoff/scu_top_fast.toml --only lock,design,bench -j $j \
        --out $ci/signoff_fast_top
    after revc-sources revc-top-function signoff run signoff/scu_top_revc.toml --only lock,design,bench -j $j \
        --out $ci/signoff_revc_top
}

started=$SECONDS
echo "ci: load $(cut -d ' ' -f 1-3 /proc/loadavg) at the start"
top_lane &
slice_lane &
layout_lane &
sources_lane &
wait

# Summary, with the end of every failing step's log
passed=0
failed=0
for name in $steps; do
    if [ "$(cat "$ci/$name.verdict" 2> /dev/null)" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        [ -e "$ci/$name.verdict" ] || echo "FAIL $name (ended without a verdict)"
        echo "---- $name: end of $ci/$name.log"
        tail -n 40 "$ci/$name.log" 2> /dev/null || echo "(no log)"
    fi
done
echo "ci: load $(cut -d ' ' -f 1-3 /proc/loadavg) at the end"
echo "ci: $passed passed, $failed failed in $((SECONDS - started)) s"
[ "$failed" -eq 0 ]
