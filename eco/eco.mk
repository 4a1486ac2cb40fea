# B0 stepping: late changes 1 and 2 applied to a copy of the A0 RTL and bench

B0_DIR := build/b0
B0_PATCHES := eco/change1.patch eco/change2.patch
B0_CONFIG := signoff/tamarisk_hop_b0.toml

.PHONY: b0-rtl b0-function b0-starvation-a0 b0-bench-depth24

# Patched RTL, bench, cases and design description under build/b0
b0-rtl:
	eco/apply.sh $(B0_DIR) $(B0_PATCHES)

# Bench, coverage and mutants on the B0 RTL
b0-function: b0-rtl
	signoff run $(B0_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/b0_function -j $(SIGNOFF_CORES)

# Every B0 bench run at TRACKER_DEPTH 24, with cases made by the B0 generator
b0-bench-depth24: b0-rtl
	BENCH_TREE=$(B0_DIR) BENCH_DEPTH=24 BENCH_CASE_OPTIONS=--b0 BENCH_OUT=build/b0_bench_depth24 \
		BENCH_JOBS=$(BENCH_JOBS) tb/run_bench.sh

# The B0 bench and cases on the A0 RTL: the starvation run must fail there
b0-starvation-a0:
	eco/starvation_a0.sh build/b0_a0

# apply.sh must stop on a patch whose context this tree does not have, and on
# patches that leave the RTL as it is
b0-apply-case:
	! eco/apply.sh build/b0_case eco/cases/stale_context.patch
	! eco/apply.sh build/b0_case eco/cases/bench_only.patch
