Clean make signoff of release 1.2, first part
=============================================

``make signoff`` in a fresh clone of ``c96cd39`` (release 1.2) with an empty
build folder under ``/var/cache``, begun at 15:50. The run will be stopped at
the end of this working session, before B0 is finished, so this record
holds the part that ran. Stages that finished are kept by their content
stamps and file dates in that clone, and the same ``make signoff`` is to be
run again there.

A0
--

Synthesis to the final database took 2 h 27 min, beside the B0 work of run
50 and CI. Every stage repeated run 44:

* global routing cleared its overflow in 12 extra iterations;
* the detailed route's violations after each pass were 27808, 6138, 5148,
  359, 64, 29, 10, 3, 1, 1, 1, 0;
* the routed-database stage::

      eco: routed: setup -47.6 ps (TNS -3214.0), hold 2.1 ps (TNS 0.0)
      eco: vt: 626 cells swapped to SL (clock_slew 1 slew 44 setup 581), 0 held back for hold
      eco: after repair: func slow setup 15.3 ps (TNS 0.0), hold 30.2 ps (TNS 0.0)
      eco: after repair: func fast setup 382.4 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)
      eco: after repair: shift fast setup 3546.8 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)

``make views`` wrote a LEF abstract and SS, TT and FF models identical,
byte for byte, to those in ``views/a0``. The full sign-off (24 min)::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=44578 ... cell_area_um2=8697.4 wire_length_um=6.4294e+05
             power_mw=101.84 period_ns=1.25 setup_slack_ns=0.015258 hold_slack_ns=0.000825 ...
    SIGNOFF PASS tamarisk_hop: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The clone has no lock of the limits beside it, so ``lock`` is not
applicable there (``there is no ../shared/lock, so nothing was compared``).
In the project's own checkout it passes, as in the release run of run 50.
That is the one difference from the A0 release run.

The A0 own checks (20 min) then passed with no make error and the figures
of run 49. The static drop was 1.74% on VDD and 1.53% on VSS, and the SLVT
share 13.7%. At SS, clk had 334.7 ps of insertion and 67.7 ps of skew, and
rr_clk 244.3 ps and 35.9 ps. The four-state checks, the scan shift and the
four scan hops passed (worst 118.5 ps at FF), and every bad input failed as
it must.

B0, first steps
---------------

``b0-signoff`` began at 19:05 and repeated runs 47 to 50 through the sizing
step:

* change 1 patched 128 cells and removed 4, and change 2 patched 149 (138
  gates and 11 flops), both proved;
* change 2's route took 8 passes to no violation (29555, 4104, 2773, 326,
  59, 40, 40, 0), and ``build/b0_db/routed.odb`` was written at 20:16;
* the sizing step read -139.0 ps on change 2's wires and ended at -74.8 ps,
  with 189 and 219 cells against 300.

Not yet run
-----------

The B0 stage was routing when this record was written (20:35), and the end
of the working session stops it there. The closing step, B0's views,
sign-off and own checks have not run in this folder, so the exit status of
``make signoff`` is not known. Running the same ``make signoff`` again in
the clone keeps the A0 stages by their content stamps and the B0 stages up
to ``routed.odb`` by their dates. Its A0 views, sign-off and own checks are
phony and run again.
