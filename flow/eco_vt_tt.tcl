# Clock pins over the clock-slew target at TT

# The flow's sessions load only the slow and fast corners, and the clock-slew
# limit applies at TT, so this session reads the typical Liberty of every
# threshold flavour and writes the drivers of the clock pins over the target.

set nldm $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob $nldm/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*]
    }
}
if {[llength $libraries] != 15} {
    error "eco_vt_tt: [llength $libraries] typical libraries found, 15 expected"
}
foreach file $libraries {
    read_liberty $file
}
read_liberty $nldm/fakeregfile_32x46.lib
read_db $::env(RESULTS_DIR)/$::env(VT_TT_ODB)
read_spef $::env(VT_TT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOP_ROOT)/constraints/func.sdc

set target $::env(HOP_VT_CLOCK_SLEW)
set worst 0
set over 0
set pins 0
set drivers [dict create]
set over_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        incr pins
        set slew [get_property $pin slew_max]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $target} continue
        incr over
        lappend over_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                dict set drivers [[$driver getInst] getName] 1
                if {$over <= 20} {
                    puts [format "eco: vt TT: %s/%s %.1f ps, driven by %s (%s), net %s" [$inst getName] \
                        [[$iterm getMTerm] getName] $slew [[$driver getInst] getName] \
                        [[[$driver getInst] getMaster] getName] [[$iterm getNet] getName]]
                }
            }
        }
    }
}
if {$pins == 0} {
    error "eco_vt_tt: no clock pins found"
}
set file [open $::env(VT_TT_LIST) w]
puts $file [join [dict keys $drivers] \n]
close $file
set file [open $::env(VT_TT_LIST).pins w]
puts $file [join $over_pins \n]
close $file
puts [format "eco: vt TT: %d clock pins, worst slew %.1f ps, %d over %.1f ps, %d drivers listed" \
    $pins $worst $over $target [dict size $drivers]]
