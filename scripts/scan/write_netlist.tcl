# Netlist and scan chains of a database, for the shift simulation

read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc input_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

# Follow SI back from each scan_out
set block [ord::get_db_block]
set report [open $::env(SCAN_CHAINS) w]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set flops 0
    set inversions 0
    set latches {}
    set traced no
    array unset visited
    while {$net ne ""} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        if {[string match *dbBTerm* $driver]} {
            if {[$driver getName] eq "scan_in\[$chain\]"} {
                set traced yes
            }
            break
        }
        set inst [$driver getInst]
        if {[info exists visited($inst)]} {
            break
        }
        set visited($inst) 1
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SI] ne "NULL"} {
            incr flops
            if {[[$driver getMTerm] getName] eq "QN"} {
                incr inversions
            }
            set net [input_net $inst SI]
        } elseif {[regexp {^D[HL]Lx} $master]} {
            lappend latches [list [$inst getName] $flops]
            set net [input_net $inst D]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [input_net $inst A]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
            set net [input_net $inst A]
        } else {
            break
        }
    }

    set lockups {}
    foreach latch $latches {
        lappend lockups "[lindex $latch 0]@[expr {$flops - [lindex $latch 1]}]"
    }
    if {![llength $lockups]} {
        set lockups none
    }
    puts $report "chain $chain length $flops inversions $inversions lockup [join $lockups] traced $traced"
}
close $report
