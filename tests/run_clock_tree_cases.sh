#!/bin/sh
# Runs check_clock_tree.tcl on each bad input of tests/cases/clock_tree/ in both modes and expects
# the check named on the case's "Expect:" line to fail in one mode at least and to pass in none.
set -u
cd "$(dirname "$0")/.."
root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=build/clocktree
mkdir -p "$work/cases"

# The cases edit a copy, since the flow may write the database again meanwhile
source_odb=${CHECK_ODB:-build/tamarisk_hop/cts.odb}
odb=$work/cases/check.odb
cp "$source_odb" "$odb" || exit 1

failed=0
for case in tests/cases/clock_tree/*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# Expect: \([a-z0-9_]*\)\..*/\1/p' "$case")
    failing=""
    passing=""
    line=""
    for mode in func shift; do
        log=$work/cases/${name}_$mode.log
        make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$root/$work/flow" \
            NUM_CORES=2 run RUN_SCRIPT="$root/scripts/check_clock_tree.tcl" RUN_LOG_NAME_STEM="case_${name}_$mode" \
            CHECK_ODB="$root/$odb" CHECK_MODE=$mode CHECK_CASE="$root/$case" >"$log" 2>&1
        if grep -q "check_clock_tree: $mode: $expect: FAIL" "$log"; then
            failing="$failing $mode"
            line=${line:-$(grep "check_clock_tree: $mode: $expect: FAIL" "$log" | head -1)}
        elif grep -q "check_clock_tree: $mode: $expect: pass" "$log"; then
            passing="$passing $mode"
        fi
    done
    if [ -n "$failing" ] && [ -z "$passing" ]; then
        echo "$name: ok, $line"
    elif [ -n "$passing" ]; then
        echo "$name: FAIL ($expect passed on a bad input in$passing, see $work/cases/)"
        failed=$((failed + 1))
    else
        echo "$name: FAIL ($expect was not reported, see $work/cases/)"
        failed=$((failed + 1))
    fi
done
total=$(ls tests/cases/clock_tree/*.tcl | wc -l)
echo "$((total - failed)) passed, $failed failed"
test "$failed" -eq 0
