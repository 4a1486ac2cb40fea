# M7 tracks reserved for the top's bridge buses

# The top runs its inter-ring bridge buses north-south over the block on M7,
# and takes a third of the M7 tracks. We give them evenly spaced bands of
# whole tracks across the die, so that the block keeps two thirds of its M7
# capacity in every region rather than losing all of it in one. The bands are
# drawn after the power grid, which has no M7 straps but passes its via
# stacks from M5 to M8 through M7, and let power through.

set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x > [$die xMin] && $x < [$die xMax]} {
        lappend tracks $x
    }
}
set band_count 12
set reserved [expr {int(ceil([llength $tracks] * double($::env(HOP_M7_RESERVED))))}]
set period [expr {double([llength $tracks]) / $band_count}]
set half_pitch [expr {[$layer getPitchX] / 2}]

for {set band 0} {$band < $band_count} {incr band} {
    set width [expr {$reserved / $band_count + ($band < $reserved % $band_count)}]
    set first [expr {int(round(($band + 0.5) * $period - $width / 2.0))}]
    set last [expr {$first + $width - 1}]
    set x0 [expr {[lindex $tracks $first] - $half_pitch}]
    set x1 [expr {[lindex $tracks $last] + $half_pitch}]
    set obstruction [odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 [$die yMax]]
    $obstruction setExceptPGNetsObstruction
}
puts "reserve.tcl: $reserved of [llength $tracks] M7 tracks in $band_count bands"
