# Placement

export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(HOP_FLOW)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(HOP_FLOW)/connect_supplies.tcl
# Registers that anchor each placement region, by name. A register that
# drives a module port takes the name of the top-level net (the tracker's
# entry_* and the stops' *_lookup_*). RING stands for cw or ccw.
export HOP_TRACKER_CELLS = u_tracker.* u_stamp.* u_arb.* entry_*
export HOP_LOOKUP_CELLS = u_stop_RING.req_lookup_* RING_lookup_*
export HOP_REGISTER_CELLS = u_csr.* u_rr_node.* rr_* csr_*
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 0
