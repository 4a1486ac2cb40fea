#!/usr/bin/env bash
# Builds and runs the leaf-module unit tests under build/unit; extra arguments go to every run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"

# The kit's model of the clock gate does not build in Verilator, so the tests use this stand-in.
# Sign-off supplies its own model of the cell.
cat > "$out/ICGx1_ASAP7_75t_R.sv" <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
    logic enable_latch;
    always_latch if (!CLK) enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
MODEL

icg=$out/ICGx1_ASAP7_75t_R.sv
rtl=$root/rtl
macro=$root/sim/fakeregfile_32x46.sv
seed=${SEED:-1}
extra=("$@")
passed=0
failed=0

build() {
    local name=$1
    shift
    mkdir -p "$out/$name"
    if ! verilator --binary --timing -j 1 --x-initial unique -Wno-fatal --top-module "$name" \
            -Mdir "$out/$name/obj" "$root/tb/unit/$name.sv" "$@" > "$out/$name/build.log" 2>&1; then
        echo "$name: build failed, see $out/$name/build.log"
        failed=$((failed + 1))
        return 1
    fi
}

# Power-up values of the flops are random
run() {
    local name=$1
    shift
    local label="$name${*:+ $*}"
    local log=$out/$name/run${*:+_${*//[^a-z0-9.]/_}}.log
    if "$out/$name/obj/V$name" +verilator+rand+reset+2 +verilator+seed+$seed "$@" "${extra[@]}" > "$log" 2>&1 &&
            grep -qx PASS "$log"; then
        echo "$label: PASS"
        passed=$((passed + 1))
    else
        echo "$label: FAIL, see $log"
        failed=$((failed + 1))
    fi
}

build hop_secded_tb "$rtl/hop_secded_enc.sv" "$rtl/hop_secded_dec.sv" &&
    run hop_secded_tb

build hop_rb_sram_tb "$rtl/hop_rb_sram.sv" "$macro" &&
    run hop_rb_sram_tb

build hop_retry_bank_tb "$rtl/hop_retry_bank.sv" "$rtl/hop_rb_sram.sv" "$macro" &&
    run hop_retry_bank_tb

build hop_sync_tb "$rtl/hop_sync.sv" &&
    run hop_sync_tb

build hop_reset_sync_tb "$rtl/hop_reset_sync.sv" &&
    run hop_reset_sync_tb

build hop_clock_gate_tb "$rtl/hop_clock_gate.sv" "$icg" &&
    run hop_clock_gate_tb

build hop_csr_tb "$rtl/hop_csr.sv" "$rtl/hop_sync.sv" "$rtl/hop_clock_gate.sv" "$icg" &&
    run hop_csr_tb

# The second run slows clk below rr_clk, so that an acknowledge is still high when the next access is taken
if build hop_rr_node_tb "$rtl/hop_rr_node.sv" "$rtl/hop_csr.sv" "$rtl/hop_sync.sv" "$rtl/hop_reset_sync.sv" \
        "$rtl/hop_clock_gate.sv" "$icg"; then
    run hop_rr_node_tb
    run hop_rr_node_tb +clk_half_period=8.1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
