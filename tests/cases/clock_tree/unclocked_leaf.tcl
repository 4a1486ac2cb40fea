# Expect: insertion. The leaf buffer ahead of one CCW ring-stop register has its timing disabled, so its registers get no arrival.
set block [ord::get_db_block]
set leaf [[[[$block findInst u_stop_ccw.rsp_entry_valid_q_reg] findITerm CLK] getNet] getFirstOutput]
set_disable_timing [get_cells [[$leaf getInst] getName]]
