B0 on the ECO-ready A0
======================

This run builds B0 on the A0 of run 38, whose synthesis keeps the SEC-DED
units and the three decision nets of change 1 for the late changes. Both
patches went in as before, but the routed B0 read -235.0 ps, much worse than
the -107.3 ps of run 31. The B0 stage's cone sizing could not close that
inside the 300-cell limit, so a sizing step of its own now runs ahead of the
stage.

Changes 1 and 2
---------------

``eco/eco_change1.tcl`` on the final A0 database added 127 cells, removed 4
and moved none. ``eco/eco_change2.tcl`` then added 213 cells (202 gates and
the 11 new flops), moved none, and routed every signal wire again in about
75 min to 0 violations. ABC proved each patch against the synthesis of its
patched RTL::

    eco: 213 cells added, 0 moved, 0 removed: 213 against the limit of 300
    eco_patch.py: ABC &cec on 2256 endpoints: Networks are equivalent.  Time =    10.51 sec
    eco_patch.py: check: the netlist is proved equal to the synthesis
    eco: extracted: setup -235.0 ps, hold 3.2 ps

Why the routed B0 was slow
--------------------------

The flat netlist of release 1.0 had a net for the hit entry's escalated bit,
so change 1 took it as it was. The ECO-ready netlist has none::

    eco_patch.py: a0:u_tracker.cw_table_escalated: 0 nets of the database

so change 1 builds the bit from the 32 hits, and change 2 reads the hits for
its own terms. Each hit net gains up to three patch gates, placed tens of
microns from the hit's driver. On one worst path, from an entry's state flop
to another entry's payload clock gate enable, the hit net went from one load
and 1.4 fF in A0 to four loads and 23.7 fF, and the state flop's output from
2.2 fF to 10.2 fF. That path reached its last A0 gate ahead of the patch 128
ps later than in A0, even with the hit's driver sized up. The other worst
paths run from a hit into the patch's OR tree of escalated hits.

First attempt: the cone of change 1
-----------------------------------

The B0 stage of run 38's code freed change 1's cone for sizing. That cone is
the whole fan-in and fan-out of the patch, 9,392 cells. The resizer sized 303
of them on 749 failing endpoints and still read -107.0 ps, and the stage
stopped on its own count::

    eco: sizing: 9708 cells free (9392 of the cone of eco1_*), 45086 held
    eco: sizing: 127 cells of eco1_* and 303 sized older cells, 430 against 300
    Error: eco.tcl, 347 eco: eco1_* with its sized cone counts 430 cells, over 300

Sizing step
-----------

Trials on the routed B0 in a scratch session showed where the time went.
With only the patch gates free, sizing reached -196.4 ps. With the patch
gates and the A0 drivers of the nets they load free, it reached -85.5 ps
with 28 A0 cells sized. Moving the patch gates of each failing A0 net behind
a buffer at the driver, and sizing again, gave -11.3 ps.

``eco/eco_b0_size.tcl`` does this ahead of the B0 stage. Every other cell is
held with the database's dont-touch flag. The sized drivers are listed in
``size_run/sized.txt`` with the changes they serve, and each counts for each
of them. A new cell without a change's prefix (the 11 flops of change 2)
counts for both::

    eco_b0_size: 460 cells free (131 A0 drivers), 54334 held
    eco_b0_size: sized: setup -85.5 ps (TNS -20978.4), hold 3.2 ps
    eco_b0_size: load buffers: change 1 40, change 2 45
    eco_b0_size: buffered: setup -34.7 ps (TNS -511.7), hold 3.2 ps
    eco_b0_size: sized again: setup -7.5 ps (TNS -26.1), hold 3.2 ps
    eco_b0_size: change 1: 202 cells with its buffers and sized drivers, against 300
    eco_b0_size: change 2: 288 cells with its buffers and sized drivers, against 300

A second run of the step wrote a byte-identical database. ``make
b0-size-case`` runs it at a limit of 250 and must see it stop on change 2
(288 cells), which it does. An earlier run of the case that stopped for
another reason was refused by the case's own match on the message.

.. list-table:: Cells per change
   :header-rows: 1

   * - Cells
     - Change 1
     - Change 2
   * - Patch gates
     - 127
     - 202
   * - New flops (counted for both)
     - 11
     - 11
   * - Load buffers
     - 40
     - 45
   * - Sized A0 drivers
     - 24
     - 30
   * - Sum, limit 300
     - 202
     - 288

Sign-off's equiv on this database
---------------------------------

Sign-off's equiv, run alone on the database that the sizing step wrote,
against the synthesis of the patched RTL, proved every point in 44 s::

    PASS  equiv        6 of 6 items passed, 44 s
            note: nothing fails under the pending row tamarisk_hop_b0:equiv:registers in signoff 1.6d: remove the row if its fault is mended

Release 1.0 left 1,122 registers undecided on its B0. The pending row was
therefore removed.

The B0 stage
------------

The routed-database stage then ran on the sized database. Its first
extraction does not see the nets that the sizing step unrouted, so its first
reading is optimistic; those nets are timed by the placement estimate once
the repair opens. The SL swap took 157 cells, and 7 repeaters went on nets
over 290 ps, which we count with both changes (209 and 295 against 300)::

    eco: vt: 157 cells swapped to SL (slew 7 setup 150), 0 held back for hold
    eco: slew: 7 repeaters added
    eco: repaired: slow setup 63.8 ps (TNS 0.0), hold 23.3 ps (TNS 0.0)
    eco: repaired: fast setup 323.8 ps (TNS 0.0), hold -6.4 ps (TNS -107.7)

The stage's hold repair runs only when the database misses hold as routed,
which it did not (+1.4 ps at FF), so the -6.4 ps on placement estimates was
left for the route to settle.

Its detailed route of every wire converged much more slowly than A0's
(eight passes to none) or change 2's (seventeen). The violations after each
pass were::

    30208 8597 7297 1415 695 607 475 438 294 275 226 174 170 162 124 124 69 165
    65 58 58 21 20 20 20 20 20

At 170 they were shorts, end-of-line keep-outs and spacing on M2 to M4, with a
few cut-spacing errors on V3 and V4, the kind seen where pins are crowded.
The last 20 (shorts, end-of-line and spacing on M2, M3 and M6, one V4 cut)
stood through five passes. Passes ran up to eleven minutes each with the
router on one or two threads. The stage was still routing when this record was written, so the
final B0 database, its sign-off runs, its views, its own checks and its worst
paths do not exist yet. The cause of the slow convergence has not been
found; the 85 load buffers and 31 sized drivers beside dense tracker logic
are the first suspects, and the router's violation report, which it writes
only at its end, has not been read.

The route went on to 14, 14 and then 12 violations, which stood from pass 29
to pass 33. The session ended during pass 34, which stopped it. Run record 40
finds where the route struggled and why.

Not run
-------

No full or release sign-off of a final B0, no B0 own checks (``make
b0-own-checks``, apart from ``b0-size-case``), no B0 views, no worst-path
excerpt for B0.
