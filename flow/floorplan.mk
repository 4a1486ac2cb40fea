# Floorplan, macros, power grid and pins

# Outline fixed at RTL freeze: 46% starting utilization of the frozen netlist
# at 2:1. The core starts on a multiple of both the row height (0.27 um) and
# the M4 pitch (0.048 um), so that rows match the M2 track pattern and the
# macros' M4 pins, flush with the core edge, land on M4 tracks.
export DIE_AREA = 0 0 186.136 95.228
export CORE_AREA = 2.16 2.16 183.924 92.88
export HOP_START_UTILIZATION = 46
export FOOTPRINT_TCL = $(HOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOP_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(HOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HOP_FLOW)/pdn.tcl
# Power straps: width, spacing, pitch and offset in um. Pins keep clear of them.
export HOP_M5_STRAPS = 0.12 0.072 5.4 0.300
export HOP_M6_STRAPS = 0.288 0.096 6.0 0.513
export POST_PDN_TCL = $(HOP_FLOW)/reserve.tcl
export HOP_CHANNEL_UM = 10
export HOP_M7_RESERVED = 0.3334
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
