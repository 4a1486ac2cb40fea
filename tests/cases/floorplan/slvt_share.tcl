# Expect: slvt_share. Every RVT and LVT logic cell that has an SLVT twin is swapped to it.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    if {[string match TAPCELL* $name] || [string match SDF* $name]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
