# Expect: macro_legality. A CCW macro is moved onto its neighbour.
set block [ord::get_db_block]
set macro [$block findInst u_bank_ccw.u_sram2.u_macro]
set neighbour [[$block findInst u_bank_ccw.u_sram3.u_macro] getBBox]
$macro setPlacementStatus PLACED
$macro setLocation [expr {[$neighbour xMin] + 1080}] [$neighbour yMin]
$macro setPlacementStatus FIRM
