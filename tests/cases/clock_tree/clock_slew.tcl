# Expect: clock_slew. The SDC gains a clock-path limit of 120 ps, which the tree as built meets, and the
# buffer ahead of the latest leaf of clk is swapped for a BUFx2.
set_max_transition 120 -clock_path [all_clocks]
set block [ord::get_db_block]
set leaf [[[[$block findInst u_stop_ccw.rsp_entry_valid_q_reg] findITerm CLK] getNet] getFirstOutput]
set parent [[[[$leaf getInst] findITerm A] getNet] getFirstOutput]
[$parent getInst] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
