# Expect: pin_sides. An M6 ring pin is moved onto the height of an M6 power strap.
set block [ord::get_db_block]
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getDX] > [[$block getCoreArea] dx] / 2} {
            set strap $box
            break
        }
    }
    if {$strap ne ""} break
}
foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    set shape [lindex [$pin getBoxes] 0]
    if {[[$shape getTechLayer] getName] ne "M6"} continue
    set layer [$shape getTechLayer]
    set x0 [$shape xMin]
    set x1 [$shape xMax]
    set half [expr {([$shape yMax] - [$shape yMin]) / 2}]
    set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]
    $pin setPlacementStatus FIRM
    break
}
