#!/bin/sh
# Runs check_constraints.tcl on each bad input of tests/cases/constraints/ and expects check_setup to
# fail in the mode named on the case's "Expect:" line.
set -u
cd "$(dirname "$0")/.."
root=$PWD
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=build/constraints
mkdir -p "$work/cases"

# The cases read a copy, since the flow may write the database again meanwhile
source_odb=${CHECK_ODB:-build/tamarisk_hop/global_place.odb}
odb=$work/cases/check.odb
cp "$source_odb" "$odb" || exit 1

failed=0
for case in tests/cases/constraints/*.tcl; do
    name=$(basename "$case" .tcl)
    mode=$(sed -n 's/^# Expect: \([a-z]*\)\..*/\1/p' "$case")
    log=$work/cases/$name.log
    if make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/config.mk" WORK_HOME="$root/$work/flow" \
        NUM_CORES=2 run RUN_SCRIPT="$root/scripts/check_constraints.tcl" RUN_LOG_NAME_STEM="case_$name" \
        CHECK_ODB="$root/$odb" CHECK_MODE="$mode" CHECK_CASE="$root/$case" >"$log" 2>&1; then
        echo "$name: FAIL (the check passed on a bad input in $mode)"
        failed=$((failed + 1))
    elif grep -q "check_constraints: $mode: check_setup reports problems" "$log"; then
        echo "$name: ok, $mode: $(grep -m1 '^Warning: ' "$log")"
    else
        echo "$name: FAIL (check_setup reported nothing in $mode, see $log)"
        failed=$((failed + 1))
    fi
done
total=$(ls tests/cases/constraints/*.tcl | wc -l)
echo "$((total - failed)) passed, $failed failed"
test "$failed" -eq 0
