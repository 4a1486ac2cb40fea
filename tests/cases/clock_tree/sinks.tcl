# Expect: sinks. The clock pin of one CW ring-stop register is cut off the tree.
[[[ord::get_db_block] findInst u_stop_cw.rsp_entry_valid_q_reg] findITerm CLK] disconnect
