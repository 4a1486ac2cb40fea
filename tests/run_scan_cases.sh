#!/usr/bin/env bash
# Runs scripts/scan_shift.sh on broken copies of a netlist and expects each to fail as named.
# Usage: tests/run_scan_cases.sh [NETLIST]   (default build/tamarisk_hop/final.v)
set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/tamarisk_hop/final.v}
if [ ! -f "$netlist" ]; then
  echo "no netlist $netlist"
  exit 1
fi
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
out=build/scan/cases
mkdir -p "$out"

# name, how the chain is broken, chain, line that the check must print
cases=(
  "tie_scan_input tie 5 ^chain 5 .*FAIL"
  "swap_scan_inputs swap 2 ^TRACE FAIL .* scan flops are in no chain"
)

failed=0
for entry in "${cases[@]}"; do
  read -r name mode chain expect <<< "$entry"
  log=$out/$name.log
  if ! python3 tests/cases/scan/break_chain.py "$netlist" "$out/$name.v" --mode "$mode" --chain "$chain" \
      --models "$cells"/asap7sc7p5t_*.v "$cells/empty.v" sim/fakeregfile_32x46.sv > "$log" 2>&1; then
    echo "$name: FAIL (could not break the netlist, see $log)"
    failed=$((failed + 1))
    continue
  fi
  if scripts/scan_shift.sh "$out/$name.v" >> "$log" 2>&1; then
    echo "$name: FAIL (the shift check passed on a bad netlist)"
    failed=$((failed + 1))
  elif grep -Eq "$expect" "$log" && grep -q '^SCAN SHIFT FAIL' "$log"; then
    echo "$name: ok, $(grep -E -m1 "$expect" "$log")"
  else
    echo "$name: FAIL (expected a line matching '$expect', see $log)"
    failed=$((failed + 1))
  fi
done
echo "$((${#cases[@]} - failed)) passed, $failed failed"
test "$failed" -eq 0
