# Tamarisk-HOP build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 6
# Detailed routing and the repair on its wires run alone, with more threads
ROUTE_CORES := 12
RTL_DIR ?= rtl

FLOW_WORK := $(CURDIR)/build/flow
RESULTS := $(FLOW_WORK)/results/asap7/tamarisk_hop/base
STAMPS := build/flow/stamps
OUT := build/tamarisk_hop

# The platform overwrites DONT_USE_CELLS from the design configuration, so it
# is given on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	RTL_DIR=$(abspath $(RTL_DIR)) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
SETTINGS := DONT_USE=$(DONT_USE)
include flow/route.mk

RTL := $(sort $(wildcard $(RTL_DIR)/*.sv))
SDC := constraints/tamarisk_hop.sdc
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.tcl flow/synth_unit.tcl
FLOORPLAN_INPUTS := flow/config.mk flow/layer_rc.tcl flow/floorplan.mk flow/pins.tcl flow/scan_replace.tcl \
	flow/macros.tcl flow/pdn.tcl flow/reserve.tcl
PLACE_INPUTS := flow/config.mk flow/layer_rc.tcl flow/place.mk flow/regions.tcl flow/scan_stitch.tcl \
	flow/connect_supplies.tcl
CTS_INPUTS := flow/config.mk flow/layer_rc.tcl flow/cts.mk flow/pre_cts.tcl flow/clock_gates.tcl flow/post_cts.tcl flow/scan_restitch.tcl \
	$(SDC)
ROUTE_INPUTS := flow/config.mk flow/layer_rc.tcl flow/route.mk flow/pre_grt.tcl

.DELETE_ON_ERROR:
.PHONY: all synth floorplan global-place place cts grt route eco final timing route-estimate ci-flow check-constraints check-floorplan check-clock-tree check-eco-hold worst-paths scan-hops \
	check-cases picture picture-final clean-flow FORCE

all: place

# Content stamps
$(STAMPS)/synth: FORCE
	@echo "$(SETTINGS)" | scripts/stamp.sh $@ $(SYNTH_INPUTS)
$(STAMPS)/floorplan: $(OUT)/synth.v FORCE
	@echo "$(SETTINGS)" | scripts/stamp.sh $@ $(FLOORPLAN_INPUTS) $(SDC) $(OUT)/synth.v
$(STAMPS)/global-place: $(OUT)/floorplan.odb FORCE
	@echo "$(SETTINGS)" | scripts/stamp.sh $@ $(PLACE_INPUTS) $(OUT)/floorplan.odb $(RESULTS)/2_floorplan.sdc
$(STAMPS)/place: $(OUT)/global_place.odb FORCE
	@echo "$(SETTINGS)" | scripts/stamp.sh $@ $(PLACE_INPUTS) $(OUT)/global_place.odb $(RESULTS)/2_floorplan.sdc
$(STAMPS)/cts: $(OUT)/placed.odb FORCE
	@echo "$(SETTINGS)" | scripts/stamp.sh $@ $(CTS_INPUTS) $(OUT)/placed.odb $(RESULTS)/2_floorplan.sdc
$(STAMPS)/grt: $(OUT)/cts.odb FORCE
	@echo "$(SETTINGS) $(ROUTE_VARS)" | scripts/stamp.sh $@ $(ROUTE_INPUTS) $(OUT)/cts.odb $(RESULTS)/4_cts.sdc
$(STAMPS)/route: $(OUT)/grt.odb FORCE
	@echo "$(SETTINGS) $(ROUTE_VARS)" | scripts/stamp.sh $@ $(ROUTE_INPUTS) $(OUT)/grt.odb $(RESULTS)/5_1_grt.sdc
$(STAMPS)/eco: $(OUT)/routed.odb FORCE
	@echo "$(SETTINGS) $(ROUTE_VARS) HOP_ECO_REPAIR=$(HOP_ECO_REPAIR) HOP_ECO_VT=$(HOP_ECO_VT)" | scripts/stamp.sh $@ $(ROUTE_INPUTS) \
		flow/eco.tcl flow/eco_vt.tcl flow/eco_vt_tt.tcl flow/eco_slew.tcl $(OUT)/routed.odb \
		$(RESULTS)/5_route.sdc
$(STAMPS)/final: $(OUT)/eco.odb FORCE
	@echo "$(SETTINGS) $(ROUTE_VARS)" | scripts/stamp.sh $@ $(ROUTE_INPUTS) $(OUT)/eco.odb $(RESULTS)/5_route.sdc

# Synthesis
synth: $(OUT)/synth.v
$(OUT)/synth.v: $(STAMPS)/synth
	@test -n "$(RTL)" || { echo "no RTL in $(RTL_DIR)"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys
	@mkdir -p $(@D)
	cp $(RESULTS)/1_2_yosys.v $@

# Floorplan, macros, taps and power grid
floorplan: $(OUT)/floorplan.odb
# The netlist is read into a database here, with the SDC of this checkout, so
# that a change of constraints alone does not run synthesis again.
$(OUT)/floorplan.odb: $(STAMPS)/floorplan
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

# Global placement, the last stage of ci-flow
global-place: $(OUT)/global_place.odb
$(OUT)/global_place.odb: $(STAMPS)/global-place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

# Resizing and detailed placement
place: $(OUT)/placed.odb
$(OUT)/placed.odb: $(STAMPS)/place
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) 3_place.odb.def
	cp $(RESULTS)/3_place.odb.def $(OUT)/placed.def
	cp $(RESULTS)/3_place.odb $@

# Clock tree and the repair after it
cts: $(OUT)/cts.odb
$(OUT)/cts.odb: $(STAMPS)/cts
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

# Global routing with repair and antenna repair
grt: $(OUT)/grt.odb
$(OUT)/grt.odb: $(STAMPS)/grt
	$(ORFS) $(ROUTE_VARS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

# Detailed routing and filler cells
route: $(OUT)/routed.odb
$(OUT)/routed.odb: $(STAMPS)/route
	$(ORFS) $(ROUTE_VARS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# Timing repair on the extracted wires of the routed database (flow/eco.tcl).
# HOP_ECO_REPAIR=0 adds and moves no cell and, with HOP_ECO_VT=1, swaps cells
# to their SL twins, which needs no new routing. HOP_ECO_REPAIR=slew adds a
# repeater on each net still over its slew limit and routes the changed nets.
# HOP_ECO_REPAIR=1, the resizer's repair, left 773 router violations on the
# build of 8c976d8. The default is slew.
HOP_ECO_REPAIR ?= slew
HOP_ECO_VT ?= 1
eco: $(OUT)/eco.odb
$(OUT)/eco.odb: $(STAMPS)/eco
	$(ORFS) $(ROUTE_VARS) NUM_CORES=$(ROUTE_CORES) HOP_ECO_REPAIR=$(HOP_ECO_REPAIR) HOP_ECO_VT=$(HOP_ECO_VT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
		RUN_LOG_NAME_STEM=5_4_eco
	cp $(RESULTS)/5_4_eco.odb $@

# Final database, netlist and GDS, from the repaired database
final: $(OUT)/final.odb
$(OUT)/final.odb: $(STAMPS)/final
	cp $(OUT)/eco.odb $(RESULTS)/6_1_fill.odb
	$(ORFS) $(ROUTE_VARS) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) $(ROUTE_VARS) do-gds
	cp $(RESULTS)/6_final.gds $(OUT)/final.gds
	cp $(RESULTS)/6_final.v $(OUT)/final.v
	cp $(RESULTS)/6_final.spef $(OUT)/final.spef
	cp $(RESULTS)/6_final.odb $@

# Checks on the placed design
CHECK_ODB ?= $(OUT)/global_place.odb
CHECK_CASE ?=
check-constraints: $(CHECK_ODB)
	for mode in flow func shift; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
			CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_MODE=$$mode || exit 1; \
	done
check-floorplan: $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_CASE=$(CHECK_CASE)

# Clock-tree targets, one mode a session. A routed database is timed on the
# flow's extracted SPEF.
CLOCK_TARGETS := HOP_CLOCK_INSERTION_PS=450 HOP_CLOCK_SKEW_PS=150
CHECK_SPEF ?=
check-clock-tree: $(CHECK_ODB)
	status=0; for mode in func shift; do \
		$(ORFS) $(CLOCK_TARGETS) run RUN_SCRIPT=$(CURDIR)/scripts/check_clock_tree.tcl \
			RUN_LOG_NAME_STEM=check_clock_tree_$$mode CHECK_ODB=$(abspath $(CHECK_ODB)) CHECK_MODE=$$mode \
			CHECK_CASE=$(CHECK_CASE) CHECK_SPEF=$(if $(CHECK_SPEF),$(abspath $(CHECK_SPEF))) || status=1; \
	done; exit $$status

# Setup summary of the placed design, and the same on global routing
timing: $(OUT)/placed.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_placed \
		CHECK_ODB=$(CURDIR)/$(OUT)/placed.odb
route-estimate: $(OUT)/placed.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=route_estimate \
		CHECK_ODB=$(CURDIR)/$(OUT)/placed.odb ROUTE_ESTIMATE=1

ci-flow: global-place
	$(MAKE) --no-print-directory check-constraints check-floorplan

# Each floorplan check, and the shift constraint check, fails once on its own bad input
check-cases: $(OUT)/global_place.odb
	tests/run_cases.sh
	tests/run_constraint_cases.sh

# Layout picture of the placed design
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(LEF_DIR)/fakeregfile_32x46.lef
picture: $(OUT)/placed.odb
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(OUT)/placed.def -rd lefs="$(PICTURE_LEFS)" \
		-rd png=doc/layout_placed.png

# Layout picture of the final database, with its M7 bands, M7 and M6 wires
picture-final: $(OUT)/final.odb
	echo 'read_db $(OUT)/final.odb; write_def $(OUT)/final_picture.def' | openroad -exit -no_init -threads 1
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(OUT)/final_picture.def -rd lefs="$(PICTURE_LEFS)" \
		-rd png=doc/layout_final.png -rd routed=1

clean-flow:
	rm -rf build/flow $(OUT)

# Verification, sign-off and CI targets
include eco/b0_flow.mk
include project.mk
include flow/views.mk

# The sizing hold of the routed-database stage: held bussed cells stay as they are, and unheld some change
check-eco-hold: $(OUT)/grt.odb
	for case in held unheld; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/tests/eco_hold.tcl RUN_LOG_NAME_STEM=eco_hold_$$case \
			CHECK_ODB=$(abspath $(OUT)/grt.odb) HOLD_CASE=$$case || exit 1; \
	done

# Worst setup paths (func, SS) and hold paths (FF, both modes) of a routed database, one corner a session
# The database is not a prerequisite: started beside make b0-db, a report began a second build of B0, and the
# two routes did not fit in memory (run record 41).
WORST_DB ?= $(OUT)
WORST_OUT ?= build/worst_paths/$(notdir $(WORST_DB))
worst-paths:
	test -e $(WORST_DB)/final.odb -a -e $(WORST_DB)/final.spef
	mkdir -p $(WORST_OUT)
	for run in func:slow func:fast shift:fast; do \
		mode=$${run%%:*}; corner=$${run##*:}; \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl RUN_LOG_NAME_STEM=worst_paths_$${mode}_$${corner} \
			WORST_ODB=$(abspath $(WORST_DB)/final.odb) WORST_SPEF=$(abspath $(WORST_DB)/final.spef) \
			WORST_MODE=$$mode WORST_CORNER=$$corner > $(WORST_OUT)/$${mode}_$${corner}.txt 2>&1 || exit 1; \
		grep -q '^worst_paths:' $(WORST_OUT)/$${mode}_$${corner}.txt || exit 1; \
	done

# Shift hold of every scan hop between clk and rr_clk in a routed database, at both corners. With
# scan_en held at 1 on its port (SCAN_HOPS_CASE), the hops behind clock gates lose their clock and the
# report must fail.
SCAN_HOPS_DB ?= $(OUT)
SCAN_HOPS_CASE ?= tests/cases/constraints/scan_enable_port.tcl
SCAN_HOPS_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/scan_hops.tcl HOPS_ODB=$(abspath $(SCAN_HOPS_DB)/final.odb) \
	HOPS_SPEF=$(abspath $(SCAN_HOPS_DB)/final.spef)
scan-hops:
	test -e $(SCAN_HOPS_DB)/final.odb -a -e $(SCAN_HOPS_DB)/final.spef
	mkdir -p build/scan_hops
	$(SCAN_HOPS_RUN) RUN_LOG_NAME_STEM=scan_hops_$(notdir $(SCAN_HOPS_DB))
	$(if $(SCAN_HOPS_CASE),! $(SCAN_HOPS_RUN) RUN_LOG_NAME_STEM=scan_hops_case HOPS_CASE=$(abspath $(SCAN_HOPS_CASE)) \
		> build/scan_hops/case.log 2>&1)
	$(if $(SCAN_HOPS_CASE),grep -m1 '^scan_hops: .* not timed' build/scan_hops/case.log)
	$(if $(SCAN_HOPS_CASE),grep '^scan_hops: FAIL' build/scan_hops/case.log)
