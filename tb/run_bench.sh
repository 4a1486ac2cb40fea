#!/usr/bin/env bash
# Builds the testbench with Verilator under $BENCH_OUT (default build/bench) and runs every run, four at a time.
# Usage: [BENCH_OUT=DIR] [BENCH_RTL=DIR] [BENCH_TREE=DIR] [BENCH_DEPTH=N] [BENCH_JOBS=N] \
#          tb/run_bench.sh [plusargs of one run]
# BENCH_TREE takes the RTL, bench and case generator from a patched copy such as build/b0.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
tree=${BENCH_TREE:-.}
depth=${BENCH_DEPTH:-}
if [ -n "$depth" ]; then
  out=${BENCH_OUT:-build/bench_depth$depth}
else
  out=${BENCH_OUT:-build/bench}
fi
jobs=${BENCH_JOBS:-4}
cpus=0-$((jobs - 1))
mkdir -p "$out/logs"

if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/*.sv)
fi
rtl_dir=${BENCH_RTL:-$tree/rtl}
if [ "$rtl_dir" != ./rtl ]; then
  rtl=("${rtl[@]/#rtl\//${rtl_dir%/}/}")
fi
bench=("$tree/tb/hop_tb_pkg.sv" "$tree/tb/models/icg_cell.sv" sim/fakeregfile_32x46.sv "$tree/tb/hop_scoreboard.sv"
       "$tree/tb/hop_slice_model.sv" "$tree/tb/hop_rr_master.sv" "$tree/tb/hop_ring_model.sv"
       "$tree/tb/tamarisk_hop_tb.sv")

# A depth run sets the bench's parameter, which the bench passes to the design, and plays cases made for that depth
depth_options=()
case_plusargs=
if [ -n "$depth" ]; then
  depth_options=(-GTRACKER_DEPTH="$depth" +define+BENCH_DEPTH_OVERRIDE)
  mkdir -p "$out/cases"
  # shellcheck disable=SC2086
  python3 "$tree/tests/cases/gen_bench_cases.py" --depth "$depth" --out "$out/cases" ${BENCH_CASE_OPTIONS:-} \
    > "$out/cases.log" 2>&1 || { tail -20 "$out/cases.log"; exit 1; }
  case_plusargs="+cases=$out/cases"
elif [ "$tree" != . ]; then
  case_plusargs="+cases=$tree/tests/cases"
fi

taskset -c "$cpus" verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  "${depth_options[@]}" --top-module tamarisk_hop_tb -Mdir "$out/obj" -o tamarisk_hop_tb "${bench[@]:0:3}" "${rtl[@]}" \
  "${bench[@]:3}" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; exit 1; }

runs=("+test=workload" "+test=conflict" "+test=starvation" "+test=replay" "+test=ecc" "+test=latency"
      "+test=regring" "+test=reset_main" "+test=reset_rr" "+test=reset_both" "+test=random +seed=1" "+test=full")
if [ $# -gt 0 ]; then
  runs=("$*")
fi

run_one() {
  local args=$1
  local name
  name=$(echo "$args" | tr -d '+' | tr ' ' ',')
  local start=$SECONDS
  local passed=1
  # shellcheck disable=SC2086
  "$out/obj/tamarisk_hop_tb" $args $case_plusargs +period_ns=1.25 > "$out/logs/$name.log" 2>&1 || true
  local last
  # Verilator's own report lines start with '- ' and follow $finish
  last=$(grep -v '^- ' "$out/logs/$name.log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/logs/$name.log"; then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s): $(grep -m1 'BENCH FAIL' "$out/logs/$name.log" || echo "$last")"
    passed=0
  fi
  grep '^FIGURE' "$out/logs/$name.log" || true
  [ "$passed" = 1 ]
}
export -f run_one
export out case_plusargs

start=$SECONDS
status=0
printf '%s\n' "${runs[@]}" | taskset -c "$cpus" xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} || status=1
echo "all runs: $((SECONDS - start)) s"
exit $status
