# Retry-buffer macros in two banks along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set channel $::env(HOP_CHANNEL_UM)

# Each pair starts on the site grid, rounded away from the core edge
proc on_site {x direction} {
    set core [[ord::get_db_block] getCoreArea]
    set origin [expr {double([$core xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set sites [expr {($x - $origin) / 0.054}]
    set sites [expr {$direction > 0 ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {$origin + $sites * 0.054}]
}

# Each bank is three back-to-back pairs. Every macro has its pins on one
# 16.8 um edge (west in R0, east in MY), so each pair shows its pins to the
# channels on either side. Bank CW fills the south-west from the west edge,
# bank CCW is its mirror image from the east edge. The macros sit flush with
# the south core edge, where no row is cut and no cell fits below them.
foreach bank {cw ccw} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[string match "u_bank_${bank}.u_sram*.u_macro" [$inst getName]]} {
            lappend macros [$inst getName]
        }
    }
    set macros [lsort -dictionary $macros]
    if {[llength $macros] != 6} {
        error "macros.tcl: bank $bank has [llength $macros] macros, expected 6"
    }
    set master [[$block findInst [lindex $macros 0]] getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set pair_width [expr {2 * $width}]

    set edge [expr {$bank eq "cw" ? $core_x0 : $core_x1}]
    for {set pair 0} {$pair < 3} {incr pair} {
        set outer [lindex $macros [expr {2 * $pair}]]
        set inner [lindex $macros [expr {2 * $pair + 1}]]
        if {$bank eq "cw"} {
            set x [on_site [expr {$edge + $channel}] 1]
            place_macro -macro_name $outer -location [list $x $core_y0] -orientation R0 -exact
            place_macro -macro_name $inner -location [list [expr {$x + $width}] $core_y0] -orientation MY -exact
            set edge [expr {$x + $pair_width}]
        } else {
            set x [on_site [expr {$edge - $channel - $pair_width}] -1]
            place_macro -macro_name $inner -location [list $x $core_y0] -orientation R0 -exact
            place_macro -macro_name $outer -location [list [expr {$x + $width}] $core_y0] -orientation MY -exact
            set edge $x
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
