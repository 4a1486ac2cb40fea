# Timing repair after the clock tree

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and the flow's own repair after
# the tree is skipped (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(HOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_metrics 4 "cts after repair"
