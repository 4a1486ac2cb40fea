B0 setup closure on the routed wires
====================================

The final B0 database of run 40 missed setup by 10.8 ps at SS on four
enables of one tracker entry's payload clock gates, after the SL swap on its
routed wires had nothing more to swap. This run adds a step after the B0
stage that sizes on those wires, routes only the nets of the cells that it
resizes, and swaps again on the new extraction.

Cause
-----

The worst path of run 40 ran from a lookup-address flop through the address
compare of entry 23 into change 1's admission::

    ccw_lookup_address[5]_reg -> place11531 -> place11530 -> _53260_ (XOR2)
      -> _53264_ -> _53275_ -> _53276_ (OR4x1, 16.1 fF, 175 ps slew)
      -> eco12_load55816517 (BUFx2, 19.8 fF) -> eco1_c66 ... eco1_c125
      -> _54787_ ... rebuffer12197 -> u_tracker.g_entry[23].u_payload_gate.u_icg/ENA

``_53276_`` ends the compare and drives the load buffer of both changes. The
sizing step before the stage had freed it, but on change 2's wires, where the
buffer's new net has none, the path did not fail, so it stayed an OR4x1. The
stage itself only swaps thresholds and adds repeaters, and every cell on the
path was SL already.

Fix
---

``eco/eco_b0_close.tcl`` runs on the stage's database and extraction:

1. The SL swap of the stage (setup margin 5 ps, 60 ps on the entry gates'
   enables, hold guard 2 ps). It swapped nothing here, since the stage had
   just done the same.
2. Sizing (``repair_timing -sequence sizeup``, margin 5 ps) of the changes'
   own cells and the combinational A0 cells of their cones. A cone is the
   logic on paths into and out of a change's cells, and stops at registers,
   clock gates and cells on clock nets, so no clock pin or clock wire
   changes. Every other cell is held by the database's dont-touch flag.
3. The count of each change against 300: every new cell, and every A0 cell
   whose footprint or place differs from A0's, for each change whose cone
   holds it. A threshold twin keeps abstract and place, so the SL swaps count
   for no change. A changed A0 cell outside both cones stops the step.
4. Legalization of the resized cells alone, and a detailed route of the nets
   of those cells only.
5. Extraction, and the SL swap again on the new wires.
6. The step fails if setup or hold still misses on that extraction.

The count in step 3 is tighter to the requirement than the sizing step's,
which also counts a driver that only changed its threshold. Counted that way,
change 1 had 209 and change 2 had 295 cells before this step, and counted by
footprint and place 206 and 291.

What it did::

    eco_b0_close: routed: setup -10.8 ps (TNS -38.6), hold 1.2 ps
    eco_b0_close: cone of change 1: 7752 combinational A0 cells
    eco_b0_close: cone of change 2: 7566 combinational A0 cells
    eco_b0_close: before sizing: change 1 counts 206 cells, change 2 291
    eco_b0_close: sized: setup 7.3 ps (TNS 0.0), hold 1.2 ps
    eco_b0_close: change 1: 212 cells added or with a new footprint or place, against 300
    eco_b0_close: change 2: 296 cells added or with a new footprint or place, against 300
    eco_b0_close: 18 nets lose their wires
    [INFO DRT-0199]   Number of violations = 393.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    eco_b0_close: routed again: setup -0.6 ps (TNS -0.6), hold 1.8 ps
    eco: vt swapped again: setup 2.1 ps (TNS 0.0), hold 1.8 ps, 12 cells swapped
    eco: closed: func slow setup 2.1 ps (TNS 0.0), hold 20.2 ps (TNS 0.0)
    eco: closed: func fast setup 362.6 ps (TNS 0.0), hold 1.8 ps (TNS 0.0)
    eco: closed: shift fast setup 4080.3 ps (TNS 0.0), hold 12.3 ps (TNS 0.0)

Eight cells changed size (``build/b0_eco/close_run/closed.txt``): the compare
end ``_53276_`` (OR4x1 to OR4x2), five A0 buffers of the lookup-address
fanout and the admission, and the two load buffers on these paths (BUFx2 to
BUFx3). The largest legalization move was 0.5 um. Sizing chose some L cells,
which the swap after the route took to SL where a path needed it.

The route of the 18 nets went over the whole block in its first pass, as the
router does, and then worked on 393 violations down to none in seven passes,
28 min at twelve threads with a peak of 28 GB. The README had said, from run
26, that a route of the changed nets alone stops with DRT-1231 on untouched
scan-enable pins. That did not happen here, with 18 nets.

Before sizing, the step read +7.3 ps with the old wires on the 18 nets. The
new wires took 7.9 ps of that back, mostly on a second path through
``place11511`` and the other load buffer, and the swap after the route gave
2.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - This run
   * - Setup, func SS (step's extraction)
     - -10.8 ps (TNS -38.6)
     - +2.1 ps
   * - Hold, FF (step's extraction)
     - +1.2 ps
     - +1.8 ps
   * - Change 1, added or with a new footprint or place
     - 206
     - 212
   * - Change 2, added or with a new footprint or place
     - 291
     - 296
   * - Router violations
     - 0
     - 0

Sign-off
--------

``make b0-db`` built the final database with this step (the A0 stages and the
B0 stages above it were up to date), the B0 views were written from it and
copied into ``views/b0``, and the full sign-off ran with ``--record``::

    PASS  frozen       10 of 10 items passed, 242 s
    PASS  slack        36 of 36 items passed, 299 s
    PASS  equiv        6 of 6 items passed, 352 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tamarisk_hop_b0: 30 passed; not applicable: antenna, levels, faults, record

.. list-table:: B0 of run 40 against this B0 (sign-off figures)
   :header-rows: 1

   * - Figure
     - Run 40
     - This run
   * - Setup, func SS
     - -10.8 ps
     - +2.1 ps
   * - Hold, FF
     - +1.2 ps
     - +1.9 ps
   * - Port-register skew (limit 62.5 ps)
     -
     - 37.3 ps
   * - Clock-pin slew at TT (limit 60 ps)
     -
     - 55.0 ps
   * - Worst slew (limit 320 ps)
     -
     - 309.2 ps
   * - Static drop, VDD and VSS
     -
     - 2.68% and 2.90%
   * - Power at TT under the workload
     -
     - 101.8 mW
   * - Wire length
     - 671,200 um
     - 671,210 um
   * - Cells added, removed, resized and moved since A0 (frozen)
     -
     - 398, 4, 406 and 12

Run 40's sign-off ran without ``--record``, and only its failing and recorded
figures were kept. Every own check passes (``make b0-own-checks``): floorplan
targets with SLVT at 14.5%, the clock tree at 343.5 ps insertion and 78.6 ps
skew for ``clk`` and 243.3 ps and 29.6 ps for ``rr_clk``, four-state on the
patched RTL and the netlist, scan shift through eight chains of 1,338 and
1,339 flops, ``make b0-equiv``, ``make b0-size-case`` and ``make
b0-close-case``.

``signoff run --release`` at ``7366f4b``, each in its own output folder,
then passed on both databases, with ``record`` equal to the recorded
figures::

    SIGNOFF PASS tamarisk_hop: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS tamarisk_hop_b0: 31 passed; not applicable: antenna, levels, faults

Checks of the step
------------------

``make b0-close-case`` runs the step at a limit of 295 and must see it stop
on change 2 before any route. The step's own checks (no net changes its
pins, no held cell changes, the route ends clean, the slack is met) stop it
with an error.

What failed on the way
----------------------

The first trial of the step had no swap after the route and ended at
-0.6 ps on ``u_tracker.g_entry[23].u_payload_gate.u_icg/ENA``, where the
sizing had chosen BUFx3 in L for ``place11511`` and
``eco12_load91716528``. The swap after the route was added for that.

A ``make worst-paths`` started beside ``make b0-db`` took the B0 database as
its prerequisite and began a second run of this step. Two routes of 25 GB
each did not fit, and the kernel ended the first. Both were started again
one at a time, and ``make worst-paths`` now only checks that the database
and its SPEF exist.

Worst paths of both release databases
--------------------------------------

``scripts/worst_paths.tcl`` now takes clock-gate enables as endpoints beside
the registers' data pins, and picks the worst path over all path groups. On
run 40's B0 it reads -10.8 ps at the entry gate, where the old script read
+16.7 ps. The three worst endpoints of each group, from ``make worst-paths``
on the final databases and their SPEF (A0 of run 38, B0 of this run)::

    A0, func SS setup
    u_bank_cw.u_sram0.u_macro/waddr_in[3] (fakeregfile_32x46)            24.9
    u_tracker.g_entry[23].u_payload_gate.u_icg_clone4/ENA (ICGx4)       33.6
    u_tracker.g_entry[23].u_payload_gate.u_icg/ENA (ICGx4)              33.8
    csr_read_data[12]_reg/D (rr_clk to clk, max delay)                  31.9
    A0, func FF hold
    u_slice_data_ccw.g_queue[3].slot_q[104]_reg/D                        3.9
    u_slice_data_ccw.g_queue[1].slot_q[20]_reg/D                         4.3
    u_slice_data_ccw.g_queue[3].slot_q[93]_reg/D                         4.4
    A0, shift FF hold
    u_tracker.cw_reserved_txn_q[5]_reg/SI                               13.3
    u_slice_data_cw.shadow_requester_q[5]_reg/SI                        13.3
    count_replayed_q_reg/D                                              13.9

    B0, func SS setup
    u_tracker.g_entry[23].u_payload_gate.u_icg/ENA (ICGx4)               2.1
    u_tracker.g_entry[23].u_payload_gate.u_icg_clone7/ENA (ICGx4)        3.5
    u_tracker.g_entry[23].u_payload_gate.u_icg_clone6/ENA (ICGx4)        3.7
    csr_read_data[12]_reg/D (rr_clk to clk, max delay)                  17.7
    B0, func FF hold
    u_slice_data_ccw.g_queue[1].slot_q[20]_reg/D                         2.1
    u_slice_data_ccw.g_queue[1].slot_q[23]_reg/D                         2.3
    u_slice_data_ccw.g_queue[1].slot_q[17]_reg/D                         2.9
    B0, shift FF hold
    u_slice_data_cw.shadow_requester_q[5]_reg/SI                        12.9
    count_replayed_q_reg/D                                              12.9
    u_tracker.cw_reserved_txn_q[5]_reg/SI                               13.7

Slack in ps. The full worst path of each mode and corner is in
``build/worst_paths/``. B0's setup margin is the thinnest figure of the
release: 2.1 ps on the entry gate whose enable both changes lengthen.
