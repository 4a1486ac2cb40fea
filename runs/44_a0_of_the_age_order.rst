A0 of the age order
===================

Run 43 left the A0 of the age order (extended stamps, kept compare) at a
failed global route: four gcells one track over capacity on M4 and M6 at the
tracker's west edge. This run finds where that overflow came from, gives the
global router the capacity it named on those two layers, and takes the A0
from its clock-tree database to the final database and its sign-off.

Where the overflow sat
----------------------

The router's reports after every fifth extra iteration of run 43's global
route put nearly every overflowing gcell in one column, x = 72.39 to
72.96 um, from y = 43 to 94 um (75 gcells after five iterations, then 42, 27,
9, 6 and 4), and a few in the column at x = 115.71 to 116.28 um. The M5 straps
run in VDD/VSS pairs every 5.4 um from x = 2.46 um, so the pairs at x = 72.66
to 72.97 um and x = 115.86 to 116.17 um each lie inside one of those two
gcell columns, with their M2 to M5 via stacks at every row. Both columns sit
on the tracker's edges (its 47.9 um square spans about x = 69.1 to 117.0 um).
Read from the failed database, 2,500 signal nets have pins on both sides of
the west column. Among their drivers that have names, the entry address
registers are the most (138), then the CW slice data and retry-buffer units,
the register-ring node, the entries' write flags and the CW lookup's
extended stamp; 575 are driven by unnamed gates and buffers. The overflow is
therefore the traffic across the tracker's west edge meeting a column with
fewer free tracks. The CW lookup region lies further west (x = 62.6 to
67.0 um) and spans only y = 37.3 to 61.3 um, so its height, which run 43
named as a possible cause, is not the cause.

The platform derates every routing layer by 25% in the floorplan stage, and
the database keeps that for every later global route. The router's own
message named 22% (GRT-0704). ``flow/pre_grt.tcl`` sets 22% on M4 and M6,
the two layers that overflowed, before the stage's global route. It is an
input of the routing stages only, so the clock-tree database of run 43 was
kept. The derated resource of M6 went from 286,913 to 325,120 and of M4 from
437,646 to 439,031; the other layers are as before. Moving the strap pitch or
offset would also change the grid that the static-drop limits were signed
off on, so it was not tried.

Build
-----

``make grt`` and then ``make final`` on commit ``93ebf82``. Global routing
cleared its overflow in 12 extra iterations (release 1.1: 18) and ended with
none on any layer (M4 at 59.6%, M6 at 43.0% of their resource). Detailed
routing at twelve threads took 1 h 39 min (release 1.1: 44 min) and reached
no violation in 12 passes::

    27808, 6138, 5148, 359, 64, 29, 10, 3, 1, 1, 1, 0

The routed-database stage took 2 h 05 min, of which its route of every wire
again took most (10 passes to no violation)::

    eco: routed: setup -47.6 ps (TNS -3214.0), hold 2.1 ps (TNS 0.0)
    eco: 24 cells added, 0 resized, 48 nets with new pins
    eco: every signal wire routed again (55080 more nets)
    eco: after repair: setup 15.3 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)
    eco: vt: 626 cells swapped to SL (clock_slew 1 slew 44 setup 581), 0 held back for hold
    eco: after repair: shift fast setup 3546.8 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)

.. list-table:: Stage by stage, slow corner for setup
   :header-rows: 1

   * - Stage
     - This A0
     - Release 1.1's A0 (run 38)
   * - Placed, ideal clocks (run 43)
     - +14.9 ps
     - +37.2 ps
   * - Clock tree and its repair (run 43)
     - +56.1 ps, hold +10.0 ps
     - +50.3 ps, hold +10.0 ps
   * - Global route and its repair (no overflow)
     - +30.5 ps, hold +9.9 ps
     - +25.8 ps, hold +8.6 ps
   * - Routed, extracted
     - -47.6 ps, hold +2.1 ps
     - -52.2 ps, hold +3.5 ps
   * - After the routed-database stage
     - +15.3 ps, hold +0.8 ps
     - +24.9 ps, hold +1.8 ps

The setup margin after the routed-database stage is 9.6 ps less than release
1.1's A0, and hold 1.0 ps less. The clock tree and the global route read
higher than release 1.1's, and the routed wires lower; in the stage's last
swap rounds 98 endpoints stayed under its 50 ps margin with no cell left to
swap.

Sign-off
--------

The views of this database were written (``make views``, 258 s) and
committed into ``views/a0`` first, so that ``rebuilt`` compares against
them. ``make signoff-run SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` then ran
the full sign-off and wrote the figures into ``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 7 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  slack        36 of 36 items passed, 633 s
    PASS  power        4 of 4 items passed, 802 s
    PASS  ir           2 of 2 items passed, 1004 s
    PASS  clocks       16 of 16 items passed, 2545 s
    SIGNOFF PASS tamarisk_hop: 29 passed; not applicable: frozen, antenna, levels, faults, record
    figures: synth_cells=44578 cell_area_um2=8697.4 wire_length_um=6.4294e+05 power_mw=101.84
             setup_slack_ns=0.015258 hold_slack_ns=0.000825 timed_endpoints=49863

Sign-off took 42 min at eight threads, most of it in the two SS timing
audits of ``clocks``. Against release 1.1's A0 (run 38) the recorded figures
moved as follows: synthesized cells 41,947 to 44,578 (sign-off's count),
cell area 8,436.9 to 8,697.4 um2, wire length 658,592 to 642,940 um, power
101.9 to 101.8 mW, setup +24.9 to +15.3 ps, hold +1.9 to +0.8 ps, timed
endpoints 48,917 to 49,863.

The excerpt keeps six of the 29 checks and seven of the sixteen figures;
every other check passed too, and the log is in ``build/signoff/full``.

Own checks
----------

``make own-checks`` on the final database passed; each bad input failed as
it must:

* feed points of the power grid equal to ``signoff/power_sources.toml``, and
  the moved copy differs;
* static drop at the specification's load: VDD 12.17 mV (1.74%), VSS
  10.71 mV (1.53%) against 3%; the moved feed points and the overload case
  fail;
* floorplan targets: 46.1% of the core for the frozen 7,603 um2 (47.9% for
  the present 7,897 um2), 12 macros, keep-outs, pins, routing layers, M7
  bands (970 of 2,908 tracks), SLVT 13.7% (7,413 of 54,139 cells), supplies,
  eight complete chains of 1,345 or 1,346 flops, SE of all 10,766 scan flops
  on ``scan_en``;
* clock tree, on the final extraction, in func and in shift alike: ``clk``
  insertion 334.7 ps and skew 67.7 ps, ``rr_clk`` 244.3 ps and 35.9 ps at
  SS (limits 450 and 150 ps); each bad input fails;
* four-state on the RTL and on the final netlist, scan shift of the eight
  chains, and the scan cases;
* ``make scan-hops``, first run on a routed database here::

    scan_hops: rr_out_packet[19]_reg/SI from csr_read_data[23]_reg, clk to rr_clk: hold 118.5 ps at fast, 551.2 ps at slow
    scan_hops: u_csr.g_counter[6].count[19]_reg/SI from scan_lockup_4, rr_clk to clk: hold 5018.4 ps at fast, 5109.0 ps at slow
    scan_hops: u_rr_node.in_packet_q[10]_reg/SI from ccw_response_flit[3]_reg, clk to rr_clk: hold 158.6 ps at fast, 620.5 ps at slow
    scan_hops: u_slice_data_cw.shadow_txn_q[14]_reg/SI from scan_lockup_3, rr_clk to clk: hold 5010.2 ps at fast, 5107.7 ps at slow
    scan_hops: pass (4 hops, worst hold 118.5 ps at fast on rr_out_packet[19]_reg/SI)

  With ``scan_en`` held on its port instead (the bad input), every hop is
  "not timed" and the report fails::

    scan_hops: FAIL (4 hops, worst hold 5010.2 ps at fast on u_slice_data_cw.shadow_txn_q[14]_reg/SI; 6 figures negative or not timed)

  Both hops into ``rr_clk`` flops land on gated flops (``rr_out_packet``,
  ``in_packet_q``) and are timed now. The two hops back into ``clk`` pass
  through the chains' lockup latches and hold by a half period and more.

The layout picture (``make picture-final``, ``doc/layout_final.png``) is of
this database.

My miss
-------

``make views``, ``make own-checks`` and ``make picture-final`` were started
side by side in one checkout. Each ran the content stamps of the A0 stages,
and two of them failed at once in ``scripts/stamp.sh`` (``mv: cannot stat
'build/flow/stamps/synth.new'``), because the stamps share one temporary
file name. No stage was redone and no database changed; the two were run
again one after the other. Makes in one checkout must run one at a time
until the stamps take a temporary name of their own.

Not done in this run
--------------------

* B0 on this A0. ``make b0-db`` was started while the sign-off's last check
  ran. Its first step, late change 1 on this final database, patched 128
  cells as on the synthesized A0 of run 43, and its proof passed::

    eco: 128 cells added, 0 moved, 4 removed: 128 against the limit of 300

  Change 2 (with its route of every wire), the sizing step, the B0
  routed-database stage, the closing step, B0's views and its sign-off had
  not run when this record was written.
* The release runs of this A0 and B0, and one ``make signoff`` from an empty
  build folder.
