# Expect: m7_reservation. Every other reserved M7 band is removed.
set block [ord::get_db_block]
set index 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7" && [incr index] % 2} {
        odb::dbObstruction_destroy $obstruction
    }
}
