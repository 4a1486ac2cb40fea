# Constraint checks on the database CHECK_ODB in the mode CHECK_MODE (flow, func or shift)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Every object query of the SDC must find something. OpenSTA only warns when
# one pattern of a list matches nothing, so each pattern is tried alone first.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set patterns [lindex $args end]
        set options [lrange $args 0 end-1]
        if {[llength $args] && [string index $patterns 0] ne "-" && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {![llength [::checked_COMMAND {*}$options -quiet $pattern]]} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [::checked_COMMAND {*}$args]
    }]
}

if {$::env(CHECK_MODE) eq "flow"} {
    read_sdc $::env(HOP_SDC)
} else {
    read_sdc [file join [file dirname $::env(HOP_SDC)] $::env(CHECK_MODE).sdc]
}
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}
source $::env(LAYER_PARASITICS_FILE)

set failures 0
foreach query $::unmatched {
    puts "check_constraints: $::env(CHECK_MODE): $query matches nothing"
    incr failures
}

# Unconstrained endpoints, unclocked registers, loops and missing delays
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_input_delay -loops -generated_clocks
set findings [sta::redirect_string_end]
puts -nonewline $findings
if {[string match *Warning* $findings]} {
    puts "check_constraints: $::env(CHECK_MODE): check_setup reports problems"
    incr failures
}

if {$failures} {
    puts "check_constraints: $::env(CHECK_MODE): FAIL"
    exit 1
}
puts "check_constraints: $::env(CHECK_MODE): pass"
