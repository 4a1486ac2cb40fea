# Placement regions for the lookup registers and the register file

# A group holds the registers named by its patterns and every gate whose
# output reaches only those registers, so that a region takes a unit's logic
# with its flops. The global placer keeps other cells out of a region, which
# is why each one is sized for its own cells and separated from the next by a
# channel of free rows.
#
# The tracker itself gets no fence. It fills the centre between the two lookup
# regions on its own, while a fence around it made the global router overflow
# along the fence walls and cost 240 ps on routed wires (see the run records).
# Its area is still computed here, to set the lookup regions beside it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set density 0.55
set channel [expr {2.16 * $dbu}]

proc sequential {inst} {
    return [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}]
}

# Registers by name, then the gates of their fan-in cones that drive nothing else
proc group_cells {patterns} {
    set block [ord::get_db_block]
    set members [dict create]
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]] && [sequential $inst]} {
                dict set members [$inst getName] $inst
                break
            }
        }
    }
    set cone [dict create]
    set frontier [dict values $members]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getMTerm] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] in {SE SI}} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set gate [$driver getInst]
                    if {[sequential $gate] || [dict exists $cone [$gate getName]]} continue
                    dict set cone [$gate getName] $gate
                    lappend next $gate
                }
            }
        }
        set frontier $next
    }
    set changed 1
    while {$changed} {
        set changed 0
        dict for {name gate} $cone {
            foreach iterm [$gate getITerms] {
                if {![$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[llength [$net getBTerms]]} {
                    dict unset cone $name
                    set changed 1
                    break
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set load_name [[$load getInst] getName]
                    if {![dict exists $members $load_name] && ![dict exists $cone $load_name]} {
                        dict unset cone $name
                        set changed 1
                        break
                    }
                }
                if {![dict exists $cone $name]} break
            }
        }
    }
    return [concat [dict values $members] [dict values $cone]]
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# Region edges fall on sites and rows
proc snap {value step} {
    return [expr {int(round(double($value) / $step)) * $step}]
}

proc make_region {name cells x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set x0 [expr {[$core xMin] + [snap [expr {$x0 - [$core xMin]}] $site_width]}]
    set x1 [expr {[$core xMin] + [snap [expr {$x1 - [$core xMin]}] $site_width]}]
    set y0 [expr {[$core yMin] + [snap [expr {$y0 - [$core yMin]}] $row_height]}]
    set y1 [expr {[$core yMin] + [snap [expr {$y1 - [$core yMin]}] $row_height]}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType EXCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    set fill [expr {[cell_area $cells] / (double($x1 - $x0) * ($y1 - $y0))}]
    puts [format "regions.tcl: %s holds %d cells at %.0f%% in %.1f x %.1f um" $name [llength $cells] \
        [expr {100 * $fill}] [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
    return [list $x0 $y0 $x1 $y1]
}

# Logic area: the core above the macro rows and their keep-out
set macro_top [$core yMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
}
set logic_y0 [expr {$macro_top + $channel}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

# Register file and register-ring node, north centre
set register_cells [group_cells $::env(HOP_REGISTER_CELLS)]
set area [expr {[cell_area $register_cells] / $density}]
set height [expr {sqrt($area / 3.0)}]
set width [expr {3.0 * $height}]
set register_box [make_region registers $register_cells [expr {$centre_x - $width / 2}] \
    [expr {[$core yMax] - $height}] [expr {$centre_x + $width / 2}] [$core yMax]]
set register_y0 [lindex $register_box 1]

# Tracker, stamp unit and arbiter at the centre of the logic area
set tracker_cells [group_cells $::env(HOP_TRACKER_CELLS)]
set area [expr {[cell_area $tracker_cells] / $density}]
set side [expr {sqrt($area)}]
set centre_y [expr {($logic_y0 + $register_y0 - $channel) / 2}]
set top [expr {min($centre_y + $side / 2, $register_y0 - $channel)}]
set tracker_x0 [expr {$centre_x - $side / 2}]
set tracker_x1 [expr {$centre_x + $side / 2}]
set tracker_y0 [expr {$top - $side}]
set tracker_y1 $top
puts [format "regions.tcl: tracker left free, %d cells of its own in about %.1f um square" \
    [llength $tracker_cells] [expr {$side / $dbu}]]

# Lookup registers of the two stops, beside the tracker
foreach stop {cw ccw} {
    set cells [group_cells [string map [list RING $stop] $::env(HOP_LOOKUP_CELLS)]]
    set height [expr {($tracker_y1 - $tracker_y0) / 2}]
    set width [expr {max([cell_area $cells] / $density / $height, 4.32 * $dbu)}]
    set y0 [expr {($tracker_y0 + $tracker_y1 - $height) / 2}]
    if {$stop eq "cw"} {
        set x1 [expr {$tracker_x0 - $channel}]
        set x0 [expr {$x1 - $width}]
    } else {
        set x0 [expr {$tracker_x1 + $channel}]
        set x1 [expr {$x0 + $width}]
    }
    make_region lookup_$stop $cells $x0 $y0 $x1 [expr {$y0 + $height}]
}
