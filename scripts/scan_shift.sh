#!/usr/bin/env bash
# Scan shift simulation of every chain of a netlist or database
# Usage: scripts/scan_shift.sh NETLIST_OR_ODB
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 NETLIST_OR_ODB" >&2
  exit 2
fi
input=$(realpath -m "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ -f "$input" ] || fail "no file $input"
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*.v "$cells/empty.v")
[ -f "${models[0]}" ] || fail "no ASAP7 cell models under $cells"
sim_timeout=${SCAN_SIM_TIMEOUT:-1800}

name=$(basename "$input")
name=${name%.*}
out=build/scan/$name
case $input in
  "$root/$out"/*) fail "$input lies in the output folder $out" ;;
esac
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# Netlist
case $input in
  *.odb)
    netlist=$out/netlist.v
    SCAN_ODB=$input SCAN_NETLIST=$netlist SCAN_CHAINS=$out/chains_db.txt \
      timeout 600 openroad -exit -no_init -threads 2 scripts/scan/write_netlist.tcl > "$out/openroad.log" 2>&1 \
      || fail "openroad could not write the netlist, see $out/openroad.log"
    ;;
  *.v)
    netlist=$input
    ;;
  *)
    fail "$input is neither a .v netlist nor an .odb database"
    ;;
esac

# Chains
traced=1
timeout 600 python3 scripts/scan/scan_chains.py --netlist "$netlist" --models "${models[@]}" sim/fakeregfile_32x46.sv \
  --out "$out" > "$out/trace.log" 2>&1
status=$?
cat "$out/trace.log"
if [ $status -eq 3 ]; then
  traced=0
elif [ $status -ne 0 ]; then
  fail "chain trace failed, see $out/trace.log"
fi
if [ -f "$out/chains_db.txt" ] && ! diff <(grep '^chain' "$out/chains.txt") "$out/chains_db.txt" > "$out/trace_diff.txt"; then
  echo "TRACE FAIL the database and its netlist give different chains, see $out/trace_diff.txt"
  traced=0
fi

# Simulation
timeout 600 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb tb/scan/scan_shift_tb.sv "$out/scan_harness.sv" \
  "$out/netlist_sim.v" "$out/flop_wrappers.v" sim/fakeregfile_32x46.sv $(printf -- '-l %s ' "${models[@]}") \
  > "$out/compile.log" 2>&1 || fail "iverilog failed, see $out/compile.log"
# shellcheck disable=SC2046
timeout "$sim_timeout" vvp -n "$out/scan_shift.vvp" $(cat "$out/plusargs.f") > "$out/sim.log" 2>&1
status=$?
grep '^chain\|^SCAN' "$out/sim.log"
[ $status -eq 124 ] && fail "simulation timed out after $sim_timeout s"
[ $status -eq 0 ] || fail "vvp exited with $status, see $out/sim.log"
passed=$(grep -c '^chain [0-7] .* PASS$' "$out/sim.log")

echo "runtime $((SECONDS - start)) s"
if [ "$traced" -eq 1 ] && [ "$passed" -eq 8 ] && grep -q '^SCAN PASS$' "$out/sim.log"; then
  echo "SCAN SHIFT PASS"
  exit 0
fi
fail "$passed of 8 chains shift correctly$([ "$traced" -eq 1 ] || echo ", and the chain trace failed")"
