B0 change 2 route and A0 release run
====================================

This run takes B0 onto the A0 of run 44 (commit ``93ebf82``, signed off with
``--record``), runs ``signoff run --release`` on that A0, and starts one
``make signoff`` from an empty build folder. B0 did not get past late
change 2, and the clean run did not get past the A0 detailed route.

A0 release run
--------------

``signoff run signoff/tamarisk_hop.toml --release --out
build/signoff/a0_release45 -j 3`` at ``daebd94`` (views/a0 and the A0 rows of
``runs/signoff.csv`` are run 44's)::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=44578 ... cell_area_um2=8697.4 wire_length_um=6.4294e+05
             power_mw=101.84 period_ns=1.25 setup_slack_ns=0.015258
             hold_slack_ns=0.000825 timed_endpoints=49863 ...
    SIGNOFF PASS tamarisk_hop: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` and ``rebuilt`` passed; the mutant run lists the one known survivor
(the test enable of the tracker's CW age clock gate stuck at 1).

B0: late change 2 does not route
--------------------------------

``make b0-db`` at twelve threads. Late change 1 was redone in this checkout
(128 cells, as in run 44). Late change 2 on it::

    eco_patch.py: ABC &cec on 2305 endpoints: Networks are equivalent.
    eco_patch.py: 149 cells added (138 gates, 11 flops), 10 pins moved, 0 cells left without load and removed
    eco: 149 cells added, 0 moved, 0 removed: 149 against the limit of 300
    eco: every signal wire routed again (56301 more nets)

The patch is proved and within its limit (the synthesized trial of run 43
gave 144). Its route of every wire did not converge. Violations after each
pass::

    31137 7996 6463 980 471 375 259 251 251 242 92 88 20 14 8 8 4 4 4
    3 (passes 20 to 47)

Release 1.1's change 2 reached none in 17 passes (run record 39). Here the
count stood at 3 for 28 passes; the later passes took about ten minutes
each. The run was stopped in pass 48 of at most 64, about five hours after
it began. The script writes its violation report only when the route ends,
so where the three violations lie and of which type they are was not read.
Nothing after change 2 ran: no sizing step, B0 stage, closing step, views or
sign-off of B0.

What the next run needs: the route's violation report of this database.
Running change 2 with a report after every pass (``-drc_report_iter_step``),
which changes no wire, or reading the violations from a database written
before the route, gives the place and the layer, which is the first step.

Clean make signoff
------------------

``make signoff`` in a fresh clone of ``daebd94`` with an empty build folder,
on three pinned cores, beside ``make b0-db``. Synthesis, floorplan,
placement, clock tree and global route finished and are kept by their
content stamps (each database differs in size from run 44's by the length
of its source paths). The A0 detailed route was killed by the kernel for
want of memory after 1 h 50 min (26.2 GB peak), when it and change 2's
route (24 GB) ran at once. The clean run had been given the higher
out-of-memory score, so change 2's route went on.

Miss
----

Two detailed routes of about 25 GB each do not fit in 48 GB, which run
record 41 had already shown. The clean run was started beside B0 on the
reckoning that its route would begin after change 2's had ended; it began
while change 2's route was still in its stalled passes.
