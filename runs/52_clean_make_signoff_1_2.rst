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

The closing step (from 11:30) repeated runs 49 and 50:

* round 1 sized in the changes' cones (9,701 and 9,654 combinational A0
  cells, 47,215 held) to an estimated +5.2 ps with 245 and 272 cells
  against 300; route attempt 1 stopped with DRT-1231 on the SE pins of
  ``entry_address[865]_reg`` and ``u_slice_data_cw.shadow_txn_q[29]_reg``,
  and attempt 2, in a new session with the 8 signal nets of those cells
  also unrouted, routed to no violation in 6 passes (1004, 174, 90, 15, 12,
  0); the new extraction read -0.2 ps, so round 1 missed;
* round 2 resized 2 cells (+5.7 ps estimated, 246 and 273 cells against
  300), routed 3 nets to no violation in 6 passes (65, 35, 35, 2, 2, 0) and
  met timing::

      eco_b0_close: round 2, routed again: setup 5.8 ps (TNS 0.0), hold 1.5 ps
      eco: closed: func slow setup 5.8 ps (TNS 0.0), hold 30.9 ps (TNS 0.0)
      eco: closed: func fast setup 370.1 ps (TNS 0.0), hold 1.5 ps (TNS 0.0)
      eco: closed: shift fast setup 3513.7 ps (TNS 0.0), hold 1.5 ps (TNS 0.0)
      eco_b0_close: round 2 meets timing on the routed wires

The final B0 database was written at 12:26. B0's views (LEF abstract and SS,
TT and FF models) are identical, byte for byte, to those in ``views/b0``.
The full B0 sign-off (about 20 min)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       10 of 10 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 189 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=44658 ... cell_area_um2=8736.8 wire_length_um=6.5473e+05
             power_mw=101.85 period_ns=1.25 setup_slack_ns=0.005759 hold_slack_ns=0.00151 ...
    SIGNOFF PASS tamarisk_hop_b0: 31 passed; not applicable: antenna, levels, faults

Every B0 own check passed, with the figures of run 50:

* ``check_floorplan``: all checks pass, SLVT 14.3%, eight chains of 1,347
  and 1,348 flops.
* ``check_clock_tree``: clk insertion 338.6 ps and skew 72.3 ps, rr_clk
  244.8 ps and 36.4 ps at SS.
* four-state simulation of the patched RTL and of the final netlist, and
  the scan shift through all eight chains (10,777 scan flops): pass.
* ``scan-hops``: the four ``clk``/``rr_clk`` scan hops pass, worst hold
  115.0 ps at FF on ``rr_out_packet[19]_reg/SI``.
* ``b0-equiv``: ABC proves the final netlist equal to the synthesis of the
  patched RTL on 2,305 endpoints, and refuses A0 against change 1 (578
  endpoints not proved).
* ``b0-size-case`` and ``b0-close-case``: the sizing step stops at its
  limit of 218 and the closing step at 271, each on change 2, and neither
  writes a database.

Result
------

``make signoff`` ended at 12:56 with ``MAKE_EXIT=0``, 6 h 35 min after it
began, in one make from an empty build folder. It built both databases of
release 1.2 from the committed files of ``8a40ee0`` and signed both off at
the locked limits: A0 SIGNOFF PASS with 30 checks, B0 SIGNOFF PASS with 31,
every own check of both passing, B0's cross-clock scan hops among them.
Both views equal the committed ones, and both ``record`` checks equal the
figures of runs 44 and 50 in ``runs/signoff.csv``, so the hand-off stays
the databases of those runs.

The databases themselves were not compared file by file with those of runs
44 and 50, whose build folders are not on this machine; the equal views,
the equal recorded figures and the equal log lines of every stage are what
was compared.
