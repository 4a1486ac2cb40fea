# Repeaters on nets over the slew limit

# A net that misses its slew limit with an SL driver is too long for any
# driver: it gets one buffer halfway between its driver and the loads that
# miss, and the buffer takes over those loads.

proc slew_violators {} {
    set pins [dict create]
    foreach corner {slow fast} {
        utl::teeStringBegin
        report_check_types -max_slew -violators -corner $corner
        set text [utl::teeStringEnd]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
                dict set pins $pin 1
            }
        }
    }
    return [dict keys $pins]
}

proc slew_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc slew_buffers {buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set loads [dict create]
    foreach name [slew_violators] {
        set pin [vt_find_pin $name]
        if {[sta::pin_direction $pin] ne "input"} continue
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }

    # insert_buffer keeps estimated parasitics up to date and stops (EST-0104) on extracted ones
    estimate_parasitics -placement
    set index 0
    dict for {net_name pins} $loads {
        set net [sta::sta_to_db_net [lindex [get_nets -of_objects [lindex $pins 0]] 0]]
        set fanout [expr {[llength [$net getITerms]] - 1}]
        set driver {}
        set load_iterms {}
        foreach pin $pins {
            lappend load_iterms [sta::sta_to_db_pin $pin]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend driver $iterm
            }
        }
        if {[llength $driver] != 1} {
            error "eco: slew: net $net_name has [llength $driver] drivers"
        }
        lassign [slew_center $driver] driver_x driver_y
        lassign [slew_center $load_iterms] load_x load_y
        set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
        incr index
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [list $x $y] -buffer_name eco_slew_$index -net_name eco_slew_net_$index
        puts [format "eco: slew: %s, %d of %d loads behind eco_slew_%d at (%.1f, %.1f)" $net_name \
            [llength $pins] $fanout $index $x $y]
    }
    return $index
}

# Clock pins still over the clock-slew target at TT, listed by eco_vt_tt.tcl,
# get a repeater halfway from their driver
proc clock_buffers {pins_file buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set file [open $pins_file]
    set names [split [string trim [read $file]] \n]
    close $file
    set index 0
    foreach name $names {
        if {$name eq ""} continue
        regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        set net [$iterm getNet]
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend driver $other
            }
        }
        if {[llength $driver] != 1} {
            error "eco: clock slew: net [$net getName] has [llength $driver] drivers"
        }
        lassign [slew_center $driver] driver_x driver_y
        lassign [slew_center [list $iterm]] load_x load_y
        set x [expr {($driver_x + $load_x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $load_y) / 2.0 / $dbu}]
        incr index
        set pin [vt_find_pin [string map {\\ {}} $name]]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list $x $y] -buffer_name eco_clock_$index -net_name eco_clock_net_$index
        puts [format "eco: clock slew: %s behind eco_clock_%d at (%.1f, %.1f)" $name $index $x $y]
    }
    return $index
}
