# Floorplan and scan targets on the database CHECK_ODB, against the flow's settings

read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc um {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

proc report {check ok message} {
    upvar failures failures
    if {$ok} {
        puts "check_floorplan: $check: pass ($message)"
    } else {
        puts "check_floorplan: $check: FAIL ($message)"
        lappend failures $check
    }
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        lappend cells $inst
    }
}

# Utilization: the outline is the one fixed at RTL freeze, whose netlist
# (7,603 um2 of cells as scan flops, with the macros) filled the core at 46%.
# RTL changes after the freeze keep the outline and move the starting
# utilization of the present netlist, which is reported beside it.
set frozen_cells 7603.0
set synthesis [odb::dbDatabase_create]
odb::read_db $synthesis $::env(RESULTS_DIR)/1_synth.odb
set synthesized 0.0
foreach inst [[[$synthesis getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set freeze_utilization [expr {100.0 * $frozen_cells / $core_area}]
set utilization [expr {100.0 * $synthesized / $core_area}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.3f [um $value]}]
set frozen [lmap value $::env(DIE_AREA) {format %.3f $value}]
report utilization [expr {$die_box eq $frozen && abs($freeze_utilization - $::env(HOP_START_UTILIZATION)) < 1.0 \
    && abs($aspect - 2.0) < 0.05}] \
    [format "%.1f%% of %.0f um2 for the frozen %.0f um2 (%.1f%% for the present %.0f um2), %.3f:1, die %s against %s" \
        $freeze_utilization $core_area $frozen_cells $utilization $synthesized $aspect $die_box $frozen]

# Macro legality: inside the core, on the manufacturing grid, fixed, no overlap
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] \
        || [$box yMax] > [$core yMax]} {
        lappend problems "[$macro getName] outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "[$macro getName] is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$macro getName] is [$macro getPlacementStatus]"
    }
    foreach other $macros {
        if {$other ne $macro && [overlaps $box [$other getBBox]]} {
            lappend problems "[$macro getName] overlaps [$other getName]"
        }
    }
}
report macro_legality [expr {[llength $macros] == 12 && ![llength $problems]}] \
    "[llength $macros] macros[expr {[llength $problems] ? ": [lindex $problems 0]" : ""}]"

# Macro position and orientation
# Bank CW fills the south-west and bank CCW the south-east, flush with the
# south core edge. Pairs stand back to back, and the pin edge of every macro
# (west in R0, east in MY) faces a channel of at least HOP_CHANNEL_UM.
set channel [expr {$::env(HOP_CHANNEL_UM) * $dbu}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set problems {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {![regexp {^u_bank_(cw|ccw)\.u_sram[0-5]\.u_macro$} $name -> bank]} {
        lappend problems "$name is not a retry-buffer macro"
        continue
    }
    if {($bank eq "cw") != ([$box xMax] <= $centre_x)} {
        lappend problems "$name is in the wrong half"
    }
    if {[$box yMin] != [$core yMin]} {
        lappend problems "$name is not flush with the south core edge"
    }
    if {$orient ni {R0 MY}} {
        lappend problems "$name is in $orient"
        continue
    }
    set pin_side [expr {$orient eq "R0" ? "west" : "east"}]
    set back_x [expr {$pin_side eq "west" ? [$box xMax] : [$box xMin]}]
    set face_x [expr {$pin_side eq "west" ? [$box xMin] : [$box xMax]}]
    set partner 0
    foreach other $macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        set other_face [expr {[$other getOrient] eq "R0" ? [$other_box xMin] : [$other_box xMax]}]
        if {[$other_box xMin] == $back_x || [$other_box xMax] == $back_x} {
            if {$other_face != $back_x} {
                set partner 1
            }
        }
        if {$pin_side eq "west" && [$other_box xMax] <= $face_x && [$other_box xMax] > $face_x - $channel} {
            lappend problems "$name faces [$other getName] across less than a channel"
        }
        if {$pin_side eq "east" && [$other_box xMin] >= $face_x && [$other_box xMin] < $face_x + $channel} {
            lappend problems "$name faces [$other getName] across less than a channel"
        }
    }
    if {!$partner} {
        lappend problems "$name has no back-to-back partner"
    }
    if {($pin_side eq "west" && $face_x - [$core xMin] < $channel) \
        || ($pin_side eq "east" && [$core xMax] - $face_x < $channel)} {
        lappend problems "$name faces the core edge across less than a channel"
    }
}
report macro_placement [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "two banks of three back-to-back pairs"}]

# Keep-outs: no row within the halo of a macro, and no cell once legalized
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set keepout [odb::Rect]
    $keepout init [expr {[$box xMin] - $halo_x + 1}] [expr {[$box yMin] - $halo_y + 1}] \
        [expr {[$box xMax] + $halo_x - 1}] [expr {[$box yMax] + $halo_y - 1}]
    foreach row [$block getRows] {
        if {[overlaps $keepout [$row getBBox]]} {
            lappend problems "row [$row getName] enters the keep-out of [$macro getName]"
            break
        }
    }
    if {$legal} {
        foreach cell $cells {
            if {[overlaps $keepout [$cell getBBox]]} {
                lappend problems "[$cell getName] is in the keep-out of [$macro getName]"
                break
            }
        }
    }
}
report keepouts [expr {$halo_x > 0 && $halo_y > 0 && ![llength $problems]}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "[um $halo_x] x [um $halo_y] um around each macro"}]

# Pin sides
# Ring pins stand above the macro rows, each bit of a lane at one height on
# both edges. Slice pins sit on the south edge in their half, the rest north.
set macro_top [$core yMin]
foreach macro $macros {
    set macro_top [expr {max($macro_top, [[$macro getBBox] yMax])}]
}
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return ""
    }
    return [[lindex [[lindex $pins 0] getBoxes] 0]]
}
set problems {}
set heights [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend problems "$name has [llength $pins] pins"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {[$shape xMin] == [$die xMin]} {
        set side west
    } elseif {[$shape xMax] == [$die xMax]} {
        set side east
    } elseif {[$shape yMin] == [$die yMin]} {
        set side south
    } elseif {[$shape yMax] == [$die yMax]} {
        set side north
    } else {
        set side inside
    }
    set layers {M5}
    if {[regexp {^(cw|ccw)_(req|rsp|dat)_(in|out)_(.*)$} $name -> ring lane direction bit]} {
        set want [expr {($ring eq "cw") == ($direction eq "in") ? "west" : "east"}]
        set layers {M4 M6}
        if {$y <= $macro_top} {
            lappend problems "$name is level with the macro rows"
        }
        dict lappend heights ${ring}_${lane}_$bit [list $layer $y]
    } elseif {[regexp {^sl_(cw|ccw)_} $name -> ring]} {
        set want south
        if {($ring eq "cw") != ($x < $centre_x)} {
            lappend problems "$name is under the wrong half"
        }
    } elseif {[string match sl_* $name]} {
        set want south
        if {abs($x - $centre_x) > 0.1 * [$core dx]} {
            lappend problems "$name is away from the centre"
        }
    } else {
        set want north
        if {abs($x - $centre_x) > [$core dx] / 6} {
            lappend problems "$name is away from the centre"
        }
    }
    if {$side ne $want} {
        lappend problems "$name is on the $side edge, not $want"
    }
    if {$layer ni $layers} {
        lappend problems "$name is on $layer"
    }
}
# Straps of the pin layers, which a pin must not face along its track
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ni {M5 M6}} continue
            if {max([$box getDX], [$box getDY]) > [$core dy] / 2} {
                lappend straps $box
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            set gap [$layer getSpacing]
            foreach strap $straps {
                if {[$strap getTechLayer] ne $layer} continue
                if {[$layer getDirection] eq "HORIZONTAL"} {
                    set clash [expr {[$shape yMin] < [$strap yMax] + $gap && [$shape yMax] > [$strap yMin] - $gap}]
                } else {
                    set clash [expr {[$shape xMin] < [$strap xMax] + $gap && [$shape xMax] > [$strap xMin] - $gap}]
                }
                if {$clash} {
                    lappend problems "[$bterm getName] is in line with an [$layer getName] strap"
                    break
                }
            }
        }
    }
}
dict for {bit places} $heights {
    if {[llength $places] != 2 || [lindex $places 0] ne [lindex $places 1]} {
        lappend problems "$bit enters and leaves at different heights"
    }
}
report pin_sides [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "[llength [$block getBTerms]] ports"}]

# Routing layers: signals on M1 to M7
set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
    lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
                lappend problems "[$bterm getName] is on [[$shape getTechLayer] getName]"
            }
        }
    }
}
# The decoder's opcodes 0, 2 and 3 start a path, a short and a virtual wire
# on the layer that getLayer then returns, and 12 ends the wire.
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode ni {0 2 3}} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > 7} {
            lappend problems "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
report routing_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"}]

# M7 reservation: a third of the M7 tracks, in bands over the full die height
set m7 [$tech findLayer M7]
set tracks {}
foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x > [$die xMin] && $x < [$die xMax]} {
        lappend tracks $x
    }
}
set covered 0
set bands 0
set half_width [expr {[$m7 getWidth] / 2}]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    incr bands
    foreach x $tracks {
        if {$x - $half_width >= [$box xMin] && $x + $half_width <= [$box xMax]} {
            incr covered
        }
    }
}
set share [expr {double($covered) / [llength $tracks]}]
report m7_reservation [expr {$share >= 1.0 / 3 - 0.001}] \
    [format "%d of %d tracks (%.1f%%) in %d bands" $covered [llength $tracks] [expr {100 * $share}] $bands]

# SLVT share of the standard cells, taps and fill left out
set logic 0
set slvt 0
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($logic, 1)}]
report slvt_share [expr {$share <= 32.0}] [format "%d of %d cells (%.1f%%)" $slvt $logic $share]

# Supplies: every cell and macro has VDD and VSS on the grid
set problems {}
foreach inst [concat $macros $cells] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on $want"
        }
    }
}
# Before legalization cells stand off their rails, so only the grid and the
# fixed macros are traced then.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$legal ? "" : "-floorplanning"}]} message]} {
        lappend problems "check_power_grid $net: $message"
    }
}
report supplies [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [lindex $problems 0] : "VDD and VSS reach every cell and macro"}]

# Scan chains: eight from scan_in to scan_out once stitched
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
        set stitched 1
    }
}
# The scan inputs reached from a net through buffers and lockup latches, and
# the ports found on the way
proc scan_successors {net} {
    set inputs {}
    set ports {}
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[regexp {^(BUF|HB|DLL)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return [list $inputs $ports]
}

if {!$stitched} {
    report scan_chains 1 "not stitched yet"
} else {
    set chains 0
    set lengths {}
    set endings {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set last ""
        while {$net ne "NULL"} {
            lassign [scan_successors $net] inputs ports
            if {"scan_out\[$chain\]" in $ports} {
                incr chains
                if {[string match *stage1_q* $last]} {
                    lappend endings $last
                }
                break
            }
            if {[llength $inputs] != 1} break
            set flop [lindex $inputs 0]
            incr length
            set last [$flop getName]
            set net [[$flop findITerm QN] getNet]
        }
        lappend lengths $length
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    report scan_chains [expr {$chains == 8 && $spread <= 1 && ![llength $endings]}] \
        "$chains complete chains, lengths $lengths[expr {[llength $endings] ? ", ending on $endings" : ""}]"
}

# Scan enables: every scan flop's SE comes from the scan_en port, through
# buffers only. This is the proof behind the constraints' scan_in exception.
set strays {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    set found 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
            set found 1
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {!$found} {
        lappend strays [$inst getName]
    }
}
report scan_enable [expr {$scan_flops > 0 && ![llength $strays]}] \
    [expr {[llength $strays] ? "[llength $strays] scan flops with SE off scan_en, first [lindex $strays 0]" : "SE of all $scan_flops scan flops on scan_en"}]

if {[llength $failures]} {
    puts "check_floorplan: FAIL: [join $failures {, }]"
    exit 1
}
puts "check_floorplan: all checks pass"
