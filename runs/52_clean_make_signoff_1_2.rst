Clean make signoff of release 1.2
=================================

``make signoff`` in a fresh clone of ``8a40ee0`` whose build folder, a link
to a new folder under ``/var/cache``, started empty. The machine was a new
one, so no build folder of an earlier run was on it. The clone lay beside
the project's checkout, so sign-off's ``lock`` check had the locked limits
to compare. Nothing was set in the environment, no date was set by hand,
and the make was started once, at 06:21 UTC. Between ``c96cd39`` (run 51)
and ``8a40ee0`` only the README and run records changed.

A0
--

Synthesis to the final database took 2 h 6 min (06:21 to 08:27) and
repeated run 44 at every stage:

* global routing cleared its overflow in 12 extra iterations;
* the detailed route's violations after each pass were 27808, 6138, 5148,
  359, 64, 29, 10, 3, 1, 1, 1, 0;
* the routed-database stage swapped 583 cells to SL, routed again (27584,
  6293, 5573, 297, 50, 34, 19, 19, 2, 0) and ended::

      eco: vt: 626 cells swapped to SL (clock_slew 1 slew 44 setup 581), 0 held back for hold
      eco: after repair: func slow setup 15.3 ps (TNS 0.0), hold 30.2 ps (TNS 0.0)
      eco: after repair: func fast setup 382.4 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)
      eco: after repair: shift fast setup 3546.8 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)

``make views`` wrote a LEF abstract and SS, TT and FF models identical, byte
for byte, to those in ``views/a0``. The full sign-off (about 28 min)::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=44578 ... cell_area_um2=8697.4 wire_length_um=6.4294e+05
             power_mw=101.84 period_ns=1.25 setup_slack_ns=0.015258 hold_slack_ns=0.000825 ...
    SIGNOFF PASS tamarisk_hop: 30 passed; not applicable: frozen, antenna, levels, faults

The A0 own checks (09:01 to 09:31) passed with the figures of runs 49 and
51, and every bad input failed as it must:

* ``ir-static``: 1.74% on VDD and 1.53% on VSS; the tenfold load fails at
  17.39% and 15.30%.
* ``check_floorplan``: all checks pass, SLVT 13.7%, eight chains of 1,345
  and 1,346 flops.
* ``check_clock_tree``: clk insertion 334.7 ps and rr_clk 244.3 ps at SS;
  its five bad cases fail.
* four-state simulation of the RTL and of the final netlist, and the scan
  shift: pass; their bad cases fail.
* ``scan-hops``: the four ``clk``/``rr_clk`` scan hops pass, worst hold
  118.5 ps at FF on ``rr_out_packet[19]_reg/SI``; with ``scan_en`` held on
  its port the hops are not timed and the check fails.

B0
--

``b0-signoff`` began at 09:31 and repeated runs 49 and 51 step by step:

* change 1 patched 128 cells and removed 4, and change 2 patched 149 (138
  gates and 11 flops), both proved equal to the synthesis of their RTL;
* change 2's route took 8 passes to no violation (29555, 4104, 2773, 326,
  59, 40, 40, 0), and ``build/b0_db/routed.odb`` was written at 10:27;
* the sizing step read -139.0 ps on change 2's wires and ended at -74.8 ps,
  with 189 and 219 cells against 300;
* the B0 stage added 45 slew repeaters, routed every wire to no violation
  in 9 passes (28895, 6912, 5829, 471, 104, 39, 24, 24, 0) and read -46.2 ps
  setup (TNS -1160.9 ps) and +1.5 ps hold; its threshold swap moved 226
  cells to SL and left -32.0 ps setup (TNS -192.9 ps) and +1.5 ps hold, as
  in run 49.

The closing step began at 11:30. This record will be finished when the run
ends: the closing step, B0's views, sign-off and own checks, and the exit
status of ``make signoff``.
