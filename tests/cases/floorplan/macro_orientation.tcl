# Expect: macro_placement. One CW macro is mirrored, so its pins face its partner.
set macro [[ord::get_db_block] findInst u_bank_cw.u_sram0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient MY
$macro setPlacementStatus FIRM
