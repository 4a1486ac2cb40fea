# Setup closure of the routed B0 database by sizing in the cones of the late changes
#
# The sizing step before the B0 stage judges on change 2's wires, where the nets that it changes have none. On
# the stage's own extraction a few paths through the late changes still miss, so this step sizes again on the
# routed wires. Only the changes' own cells and the combinational cells of their cones may change, and every
# older cell whose footprint or place changes counts against ECO_LIMIT for each change whose cone holds it.
# The route of the changed nets and the swap on its extraction run in sessions of their own (below). Where the
# routed wires still miss, a further round sizes again on their extraction, up to ECO_CLOSE_ROUNDS rounds.

source [file join [file dirname [info script]] eco_common.tcl]
eco_read
set block [ord::get_db_block]
set limit [eco_setting ECO_LIMIT 300]
set margin [eco_setting ECO_SETUP_MARGIN 5]
set ::close_round [eco_setting ECO_CLOSE_ROUND 1]
set rounds [eco_setting ECO_CLOSE_ROUNDS 3]

proc footprint {master_name} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} base
    return $base
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
proc report_timing_state {label} {
    puts [format "eco_b0_close: round %d, %s: setup %.1f ps (TNS %.1f), hold %.1f ps" $::close_round $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# SL swaps keep every pin and wire, so they come before sizing and again on the new wires. The entry gates'
# enables take the B0 stage's wider margin.
source $::env(HOP_FLOW)/eco_vt.tcl
proc vt_close {label} {
    vt_setup 5 8
    vt_setup 60 8 [get_pins u_tracker.g_entry*u_payload_gate*/ENA]
    vt_hold 2 8
    vt_report $label
}

# The step's sessions. This one (ECO_CLOSE_PHASE=size, the default) sizes and writes the sized database
# without the wires of the nets that it changed. Each route attempt is then a new session on that database
# (route), because a second detailed_route in one session goes on from the router's own design of the first
# (OpenROAD's TritonRoute::initDesign updates that design from the database and does not read it again).
# A last session (finish) swaps thresholds on the extracted wires, reports, and writes close_timing.txt: met,
# or missed. On a miss, a new session of this script (ECO_CLOSE_ROUND one higher) takes the routed database and
# its extraction as the next round's input; the route moves the slack of the paths that it touches (on the B0
# of run record 49, from +5.2 ps as sized to -0.2 ps as routed).
set ::close_script [file normalize [info script]]
set ::close_drt1231 [eco_setting ECO_WORK]/close_drt1231.txt
set ::close_drc [eco_setting ECO_WORK]/closed_drc.rpt
# The first masters of the cells that this session swapped and the cells held from swapping, for the finish
set ::close_vt [eco_setting ECO_WORK]/close_vt.tcl
set ::close_timing [eco_setting ECO_WORK]/close_timing.txt
proc close_lines {path} {
    set file [open $path]
    set lines [lsearch -all -inline -not [split [read $file] "\n"] {}]
    close $file
    return $lines
}
proc close_violations {path} {
    set file [open $path]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    return $count
}
# One session on a database; the names of cells and nets whose signal wires it destroys go one to a line,
# since a name keeps its backslashes. Returns 1 if the session failed.
proc close_session {phase database cells nets} {
    set saved $::env(ECO_IN)
    set ::env(ECO_IN) $database
    set ::env(ECO_CLOSE_PHASE) $phase
    set ::env(ECO_CLOSE_CELLS) [join $cells "\n"]
    set ::env(ECO_CLOSE_NETS) [join $nets "\n"]
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads [eco_setting ECO_THREADS 4] \
        $::close_script >@ stdout 2>@ stderr}]
    set ::env(ECO_IN) $saved
    foreach name {ECO_CLOSE_PHASE ECO_CLOSE_CELLS ECO_CLOSE_NETS} {
        unset ::env($name)
    }
    return $failed
}
proc close_names {name} {
    if {![info exists ::env($name)]} {
        return {}
    }
    return [lsearch -all -inline -not [split $::env($name) "\n"] {}]
}

# Route session: the signal nets of the cells named (clock nets apart) and the nets named lose their wires,
# then one detailed route. The route can stop with DRT-1231 on a pin of a cell that this step did not touch
# (on the B0 of run records 47 and 48, the SE pins of two flops); the cells that it names go to
# close_drt1231.txt, and the next attempt routes their signal nets too. A route that ends with violations
# leaves them in closed_drc.rpt, and the next attempt routes the signal nets that they name.
proc close_route {} {
    set block [ord::get_db_block]
    set nets {}
    foreach name [close_names ECO_CLOSE_CELLS] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_b0_close: no cell $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
                lappend nets $net
            }
        }
    }
    foreach name [close_names ECO_CLOSE_NETS] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_b0_close: no net $name"
        }
        lappend nets $net
    }
    set destroyed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco_b0_close: $destroyed more nets lose their wires in this attempt"
    set_thread_count [eco_setting ECO_THREADS 4]
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::close_drc -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$failed} {
        set names {}
        foreach {-> name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $output] {
            if {$name ni $names} {
                lappend names $name
            }
        }
        if {[llength $names]} {
            set file [open $::close_drt1231 w]
            puts $file [join $names "\n"]
            close $file
        }
        error $message
    }
    set violations [close_violations $::close_drc]
    if {$violations} {
        error "eco_b0_close: detailed route ends with $violations violations"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db [eco_setting ECO_OUT]
}

# Finish session on the routed database and its extraction
proc close_finish {} {
    set out [eco_setting ECO_OUT]
    set spef [file rootname $out].spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    source $::close_vt
    report_timing_state "routed again"
    vt_close "swapped again"
    write_db $out
    report_timing_state "closed"
    set ::env(REPORT_ODB) [file tail $out]
    set ::env(REPORT_SPEF) $spef
    set ::env(REPORT_LABEL) closed
    foreach mode {func shift} {
        set ::env(REPORT_MODE) $mode
        exec $::env(OPENROAD_EXE) -no_splash -exit -threads 1 $::env(HOP_FLOW)/eco_report.tcl >@ stdout 2>@ stderr
    }
    set file [open $::close_timing w]
    if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
        puts $file missed
    } else {
        puts $file met
    }
    close $file
}

switch [eco_setting ECO_CLOSE_PHASE size] {
    size {}
    route {
        close_route
        exit
    }
    finish {
        close_finish
        exit
    }
    default {
        error "eco_b0_close: no phase $::env(ECO_CLOSE_PHASE)"
    }
}

# Routed wires
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner [eco_setting ECO_SPEF]
}
report_timing_state "routed"
vt_close "swapped"

# Cells of the A0 database
set base [odb::dbDatabase_create]
odb::read_db $base [eco_setting ECO_BASE]
set a0_cells [dict create]
foreach inst [[[$base getChip] getBlock] getInsts] {
    dict set a0_cells [$inst getName] [list [$inst getLocation] [footprint [[$inst getMaster] getName]]]
}
odb::dbDatabase_destroy $base

# Changes that a cell belongs to: eco1_, eco2_ and eco12_ by name, and a new cell without a prefix (a flop of
# change 2 or a repeater of the B0 stage) to both
proc changes_of {name} {
    if {[regexp {^eco(1|2|12)_} $name -> digits]} {
        return [split $digits ""]
    }
    if {![dict exists $::a0_cells $name]} {
        return {1 2}
    }
    return {}
}

# Combinational A0 cells on paths through a change's cells
# The walk stops at registers, clock gates and every cell on a clock net, so that no clock pin or clock wire
# changes.
proc stops_walk {inst} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [$inst isDoNotTouch]
}
proc change_cone {block change} {
    set seeds {}
    foreach inst [$block getInsts] {
        if {$change in [changes_of [$inst getName]]} {
            lappend seeds $inst
        }
    }
    set cone [dict create]
    foreach upstream {1 0} {
        set queue $seeds
        set seen [dict create]
        while {[llength $queue]} {
            set queue [lassign $queue inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[$iterm isOutputSignal] == $upstream} continue
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] != $upstream} continue
                    set next [$other getInst]
                    set name [$next getName]
                    if {[dict exists $seen $name] || [llength [changes_of $name]]} continue
                    dict set seen $name 1
                    if {[stops_walk $next]} continue
                    dict set cone $name 1
                    lappend queue $next
                }
            }
        }
    }
    return [dict keys $cone]
}
set serves [dict create]
foreach change {1 2} {
    set cone [change_cone $block $change]
    puts "eco_b0_close: cone of change $change: [llength $cone] combinational A0 cells"
    foreach name $cone {
        dict set serves $name $change 1
    }
}

# Count against the limit: every new cell, and every A0 cell with a new footprint or place. A threshold twin
# keeps the abstract and the place, so the swaps of the B0 stage count for no change.
proc change_counts {block} {
    set count [dict create 1 0 2 0]
    set outside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        set changes [changes_of $name]
        if {![llength $changes]} {
            if {[dict get $::a0_cells $name] eq [list [$inst getLocation] [footprint [[$inst getMaster] getName]]]} {
                continue
            }
            if {![dict exists $::serves $name]} {
                lappend outside $name
                continue
            }
            set changes [dict keys [dict get $::serves $name]]
        }
        foreach change $changes {
            dict incr count $change
        }
    }
    if {[llength $outside]} {
        error "eco_b0_close: [llength $outside] A0 cells outside the changes' cones changed, first [lindex $outside 0]"
    }
    return $count
}
set count [change_counts $block]
puts "eco_b0_close: before sizing: change 1 counts [dict get $count 1] cells, change 2 [dict get $count 2]"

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

# Larger sizes on failing paths, every other cell held
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[llength [changes_of $name]] || [dict exists $serves $name] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}
puts "eco_b0_close: [llength $held] cells held"
repair_timing -setup -setup_margin $margin -sequence sizeup -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal
foreach inst $held {
    $inst setDoNotTouch 0
}
report_timing_state "sized"

# Sized cells, and each change's count
# Round 1 starts the listing, and each further round adds its own part
if {$::close_round == 1} {
    set listing [open [eco_setting ECO_WORK]/closed.txt w]
    puts $listing "# Cells sized on the routed B0 wires: name, cell before, cell after, changes counted"
} else {
    set listing [open [eco_setting ECO_WORK]/closed.txt a]
}
puts $listing "# round $::close_round"
foreach inst [$block getInsts] {
    set name [$inst getName]
    set before [lindex [dict get $cells_before $name] 1]
    set now [[$inst getMaster] getName]
    if {$before eq $now} continue
    set changes [changes_of $name]
    if {![llength $changes] && [footprint $before] ne [footprint $now]} {
        set changes [dict keys [dict get $serves $name]]
    }
    puts $listing [string trimright "$name $before $now [lsort $changes]"]
}
close $listing
set count [change_counts $block]
foreach change {1 2} {
    puts "eco_b0_close: round $::close_round, change $change: [dict get $count $change] cells added or with a new\
        footprint or place, against $limit"
    if {[dict get $count $change] > $limit} {
        error "eco_b0_close: change $change counts [dict get $count $change] cells, over $limit"
    }
}

# Legalize only resized cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[footprint [lindex [dict get $cells_before [$inst getName]] 1]] ne [footprint [[$inst getMaster] getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of resized or moved cells lose their wires
set touched [dict create]
foreach inst [$block getInsts] {
    lassign [dict get $cells_before [$inst getName]] location master
    if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict get $nets_before [$net getName]] ne [net_pins $net]} {
        error "eco_b0_close: net [$net getName] changed its pins"
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_b0_close: [dict size $touched] nets lose their wires"
global_route -end_incremental

# Detailed route of those nets, each attempt in a session of its own on the sized database (see above)
set out [eco_setting ECO_OUT]
if {[file dirname [file normalize $out]] ne [file normalize $::env(RESULTS_DIR)]} {
    error "eco_b0_close: ECO_OUT must be in $::env(RESULTS_DIR)"
}
set sized [eco_setting ECO_WORK]/close_sized.odb
write_db $sized
set file [open $::close_vt w]
puts $file [list set ::vt_first $::vt_first]
puts $file [list set ::vt_held $::vt_held]
close $file
set strip_cells {}
set strip_nets {}
for {set attempt 1} {1} {incr attempt} {
    file delete -force $out $::close_drt1231 $::close_drc
    puts "eco_b0_close: route attempt $attempt, in a new session on the sized database"
    if {![close_session route $sized $strip_cells $strip_nets]} {
        break
    }
    if {[file exists $::close_drt1231]} {
        set names [close_lines $::close_drt1231]
        set fresh {}
        foreach name $names {
            if {$name ni $strip_cells} {
                lappend fresh $name
            }
        }
        set reason "DRT-1231 on [join $names {, }]"
        set more "the signal nets of [llength $fresh] more cells lose their wires"
        set strip_cells [concat $strip_cells $fresh]
    } elseif {[file exists $::close_drc] && [close_violations $::close_drc]} {
        set names {}
        set report [open $::close_drc]
        foreach line [split [read $report] "\n"] {
            if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
            foreach source [regexp -all -inline {\S+} $sources] {
                if {![regexp {^net:(.+)$} $source -> name]} continue
                set net [$block findNet $name]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {$name ni $names} {
                    lappend names $name
                }
            }
        }
        close $report
        set fresh {}
        foreach name $names {
            if {$name ni $strip_nets} {
                lappend fresh $name
            }
        }
        set reason "[close_violations $::close_drc] violations left on [llength $names] signal nets"
        set more "[llength $fresh] more nets lose their wires"
        set strip_nets [concat $strip_nets $fresh]
    } else {
        error "eco_b0_close: route attempt $attempt failed without DRT-1231 or a violation report"
    }
    if {$attempt >= 5 || ![llength $fresh]} {
        error "eco_b0_close: route attempt $attempt ends with $reason, and no attempt is left"
    }
    puts "eco_b0_close: route attempt $attempt ends with $reason; in the next, $more\
        ([llength $strip_cells] cells and [llength $strip_nets] nets in all)"
}

# Extraction in a session of its own, since it drops the router's patches from the database in memory, then
# the swap and the reports on the extracted wires
set spef [file rootname $out].spef
set ::env(EXTRACT_ODB) [file tail $out]
set ::env(EXTRACT_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_splash -exit -threads [eco_setting ECO_THREADS 4] $::env(HOP_FLOW)/eco_extract.tcl \
    >@ stdout 2>@ stderr
file delete -force $::close_timing
if {[close_session finish $out {} {}]} {
    error "eco_b0_close: the session on the routed database failed"
}
if {![file exists $::close_timing]} {
    error "eco_b0_close: the session on the routed database wrote no close_timing.txt"
}
set timing [close_lines $::close_timing]
if {$timing eq "met"} {
    puts "eco_b0_close: round $::close_round meets timing on the routed wires"
    exit
}
if {$timing ne "missed"} {
    error "eco_b0_close: close_timing.txt reads '$timing'"
}
if {$::close_round >= $rounds} {
    error "eco_b0_close: the routed wires still miss timing after round $::close_round of $rounds"
}
# Next round in a new session: its input is this round's routed database and extraction, which it reads before
# its own route writes them again
puts "eco_b0_close: round $::close_round misses timing on the routed wires; round [expr {$::close_round + 1}]\
    sizes again on their extraction"
set ::env(ECO_IN) $out
set ::env(ECO_SPEF) $spef
set ::env(ECO_CLOSE_ROUND) [expr {$::close_round + 1}]
if {[catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads [eco_setting ECO_THREADS 4] \
        $::close_script >@ stdout 2>@ stderr}]} {
    error "eco_b0_close: round $::env(ECO_CLOSE_ROUND) failed"
}
