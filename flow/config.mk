# ORFS design configuration for tamarisk_hop

export DESIGN_NAME = tamarisk_hop
export DESIGN_NICKNAME = tamarisk_hop
export PLATFORM = asap7

export HOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export HOP_FLOW = $(HOP_ROOT)/flow

# Sources and constraints
export RTL_DIR ?= $(HOP_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(HOP_ROOT)/constraints/tamarisk_hop.sdc
# ORFS unsets SDC_FILE after synthesis; the post-CTS hook reads the SDC again from here.
export HOP_SDC = $(SDC_FILE)

# Libraries: slow corner for synthesis, slow and fast for every later stage
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(HOP_FLOW)/layer_rc.tcl

# Synthesis
export SYNTH_SCRIPT = $(HOP_FLOW)/synth.tcl
# Units that neither late change touches, mapped each on its own (flow/synth.tcl): the SEC-DED
# encoders and decoders, whose parity trees a flat mapping rebuilds differently after any change
export HOP_SYNTH_KEEP ?= hop_secded_enc hop_secded_dec hop_age_compare
# ECO hooks (flow/synth.tcl): the three decision nets that late change 1 rewires
export HOP_SYNTH_HOOKS ?= hop_tracker:cw_wins_table hop_tracker:ccw_wins_table hop_tracker:cw_wins_ccw
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Settings of the later stages
include $(HOP_FLOW)/floorplan.mk
include $(HOP_FLOW)/place.mk
include $(HOP_FLOW)/cts.mk
