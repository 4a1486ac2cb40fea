# Placement

export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(HOP_FLOW)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(HOP_FLOW)/connect_supplies.tcl
# Registers that anchor each placement region, by RTL name (STOP is the ring stop)
export HOP_TRACKER_CELLS = u_tracker.* u_stamp.* u_arb.*
export HOP_LOOKUP_CELLS = STOP.*lookup*
export HOP_REGISTER_CELLS = u_csr.* u_rr_node.*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0
