# Late change 2 on the change-1 database: escalated-win events, ESC_WINS count and flag
#
# Same inputs as eco_change1.tcl. The new flops are scan flops from the start (SDFH, as the flow's scan
# replacement makes them). Each is placed beside its nearest flop of a shortest chain, goes ahead of it in the
# chain and hangs on its leaf of the free-running clk tree.

set eco_name eco2_
source [file join [file dirname [info script]] eco_common.tcl]

proc leaf_report {label nets} {
    foreach net $nets {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        set slew "n/a"
        if {$driver ne ""} {
            set slew [format "%.1f ps" [expr {[get_property [get_pins $driver] slew_max] * 1.0}]]
        }
        puts "eco: $label leaf [$net getName]: fanout [expr {[llength [$net getITerms]] - 1}], slew $slew"
    }
}

proc distance {a b} {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    return [expr {abs([$box_a xMin] - [$box_b xMin]) + abs([$box_a yMin] - [$box_b yMin])}]
}

eco_read
eco_patch change2
eco_seed_locations

set block [ord::get_db_block]

# A flop whose leaf is free-running and has room for another new flop
proc leaf_free {inst leaves_taken} {
    set leaf [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves_taken [$leaf getName]] && [dict get $leaves_taken [$leaf getName]] >= 2} {
        return 0
    }
    return [free_clk_leaf $leaf]
}

# Chains as built, traced from scan_in through buffers and lockup latches. A flop's output can also feed
# functional buffers, so only a path that reaches a scan input counts.
proc scan_successor {net depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    if {$depth >= 64} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ni {A D} || ![regexp {^(BUF|HB|DLL)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set found [scan_successor [$output getNet] [expr {$depth + 1}]]
                if {$found ne ""} {
                    return $found
                }
            }
        }
    }
    return ""
}

set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set inst [scan_successor [[$block findBTerm "scan_in\[$chain\]"] getNet] 0]
    while {$inst ne "" && ![dict exists $chain_of $inst]} {
        dict set chain_of $inst $chain
        set inst [scan_successor [[$inst findITerm QN] getNet] 0]
    }
}
puts "eco: [dict size $chain_of] scan flops found on 8 chains"

# Register-ring flops are left out of the choice
set register_ring [dict create]
foreach inst [all_registers -clock rr_clk -cells] {
    dict set register_ring [[sta::sta_to_db_inst $inst] getName] 1
}

# A leaf of the free-running clk tree: buffers and inverters up to the clk port, no clock gate on the way
proc free_clk_leaf {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] eq "clk"}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Chain lengths as built, so that the new flops even them out
set counts [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    dict set counts $chain 0
}
dict for {inst chain} $chain_of {
    dict incr counts $chain
}
set leaves_before {}
set leaves_taken [dict create]
foreach entry $eco_new_flops {
    lassign $entry flop clock
    if {$clock ne {port clk}} {
        error "eco: [$flop getName] is clocked by $clock, not by clk"
    }

    # Scan and clock together: the new flop is placed beside the nearest flop of a shortest chain that sits on
    # a free-running leaf, goes ahead of it in the chain and takes its leaf. The scan hop into the new flop then
    # keeps the clock skew, and any hold cells, that the hop into that flop had in A0. A leaf takes two new flops
    # at most, to keep its slew.
    set fewest [tcl::mathfunc::min {*}[dict values $counts]]
    set best ""
    set best_distance 0
    set nearest ""
    set nearest_distance 0
    dict for {inst chain} $chain_of {
        if {[dict get $counts $chain] > $fewest} continue
        if {[dict exists $register_ring [$inst getName]]} continue
        set d [distance $flop $inst]
        if {$nearest eq "" || $d < $nearest_distance} {
            set nearest $inst
            set nearest_distance $d
        }
        if {$best ne "" && $d >= $best_distance} continue
        if {![leaf_free $inst $leaves_taken]} continue
        set best $inst
        set best_distance $d
    }
    if {$nearest eq ""} {
        error "eco: no chain takes [$flop getName]"
    }
    set leaf_flop $best

    # Where no flop of the shortest chains has a free-running leaf, the new flop goes ahead of the nearest of
    # them and takes the leaf of the nearest flop elsewhere. Its scan hop then crosses leaves, and the B0
    # routed-database stage pads it if it misses hold.
    if {$best eq ""} {
        set best $nearest
        set best_distance $nearest_distance
        set leaf_distance 0
        dict for {inst chain} $chain_of {
            if {[dict exists $register_ring [$inst getName]]} continue
            set d [distance $flop $inst]
            if {$leaf_flop ne "" && $d >= $leaf_distance} continue
            if {![leaf_free $inst $leaves_taken]} continue
            set leaf_flop $inst
            set leaf_distance $d
        }
        if {$leaf_flop eq ""} {
            error "eco: no free-running clk leaf for [$flop getName]"
        }
        puts "eco: [$flop getName] takes the leaf of [$leaf_flop getName], no flop of a shortest chain has one"
    }
    set leaf [[$leaf_flop findITerm CLK] getNet]
    dict incr leaves_taken [$leaf getName]
    $flop setLocation {*}[$leaf_flop getLocation]
    $flop setPlacementStatus PLACED
    dict set ::eco_fixed_seeds $flop 1
    lappend leaves_before $leaf
    leaf_report before [list $leaf]
    [$flop findITerm CLK] connect $leaf

    set chain [dict get $chain_of $best]
    dict incr counts $chain
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    set scan_net [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$flop findITerm SI] connect $scan_net
    [$best findITerm SI] connect [[$flop findITerm QN] getNet]
    dict set chain_of $flop $chain
    foreach net [list $leaf $scan_net [[$flop findITerm QN] getNet]] {
        dict set ::eco_changed_nets [$net getName] $net
    }
    puts "eco: [$flop getName] on [$leaf getName], chain $chain ahead of [$best getName]\
        ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set count 0
    dict for {inst member} $chain_of {
        if {$member == $chain} {
            incr count
        }
    }
    lappend lengths $count
}
puts "eco: chain lengths $lengths"

eco_place
eco_route
leaf_report after [lsort -unique $leaves_before]
eco_finish
