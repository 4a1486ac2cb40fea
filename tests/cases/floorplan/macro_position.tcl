# Expect: macro_placement. One macro is lifted off the south core edge by eight rows.
set macro [[ord::get_db_block] findInst u_bank_ccw.u_sram0.u_macro]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 2160}]
$macro setPlacementStatus FIRM
