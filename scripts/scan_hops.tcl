# Shift hold of the scan hops between clk and rr_clk in the database HOPS_ODB

# Libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}

read_db $::env(HOPS_ODB)
set block [ord::get_db_block]

# Shift constraints on the built tree
set ::clock_tree_built 1
read_sdc [file join [file dirname $::env(HOP_SDC)] shift.sdc]
if {[info exists ::env(HOPS_CASE)] && $::env(HOPS_CASE) ne ""} {
    source $::env(HOPS_CASE)
}
set_propagated_clock [all_clocks]

# Parasitics
# A routed database is timed on its SPEF (HOPS_SPEF), and one before routing
# on the placement estimate of the flow's clock stage.
set spef [expr {[info exists ::env(HOPS_SPEF)] ? $::env(HOPS_SPEF) : ""}]
if {$spef ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} else {
    source $::env(LAYER_PARASITICS_FILE)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
}

# Register or latch that drives a scan pin, through buffers, inverters and
# hold cells. A chain head driven from scan_in has none.
proc launching_register {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
}

# Hops: SI pins and lockup-latch D pins launched from the other clock
set hops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm SI]
    } elseif {[string match scan_lockup_* [$inst getName]]} {
        set pin [$inst findITerm D]
    } else {
        continue
    }
    set launch [launching_register $pin]
    if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} continue
    set launch_clock [clock_port [$launch findITerm CLK]]
    set capture_clock [clock_port [$inst findITerm CLK]]
    if {$launch_clock ne $capture_clock} {
        lappend hops [list $pin $launch $launch_clock $capture_clock]
    }
}

# Hold slack of each hop at each corner
# A hop with no timed path fails like a negative one, since its hold is then
# checked nowhere.
set failures 0
set worst ""
foreach hop $hops {
    lassign $hop pin launch launch_clock capture_clock
    set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set figures {}
    foreach corner {fast slow} {
        set path [lindex [find_timing_paths -to [sta::find_pin $name] -path_delay min -corner $corner] 0]
        if {$path eq ""} {
            lappend figures "not timed at $corner"
            incr failures
            continue
        }
        set slack [get_property $path slack]
        lappend figures [format "%.1f ps at %s" $slack $corner]
        if {$slack < 0} {
            incr failures
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $corner [plain $name]]
        }
    }
    set route "from [plain [$launch getName]], $launch_clock to $capture_clock"
    puts "scan_hops: [plain $name] $route: hold [join $figures {, }]"
}

if {![llength $hops]} {
    puts "scan_hops: FAIL (no scan hop between clk and rr_clk)"
    exit 1
}
set summary "[llength $hops] hops"
if {$worst ne ""} {
    append summary [format ", worst hold %.1f ps at %s on %s" {*}$worst]
}
if {$failures} {
    puts "scan_hops: FAIL ($summary; $failures figures negative or not timed)"
    exit 1
}
puts "scan_hops: pass ($summary)"
