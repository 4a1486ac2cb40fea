B0 stage: the route's hot spot and one buffer for both changes
==============================================================

Run 39 left the B0 routed-database stage routing, with 12 violations after 34
passes when its session ended, and the router had written no report of where
they were. This run finds where the route struggles, tries two fixes in the
sizing step, and runs the stage again with the second.

Where the route struggles
-------------------------

A scratch copy of ``flow/eco.tcl`` that stops just before the detailed route
wrote the stage's database at that point, from run 39's sized database, with
the same settings. Its figures matched run 39 line for line (157 SL swaps, 7
repeaters, repaired setup +63.8 ps). ``detailed_route`` then ran on it at
twelve threads, as in the stage, with ``-drc_report_iter_step 1`` so that it
wrote its violations after every pass. The counts after each pass were run
39's: 30208, 8597, 7297, 1415, 695, 607. It was stopped after pass 5.

The violations, counted in 10 um squares of the core:

.. list-table::
   :header-rows: 1

   * - Square (um)
     - After pass 1
     - After pass 3
     - After pass 5
   * - x 100-110, y 50-60
     - 714
     - 401
     - 262
   * - x 90-100, y 50-60
     - 643
     - 304
     - 265
   * - x 70-80, y 80-90
     - 561
     - 142
     - 11
   * - x 60-70, y 80-90
     - 370
     - 104
     - 65
   * - All
     - 8597
     - 1415
     - 607

After pass 5, 527 of the 607 lie in x 90-110, y 50-60, the middle of the
tracker, and 377 of those in x 98-102, y 52-60. They are shorts and
end-of-line keep-outs on M2 to M4 and cut spacing on V3. The second spot
(x 60-80, y 80-90) is A0's own: 320 hold cells at 83% utilization, with 4
change cells, and its count falls much faster (931 after pass 1, 76 after
pass 5).

What the middle of the tracker holds (an own script on the database before
the route):

* x 95-105, y 50-60: 480 cells at 56% utilization, 109 of them change cells
  with 405 of the 1,717 pins, 17 pins per um2 against 11 to 12 in other
  logic.
* The nets in the violations of x 98-102, y 52-60 are long: a median
  half-perimeter of 22 um against 3 um for all nets. 63 of the 191 touch a
  change cell.
* A global route of the same database has no overflow on any layer (M2 to
  M4 at 58% to 62% of their capacity). The trouble is local.
* The change scripts place each patch gate at the mean of the cells it
  connects to. Gates that read hit nets from every entry therefore sit in
  the tracker's middle, and the 5 um squares there hold up to 40 change
  cells each.
* The sizing step of run 39 put one buffer for each change at the driver of
  each failing A0 net. Both changes' patch gates sit in the middle, so most
  such nets gained two new wires into it, one for each change, where change
  2's converged route had one branch serving both. From the driver to the
  mean of the patch gates that each buffer feeds is 43 um at the median and
  69 um at the 90th percentile (85 buffers).

Change 2's route, before the sizing step, converged in 17 passes with the
same patch gates in place.

First attempt: padding the change cells (stopped)
-------------------------------------------------

The sizing step gave each of the 414 change cells two sites of padding on
each side and legalized them again with every A0 cell held. The largest move
was 5.8 um. The route came out worse in the middle of the tracker:

.. list-table::
   :header-rows: 1

   * - Violations in x 90-110, y 50-60
     - After pass 1
     - After pass 2
   * - Run 39's sized database
     - 1,357
     - 1,346
   * - Change cells padded
     - 1,889
     - 1,658

Padding fills the free sites around the patch gates, so it takes away the
room that the router uses there. The run was stopped after pass 2 and the
padding removed.

That run also showed a fault in the stage's first reading. With the patch
gates moved, the step took the wires of 679 nets. The stage's first extraction timed them as
bare pins and read hold at -46.3 ps, where the sizing step reads +3.2 ps on
the wires of change 2. The worst path was::

    rr_write_reg (rr_clk) -> eco2_c71 -> eco2_c72 -> eco2_c87 -> u_csr.esc_wins_count[1]_reg (clk)

and eco2_c87 drives a net of about 90 um that had no wire. On that reading
the stage's hold repair added 207 delay cells. Counted with the changes, that
would have taken both past 300. A second try, which kept the old wires of
moved nets, gave the same -46.3 ps: the incremental global route drops the
wires of nets whose pins move (717 nets with no wire where the step had
destroyed 249). The B0 rule therefore runs the stage with ``HOP_ECO_HOLD=0``.
Hold is judged on the final extraction, by sign-off.

Second attempt: one buffer for both changes
-------------------------------------------

The sizing step now puts one buffer at the driver of each failing A0 net for
the patch gates of both changes. A buffer that serves both is named
``eco12_load`` and counts for both, and a buffer that serves one change takes
that change's prefix. The counts stay the same::

    eco_b0_size: load buffers: 51, change 1 40, change 2 45
    eco_b0_size: buffered: setup -41.9 ps (TNS -836.9), hold 3.2 ps
    eco_b0_size: sized again: setup -12.0 ps (TNS -44.4), hold 3.2 ps
    eco_b0_size: change 1: 202 cells with its buffers and sized drivers, against 300
    eco_b0_size: change 2: 288 cells with its buffers and sized drivers, against 300
    eco_b0_size: 215 nets lose their wires

A BUFx2 that drives both changes' gates is slower, so the step ends at
-12.0 ps against run 39's -7.5 ps. The stage's SL swap works on what is left.
A second run of the step, after a change to the script that skips nets with
no patch gate instead of calling ``insert_buffer`` with no loads, wrote a
byte-identical database and list of sized drivers.

The stage then read::

    eco: routed: setup 20.3 ps (TNS 0.0), hold 1.4 ps (TNS 0.0)
    eco: vt: 156 cells swapped to SL (slew 7 setup 149), 0 held back for hold
    eco: slew: 7 repeaters added
    eco: repaired: slow setup 63.8 ps (TNS 0.0), hold 23.3 ps (TNS 0.0)
    eco: repaired: fast setup 323.8 ps (TNS 0.0), hold -6.4 ps (TNS -107.7)

The repaired hold at FF reads the 215 unrouted nets as bare pins, as above.

The repaired setup and hold at this point read the 215 unrouted nets as bare
pins too, so they are optimistic; they are not the B0 figures.

The route
---------

The detailed route of every wire converged in 22 passes to no violation,
where run 39's had 12 left after 34::

    30631 8660 7231 1301 594 457 341 299 243 205 65 54 26 9 9 9 2 2 2 1 1 0

After pass 5 the middle of the tracker (x 90-110, y 50-60) held 415 of 457
violations, against 527 of 607 in run 39. The nine left after pass 13 all lay in x 99-106,
y 52-62: four shorts on M2, three spacings to the power straps on M3 and one
on M6, and one spacing between two signals on M1.
The last to clear was an M6 spacing between VSS and a signal wire at (99.7,
58.7).

Timing after the route
----------------------

On its own extraction of the new wires the stage read setup at -34.4 ps (TNS
-475.5 ps) at SS, which the SL swap took to -10.8 ps, where it found nothing
more to swap::

    eco: after repair: slow setup -34.4 ps (TNS -475.5), hold 20.2 ps (TNS 0.0)
    eco: vt: 364 cells swapped to SL (slew 9 setup 355), 0 held back for hold
    eco: after repair: func slow setup -10.8 ps (TNS -38.6), hold 20.2 ps (TNS 0.0)
    eco: after repair: func fast setup 362.2 ps (TNS 0.0), hold 1.2 ps (TNS 0.0)

So this B0 database misses setup by 10.8 ps, and it is not signed off. Hold is
met at +1.2 ps at FF with no delay cell added. The gap between the sizing
step's -12.0 ps and the routed -34.4 ps is the stage's pre-route reading: the
SL swap and repeaters before the route were chosen on the unrouted nets as
bare pins (+63.8 ps), so they did not go where the routed wires needed them.

Sign-off and own checks of this B0
----------------------------------

A full sign-off run of this database, without ``--record`` since it is not
signed off, with its own ``--out``, beside ``make_views.sh``, which wrote the
B0 views into the build folder only (``views/b0`` still holds release 1.0's).
It ends::

    SIGNOFF FAIL tamarisk_hop_b0 (not signed off): 28 passed; failed: slack, rebuilt, record; not applicable: antenna, levels, faults

* slack fails on setup at SS alone (below). Hold is met at +1.2 ps.
* rebuilt did not run: the view script was rewriting ``build/views/b0`` when
  the check looked (``there is no file build/views/b0/tamarisk_hop.lef``).
  Starting the two side by side was our mistake. Run after the views, it
  would compare release 1.0's committed B0 views with this database's, which
  are not committed.
* record fails because this database's figures are not release 1.0's B0
  figures in ``runs/signoff.csv``: setup -10.8 ps against +14.9 ps, and
  671,200 um of wire against 619,070 um. They are not recorded, since the
  database is not signed off.

Every other check passes, equiv among them, on the final B0 database::

    FAIL  slack        35 of 36 items passed, 346 s
            fail setup/func/SS: -0.010772 ns (at least 0), ccw_lookup_address[5]_reg/QN to u_tracker.g_entry[23].u_payload_gate.u_icg/ENA; 4 of 22983 endpoints miss, by 0.03856 ns in all
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  frozen       10 of 10 items passed, 217 s
    PASS  routing      6 of 6 items passed, 933 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  gatesim      24 of 24 items passed, 1371 s
    PASS  drc          3 of 3 items passed, 1400 s

The worst path runs from a CCW lookup address through an entry's address
compare, whose last gate (``_53276_``, an OR4x1 driving 16.1 fF at 175 ps of
slew) drives a net that the patches load. It is not in the sizing step's
list of sized drivers. Its shared load buffer
(BUFx2, 19.8 fF) then feeds change 1's chain (``eco1_c66`` to ``eco1_c125``)
into the A0 admission and an entry's payload clock-gate enable. The four
failing endpoints are clock-gate enables.

``make b0-own-checks`` passed on this database: floorplan targets (SLVT
14.4%), clock tree (clk insertion 343.1 ps and skew 78.1 ps at SS, rr_clk
243.4 ps and 30.0 ps), four-state on the patched RTL and the netlist, scan
shift through eight chains of 1,338 and 1,339 flops, ``make b0-equiv`` (the
final netlist proved equal to the synthesis of the patched RTL, and the A0
netlist refused against change 1 with 629 endpoints not proved), and
``make b0-size-case``.

``make worst-paths WORST_DB=build/b0_db`` ran, but its script lists
register-to-register paths only, and the four failing endpoints are clock-gate
enables, so its excerpt does not show them (worst register-to-register setup
at SS +16.7 ps). That is a weakness of the script, listed in the README. Its
hold lists, for the record of this unsigned database::

    worst_paths: func fast hold: worst register-to-register slack 1.2 ps
    u_slice_data_ccw.g_queue[1].slot_q[20]_reg/D (SDFHx1_ASAP7_75t_L)  203.6  204.7    1.2 (MET)
    u_slice_data_ccw.g_queue[1].slot_q[23]_reg/D (SDFHx1_ASAP7_75t_L)  202.0  203.3    1.3 (MET)
    u_slice_data_ccw.g_queue[1].slot_q[17]_reg/D (SDFHx1_ASAP7_75t_L)  200.6  202.5    1.9 (MET)
    worst_paths: shift fast hold: worst register-to-register slack 12.9 ps
    u_slice_data_cw.shadow_requester_q[5]_reg/SI (SDFHx1_ASAP7_75t_L)  187.1  200.0   12.9 (MET)
    count_replayed_q_reg/D (SDFHx1_ASAP7_75t_L)  183.4  196.3   12.9 (MET)
    u_tracker.cw_reserved_txn_q[5]_reg/SI (SDFHx1_ASAP7_75t_L)  181.4  195.1   13.7 (MET)

What is left
------------

A timing repair of the routed B0 that sees its wires: the sizing step's
drivers and buffers judged on the routed extraction, then a route. The hit
driver and the shared buffer on the worst path are two cells, each counted
for the changes it serves, and change 2 has 5 cells left once the stage's 7
repeaters count for both. Not run: B0 views into ``views/b0``, sign-off with
``--record``, the release runs, release 1.1, and a ``make signoff`` from an
empty folder.
