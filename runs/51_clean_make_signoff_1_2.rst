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

Not yet run
-----------

``b0-signoff`` began at 19:05 and was in its first steps when this record
was written. It covers the patched tree, the B0 database with its two
closing rounds, its views, sign-off and own checks. The exit status of
``make signoff`` is therefore not known.
