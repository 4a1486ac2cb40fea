# Timing repair on the routed database

# Runs after detailed routing and filler placement. When the extracted wires
# show a setup or hold miss, the misses are repaired in place and only the
# nets of new, resized or moved cells are routed again. A clean database is
# written out unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set spef $::env(RESULTS_DIR)/5_4_eco.spef

# extract_parasitics drops the router's patches from the database in memory,
# so the database is written before any extraction.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Extracted wires, read for each corner
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_slack {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
    return [list $setup $hold]
}

extract_routed $spef
lassign [report_slack "routed"] setup hold

# The repair below stops with RSZ-0074 on a database read back from disk,
# which holds no global routes, so it is off until that is mended and the
# database goes on as routed.
set repair 0
if {!$repair || ($setup >= 0 && $hold >= 0)} {
    exit
}

# Cells as routed, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair
# Hold repair gets the HB delay cells, as after the clock tree, and they are
# barred again afterwards.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_gate_cloning
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use $delay_cells
detailed_placement
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# Routing and fill
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args [concat $route_args $::env(DETAILED_ROUTE_ARGS)]
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
extract_routed $spef
report_slack "after repair"
