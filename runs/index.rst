Runs
====

Each row is a run that decided something. Timing is at the slow corner, in
ps, with ideal clocks until the clock tree is built. Area is the standard-cell
and macro area from the LEF outlines.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`01_first_synthesis`
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 7,603
   * - :doc:`02_power_grid_via_stacks`
     - power grid (failed supply check)
     - 
     - 
     - 
     - 
     - 
     - 8,480
   * - :doc:`03_test_mode_setup`
     - global placement
     - -279.0
     - -67,009
     - 
     - 
     - 
     - 8,863
   * - :doc:`04_placement_regions`
     - global placement, four variants
     - 0.0 to -297.6
     - 0 to -45,738
     - 
     - 
     - 
     - 8,863
   * - :doc:`05_first_placement`
     - detailed placement
     - +66.8
     - 0
     - -277.9
     - 
     - 
     - 8,865
   * - :doc:`06_scan_stitching`
     - detailed placement, eight chains
     - +51.4
     - 0
     - -278.0
     - 
     - 
     - 8,869
   * - :doc:`07_pins_clear_of_straps`
     - floorplan
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`08_tracker_fence_and_routing`, tracker fenced
     - global routing (estimate)
     - -235.2
     - -19,089
     - -277.5
     - 550
     - 
     - 8,869
   * - :doc:`08_tracker_fence_and_routing`, tracker free
     - global routing (estimate)
     - +14.1
     - 0
     - -277.5
     - 0
     - 
     - 8,802
   * - :doc:`09_first_clock_tree`
     - clock tree, hold repair stopped (RSZ-0060)
     - +0.1
     - 0
     - -287.9
     - 
     - 
     - 
   * - :doc:`10_clock_wires_and_delay_cells`
     - clock tree, hold repaired on ``clk``
     - -297.8
     - -13,383
     - -130.1
     - 
     - 
     - 10,323
   * - :doc:`11_gated_branch_balance`, dropped
     - clock tree, gated branches delayed by hand
     - -313.6
     - -14,511
     - -128.7
     - 
     - 
     - 
   * - :doc:`12_second_hold_pass`
     - clock tree, hold repaired in full
     - -250.7
     - -9,957
     - +7.5
     - 
     - 
     - 10,337
   * - :doc:`13_repair_after_legalization`
     - clock tree, setup and hold repaired
     - +0.4
     - 0
     - +10.0
     - 
     - 
     - 
   * - :doc:`14_global_route`
     - global route with repair
     - +0.2
     - 0
     - +7.4
     - 0
     - 
     - 10,417
   * - :doc:`15_scan_and_crossings`
     - netlist checks of run 14
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`16_detailed_route`
     - detailed route, final database, full sign-off
     - -125.9
     - -2,916
     - -235.5 (shift)
     - 0
     - 165 markers
     - 10,402
   * - :doc:`17_repair_on_routed_database`
     - repair on the routed database, stopped in detailed route
     - +5.5 (repair, flow SDC)
     - 0
     - -136.5 (shift, before)
     - 
     - 
     - 
   * - :doc:`19_power_grid`
     - power grid on the floorplan (grid-only DRC)
     - 
     - 
     - 
     - 
     - 0 M6.W.2 (was 578)
     - 
   * - :doc:`18_late_changes_rtl`
     - B0 RTL and bench (function checks only)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`20_late_change_ecos`
     - late-change ECO trial on the A0 database (patch not equivalent)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`21_closure_rebuild`
     - global routing (build of d875535: frozen outline, chains by leaf)
     - -23.6
     - -23.6
     - +9.2
     - 0
     - 
     - 
   * - :doc:`25_clock_gate_split`
     - global routing (build of 8c976d8: clock gates split, driving directly)
     - -3.2
     - -5.6
     - +10.0
     - 0
     - 
     - 9,629
   * - :doc:`23_macro_straps`
     - power grid on the placed database (drop estimate, grid-only DRC)
     - 
     - 
     - 
     - 
     - 0 judged markers (25 in stock AUX rules)
     - 
   * - :doc:`22_rc_calibration`
     - estimates of the 7a5c17e database against its extraction (timing only)
     - -34.7 / -64.2 (global route, platform / calibrated); -125.9 extracted
     - -354 / -1,309; -2,916
     - 
     - 
     - 
     - 
   * - :doc:`24_late_change_patches`
     - late-change patches on the A0 global-route database of d875535, proved (86 and 165 cells), layout to incremental global route only
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`26_routed_split_gates`
     - sign-off (build of 8c976d8, routed database unrepaired): SIGNOFF OPEN
     - -56.8
     - -2,754
     - +6.5
     - 0
     - 0 router violations, no judged DRC class
     - 8,331
   * - :doc:`27_power_grid_drop`
     - power grid on the placed database of c6a6ee4 (drop split, estimate, grid-only DRC); not built
     - 
     - 
     - 
     - 
     - 0 judged markers (25 in stock AUX rules)
     - 
   * - :doc:`28_threshold_swap`
     - sign-off of the build of 1447b11 after SL swaps, repeaters and a full reroute: SIGNOFF OPEN (ir, electrical)
     - +5.0
     - 0
     - +4.7
     - 0
     - 0 router violations, no judged DRC class
     - 8,318
   * - :doc:`29_b0_database`
     - B0 database from the A0 of run 28 (86 and 165 cells, full reroute, SL swap)
     - -102.2
     - -9,484
     - -28.9
     - 0
     - 0 router violations
     - 
   * - :doc:`30_grid_and_margins`
     - A0 sign-off, SIGNOFF PASS (new power grid, feed points along each bump, 290 ps repeaters, 60 ps on the entry gate enables)
     - +49.6
     - 0
     - +1.0
     - 0
     - 0 router violations, no judged DRC class
     - 8,348
   * - :doc:`31_b0_on_signed_off_a0`
     - B0 on the A0 of run 30 (141 and 201 cells, sized patch gates, full reroutes, SL swap); sign-off fails on equiv only
     - +14.9
     - 0
     - +1.7
     - 0
     - 0 router violations, no judged DRC class
     - 8,384
   * - :doc:`32_release_1_0`
     - Release runs of A0 (SIGNOFF PASS) and B0 (SIGNOFF OPEN with the pending equiv row, FAIL as a release); models without port loads; clean rebuild identical to run 30 through global route
     - as runs 30 and 31
     - 
     - 
     - 
     - 
     - 
   * - :doc:`33_b0_bench_probes`
     - B0 bench compares ESC_WINS with the scoreboard's count in every run; hot-line probe stalls on a bench fault, not the RTL
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`34_clean_make_signoff`
     - Clean make signoff of d8e9003 to its end: B0 identical to run 31, A0 SIGNOFF PASS, B0 SIGNOFF OPEN (equiv pending), own checks pass; views and both sign-offs repeated at 731deb8
     - as runs 30 and 31
     - 
     - 
     - 
     - 
     - 
   * - :doc:`35_bench_depth_24`
     - Every bench run at TRACKER_DEPTH 24 on A0 and B0: all pass, 2.000 lookups and 0.500 lines a cycle each way; depth check fails on two bad copies
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`36_eco_ready_synthesis`
     - placement (A0 on the new synthesis); B0 patched on netlists only. Sign-off's equiv proves 10,710 of 10,710 B0 registers (was 1,122 undecided)
     - +37.2 (placed; flat synthesis +90.9)
     - 
     - 
     - 
     - 
     - 8,819
   * - :doc:`37_static_drop_at_plan_load`
     - Own static drop check on the final A0: 1.83% VDD and 1.39% VSS at 2.5 mW a macro, 2.68% and 2.90% at sign-off's load; fails on moved feed points and on ten times the load
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`38_a0_on_eco_ready_synthesis`
     - A0 rebuilt on the ECO-ready synthesis, signed off; change 1 patched on it (127 cells)
     - +24.9
     - 0.0
     - +1.9
     - 0
     - 0
     - 9,663
   * - :doc:`39_b0_on_eco_ready_a0`
     - B0 on the run-38 A0: both changes routed (-235.0), the change-1 cone sizing stopped at 430 cells, the new sizing step reached -7.5 with 202 and 288 cells, sign-off's equiv passed on it; B0 stage's detailed route at 12 violations after 34 passes when the session ended
     - -7.5
     - -26.1
     - +3.2
     - 
     - 12
     - 
   * - :doc:`40_b0_route_hot_spot`
     - B0 stage's route: its hot spot found with a report after every pass; padding the change cells made it worse; one load buffer for both changes lets it converge in 22 passes; final B0 misses setup after the route's SL swap
     - -10.8
     - -38.6
     - +1.2
     - 
     - 0
     - 
   * - :doc:`41_b0_setup_closure`
     - B0 closing step on the routed wires: the changes' cones sized (8 cells), their 18 nets routed to no violation in seven passes, the SL swap again; B0 signed off
     - +2.1
     - 0.0
     - +1.8
     - 
     - 0
     - 
   * - :doc:`42_clean_make_signoff_1_1`
     - Clean make signoff of release 1.1 from an empty build folder: A0 identical to run 38 but for source paths, SIGNOFF PASS and own checks pass; B0 the same netlist, extraction and GDS as run 41, SIGNOFF PASS (30 checks) and own checks pass; make exit 0
     - as runs 38 and 41
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`43_age_order_and_shift_timing`
     - Age order, kept reservation entry and shift timing: the first A0 of the new order (an age register in every entry) to global route, stopped there (figures in this row); the A0 of the extended stamps with a kept compare to global route, which ended with four edges over capacity
     - -175.0
     - -28,021
     - +10.0
     - 0
     - 
     - 10,165
   * - :doc:`44_a0_of_the_age_order`
     - A0 of the age order: the overflow traced to an M5 strap pair's gcell column on the tracker's west edge, M4 and M6 derated 22% for global routing, overflow cleared in 12 extra iterations; routed to no violation; routed-database stage; A0 signed off with --record
     - +15.3
     - 0.0
     - +0.8
     - 0
     - 0
     - 
   * - :doc:`45_b0_change2_route_and_a0_release_run`
     - A0 of run 44: signoff run --release SIGNOFF PASS (30 checks); B0: late change 2 proved (149 cells) but its route stood at 3 violations from pass 20 to 47 and was stopped (figures in this row); clean make signoff to global route, its detailed route killed for want of memory
     - 
     - 
     - 
     - 
     - 3
     - 
   * - :doc:`46_b0_change2_global_route`
     - B0: change 2's stall traced to the incremental global route laying the changed nets' guides over the others' (405 M6 edges over capacity); every net routed globally again, change 2 routed to no violation in 9 passes (figures in this row, change 2's extraction); hold lost on rerouted clock wires; sizing step -78.2 ps; B0 stage stopped in its first route pass; change 2 with the clock wires kept (trial)
     - -145.2
     - -24,148
     - -15.6
     - 0
     - 0
     - 
   * - :doc:`47_b0_clock_wires_kept`
     - B0: change 2 keeps the untouched clock nets' A0 wires and guides, routes to no violation in 8 passes with hold +2.3 ps (figures in this row, change 2's extraction); sizing step -74.8 ps; B0 stage routed in 9 passes, -32.0 ps; closing step stopped by DRT-1231 on two untouched SE pins, given a retry and started again
     - -139.0
     - -11,450
     - +2.3
     - 0
     - 0
     - 
   * - :doc:`48_b0_from_an_empty_build_folder`
     - A0 rebuilt from an empty build folder on a new machine, equal to run 44 at every stage (figures in this row); views identical, sign-off PASS with record equal, own checks pass; B0 on it through change 2, the sizing step and the B0 stage as in run 47; A0 release run PASS; the closing step's route after its DRT-1231 retry stood at 382 violations for 60 passes, and the step stopped
     - +15.3
     - 0
     - +0.8
     - 0
     - 0
     - 
   * - :doc:`49_b0_close_in_new_sessions`
     - A0 rebuilt from an empty build folder again, equal to run 48 (sign-off PASS, own checks pass); B0 through the B0 stage as in run 48; the closing step's route attempts in sessions of their own: the second, after DRT-1231 in the first, routed to no violation in 6 passes, but the routed wires read -0.2 ps setup (figures in this row, the closing step's extraction) and the step stopped
     - -0.2
     - -0.2
     - +1.3
     - 0
     - 0
     - 
   * - :doc:`50_b0_close_in_rounds`
     - B0 on the mended A0 closed: the closing step sizes again on its routed wires (round 2: 2 cells, 3 nets) and ends at +5.8 ps setup and +1.5 ps hold with 246 and 273 cells against 300 (figures in this row, sign-off); SIGNOFF PASS with record, 30 checks; own checks pass, four scan hops, worst shift hold 115.0 ps at FF
     - +5.8
     - 0
     - +1.5
     - 0
     - 0
     - 8,737
   * - :doc:`51_clean_make_signoff_1_2`
     - make signoff of release 1.2 from an empty build folder, first part: A0 equal to run 44 at every stage (figures in this row), views identical, sign-off PASS with record equal, A0 own checks pass; B0 repeats run 50 through change 2 and the sizing step, and stops in the B0 stage at the end of the session
     - +15.3
     - 0
     - +0.8
     - 0
     - 0
     - 8,697
   * - :doc:`52_clean_make_signoff_1_2`
     - make signoff of release 1.2 at 8a40ee0 from an empty build folder on a new machine, exit 0 in 6 h 35 min: A0 equal to run 44 at every stage (figures in this row) and B0 to runs 49 and 50 (+5.8 ps setup, +1.5 ps hold), views of both identical to the committed ones, A0 SIGNOFF PASS (30 checks) and B0 SIGNOFF PASS (31) with record equal, every own check of both passes
     - +15.3
     - 0
     - +0.8
     - 0
     - 0
     - 8,697
