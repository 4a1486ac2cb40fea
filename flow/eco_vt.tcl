# Threshold-voltage swap on the routed database

# ASAP7's R, L and SL cells of one function share their LEF abstract except
# for the threshold implant layers, so a swap keeps every pin and wire and the
# routed database needs no new routing. Cells on failing setup paths and the
# drivers of slow pins take their SL twins, and a swapped cell that ends up
# on a path short of the hold margin goes back to its first master for good.

proc vt_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The SL twin of a master, or "" if it has none or is SL already
proc vt_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

# First master of each swapped cell, and the cells that must not be swapped
set ::vt_first [dict create]
set ::vt_held [dict create]

# Cells of the clock network, from the clock ports through buffers,
# inverters and clock gates
proc vt_clock_cells {} {
    set cells [dict create]
    set nets {}
    foreach port {clk rr_clk} {
        lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $cells [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $cells
}

# With HOP_VT_KEEP_CLOCK at 1 the clock network keeps its masters
set ::vt_clock [dict create]
if {[vt_setting HOP_VT_KEEP_CLOCK 0]} {
    set ::vt_clock [vt_clock_cells]
    puts "eco: vt: [dict size $::vt_clock] clock-network cells kept as they are"
}

proc vt_swap {inst_name reason} {
    if {[dict exists $::vt_held $inst_name] || [dict exists $::vt_first $inst_name]} {
        return 0
    }
    if {[dict exists $::vt_clock $inst_name]} {
        return 0
    }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        return 0
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        return 0
    }
    set twin [vt_twin [$master getName]]
    if {$twin eq ""} {
        return 0
    }
    dict set ::vt_first $inst_name [list [$master getName] $reason]
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$twin] 0]
    return 1
}

proc vt_unswap {inst_name} {
    set first [lindex [dict get $::vt_first $inst_name] 0]
    replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$first] 0]
    dict unset ::vt_first $inst_name
    dict set ::vt_held $inst_name 1
}

# Cells on a path, from the endpoint back. With data_only, the walk stops at
# the startpoint (the launching register's output), so the clock network is
# left alone; without it, the launching clock's cells count too.
proc vt_path_cells {path_end data_only} {
    set cells {}
    set start [get_property $path_end startpoint]
    foreach pin [[$path_end path] pins] {
        if {![$pin is_top_level_port]} {
            lappend cells [get_full_name [$pin instance]]
        }
        if {$data_only && $pin eq $start} {
            break
        }
    }
    return [lsort -unique $cells]
}

proc vt_report {label} {
    puts [format "eco: vt %s: setup %.1f ps (TNS %.1f), hold %.1f ps, %d cells swapped" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [dict size $::vt_first]]
}

proc vt_setup {margin rounds {to {}}} {
    set only {}
    if {[llength $to]} {
        set only [list -to $to]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $margin {*}$only]
        if {![llength $ends]} {
            break
        }
        set swapped 0
        foreach path_end $ends {
            foreach cell [vt_path_cells $path_end 1] {
                incr swapped [vt_swap $cell setup]
            }
        }
        puts "eco: vt setup round $round: [llength $ends] endpoints under the margin, $swapped cells swapped"
        if {!$swapped} {
            break
        }
    }
}

# Pins over their slew limit at SS, read from the checker's own report
proc vt_slew_pins {} {
    utl::teeStringBegin
    report_check_types -max_slew -violators -corner slow
    set text [utl::teeStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# Reports print names without the escapes that bus-like instance names carry
proc vt_find_pin {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        regsub -all {([][])} $pin_name {\\\1} escaped
        set pin [sta::find_pin $escaped]
    }
    if {$pin eq "NULL" || $pin eq ""} {
        error "eco: no pin $pin_name"
    }
    return $pin
}

proc vt_driver_of {pin_name} {
    set pin [vt_find_pin $pin_name]
    if {[sta::pin_direction $pin] eq "output"} {
        return [get_full_name [$pin instance]]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return [get_full_name [$driver instance]]
    }
    return ""
}

proc vt_slew {} {
    set pins [vt_slew_pins]
    set swapped 0
    foreach pin $pins {
        set driver [vt_driver_of $pin]
        if {$driver ne ""} {
            incr swapped [vt_swap $driver slew]
        }
    }
    puts "eco: vt slew: [llength $pins] pins over the limit at SS, $swapped drivers swapped"
}

# Clock-pin drivers listed by eco_vt_tt.tcl, one a line
proc vt_clock_slew {list_file} {
    set file [open $list_file]
    set drivers [split [string trim [read $file]] \n]
    close $file
    set swapped 0
    foreach driver $drivers {
        if {$driver ne ""} {
            incr swapped [vt_swap $driver clock_slew]
        }
    }
    puts "eco: vt clock slew: [llength $drivers] drivers of clock pins over the target at TT, $swapped swapped"
}

proc vt_hold {margin rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
        set reverted 0
        foreach path_end $ends {
            foreach cell [vt_path_cells $path_end 0] {
                if {[dict exists $::vt_first $cell]} {
                    vt_unswap $cell
                    incr reverted
                }
            }
        }
        puts "eco: vt hold round $round: [llength $ends] endpoints under the margin, $reverted cells reverted"
        if {!$reverted} {
            break
        }
    }
}
