# Sizing and load isolation for both late changes on the routed B0 database
#
# The patches hang their gates on A0 nets far from the nets' drivers, and those drivers were sized for their A0
# loads only. The patch gates and those drivers take larger sizes on failing paths. Where a failing A0 net also
# feeds patch gates, the patch gates of both changes move behind one buffer at the driver, so that the A0 path
# sees one small pin. Every other cell is held. Each change's own cells, the buffers and the drivers sized for
# it are counted against ECO_LIMIT, a buffer or driver for each change it serves. The routed-database stage (flow/eco.tcl) runs next.

source [file join [file dirname [info script]] eco_common.tcl]
eco_read
set block [ord::get_db_block]
set limit [eco_setting ECO_LIMIT 300]

proc change_of {name} {
    if {[regexp {^eco([12])_} $name -> change]} {
        return $change
    }
    return 0
}
proc footprint {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
    return $base
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc report_setup {label} {
    puts [format "eco_b0_size: %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Extracted wires, and the placement estimate for nets changed here
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [eco_setting ECO_SPEF]
}
report_setup "routed"

# Cells and nets as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Patch gates, and the A0 drivers of the nets they load with the changes each serves
set free [dict create]
set serves [dict create]
foreach inst [$block getInsts] {
    set change [change_of [$inst getName]]
    if {!$change} continue
    dict set free [$inst getName] 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set driver [$other getInst]
            set name [$driver getName]
            if {[change_of $name] || [$driver isDoNotTouch]} continue
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [[$driver getMaster] getName]]} continue
            dict set free $name 1
            dict set serves $name $change 1
        }
    }
}

# Hold the rest
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
puts "eco_b0_size: [dict size $free] cells free ([dict size $serves] A0 drivers), [llength $held] held"

# Larger sizes on failing paths
repair_timing -setup -setup_margin 5 -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
report_setup "sized"

# Buffers at the drivers of failing A0 nets for the patch gates they feed
# The patch gates of both changes sit together in the middle of the tracker. A buffer for each change put two
# new wires from each driver to them, and the full route of the B0 stage found most of its violations there
# (run record 40).
set buffers [dict create 1 0 2 0]
set inserted 0
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads [dict create 1 {} 2 {}]
    set a0_loads 0
    foreach iterm [$net getITerms] {
        set change [change_of [[$iterm getInst] getName]]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {$change} {
            dict lappend loads $change "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } else {
            incr a0_loads
        }
    }
    if {$driver eq "" || $a0_loads == 0} continue
    set driver_inst [$driver getInst]
    if {[change_of [$driver_inst getName]]} continue
    set slack [get_property [get_pins "[$driver_inst getName]/[[$driver getMTerm] getName]"] slack_max]
    if {[sta::time_sta_ui $slack] >= 0} continue
    lassign [$driver_inst getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    # One buffer takes the patch gates of both changes, so that the net gains one new wire to them, not two.
    # It counts for each change that it serves, and a buffer of both changes is named eco12_.
    set pins [concat [dict get $loads 1] [dict get $loads 2]]
    # The index counts every failing A0 net, so that the names follow the nets' order
    if {![llength $pins]} {
        incr index
        continue
    }
    set prefix eco
    foreach change {1 2} {
        if {[llength [dict get $loads $change]]} {
            append prefix $change
            dict incr buffers $change
        }
    }
    insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $pins] -buffer_cell BUFx2_ASAP7_75t_SL \
        -location $location -buffer_name ${prefix}_load$index -net_name ${prefix}_load${index}_net
    incr inserted
    incr index
}
puts "eco_b0_size: load buffers: $inserted, change 1 [dict get $buffers 1], change 2 [dict get $buffers 2]"
report_setup "buffered"
repair_timing -setup -setup_margin 5 -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
report_setup "sized again"
foreach inst $held {
    $inst setDoNotTouch 0
}

# Cells of the A0 database
# The new flops keep their RTL names, not a change's prefix, so a new cell without one counts for both changes.
set base [odb::dbDatabase_create]
odb::read_db $base [eco_setting ECO_BASE]
set a0_cells [dict create]
foreach inst [[[$base getChip] getBlock] getInsts] {
    dict set a0_cells [$inst getName] 1
}
odb::dbDatabase_destroy $base

# Sized A0 cells, and each change's count
set sized [open [eco_setting ECO_WORK]/sized.txt w]
puts $sized "# A0 cells sized for the late changes: name, cell before, cell after, changes served"
set count [dict create 1 0 2 0]
set outside {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set change [change_of $name]
    if {$change} {
        dict incr count $change
        continue
    }
    if {[string match eco12_load* $name]} {
        dict incr count 1
        dict incr count 2
        continue
    }
    if {![dict exists $cells_before $name]} {
        lappend outside $name
        continue
    }
    if {![dict exists $a0_cells $name]} {
        puts "eco_b0_size: new cell $name counts for both changes"
        dict incr count 1
        dict incr count 2
    }
    set before [lindex [dict get $cells_before $name] 1]
    set now [[$inst getMaster] getName]
    if {$before eq $now} continue
    if {![dict exists $serves $name]} {
        lappend outside $name
        continue
    }
    set changes [lsort [dict keys [dict get $serves $name]]]
    puts $sized "$name $before $now $changes"
    foreach change $changes {
        dict incr count $change
    }
}
close $sized
if {[llength $outside]} {
    error "eco_b0_size: [llength $outside] held cells changed, first [lindex $outside 0]"
}
foreach change {1 2} {
    puts "eco_b0_size: change $change: [dict get $count $change] cells with its buffers and sized drivers,\
        against $limit"
    if {[dict get $count $change] > $limit} {
        error "eco_b0_size: change $change counts [dict get $count $change] cells, over $limit"
    }
}

# Legalize only new and resized cells
# A threshold twin has the same abstract, so it stays where it is.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[footprint [lindex [dict get $cells_before $name] 1]] ne [footprint [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]} {
        lassign [dict get $cells_before $name] location master
        if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_b0_size: [dict size $touched] nets lose their wires"
global_route -end_incremental
report_setup "legalized"
write_db [eco_setting ECO_OUT]
