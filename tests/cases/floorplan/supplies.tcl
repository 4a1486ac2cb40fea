# Expect: supplies. The VDD pin of one retry-buffer macro is left unconnected.
[[[ord::get_db_block] findInst u_bank_ccw.u_sram4.u_macro] findITerm VDD] disconnect
