# Clock-tree targets on the database CHECK_ODB in the mode CHECK_MODE (func or shift)

set mode $::env(CHECK_MODE)
if {$mode ni {func shift}} {
    puts "check_clock_tree: unknown mode $mode"
    exit 1
}
set insertion_limit [expr {[info exists ::env(HOP_CLOCK_INSERTION_PS)] ? $::env(HOP_CLOCK_INSERTION_PS) : 450}]
set skew_limit [expr {[info exists ::env(HOP_CLOCK_SKEW_PS)] ? $::env(HOP_CLOCK_SKEW_PS) : 250}]
set failures {}

proc report {check ok message} {
    upvar failures failures mode mode
    if {$ok} {
        puts "check_clock_tree: $mode: $check: pass ($message)"
    } else {
        puts "check_clock_tree: $mode: $check: FAIL ($message)"
        lappend failures $check
    }
}

# Libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Clock-path slew limits as the SDC sets them
# set_max_transition is wrapped while the SDC and any case are read, so that
# each -clock_path limit is known with the clocks it names.
set slew_limits [dict create]
rename ::set_max_transition ::sdc_set_max_transition
proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        foreach word $args {
            if {[string match -* $word]} continue
            if {$value eq ""} {
                set value $word
                continue
            }
            foreach clock [sta::get_clocks_warn objects $word] {
                set name [get_name $clock]
                if {[dict exists $::slew_limits $name]} {
                    dict set ::slew_limits $name [expr {min($value, [dict get $::slew_limits $name])}]
                } else {
                    dict set ::slew_limits $name $value
                }
            }
        }
    }
    return [::sdc_set_max_transition {*}$args]
}

# Constraints of the mode, on the built tree
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(HOP_SDC)] $mode.sdc]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
rename ::set_max_transition {}
rename ::sdc_set_max_transition ::set_max_transition
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is timed on its SPEF (CHECK_SPEF) where one is named, and
# anything else on the placement estimate of the flow's clock stage.
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$routed && $spef ne ""} {
    if {![file exists $spef]} {
        puts "check_clock_tree: $mode: FAIL: no SPEF $spef"
        exit 1
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    puts "check_clock_tree: $mode: parasitics from $spef"
} else {
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "check_clock_tree: $mode: parasitics from the placement estimate[expr {$routed ? " of a routed database" : ""}]"
}

# A worst-slack search brings every clock arrival up to date
report_worst_slack -max

# Tree of each clock from its source port
# Buffers, inverters and clock gates are tree cells, and the clock pins of
# registers, latches and macros are its sinks. The CLK pin of a clock gate
# is not a sink, because it sits upstream of its own gated registers.
proc trace_tree {net} {
    set cells {}
    set sinks {}
    set others {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set gate_clock [expr {[string match ICG* $cell] && [[$load getMTerm] getName] eq "CLK"}]
            if {$gate_clock || [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
                lappend cells $load
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend cells $output
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$master isBlock] || [[$load getMTerm] getSigType] eq "CLOCK"} {
                lappend sinks $load
            } else {
                lappend others $load
            }
        }
    }
    return [list $cells $sinks $others]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set clocks {}
set trees [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    dict set trees $name {ports {} cells {} sinks {} others {}}
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        dict set trees $name ports [concat [dict get $trees $name ports] [list [get_full_name $source]]]
        foreach part {cells sinks others} found [trace_tree [$port getNet]] {
            dict set trees $name $part [concat [dict get $trees $name $part] $found]
        }
    }
}

# Sinks: every clock pin of a register, latch or macro hangs on a tree
set reached [dict create]
foreach clock $clocks {
    foreach sink [dict get $trees $clock sinks] {
        dict set reached [pin_name $sink] $clock
    }
}
set clock_pins 0
set loose {}
set others {}
foreach clock $clocks {
    foreach load [dict get $trees $clock others] {
        lappend others [plain [pin_name $load]]
    }
}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
        incr clock_pins
        if {![dict exists $reached [pin_name $iterm]]} {
            lappend loose [plain [pin_name $iterm]]
        }
    }
}
set message [expr {[llength $loose] ? "[llength $loose] of $clock_pins clock pins on no tree, first [lindex $loose 0]" \
    : "$clock_pins clock pins of registers, latches and macros, all on [join $clocks { or }]"}]
if {[llength $others]} {
    append message "; [llength $others] other loads on clock nets, first [lindex $others 0]"
}
report sinks [expr {$clock_pins > 0 && ![llength $loose]}] $message

# Late arrival of the active edge at a sink, for each corner
# Latches open on the edge that their enable arc starts from, which for the
# lockup latches is the falling one.
proc active_edge {vertex} {
    set active rise
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

proc sink_arrivals {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    set found [dict create]
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner name mark]} continue
        if {$name ne $clock} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
        dict set found $corner [sta::time_sta_ui $arrival]
    }
    $paths finish
    return $found
}

# Arrival, insertion and skew
set insertion_ok 1
set skew_ok 1
set insertion_figures {}
set skew_figures {}
foreach clock $clocks {
    set arrivals [dict create]
    set missing {}
    foreach sink [dict get $trees $clock sinks] {
        set name [pin_name $sink]
        set found [sink_arrivals [sta::find_pin $name] $clock]
        foreach corner {slow fast} {
            if {![dict exists $found $corner]} {
                lappend missing [plain $name]
                break
            }
            dict set arrivals $corner [plain $name] [dict get $found $corner]
        }
    }
    if {[llength $missing] || ![llength [dict get $trees $clock sinks]]} {
        set insertion_ok 0
        set skew_ok 0
        set problem [expr {[llength $missing] ? "[llength $missing] sinks without an arrival, first [lindex $missing 0]" : "no sinks"}]
        lappend insertion_figures "$clock not measured, $problem"
        lappend skew_figures "$clock not measured, $problem"
        continue
    }
    foreach corner {slow fast} {
        set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals $corner]]
        lassign [lrange $ranked 0 1] earliest minimum
        lassign [lrange $ranked end-1 end] latest maximum
        set count [expr {[llength $ranked] / 2}]
        set total 0.0
        foreach {name arrival} $ranked {
            set total [expr {$total + $arrival}]
        }
        puts [format "check_clock_tree: %s: %s at %s: %d sinks, arrival min %.1f, mean %.1f, max %.1f ps, earliest %s, latest %s" \
            $mode $clock $corner $count $minimum [expr {$total / $count}] $maximum $earliest $latest]
        if {$corner eq "slow"} {
            set spread [expr {$maximum - $minimum}]
            lappend insertion_figures [format "%s %.1f ps" $clock $maximum]
            lappend skew_figures [format "%s %.1f ps" $clock $spread]
            if {$maximum > $insertion_limit} {
                set insertion_ok 0
            }
            if {$spread > $skew_limit} {
                set skew_ok 0
            }
        }
    }
}
report insertion $insertion_ok "[join $insertion_figures {, }] at slow, limit $insertion_limit ps"
report skew $skew_ok "[join $skew_figures {, }] at slow, limit $skew_limit ps"

# Slew at every pin of the tree, at each corner
set checked 0
set unmeasured {}
set over [dict create]
set worst [dict create slow {0.0 none} fast {0.0 none}]
foreach clock $clocks {
    set names [dict get $trees $clock ports]
    foreach iterm [concat [dict get $trees $clock cells] [dict get $trees $clock sinks] [dict get $trees $clock others]] {
        lappend names [pin_name $iterm]
    }
    foreach name $names {
        incr checked
        set vertex [lindex [[sta::find_pin $name] vertices] end]
        foreach corner {slow fast} {
            set slew 0.0
            foreach edge {rise fall} {
                set value [$vertex slew_scenes_string $edge [list [sta::find_scene $corner]] max 0 3]
                if {[string is double -strict $value]} {
                    set slew [expr {max($slew, $value)}]
                }
            }
            if {$slew <= 0.0} {
                lappend unmeasured [plain $name]
                continue
            }
            if {$slew > [lindex [dict get $worst $corner] 0]} {
                dict set worst $corner [list $slew [plain $name]]
            }
            if {[dict exists $slew_limits $clock] && $slew > [dict get $slew_limits $clock]} {
                dict set over $name 1
            }
        }
    }
}
set figures [format "worst %.1f ps at slow on %s, %.1f ps at fast on %s, over %d tree pins" \
    {*}[dict get $worst slow] {*}[dict get $worst fast] $checked]
if {[llength $unmeasured]} {
    report clock_slew 0 "no slew at [llength $unmeasured] pins, first [lindex $unmeasured 0]; $figures"
} elseif {![dict size $slew_limits]} {
    report clock_slew 1 "no clock-path slew limit in the SDC; $figures"
} else {
    set limits [join [lmap {clock value} $slew_limits {format "%s %s ps" $clock $value}] {, }]
    report clock_slew [expr {![dict size $over]}] "[dict size $over] pins over the limit of $limits; $figures"
}

if {[llength $failures]} {
    puts "check_clock_tree: $mode: FAIL: [join $failures {, }]"
    exit 1
}
puts "check_clock_tree: $mode: all checks pass"
