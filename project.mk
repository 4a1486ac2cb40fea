# Verification, sign-off and CI targets

SIGNOFF_CONFIG := signoff/tamarisk_hop.toml
SIGNOFF_CORES := 6
include eco/eco.mk
PYTHON := /usr/bin/python3

.PHONY: test ci lock function unit model-tests xcheck model early signoff signoff-run own-checks power-sources \
	b0-signoff b0-own-checks b0-close-case b0-equiv power-sources-check ir-static ir-static-cases bench-depth24 bench-depth-cases

test: ci

ci: lock function bench-depth24 bench-depth-cases unit model-tests xcheck ci-flow check-cases early

lock:
	signoff lock

# Bench, coverage and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
		--out build/signoff/function -j $(SIGNOFF_CORES)

unit:
	tb/unit/run.sh

# Every bench run with the design and the bench at TRACKER_DEPTH 24, outside sign-off
BENCH_JOBS ?= 3
bench-depth24:
	BENCH_DEPTH=24 BENCH_JOBS=$(BENCH_JOBS) tb/run_bench.sh

# The depth check must fail where the bench and the design differ in depth
bench-depth-cases:
	BENCH_JOBS=$(BENCH_JOBS) tests/run_depth_cases.sh

model-tests:
	$(PYTHON) -m pytest -q model

# Four-state simulation of the RTL after reset, and its bad input
xcheck:
	scripts/xcheck.sh
	tests/run_xcheck_cases.sh

# Protocol models, outside CI
model:
	model/protocol/run.sh

# Constraints and taps on the placed database
early: $(OUT)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/global_place.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Feed points at the bump sites, from the floorplan
power-sources: $(OUT)/floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources \
		CHECK_ODB=$(CURDIR)/$(OUT)/floorplan.odb SOURCES_FILE=$(CURDIR)/signoff/power_sources.toml

# The committed feed points must be those of the floorplan as built; a copy
# with one point moved must fail the comparison.
power-sources-check: $(OUT)/floorplan.odb
	mkdir -p build/power_sources
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/bump_sources.tcl RUN_LOG_NAME_STEM=bump_sources_check \
		CHECK_ODB=$(CURDIR)/$(OUT)/floorplan.odb SOURCES_FILE=$(CURDIR)/build/power_sources/built.toml
	sed '0,/"M9", [0-9.]*,/s//"M9", 0.000,/' signoff/power_sources.toml > build/power_sources/moved.toml
	! cmp -s build/power_sources/built.toml build/power_sources/moved.toml
	cmp build/power_sources/built.toml signoff/power_sources.toml

# Static drop of both rails at the specification's load of 2.5 mW a macro
IR_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/ir_static.tcl IR_ODB=$(CURDIR)/$(OUT)/final.odb
ir-static: $(OUT)/final.odb
	$(IR_RUN) RUN_LOG_NAME_STEM=ir_static IR_WORK=$(CURDIR)/build/ir_static/final

# The drop check must fail on feed points that miss their straps and on ten
# times the load. Every point moved 6 um east, half the M9 pitch, lands on a
# strap of the other rail.
ir-static-cases: $(OUT)/final.odb
	mkdir -p build/ir_static
	awk 'match($$0, /"M9", [0-9.]+/) { x = substr($$0, RSTART + 6, RLENGTH - 6); \
		$$0 = substr($$0, 1, RSTART + 5) sprintf("%.3f", x + 6) substr($$0, RSTART + RLENGTH) } 1' \
		signoff/power_sources.toml > build/ir_static/moved.toml
	! $(IR_RUN) RUN_LOG_NAME_STEM=ir_static_moved IR_WORK=$(CURDIR)/build/ir_static/moved \
		IR_SOURCES=$(CURDIR)/build/ir_static/moved.toml > build/ir_static/moved.log 2>&1
	grep 'ir_static: VDD: .* feed points off' build/ir_static/moved.log
	grep 'ir_static: VSS: .* feed points off' build/ir_static/moved.log
	! $(IR_RUN) RUN_LOG_NAME_STEM=ir_static_overload IR_WORK=$(CURDIR)/build/ir_static/overload \
		IR_MACRO_MW=25 IR_CELL_MW=700 > build/ir_static/overload.log 2>&1
	grep 'ir_static: VDD: worst drop .*: FAIL' build/ir_static/overload.log
	grep 'ir_static: VSS: worst drop .*: FAIL' build/ir_static/overload.log

# Full sign-off of the final database, then the project's own checks. Every
# part runs, and the target fails at the end if any part failed.
signoff: $(OUT)/final.odb
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory b0-signoff || status=1; \
	exit $$status

# SIGNOFF_ARGS=--record writes the main figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-run: $(OUT)/final.odb
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

own-checks: $(OUT)/final.odb
	status=0; \
	$(MAKE) --no-print-directory power-sources-check || status=1; \
	$(MAKE) --no-print-directory ir-static || status=1; \
	$(MAKE) --no-print-directory ir-static-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(OUT)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-clock-tree CHECK_ODB=$(OUT)/final.odb CHECK_SPEF=$(OUT)/final.spef || status=1; \
	$(CLOCK_TARGETS) tests/run_clock_tree_cases.sh || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	scripts/xcheck.sh --netlist $(OUT)/final.v || status=1; \
	scripts/scan_shift.sh $(OUT)/final.odb || status=1; \
	tests/run_scan_cases.sh $(OUT)/final.v || status=1; \
	$(MAKE) --no-print-directory scan-hops || status=1; \
	exit $$status

# B0: patched RTL and bench, the late changes on the A0 database, its views,
# sign-off and the own checks that do not need a bad input again
B0_SIGNOFF_CONFIG := signoff/tamarisk_hop_b0.toml
b0-signoff: $(OUT)/final.odb
	$(MAKE) --no-print-directory b0-rtl
	$(MAKE) --no-print-directory b0-db
	status=0; \
	$(MAKE) --no-print-directory views VIEWS_DB=$(B0_OUT) VIEWS_OUT=build/views/b0 || status=1; \
	signoff run $(B0_SIGNOFF_CONFIG) --out build/signoff/b0 -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory b0-own-checks || status=1; \
	exit $$status

b0-own-checks: $(B0_OUT)/final.odb
	status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(B0_OUT)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-clock-tree CHECK_ODB=$(B0_OUT)/final.odb CHECK_SPEF=$(B0_OUT)/final.spef \
		|| status=1; \
	scripts/xcheck.sh --rtl $(B0_DIR)/rtl --out build/xcheck/b0_rtl || status=1; \
	scripts/xcheck.sh --netlist $(B0_OUT)/final.v --out build/xcheck/b0_netlist || status=1; \
	scripts/scan_shift.sh $(B0_OUT)/final.odb || status=1; \
	$(MAKE) --no-print-directory scan-hops SCAN_HOPS_DB=$(B0_OUT) SCAN_HOPS_CASE= || status=1; \
	$(MAKE) --no-print-directory b0-equiv || status=1; \
	$(MAKE) --no-print-directory b0-size-case || status=1; \
	$(MAKE) --no-print-directory b0-close-case || status=1; \
	exit $$status

# The final B0 netlist against the synthesis of the patched RTL, by the patch
# script's own proof, whose structural keys see through XOR trees of different
# shape. The A0 netlist must fail the same proof against the synthesis of
# change 1, which has the same registers.
B0_PROOF = python3 eco/eco_patch.py --check --ignore 'scan_out*' \
	$(foreach pattern,$(B0_LIBERTY),$(if $(findstring fakeregfile,$(pattern)),--macro-liberty,--liberty) '$(pattern)')
b0-equiv: $(B0_OUT)/final.odb
	mkdir -p build/b0_equiv/final build/b0_equiv/a0
	$(B0_PROOF) --old $(B0_OUT)/final.v --new $(B0_OUT)/synth.v --work build/b0_equiv/final
	! $(B0_PROOF) --old $(OUT)/final.v --new $(B0_WORK)/synth1.v --work build/b0_equiv/a0
