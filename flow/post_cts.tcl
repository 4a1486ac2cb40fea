# Timing repair after the clock tree

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is read again here and the flow's own repair after
# the tree is skipped (SKIP_CTS_REPAIR_TIMING).
set ::clock_tree_built 1
read_sdc $::env(HOP_SDC)
estimate_parasitics -placement

# Tree as built
report_clock_skew
report_worst_slack -min
report_tns -min

# Setup
repair_timing_helper -setup

# Hold, with the HB delay cells
# The platform's *xp* dont-use entry also bars the HB cells. Free them for hold
# repair only, and bar them again afterwards so no other repair sizes into them.
proc repair_hold {} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
    unset_dont_use $delay_cells
    repair_timing_helper -hold -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
    set_dont_use $delay_cells
}

# The first pass gives up with about 80 endpoints left (RSZ-0064), and a
# second pass clears them.
repair_hold
repair_hold
detailed_placement

# Crossings after legalization
# The rr_clk to clk crossings miss their set_max_delay only once the hold cells
# are legalized, so setup and hold are repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing_helper -setup
repair_hold
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_metrics 4 "cts after repair"
