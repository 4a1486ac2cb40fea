# Pin placement by interface

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set ::pin_length 0.192

# Track positions of a layer between two coordinates (um), every step-th track,
# leaving out the bands that the power straps of that layer occupy. pdngen
# centres the first strap (VSS) on the offset from the core edge and puts VDD
# beside it.
proc tracks {layer_name low high step straps} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set positions [$grid getGridY]
        set origin [um [[$block getCoreArea] yMin]]
    } else {
        set positions [$grid getGridX]
        set origin [um [[$block getCoreArea] xMin]]
    }
    lassign $straps width spacing pitch offset
    set clearance [expr {[um [$layer getSpacing]] + [um [$layer getWidth]] / 2.0}]
    set found {}
    set index 0
    foreach position $positions {
        set position [um $position]
        if {$position < $low || $position > $high} continue
        if {[incr index] % $step} continue
        set phase [expr {fmod($position - $origin - $offset + $width / 2.0 + $pitch, $pitch)}]
        if {$phase < 2 * $width + $spacing + $clearance || $phase > $pitch - $clearance} continue
        lappend found $position
    }
    return $found
}

# Every step-th entry of a sorted list, spread evenly to give count entries
proc spread {positions count} {
    set total [llength $positions]
    if {$total < $count} {
        error "pins.tcl: $count pins need $count tracks, found $total"
    }
    set chosen {}
    for {set i 0} {$i < $count} {incr i} {
        lappend chosen [lindex $positions [expr {int(($i + 0.5) * $total / $count)}]]
    }
    return $chosen
}

proc bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Pins are as wide as the layer's wires
proc place_port {name layer_name x y} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [um [$layer getWidth]]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set size [list $::pin_length $width]
    } else {
        set size [list $width $::pin_length]
    }
    place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Ring lanes, west and east
# Each ring bit gets one height on both edges: cw_*_in and ccw_*_out on the
# west, cw_*_out and ccw_*_in on the east, so that pass-through wires run
# straight. Heights start above the macro rows, where M4 is free.
set m4_straps {0 0 1e9 0}
set m6_straps $::env(HOP_M6_STRAPS)
set macro_height [um [[[ord::get_db] findMaster fakeregfile_32x46] getHeight]]
set ring_low [expr {$core_y0 + $macro_height + 3.0}]
set ring_high [expr {$core_y1 - 1.0}]
set slots {}
foreach y [tracks M4 $ring_low $ring_high 2 $m4_straps] { lappend slots [list $y M4] }
foreach y [tracks M6 $ring_low $ring_high 2 $m6_straps] { lappend slots [list $y M6] }
set slots [lsort -real -index 0 $slots]

set pairs {}
foreach lane {rsp req dat} {
    foreach suffix {valid flit} {
        foreach cw_in [bits cw_${lane}_in_${suffix}*] {
            set ccw_in [string map {cw_ ccw_} $cw_in]
            lappend pairs [list $cw_in [string map {_in_ _out_} $cw_in]]
            lappend pairs [list [string map {_in_ _out_} $ccw_in] $ccw_in]
        }
    }
}
set slots [spread $slots [llength $pairs]]
foreach pair $pairs slot $slots {
    lassign $pair west east
    lassign $slot y layer
    place_port $west $layer $die_x0 $y
    place_port $east $layer $die_x1 $y
}

# Slice ports, south
# Request, completion and flush at the centre below the tracker. Write data
# leaves below its own bank. Read data from the slice enters under the half
# whose outer edge carries the other ring's output (CW read data goes out on
# ccw_dat_out, west).
proc place_south {names low high} {
    set xs [spread [tracks M5 $low $high 1 $::env(HOP_M5_STRAPS)] [llength $names]]
    foreach name $names x $xs {
        place_port $name M5 $x [um [[[ord::get_db_block] getDieArea] yMin]]
    }
}
proc fraction {value} {
    set core [[ord::get_db_block] getCoreArea]
    return [expr {[um [$core xMin]] + $value * [um [$core dx]]}]
}
set centre_names [concat [bits sl_req_*] [bits sl_cpl_*] [bits sl_flush_*]]
place_south $centre_names [fraction 0.455] [fraction 0.545]
place_south [bits sl_cw_rd_*] [fraction 0.005] [fraction 0.225]
place_south [bits sl_cw_wd_*] [fraction 0.230] [fraction 0.450]
place_south [bits sl_ccw_wd_*] [fraction 0.550] [fraction 0.770]
place_south [bits sl_ccw_rd_*] [fraction 0.775] [fraction 0.995]

# Register ring, clocks, resets and test ports, north centre
set north_names [concat [bits rr_in_*] [bits scan_in*] rst_n clk scan_en test_mode rr_clk rr_rst_n \
    [bits scan_out*] [bits rr_out_*]]
set xs [spread [tracks M5 [fraction 0.42] [fraction 0.58] 2 $::env(HOP_M5_STRAPS)] [llength $north_names]]
foreach name $north_names x $xs {
    place_port $name M5 $x $die_y1
}

# Every port must have a place
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins.tcl: port [$bterm getName] has no pin"
    }
}
