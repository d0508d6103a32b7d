#!/bin/sh
# Build, run and judge one variant of a Murphi model
# usage: run_model.sh NAME SOURCE RELEASE_RULE POP_AT_START EXPECT BUILD_DIR
# EXPECT is "pass" or the text of the counterexample that the variant must give.

set -u

name=$1
source=$2
release_rule=$3
pop_at_start=$4
expect=$5
build=$6

threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}
cc=${MODEL_CC:-cc}

mkdir -p "$build" || exit 1
variant=$build/$name.m
log=$build/$name.log

fail() {
    echo "$name: FAIL, $1"
    exit 1
}

# Variant source
sed -e "s/^  RELEASE_RULE: .*/  RELEASE_RULE: $release_rule;/" \
    -e "s/^  POP_AT_START: .*/  POP_AT_START: $pop_at_start;/" \
    "$source" > "$variant" || fail "cannot write $variant"
grep -qx "  RELEASE_RULE: $release_rule;" "$variant" || fail "RELEASE_RULE not found in $source"
if [ "$pop_at_start" != "-" ]; then
    grep -qx "  POP_AT_START: $pop_at_start;" "$variant" || fail "POP_AT_START not found in $source"
fi

# Verifier
rumur --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$variant" \
    > "$build/$name.rumur.log" 2>&1 || fail "rumur failed, see $build/$name.rumur.log"
$cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" -latomic \
    > "$build/$name.cc.log" 2>&1 || fail "C compile failed, see $build/$name.cc.log"

start=$(date +%s)
timeout "$limit" "$build/$name" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ "$status" -eq 124 ] && fail "no result within $limit s"

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -n 1)
[ -n "$states" ] || fail "no state count in $log"

if [ "$expect" = "pass" ]; then
    [ "$status" -eq 0 ] || fail "exit status $status, see $log"
    grep -q "No error found" "$log" || fail "no 'No error found' in $log"
    if grep -q "not hit" "$log"; then
        fail "cover not hit, see $log"
    fi
    echo "$name: PASS, no error, $states states, $seconds s"
else
    [ "$status" -ne 0 ] || fail "expected counterexample '$expect' not found"
    grep -q "The following is the error trace" "$log" || fail "exit status $status without an error trace, see $log"
    grep -qF "$expect" "$log" || fail "counterexample differs from '$expect', see $log"
    echo "$name: PASS, counterexample '$expect' after $states states, $seconds s"
fi
