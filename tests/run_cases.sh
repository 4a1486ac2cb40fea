#!/bin/sh
# Runs check_floorplan.tcl on each bad input of tests/cases/floorplan/ and expects the
# check named on the case's "Expect:" line to fail.
set -u
cd "$(dirname "$0")/.."
failed=0
for case in tests/cases/floorplan/*.tcl; do
    name=$(basename "$case" .tcl)
    expect=$(sed -n 's/^# Expect: \([a-z0-9_]*\)\..*/\1/p' "$case")
    log=build/flow/logs/cases/$name.log
    mkdir -p "$(dirname "$log")"
    if make --no-print-directory check-floorplan CHECK_CASE="$PWD/$case" >"$log" 2>&1; then
        echo "$name: FAIL (the checks passed on a bad input)"
        failed=$((failed + 1))
    elif grep -q "check_floorplan: $expect: FAIL" "$log"; then
        echo "$name: ok, $(grep "check_floorplan: $expect: FAIL" "$log" | head -1)"
    else
        echo "$name: FAIL (expected $expect to fail, see $log)"
        failed=$((failed + 1))
    fi
done
total=$(ls tests/cases/floorplan/*.tcl | wc -l)
echo "$((total - failed)) passed, $failed failed"
test "$failed" -eq 0
