#!/bin/sh
# Check the Murphi protocol models with rumur under build/model.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
limit=300

if ! command -v rumur >/dev/null 2>&1; then
    echo "rumur not found (Debian package rumur)" >&2
    exit 1
fi
mkdir -p "$out"

failures=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or text that the run must report as its failure.
check() {
    name=$1
    model=$2
    expect=$3
    shift 3

    cp "$here/$model" "$out/$name.m"
    for setting in "$@"; do
        key=${setting%%=*}
        value=${setting#*=}
        if ! grep -Eq "^ *$key *:" "$out/$name.m"; then
            echo "$name: no constant $key in $model" >&2
            failures=$((failures + 1))
            return
        fi
        sed -i -E "s/^( *$key *: *)[^;]*;/\1$value;/" "$out/$name.m"
    done

    rumur --threads 2 --deadlock-detection off --pack-state off --output "$out/$name.c" "$out/$name.m"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

    start=$(date +%s)
    status=0
    timeout $limit "$out/$name" >"$out/$name.log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -n 1 | tr -dc 0-9)

    if [ $status -eq 124 ]; then
        result="FAIL (over $limit s)"
        failures=$((failures + 1))
    elif [ "$expect" = pass ]; then
        if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
            result=pass
        else
            result="FAIL ($(grep -m 1 -E 'failed|violated|not hit' "$out/$name.log" | sed 's/^[[:space:]]*//'))"
            failures=$((failures + 1))
        fi
    else
        if [ $status -ne 0 ] && grep -q -- "$expect" "$out/$name.log"; then
            result="fails as expected: $expect"
        else
            result="FAIL (expected: $expect)"
            failures=$((failures + 1))
        fi
    fi
    printf '%-26s %10s states %5s s  %s\n' "$name" "${states:-?}" "$seconds" "$result"
}

# Models as the block and the ring must behave
check messages           hop_messages.m pass
check messages_reset     hop_messages.m pass RESETS=1 LINES=1 SLICE_SLOTS=1 BOUNCE_MAX=1
check pipeline           hop_pipeline.m pass
check pipeline_two_lines hop_pipeline.m pass LINES=2 CHECK_PROGRESS=false

# Each model must catch a broken rule
check messages_broken    hop_messages.m "Issued entry displaced" DISPLACE_ISSUED=true
check pipeline_broken    hop_pipeline.m "entry displaced in the cycle it was selected" \
    LOOKUP_MISSES_SELECTION=true CHECK_PROGRESS=false

# The ring rules as first written still give their counterexamples
check resend_other_ring  hop_messages.m "a reservation names a transaction that is waiting" \
    RESEND_SAME_RING=false
check data_behind_reuse  hop_messages.m "write beat carries another write's data" \
    DATA_IN_ORDER=false
check passed_request     hop_messages.m 'liveness property "the home can drain" violated' \
    RESETS=1 LINES=1 SLICE_SLOTS=1 BOUNCE_MAX=1 RETURN_PASSED_REQUEST=false

if [ $failures -ne 0 ]; then
    echo "$failures model check(s) failed, logs in $out" >&2
    exit 1
fi
