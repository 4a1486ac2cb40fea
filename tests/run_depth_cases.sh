#!/bin/sh
# Runs the workload on two copies in which the bench and the design differ in depth, and expects the
# scoreboard's depth check to fail each. Output goes to $DEPTH_CASES_OUT (default build/bench_depth_cases).
set -u
cd "$(dirname "$0")/.."
base=${DEPTH_CASES_OUT:-build/bench_depth_cases}
failed=0

make_tree() {
    rm -rf "$1"
    mkdir -p "$1/tests"
    cp -R rtl tb model "$1/"
    cp -R tests/cases "$1/tests/"
}

run_case() {
    name=$1
    depth=$2
    out=$base/$name
    if diff -rq rtl "$out/tree/rtl" >/dev/null && diff -rq tb "$out/tree/tb" >/dev/null; then
        echo "$name: FAIL (the bad copy is the same as the checkout)"
        failed=$((failed + 1))
        return
    fi
    BENCH_TREE=$out/tree BENCH_OUT=$out/bench BENCH_DEPTH=$depth BENCH_JOBS=${BENCH_JOBS:-2} \
        tb/run_bench.sh +test=workload >"$out/run.log" 2>&1
    log=$out/bench/logs/test=workload.log
    if grep -q "^PASS " "$out/run.log"; then
        echo "$name: FAIL (the workload passed with the bench and the design at different depths)"
        failed=$((failed + 1))
    elif [ -f "$log" ] && grep -q "does not fit the bench's TRACKER_DEPTH" "$log"; then
        echo "$name: ok, $(grep -m 1 "does not fit the bench's TRACKER_DEPTH" "$log")"
    else
        echo "$name: FAIL (no failure of the depth check, see $out/run.log)"
        failed=$((failed + 1))
    fi
}

# Bench at 24 that does not pass its depth down, so the design stays at 32
make_tree "$base/lost_override/tree"
sed -i 's/`ifdef BENCH_DEPTH_OVERRIDE$/`ifdef BENCH_DEPTH_OVERRIDE_LOST/' "$base/lost_override/tree/tb/tamarisk_hop_tb.sv"
run_case lost_override 24

# Design whose own default is 24 under the bench's default of 32
make_tree "$base/design_default/tree"
sed -i 's/parameter int TRACKER_DEPTH = 32/parameter int TRACKER_DEPTH = 24/' "$base/design_default/tree/rtl/tamarisk_hop.sv"
run_case design_default ""

echo "$((2 - failed)) passed, $failed failed"
test "$failed" -eq 0
