# Global-route guides across gcell edges of one horizontal layer, in the database GUIDES_ODB
#
# For each net, every guide box on GUIDES_LAYER that spans several gcells in x adds one to each gcell edge
# that it crosses (a net counts once an edge). The script prints the number of edges whose count exceeds
# GUIDES_CAP, the largest count, and the GUIDES_TOP most loaded edges, as gcell-edge coordinates in um.
# It reads guides only: a database's detailed wires do not enter the count.

read_db $::env(GUIDES_ODB)
set block [ord::get_db_block]
set layer_name $::env(GUIDES_LAYER)
set capacity $::env(GUIDES_CAP)
set top [expr {[info exists ::env(GUIDES_TOP)] ? $::env(GUIDES_TOP) : 10}]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $layer_name]
if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
    error "guide_edges: $layer_name is not a horizontal routing layer"
}
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    error "guide_edges: the database has no gcell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set step_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
set step_y [expr {[lindex $ys 1] - [lindex $ys 0]}]

array set count {}
set guides 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    array unset seen
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ne $layer_name} continue
        incr guides
        set box [$guide getBox]
        set gx1 [expr {[$box xMin] / $step_x}]
        set gx2 [expr {([$box xMax] - 1) / $step_x}]
        set gy [expr {[$box yMin] / $step_y}]
        for {set gx $gx1} {$gx < $gx2} {incr gx} {
            if {[info exists seen($gx,$gy)]} continue
            set seen($gx,$gy) 1
            if {[info exists count($gx,$gy)]} {incr count($gx,$gy)} else {set count($gx,$gy) 1}
        }
    }
}
if {$guides == 0} {
    error "guide_edges: no guide on $layer_name"
}
set over 0
set worst 0
set edges {}
foreach key [array names count] {
    set n $count($key)
    if {$n > $capacity} {incr over}
    if {$n > $worst} {set worst $n}
    lappend edges [list $n $key]
}
puts "guide_edges: $layer_name: [array size count] edges used by $guides guides, $over over $capacity, largest $worst"
foreach edge [lrange [lsort -integer -decreasing -index 0 $edges] 0 [expr {$top - 1}]] {
    lassign $edge n key
    lassign [split $key ,] gx gy
    puts [format "guide_edges: %s edge x %.2f um, row y %.2f-%.2f um: %d" $layer_name \
        [expr {($gx + 1) * $step_x / double($dbu)}] [expr {$gy * $step_y / double($dbu)}] \
        [expr {($gy + 1) * $step_y / double($dbu)}] $n]
}
