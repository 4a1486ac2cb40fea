# Scan flops in place of the plain flops

# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQNxN is rebuilt as the
# SDFHxN of the same drive and Vt under the same name. Both have CLK, D and an
# inverting QN. SE goes to scan_en, and SI to the flop's own QN until the
# chains are stitched after placement, which keeps each flop's capture
# unchanged while scan_en is low.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_replace.tcl: scan_en drives nothing"
}

set replaced 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$old_master getName] -> drive flavour]} continue
    set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$new_master eq "NULL"} {
        error "scan_replace.tcl: no SDFHx${drive}_ASAP7_75t_${flavour} for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr replaced
}

set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan_replace.tcl: $plain flops have no scan twin"
}
puts "scan_replace.tcl: $replaced flops replaced by scan flops"
