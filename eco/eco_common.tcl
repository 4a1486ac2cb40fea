# Steps shared by the late-change scripts

set ::eco_dir [file dirname [file normalize [info script]]]

proc eco_setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "eco: $name is not set"
    }
    return $default
}

# Routed database, libraries and constraints
proc eco_read {} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db [eco_setting ECO_IN]
    read_sdc [eco_setting ECO_SDC]
    source $::env(LAYER_PARASITICS_FILE)
    set_propagated_clock [all_clocks]
    set ::eco_work [eco_setting ECO_WORK]
    file mkdir $::eco_work

    set ::eco_before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set ::eco_before [$inst getName] [$inst getLocation]
    }
}

proc eco_net {reference} {
    set block [ord::get_db_block]
    switch [lindex $reference 0] {
        new {
            set net [$block findNet [lindex $reference 1]]
        }
        port {
            set net [[$block findBTerm [lindex $reference 1]] getNet]
        }
        pin {
            set inst [$block findInst [lindex $reference 1]]
            if {$inst eq "NULL"} {
                error "eco: no instance [lindex $reference 1]"
            }
            set net [[$inst findITerm [lindex $reference 2]] getNet]
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    return $net
}

# Patch on the database's own nets, proved against the new synthesis, then applied to the database
proc eco_patch {change} {
    global eco_name eco_work
    set block [ord::get_db_block]
    set db [ord::get_db]
    write_verilog $eco_work/${eco_name}before.v

    set command [list python3 [file join $::eco_dir eco_patch.py] --change $change \
        --old $eco_work/${eco_name}before.v --new [eco_setting ECO_NETLIST] --write-patched $eco_work/${eco_name}after_patch.v \
        --prefix $eco_name --edits $eco_work/${eco_name}edits.tcl --work $eco_work --ignore {scan_out*} \
        --limit [eco_setting ECO_LIMIT 300]]
    foreach probe [eco_setting ECO_PROBES] {
        lappend command --probe $probe
    }
    foreach pattern [eco_setting ECO_LIBERTY] {
        if {[string match *fakeregfile* $pattern]} {
            lappend command --macro-liberty $pattern
        } else {
            lappend command --liberty $pattern
        }
    }
    foreach pattern [eco_setting ECO_PATCH_LIBERTY] {
        lappend command --patch-liberty $pattern
    }
    foreach pattern [eco_setting DONT_USE_CELLS] {
        lappend command --dont-use $pattern
    }
    puts [exec {*}$command 2>@1]
    source $eco_work/${eco_name}edits.tcl

    # Fillers go first, so that new cells find room
    remove_fillers
    global_route -start_incremental

    set ::eco_changed_nets [dict create]
    foreach name $eco_nets {
        odb::dbNet_create $block $name
    }
    set ::eco_new_cells {}
    foreach cell $eco_cells {
        lassign $cell name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "eco: no master $master_name"
        }
        lappend ::eco_new_cells [odb::dbInst_create $block $master $name]
    }
    foreach flop $eco_flops {
        lassign $flop name master_name net_q clock data
        set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
        [$inst findITerm QN] connect [$block findNet $net_q]
        [$inst findITerm D] connect [eco_net $data]
        lappend ::eco_new_cells $inst
        lappend ::eco_new_flops [list $inst $clock]
    }
    foreach connection $eco_connections {
        lassign $connection name pin reference
        set net [eco_net $reference]
        [[$block findInst $name] findITerm $pin] connect $net
        dict set ::eco_changed_nets [$net getName] $net
    }
    foreach rewire $eco_rewires {
        lassign $rewire target reference
        set net [eco_net $reference]
        if {[lindex $target 0] ne "pin"} {
            error "eco: a port is rewired ($target)"
        }
        set iterm [[$block findInst [lindex $target 1]] findITerm [lindex $target 2]]
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        dict set ::eco_changed_nets [$old_net getName] $old_net
        dict set ::eco_changed_nets [$net getName] $net
    }

    # Dead cells of the old cones
    set ::eco_removed 0
    foreach name $eco_dead {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: no dead instance $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set ::eco_changed_nets [$net getName] $net
            }
        }
        odb::dbInst_destroy $inst
        incr ::eco_removed
    }
    foreach name [dict keys $::eco_changed_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset ::eco_changed_nets $name
        } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            dict unset ::eco_changed_nets $name
        } else {
            dict set ::eco_changed_nets $name $net
        }
    }
    puts "eco: [llength $::eco_new_cells] cells created, $::eco_removed removed,\
        [dict size $::eco_changed_nets] nets changed"
}

# New cells start at the centre of the cells that they connect to, unless the change script has set their
# place (::eco_fixed_seeds)
set ::eco_fixed_seeds [dict create]
proc eco_seed_locations {} {
    set placed $::eco_fixed_seeds
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $::eco_new_cells {
            if {[dict exists $::eco_fixed_seeds $inst]} continue
            set x 0
            set y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[lsearch -exact $::eco_new_cells $neighbour] >= 0 && ![dict exists $placed $neighbour]} continue
                    set location [$neighbour getLocation]
                    incr x [lindex $location 0]
                    incr y [lindex $location 1]
                    incr count
                }
            }
            if {$count} {
                $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
                $inst setPlacementStatus PLACED
                dict set placed $inst 1
            }
        }
    }
    foreach inst $::eco_new_cells {
        if {![dict exists $placed $inst]} {
            error "eco: [$inst getName] connects to no placed cell"
        }
    }
}

# Legal places for the new cells, every other cell held
proc eco_place {} {
    set block [ord::get_db_block]
    eco_seed_locations
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::eco_new_cells $inst] >= 0} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Cells added or moved
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {![dict exists $::eco_before $name]} {
            incr added
        } elseif {[dict get $::eco_before $name] ne [$inst getLocation]} {
            incr moved
            puts "eco: moved $name"
        }
    }
    set limit [eco_setting ECO_LIMIT 300]
    set ::eco_count [expr {$added + $moved}]
    puts "eco: $added cells added, $moved moved, $::eco_removed removed: [expr {$added + $moved}] against\
        the limit of $limit"
    if {$added + $moved > $limit} {
        error "eco: [expr {$added + $moved}] cells added or moved, over the limit of $limit"
    }
    foreach inst $::eco_new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set ::eco_changed_nets [$net getName] $net
            }
        }
    }
}

# Changed nets lose their wires and are routed again
proc eco_route {} {
    foreach net [dict values $::eco_changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # ECO_ROUTE=global is for trials on a database that has no detailed wires yet; its result is not routed
    if {[eco_setting ECO_ROUTE detailed] eq "global"} {
        puts "eco: detailed routing not run (ECO_ROUTE=global), the database written has global routes only"
        return
    }
    # Routing only the changed nets stops with DRT-1231 on untouched scan-enable pins of the A0 database, so
    # with ECO_REROUTE=all (the default) every signal wire is routed again. The incremental route above sees
    # the other nets' detailed wires, not their guides, so the changed nets' guides are laid over the
    # guides that the other nets keep: with both late changes on the A0 of the age order, 405 gcell edges
    # of M6 held more guides than the layer's capacity (14 where 7 fit, along the patch gates' row), and the
    # detailed route stood at three M6 spacing violations. So once every wire is gone, every net is
    # routed again globally, with the congestion iterations of the flow's global route, and the detailed
    # route follows those guides.
    if {[eco_setting ECO_REROUTE all] eq "all"} {
        # ECO_KEEP_CLOCK_WIRES=1 keeps the A0 wires of every clock net that the change left alone, so that
        # the clock arrivals stay as A0 has them. The global route below lays new guides for every net, the
        # clock nets too (with the A0 of the age order a rerouted clock arrived 24.6 ps later at a scan
        # capture flop), so those clock nets get their A0 guides back afterwards: the detailed route then
        # finds each kept wire inside its guides, and a later stage that routes every wire again along the
        # database's guides routes the clock nets as A0 did.
        set kept {POWER GROUND}
        set clock_guides {}
        if {[eco_setting ECO_KEEP_CLOCK_WIRES 0]} {
            lappend kept CLOCK
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
                set guides {}
                foreach guide [$net getGuides] {
                    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
                }
                if {![llength $guides]} {
                    error "eco: clock net [$net getName] has a wire but no guide to keep"
                }
                lappend clock_guides $net $guides
            }
        }
        set destroyed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in $kept || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "eco: every signal wire routed again ($destroyed more nets)"
        global_route -congestion_report_file $::eco_work/${::eco_name}congestion.rpt \
            -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
        set restored 0
        foreach {net guides} $clock_guides {
            $net clearGuides
            foreach guide $guides {
                lassign $guide layer via_layer box congested to_term jumper
                set copy [odb::dbGuide_create $net $layer $via_layer $box $congested]
                $copy setIsConnectedToTerm $to_term
                $copy setIsJumper $jumper
                incr restored
            }
        }
        if {[llength $clock_guides]} {
            puts "eco: [expr {[llength $clock_guides] / 2}] clock nets keep their A0 wires and $restored A0 guides"
        }
    }
    set_thread_count [eco_setting ECO_THREADS 4]
    # ECO_DRC_STEP=1 writes the violation report after every pass (no wire changes); ECO_ROUTE_PASSES ends
    # a diagnosis trial early. A route that ends with violations leaves its database for reading.
    set route_args [list -output_drc $::eco_work/${::eco_name}drc.rpt \
        -droute_end_iter [eco_setting ECO_ROUTE_PASSES 64] -verbose 1]
    if {[eco_setting ECO_DRC_STEP 0] > 0} {
        lappend route_args -drc_report_iter_step [eco_setting ECO_DRC_STEP]
    }
    detailed_route {*}$route_args
    set report [open $::eco_work/${::eco_name}drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    if {$violations} {
        write_db $::eco_work/${::eco_name}unrouted.odb
        error "eco: detailed route ends with $violations violations (database in $::eco_work/${::eco_name}unrouted.odb)"
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
}

# Database, netlist for the check, and timing through the changed cone
proc eco_finish {} {
    global eco_name eco_work
    write_db [eco_setting ECO_OUT]
    write_verilog $eco_work/${eco_name}after.v

    # The database as written, not only the script's model of it, against the patched RTL's synthesis
    set command [list python3 [file join $::eco_dir eco_patch.py] --check --old $eco_work/${eco_name}after.v \
        --new [eco_setting ECO_NETLIST] --work $eco_work/check --ignore {scan_out*}]
    foreach pattern [eco_setting ECO_LIBERTY] {
        if {[string match *fakeregfile* $pattern]} {
            lappend command --macro-liberty $pattern
        } else {
            lappend command --liberty $pattern
        }
    }
    puts [exec {*}$command 2>@1]

    if {[eco_setting ECO_ROUTE detailed] eq "global"} {
        estimate_parasitics -global_routing
        set source "global-route estimate"
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $eco_work/${eco_name}after.spef
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $eco_work/${eco_name}after.spef
        }
        set source "extracted"
    }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: %s: setup %.1f ps, hold %.1f ps" $source $setup $hold]
    report_checks -path_delay min -group_path_count 3
    set cone {}
    foreach inst $::eco_new_cells {
        lappend cone [$inst getName]
    }
    if {[llength $cone]} {
        report_checks -corner slow -path_delay max -through [get_cells $cone] -group_path_count 5 \
            -format full_clock_expanded
        report_checks -corner fast -path_delay min -through [get_cells $cone] -group_path_count 5
    }
}
