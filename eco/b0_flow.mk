# B0 database: late changes 1 and 2 as scripts on the routed A0 database
#
# Included from the Makefile after FLOW_HOME, DONT_USE, ROUTE_VARS, RESULTS and OUT are set.

# The [frozen] start of signoff/tamarisk_hop_b0.toml, so that the check compares against the database the ECOs read
B0_BASE ?= $(OUT)/final.odb
B0_SDC ?= $(RESULTS)/5_route.sdc
B0_WORK ?= $(CURDIR)/build/b0_eco
B0_OUT := build/b0_db
B0_THREADS ?= 12
B0_LIMIT ?= 300
B0_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_SS_*.lib* \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib

# New gates are LVT, as are the flops and the clock tree
B0_PATCH_LIBERTY := $(foreach group,AO OA SIMPLE INVBUF,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_*.lib.gz)

B0_FLOW_WORK := $(B0_WORK)/flow
B0_RESULTS := $(B0_FLOW_WORK)/results/asap7/tamarisk_hop/base
B0_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	NUM_CORES=$(B0_THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ROUTE_VARS)

.PHONY: b0-db b0-synth b0-eco-case

b0-db: $(B0_OUT)/final.odb

# Patched copies of the RTL: change 1 alone, then both
$(B0_WORK)/change1/rtl/tamarisk_hop.sv: eco/change1.patch rtl/*.sv
	eco/apply.sh $(B0_WORK)/change1 eco/change1.patch
$(B0_WORK)/change2/rtl/tamarisk_hop.sv: eco/change1.patch eco/change2.patch rtl/*.sv
	eco/apply.sh $(B0_WORK)/change2 eco/change1.patch eco/change2.patch

# Probe copies: A0 and both changes, with the nets that the patches look up kept
$(B0_WORK)/probe_a0/rtl/tamarisk_hop.sv: rtl/*.sv eco/keep_nets.py
	rm -rf $(B0_WORK)/probe_a0 && mkdir -p $(B0_WORK)/probe_a0 && cp -R rtl $(B0_WORK)/probe_a0/
	python3 eco/keep_nets.py $(B0_WORK)/probe_a0/rtl
$(B0_WORK)/probe_b0/rtl/tamarisk_hop.sv: $(B0_WORK)/change2/rtl/tamarisk_hop.sv eco/keep_nets.py
	rm -rf $(B0_WORK)/probe_b0 && mkdir -p $(B0_WORK)/probe_b0 && cp -R $(B0_WORK)/change2/rtl $(B0_WORK)/probe_b0/
	python3 eco/keep_nets.py $(B0_WORK)/probe_b0/rtl

# Content stamps of the patched RTL. A copy is made again whenever a patch is newer, but synthesis follows
# the content of its RTL, so a change to a patch's bench hunks alone redoes nothing below.
B0_STAMPS := $(STAMPS)/b0
.SECONDARY: $(B0_STAMPS)/synth1 $(B0_STAMPS)/synth2 $(B0_STAMPS)/probe_a0 $(B0_STAMPS)/probe_b0
$(B0_STAMPS)/synth%: $(B0_WORK)/change%/rtl/tamarisk_hop.sv FORCE
	@echo "$(SETTINGS)" | scripts/stamp.sh $@ $(B0_WORK)/change$*/rtl/*.sv flow/config.mk flow/synth.tcl flow/synth_unit.tcl
$(B0_STAMPS)/probe_%: $(B0_WORK)/probe_%/rtl/tamarisk_hop.sv FORCE
	@echo "$(SETTINGS)" | scripts/stamp.sh $@ $(B0_WORK)/probe_$*/rtl/*.sv flow/config.mk flow/synth.tcl flow/synth_unit.tcl

# Synthesis of each copy with the flow's own settings
$(B0_WORK)/synth%.v: $(B0_STAMPS)/synth%
	$(B0_ORFS) WORK_HOME=$(B0_WORK)/synth$* RTL_DIR=$(B0_WORK)/change$*/rtl do-yosys-canonicalize do-yosys
	cp $(B0_WORK)/synth$*/results/asap7/tamarisk_hop/base/1_2_yosys.v $@
$(B0_WORK)/probe_%.v: $(B0_STAMPS)/probe_%
	$(B0_ORFS) WORK_HOME=$(B0_WORK)/probe_$*/flow RTL_DIR=$(B0_WORK)/probe_$*/rtl do-yosys-canonicalize do-yosys
	cp $(B0_WORK)/probe_$*/flow/results/asap7/tamarisk_hop/base/1_2_yosys.v $@

b0-synth: $(B0_WORK)/synth1.v $(B0_WORK)/synth2.v $(B0_WORK)/probe_a0.v $(B0_WORK)/probe_b0.v

# One script a change, each on the database of the one before. Change 1 leaves its nets with global routes
# only, and the detailed route after change 2 routes both. Change 2 routes every signal net again, but the
# clock nets that neither change touched keep their A0 wires and guides (ECO_KEEP_CLOCK_WIRES=1).
B0_SCRIPT_VARS = ECO_SDC=$(abspath $(B0_SDC)) ECO_LIBERTY="$(B0_LIBERTY)" ECO_THREADS=$(B0_THREADS) \
	ECO_LIMIT=$(B0_LIMIT) ECO_PROBES="a0=$(B0_WORK)/probe_a0.v b0=$(B0_WORK)/probe_b0.v" \
	ECO_PATCH_LIBERTY="$(B0_PATCH_LIBERTY)"
B0_SCRIPTS := eco/eco_common.tcl eco/eco_patch.py eco/eco_changes.py eco/cone_copy.py

$(B0_WORK)/change1.odb: $(B0_BASE) $(B0_WORK)/synth1.v $(B0_WORK)/probe_a0.v $(B0_WORK)/probe_b0.v \
		eco/eco_change1.tcl $(B0_SCRIPTS)
	$(B0_ORFS) WORK_HOME=$(B0_FLOW_WORK) $(B0_SCRIPT_VARS) ECO_IN=$(abspath $(B0_BASE)) ECO_OUT=$@ \
		ECO_NETLIST=$(B0_WORK)/synth1.v ECO_WORK=$(B0_WORK)/change1_run ECO_ROUTE=global \
		run RUN_SCRIPT=$(CURDIR)/eco/eco_change1.tcl RUN_LOG_NAME_STEM=b0_change1

$(B0_OUT)/routed.odb: $(B0_WORK)/change1.odb $(B0_WORK)/synth2.v eco/eco_change2.tcl $(B0_SCRIPTS)
	@mkdir -p $(@D)
	$(B0_ORFS) WORK_HOME=$(B0_FLOW_WORK) $(B0_SCRIPT_VARS) ECO_IN=$(B0_WORK)/change1.odb ECO_OUT=$(abspath $@) \
		ECO_NETLIST=$(B0_WORK)/synth2.v ECO_WORK=$(B0_WORK)/change2_run ECO_KEEP_CLOCK_WIRES=1 \
		run RUN_SCRIPT=$(CURDIR)/eco/eco_change2.tcl RUN_LOG_NAME_STEM=b0_change2
	cp $(B0_WORK)/synth2.v $(B0_OUT)/synth.v

# The B0 routed-database stage, as the A0 eco stage makes it. The patch gates hang on A0
# nets whose drivers were sized for A0 alone, so eco/eco_b0_size.tcl first sizes the patch gates and those
# drivers, and puts the patch gates of failing A0 nets behind one buffer at the driver for both changes (each
# change's cells counted against 300, the sized drivers listed in size_run/sized.txt; every other cell is held).
# It reads the extraction that change 2 wrote. The new wires move the slack and the slew, so the A0
# routed-database stage runs next: the SL swap, a repeater on each net over 290 ps, every wire routed again,
# and the swap once more. The clock tree is left as A0 has it. The stage's hold repair is off (HOP_ECO_HOLD=0):
# it acts on the stage's first extraction, which sees no wire on the nets that the sizing step left unrouted.
# In a trial that also moved the patch gates, that reading put hold at -46.3 ps where the sizing step, on the
# wires of change 2, reads +3.2 ps, and the repair added 207 delay cells (run record 40). Hold is judged on the
# final extraction.
$(B0_RESULTS)/5_4_eco.odb: $(B0_OUT)/routed.odb $(B0_BASE) eco/eco_b0_size.tcl eco/eco_common.tcl \
		flow/eco.tcl flow/eco_vt.tcl flow/eco_vt_tt.tcl flow/eco_slew.tcl
	mkdir -p $(B0_RESULTS)
	cp $(B0_SDC) $(B0_RESULTS)/5_route.sdc
	$(B0_ORFS) WORK_HOME=$(B0_FLOW_WORK) $(B0_SCRIPT_VARS) ECO_IN=$(abspath $(B0_OUT)/routed.odb) \
		ECO_OUT=$(B0_RESULTS)/5_route.odb ECO_BASE=$(abspath $(B0_BASE)) ECO_SPEF=$(B0_WORK)/change2_run/eco2_after.spef \
		ECO_WORK=$(B0_WORK)/size_run run RUN_SCRIPT=$(CURDIR)/eco/eco_b0_size.tcl RUN_LOG_NAME_STEM=5_3_b0_size
	$(B0_ORFS) WORK_HOME=$(B0_FLOW_WORK) HOP_ECO_REPAIR=slew HOP_ECO_HOLD=0 HOP_ECO_VT=1 HOP_VT_CLOCK_SLEW=1000 \
		HOP_VT_KEEP_CLOCK=1 run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# On the stage's extraction a few paths through the changes still miss setup. eco/eco_b0_close.tcl sizes the
# changes' cells and the combinational cells of their cones on those wires, and routes the nets of the cells
# that it resized (run record 41), each route attempt in a session of its own; where the routed wires still
# miss, it sizes again on their extraction, up to three rounds (run record 49).
$(B0_OUT)/final.odb: $(B0_RESULTS)/5_4_eco.odb eco/eco_b0_close.tcl eco/eco_common.tcl
	$(B0_ORFS) WORK_HOME=$(B0_FLOW_WORK) ECO_IN=$(B0_RESULTS)/5_4_eco.odb ECO_SDC=$(B0_RESULTS)/5_route.sdc \
		ECO_SPEF=$(B0_RESULTS)/5_4_eco.spef ECO_BASE=$(abspath $(B0_BASE)) ECO_LIMIT=$(B0_LIMIT) \
		ECO_THREADS=$(B0_THREADS) HOP_VT_KEEP_CLOCK=1 ECO_WORK=$(B0_WORK)/close_run ECO_OUT=$(B0_RESULTS)/5_5_close.odb \
		run RUN_SCRIPT=$(CURDIR)/eco/eco_b0_close.tcl RUN_LOG_NAME_STEM=5_5_b0_close
	cp $(B0_RESULTS)/5_5_close.odb $(B0_RESULTS)/6_1_fill.odb
	$(B0_ORFS) WORK_HOME=$(B0_FLOW_WORK) do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(B0_ORFS) WORK_HOME=$(B0_FLOW_WORK) do-gds
	cp $(B0_RESULTS)/6_final.gds $(B0_OUT)/final.gds
	cp $(B0_RESULTS)/6_final.v $(B0_OUT)/final.v
	cp $(B0_RESULTS)/6_final.spef $(B0_OUT)/final.spef
	cp $(B0_RESULTS)/6_final.odb $@

# The closing step's count must refuse a change over its limit: the step at a limit of 271, one under the
# count that change 2 reaches in its first round (run record 50)
.PHONY: b0-close-case
b0-close-case: $(B0_RESULTS)/5_4_eco.odb $(B0_BASE) eco/eco_b0_close.tcl eco/eco_common.tcl
	rm -rf $(B0_WORK)/close_case && mkdir -p $(B0_WORK)/close_case/flow/results/asap7/tamarisk_hop/base
	! $(B0_ORFS) WORK_HOME=$(B0_WORK)/close_case/flow ECO_IN=$(B0_RESULTS)/5_4_eco.odb \
		ECO_SDC=$(B0_RESULTS)/5_route.sdc ECO_SPEF=$(B0_RESULTS)/5_4_eco.spef ECO_BASE=$(abspath $(B0_BASE)) \
		ECO_LIMIT=271 HOP_VT_KEEP_CLOCK=1 ECO_WORK=$(B0_WORK)/close_case ECO_OUT=$(B0_WORK)/close_case/flow/results/asap7/tamarisk_hop/base/closed.odb \
		run RUN_SCRIPT=$(CURDIR)/eco/eco_b0_close.tcl RUN_LOG_NAME_STEM=b0_close_case > $(B0_WORK)/close_case/run.log 2>&1
	grep -q 'eco_b0_close: change 2 counts .* cells, over 271' $(B0_WORK)/close_case/run.log
	test ! -e $(B0_WORK)/close_case/flow/results/asap7/tamarisk_hop/base/closed.odb

# The proof must refuse a wrong patch: change 1 with the table's escalated entry beating the CW lookup
b0-eco-case: $(B0_BASE) $(B0_WORK)/synth1.v $(B0_WORK)/probe_a0.v $(B0_WORK)/probe_b0.v $(B0_SCRIPTS)
	mkdir -p $(B0_WORK)/case
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(B0_BASE)) $(B0_WORK)/case/before.v > $(B0_WORK)/case/write.tcl
	openroad -no_init -exit $(B0_WORK)/case/write.tcl
	python3 eco/eco_patch.py --change change1 --changes eco/cases/wrong_change1.py \
		--old $(B0_WORK)/case/before.v --new $(B0_WORK)/synth1.v \
		--probe a0=$(B0_WORK)/probe_a0.v --probe b0=$(B0_WORK)/probe_b0.v \
		$(foreach pattern,$(B0_LIBERTY),$(if $(findstring fakeregfile,$(pattern)),--macro-liberty,--liberty) '$(pattern)') \
		$(foreach pattern,$(B0_PATCH_LIBERTY),--patch-liberty '$(pattern)') \
		$(foreach pattern,$(DONT_USE),--dont-use '$(pattern)') \
		--edits $(B0_WORK)/case/edits.tcl --work $(B0_WORK)/case --ignore 'scan_out*' 2>&1 \
		| tee $(B0_WORK)/case/eco_patch.log
	grep -q 'ABC does not prove' $(B0_WORK)/case/eco_patch.log

# The sizing step's count must refuse a change over its limit: the same step at a limit of 218, one under the
# count that change 2 reaches with it (run record 50)
.PHONY: b0-size-case
b0-size-case: $(B0_OUT)/routed.odb $(B0_BASE) eco/eco_b0_size.tcl eco/eco_common.tcl
	mkdir -p $(B0_WORK)/size_case
	! $(B0_ORFS) WORK_HOME=$(B0_WORK)/size_case/flow $(B0_SCRIPT_VARS) ECO_LIMIT=218 \
		ECO_IN=$(abspath $(B0_OUT)/routed.odb) ECO_OUT=$(B0_WORK)/size_case/sized.odb ECO_BASE=$(abspath $(B0_BASE)) \
		ECO_SPEF=$(B0_WORK)/change2_run/eco2_after.spef ECO_WORK=$(B0_WORK)/size_case \
		run RUN_SCRIPT=$(CURDIR)/eco/eco_b0_size.tcl RUN_LOG_NAME_STEM=b0_size_case > $(B0_WORK)/size_case/run.log 2>&1
	grep -q 'eco_b0_size: change 2 counts .* cells, over 218' $(B0_WORK)/size_case/run.log
	test ! -e $(B0_WORK)/size_case/sized.odb

# Trial of sign-off's equiv on netlists alone, before any layout: both changes patched into the synthesized A0
# netlist by the same patch scripts, put in a database with no placement, and compared by sign-off with the
# synthesis of the patched RTL (run record 36). points.txt in build/signoff/equiv_trial lists what is not proved.
TRIAL := build/equiv_trial
TRIAL_LEFS = $(PICTURE_LEFS)
TRIAL_PATCH = python3 eco/eco_patch.py --ignore 'scan_out*' --limit $(B0_LIMIT) \
	--probe a0=$(B0_WORK)/probe_a0.v --probe b0=$(B0_WORK)/probe_b0.v \
	$(foreach pattern,$(B0_LIBERTY),$(if $(findstring fakeregfile,$(pattern)),--macro-liberty,--liberty) '$(pattern)') \
	$(foreach pattern,$(B0_PATCH_LIBERTY),--patch-liberty '$(pattern)') \
	$(foreach pattern,$(DONT_USE),--dont-use '$(pattern)')
.PHONY: b0-equiv-trial
b0-equiv-trial: $(OUT)/synth.v $(B0_WORK)/synth1.v $(B0_WORK)/synth2.v $(B0_WORK)/probe_a0.v $(B0_WORK)/probe_b0.v \
		$(B0_SCRIPTS) b0-rtl
	rm -rf $(TRIAL) && mkdir -p $(TRIAL)
	$(TRIAL_PATCH) --change change1 --prefix eco1_ --old $(OUT)/synth.v --new $(B0_WORK)/synth1.v \
		--write-patched $(TRIAL)/change1.v --edits $(TRIAL)/change1_edits.tcl --work $(TRIAL)/change1 \
		> $(TRIAL)/change1.log 2>&1 || { tail -20 $(TRIAL)/change1.log; exit 1; }
	$(TRIAL_PATCH) --change change2 --prefix eco2_ --old $(TRIAL)/change1.v --new $(B0_WORK)/synth2.v \
		--write-patched $(TRIAL)/change2.v --edits $(TRIAL)/change2_edits.tcl --work $(TRIAL)/change2 \
		> $(TRIAL)/change2.log 2>&1 || { tail -20 $(TRIAL)/change2.log; exit 1; }
	grep 'cells added' $(TRIAL)/change1.log $(TRIAL)/change2.log
	# The new flops are scan flops, which the change-2 script stitches into the chains. Here they are not
	# stitched, so each takes scan_en on its scan pins, and the check holds scan_en low as in functional mode.
	sed -E "s/^(\s*SDFHx1_ASAP7_75t_L .*)\(\.CLK\(clk\), /\1(.CLK(clk), .SE(scan_en), .SI(scan_en), /" $(TRIAL)/change2.v \
		> $(TRIAL)/patched.v
	test "$$(grep -c 'SDFHx1_ASAP7_75t_L .*SE(scan_en)' $(TRIAL)/patched.v)" -eq 11
	printf 'foreach lef {%s} { read_lef $$lef }\nread_verilog %s\nlink_design tamarisk_hop\nwrite_db %s\n' \
		"$(TRIAL_LEFS)" $(TRIAL)/patched.v $(TRIAL)/patched.odb > $(TRIAL)/database.tcl
	openroad -no_init -no_splash -exit $(TRIAL)/database.tcl > $(TRIAL)/database.log 2>&1
	sed -e 's|^synth = .*|synth = "$(B0_WORK)/synth2.v"|' -e 's|^odb = .*|odb = "$(TRIAL)/patched.odb"|' \
		-e 's|^gds = .*|gds = "$(TRIAL)/none.gds"|' $(B0_CONFIG) > $(TRIAL)/b0_trial.toml
	grep -q '$(TRIAL)/patched.odb' $(TRIAL)/b0_trial.toml
	signoff run $(TRIAL)/b0_trial.toml --only equiv --out build/signoff/equiv_trial -j $(SIGNOFF_CORES)
