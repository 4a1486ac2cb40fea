B0 change 2: a global route of every net
========================================

Run 45 left late change 2 on the A0 of run 44 at three violations from pass
20 to 47 of its route of every wire. This run finds why, changes the route
of the late changes, and takes B0 through change 2 and the sizing step. The
B0 stage was started and stopped; nothing after it ran.

Where the violations came from
------------------------------

Run 45's log gives the type and layer of the three: ``Metal Spacing`` on M6,
in every pass from 20 on. A trial of change 2 with ``ECO_DRC_STEP=1``
(``-drc_report_iter_step 1``, commit ``fe04528``) repeated run 45's counts
(31137 7996 6463 980 471 375 259 251) and was stopped after pass 7 to make
room for the run below, so the three themselves were not read. Its reports
(``<change>drc.rpt-<pass>.rpt``, written from pass 1) put the violations
into a few squares of the tracker (10 um squares of the core)::

    after pass 3: 980, of them x 80-90 y 50-60: 380, y 70-80: 117, y 60-70: 95
    after pass 7: 251, all in x 80-90: y 50-60: 210, y 60-70: 41

After pass 7 they are shorts, end-of-line keep-outs and spacing on M2 to M5,
and on M6 spacing between signal wires and the M6 pads of the power via
stacks at x 83.4 to 83.7 um (y 58.5 to 61.6 um), and an end-of-line
keep-out between a change 1 and a change 2 net at x 84.76, y 58.05 um.

Instead, change 2 was run with ``ECO_ROUTE=global`` on the same change 1
database (same patch, same places, global routes only), and the guides of
that database were counted per gcell edge with ``scripts/guide_edges.tcl``
(a net counts once an edge; capacities of 7 on M6 and 9 on M4 are the
tracks of a 0.57 um gcell after the 22% derating)::

    A0 of run 44 (final.odb)
    guide_edges: M6: 41692 edges used by 7493 guides, 32 over 7, largest 8
    guide_edges: M4: 47552 edges used by 44612 guides, 145 over 9, largest 11
    Change 2, incremental global route of the changed nets (as in run 45)
    guide_edges: M6: 41773 edges used by 8409 guides, 405 over 7, largest 14
    guide_edges: M6 edge x 84.36 um, row y 59.28-59.85 um: 14
    guide_edges: M4: 47576 edges used by 46552 guides, 490 over 9, largest 17
    guide_edges: M4 edge x 84.93 um, row y 59.28-59.85 um: 17

Given a vertical layer (M5), the script stops with ``guide_edges: M5 is not
a horizontal routing layer``; a layer with no guide also stops it.

The most loaded edges all lie in one gcell row, y 59.28 to 59.85 um, from x
78 to 97 um, across the square where the route's violations stayed, where the A0 has 5 to 8 guides an edge and change 2 gives 10 to
17. That row holds the densest group of patch gates (change 2's OR4 and OAI22
trees at y 58.6 to 60.8 um), and of the 71 nets with an M4 or M6 guide in the
row between x 77 and 91 um, 50 have a pin on a change cell.

The cause is in ``eco/eco_common.tcl``: the changed nets are routed by an
incremental global route in a session where every other net still has its
detailed wires. The router counts those wires as used resource (the session
reports 265,139 M6 tracks before derating where the flow's global route
has 424,960) and does not see the guides that the other nets keep. The
detailed route then removes every wire and follows every guide, the old ones
and the new ones together.

A global route of every net of the same database, once every wire was
removed, at three threads: no overflow on any layer after 25 extra
iterations (10 min 17 s), and ``guide_edges`` then reads ``M6: 0 over 7,
largest 7`` and ``M4: 16 over 9, largest 10``.

The change
----------

``eco_route`` in ``eco/eco_common.tcl`` (commit ``2a19d8b``): with
``ECO_REROUTE=all``, once every signal wire is removed, every net is routed
globally with the flow's arguments (``-congestion_iterations 30
-congestion_report_iter_step 5 -verbose``), and the detailed route follows
those guides. Change 1 (``ECO_ROUTE=global``) is as before. Commit
``fe04528`` adds the settings ``ECO_DRC_STEP`` and ``ECO_ROUTE_PASSES`` for
trials, and a route that ends with violations now writes its database before
the script fails.

B0 with the change
------------------

``make b0-db`` at twelve threads on commit ``2a19d8b``. Change 1 was redone
because its script's input changed (128 cells, as before). Change 2::

    eco: 149 cells added, 0 moved, 0 removed: 149 against the limit of 300
    eco: every signal wire routed again (56301 more nets)
    [INFO GRT-0096] Final congestion report: ... Total overflow 0 (29 of 30 extra iterations)
    violations after each pass: 29602 7324 5807 515 57 12 10 10 0
    eco_patch.py: ABC &cec on 2305 endpoints: Networks are equivalent.
    eco: extracted: setup -145.2 ps, hold -15.6 ps

The route converged in 9 passes (about 1 h 50 min). The global route cleared
its last overflow, one track in the M5 strap pair's column at x 72.39 to
72.96 um that run 44 met in the A0, only in its 29th of 30 extra iterations.

The sizing step (``eco/eco_b0_size.tcl``) on that database::

    eco_b0_size: routed: setup -145.2 ps (TNS -24147.6), hold -15.6 ps
    eco_b0_size: sized: setup -114.9 ps (TNS -13864.5), hold -15.6 ps
    eco_b0_size: load buffers: 73, change 1 52, change 2 50
    eco_b0_size: buffered: setup -78.2 ps (TNS -5197.1), hold -15.6 ps
    eco_b0_size: change 1: 202 cells with its buffers and sized drivers, against 300
    eco_b0_size: change 2: 226 cells with its buffers and sized drivers, against 300

On release 1.1 the same step ended at -12.0 ps (run record 40), so this A0
leaves B0 a larger setup gap.

The B0 stage then read ``routed: slow setup -34.0 ps, fast hold -15.4 ps``,
swapped cells to SL, added 60 cells, and estimated ``repaired: setup 53.7
ps, hold -1.5 ps`` before its route of every wire. That route was stopped in
its first pass to make room for the trial below, so no B0 database, views or
sign-off exist. The sizing step's database stays in the build folder, but
``make b0-db`` runs the sizing step and the stage as one rule, so it redoes
both.

Hold after change 2
-------------------

The A0 of run 44 meets hold by +0.8 ps. After change 2 the worst hold is
-15.6 ps at FF, on scan paths between neighbouring flops, for example
``entry_stamp[0]_reg`` to ``entry_stamp[23]_reg/SI``, read with each
database's own extraction and the same constraints::

                                       A0 of run 44    after change 2
    launch clock network delay           145.8 ps        139.4 ps
    capture clock network delay          181.4 ps        206.0 ps
    slack                                +14.5 ps        -15.6 ps

The cells of the clock tree are A0's, but the global route of every net
also routes the clock nets again, so their wires change, and the capture
flop's clock arrives 24.6 ps later. The earlier route kept the clock nets'
A0 guides. The B0 stage runs without its hold repair (``HOP_ECO_HOLD=0``,
run record 40), so as it stands this hold loss would reach the final B0.

A global route of the same database with the clock nets' detailed wires
kept (every other signal wire removed, 55,712 nets routed) also ended with
no overflow, after 19 extra iterations. Whether the detailed route accepts
the kept clock wires, and what hold it then gives, was not run.

Trial: change 2 with the clock wires kept
-----------------------------------------

Change 2 again, in a scratch folder, with ``ECO_KEEP_CLOCK_WIRES=1``
(commit ``17452de``: the clock nets keep their A0 wires; the leaves that gain
a new flop lose theirs as changed nets and are routed again) and a
violation report after every pass::

    eco: every signal wire routed again (55178 more nets)
    [INFO GRT-0096] Final congestion report: ... Total overflow 0 (18 extra iterations, 10 min 52 s)
    violations after pass 0: 29555 (29602 with the clock nets rerouted)
    pass 1 at 90%: 9607 (7324 after pass 1 with the clock nets rerouted)

The detailed router took the kept clock wires without a DRT-1231 stop. The
trial was stopped at landing in pass 1, so whether it converges and what
hold it gives are not known.

Open after this run
-------------------

* Change 2's route with the clock nets' A0 wires kept to its end, then hold
  read again after change 2; the trial above reached pass 1. If that route
  does not converge, another way to keep the A0 clock wiring is needed, or
  hold repair in the B0 stage on a reading that sees real wires.
* The B0 stage, the closing step, views, sign-off with ``--record``, release
  run and B0 scan hops, then one ``make signoff`` from an empty build folder.
* The B0 setup gap: -78.2 ps after the sizing step against -12.0 ps on
  release 1.1.
