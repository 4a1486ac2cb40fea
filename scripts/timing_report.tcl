# Setup summary of the database CHECK_ODB and its worst paths, each with its
# start and end, logic depth and share of wire delay. With ROUTE_ESTIMATE set
# the design is routed globally first and timed on those wires.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(HOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(ROUTE_ESTIMATE)] && $::env(ROUTE_ESTIMATE)} {
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 20 -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/route_estimate_congestion.rpt
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

report_tns
report_wns
puts [format "worst setup slack: %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts [format "worst hold slack: %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
puts [format "%-8s %-6s %-5s %-48s %s" slack depth wire startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path_end points]
    set cells 0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            set wire [expr {$wire + $arrival - $previous}]
            incr cells
        }
        set previous $arrival
    }
    set start [get_property [lindex $points 0] arrival]
    set total [expr {$previous - $start}]
    set share [expr {$total > 0 ? 100.0 * $wire / $total : 0}]
    puts [format "%-8.1f %-6d %-5.0f %-48s %s" [get_property $path_end slack] $cells $share \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
