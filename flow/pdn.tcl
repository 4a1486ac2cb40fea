# Power grid: M1/M2 rails, M5 and M6 straps, via stacks to M8 and M9 straps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M7 carries signals and the top's bridge buses, so it has no straps. M8 is
# reached from M5 by stacked vias through M6 and M7. pdngen drops a stack that
# would cut through an M6 strap, so the M8 straps fill the gaps of the M6
# pattern, one pair every M6 pitch. M8 and M9 carry the current across the
# block to the bump sites at the deck's 1 um spacing, and M8 is at the
# deck's 2 um maximum width on a 6 um M6 pitch. The stacks under it are held to
# seven rows of cuts, which keeps their M6 pads within the 0.64 um maximum
# width of M6 (M6.W.2). M9 has two 2 um straps of each rail in every 12 um,
# the densest pattern that the deck allows. The drop depends on how this
# pattern lines up with the bump sites: offsets from 0 to 1.25 um read within
# about 1 mV of each other, and 2.75 um or more up to 3 mV worse. The cut
# pitches keep the V6 and V8 arrays to the deck's spacing, which pdngen's
# default arrays break.
lassign $::env(HOP_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(HOP_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.2
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 12.0 -offset 0.75 -nets {VSS VDD VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Retry-buffer macros
# Their VDD and VSS pins are M4 bars across the macro. The macro grid replaces
# the core M5 and M6 straps over each macro and its halo with sixteen M5
# straps, eight of each rail at a 0.72 um pitch, that cross every bar from
# 0.34 um to 5.74 um of the macro's width. Each is stacked up to the three M8
# straps of its rail above the macro. The pattern is symmetric about the
# macro's centre, so that a strap of each rail lies 0.18 um from the middle
# of every bar, and it stays 0.28 um clear of the signal pin edge in either
# orientation. The straps stay 0.12 um wide: on a wider strap pdngen draws V4
# and V6 arrays that break M4.W.3 and V6.M7.AUX.2.
# The macros stand in back-to-back pairs, R0 on the west and MY on the east
# (flow/macros.tcl). The halo is left off the shared edge, because there the
# neighbour's halo made pdngen drop the last 1.08 um of straps on each macro.
foreach {orient halo} {R0 {1.08 1.08 0 1.08} MY {0 1.08 1.08 1.08}} {
    define_pdn_grid -name macros_$orient -voltage_domains CORE -macro -cells fakeregfile_32x46 \
        -orient $orient -halo $halo
    add_pdn_stripe -grid macros_$orient -layer M5 -width 0.12 -spacing 0.24 -pitch 0.72 -offset 0.34
    add_pdn_connect -grid macros_$orient -layers {M4 M5}
    add_pdn_connect -grid macros_$orient -layers {M5 M8} -cut_pitch 0.078 -max_rows 7
}
