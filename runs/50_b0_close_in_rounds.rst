B0 closed by a second sizing round on the routed wires
=======================================================

In run 49 the closing step routed its resized nets to no violation, but the
new wires took the path into the enable of
``u_tracker.g_entry[6].u_payload_gate.u_icg_clone10`` from the sized +5.2 ps
to -0.2 ps, the threshold swap found no cell left on it, and the step
stopped on its own timing check. The path ends on an ``AND2x6`` whose net of
11 loads carries 90.6 ps of wire delay, so the route's change to a few
neighbouring nets is enough to cost the 5 ps sizing margin.

The fix
-------

``a92de6e`` lets the step size again on the wires it has just routed. The
last session no longer fails on a miss. It writes ``close_timing.txt`` (met
or missed), and on a miss a new session of the script takes the routed
database and its extraction as the input of the next round. Each round
sizes, legalizes, routes the resized cells' nets in sessions of their own and
swaps on the new extraction, as before. The count against each change's
limit stays measured against A0, and there are at most three rounds.

Before the run, the rounds were tried on the flow's routed ``gcd`` with a
stand-in for ``OPENROAD_EXE`` that read round 1 as missed. Three rounds ran,
each reading the last one's database and extraction, and the step stopped
with ``the routed wires still miss timing after round 3 of 3`` on the
design's own negative slack.

The run
-------

``make b0-db`` at ``a92de6e``, twelve threads, in the build folder of run
49, from 13:36 to 15:00. The checkout was new, so the scripts of change 1
and change 2 had new dates though not new content, and the first make began
change 1 again. Change 1 repeated run 49 (128 cells), and change 2 was
stopped after two minutes. The dates of ``build/b0_db/routed.odb`` and of the
B0 stage's outputs were then set forward by hand, since every input of them
is unchanged in content since run 49, and only the closing step and the
final stage ran. Round 1 repeated run 49 exactly (sizing to +5.2 ps, 245 and
272 cells, DRT-1231 in attempt 1, attempt 2 to no violation in 6 passes,
-0.2 ps). Round 2::

    eco_b0_close: round 2, routed: setup -0.2 ps (TNS -0.2), hold 1.3 ps
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    eco_b0_close: round 2, sized: setup 5.7 ps (TNS 0.0), hold 1.3 ps
    eco_b0_close: round 2, change 1: 246 cells added or with a new footprint or place, against 300
    eco_b0_close: round 2, change 2: 273 cells added or with a new footprint or place, against 300
    eco_b0_close: 3 nets lose their wires
    eco_b0_close: round 2, routed again: setup 5.8 ps (TNS 0.0), hold 1.5 ps
    eco: closed: func slow setup 5.8 ps (TNS 0.0), hold 30.9 ps (TNS 0.0)
    eco: closed: func fast setup 370.1 ps (TNS 0.0), hold 1.5 ps (TNS 0.0)
    eco: closed: shift slow setup 2434.1 ps (TNS 0.0), hold 30.9 ps (TNS 0.0)
    eco: closed: shift fast setup 3513.7 ps (TNS 0.0), hold 1.5 ps (TNS 0.0)
    eco_b0_close: round 2 meets timing on the routed wires

The two cells are the buffers ``place9482`` (``BUFx3`` to ``BUFx4f``) and
``place9483`` (``BUFx2`` to ``BUFx3``) on the failing path. Their route took
6 passes (65, 35, 35, 2, 2, 0) and 17.5 min, with no DRT-1231. One cell was
swapped to SL afterwards.

=========================  ============  =============
Closing step               Run 49        Run 50
=========================  ============  =============
Rounds                     1             2
Setup at SS (routed)       -0.2 ps       +5.8 ps
Hold at FF (routed)        +1.3 ps       +1.5 ps
Change 1 count             245           246
Change 2 count             272           273
Final database             none          written
=========================  ============  =============

Sign-off and own checks
-----------------------

``make b0-rtl`` and ``make views VIEWS_DB=build/b0_db VIEWS_OUT=build/views/b0``
(2 min), whose LEF and three models went into ``views/b0``. Then ``signoff
run signoff/tamarisk_hop_b0.toml --out build/signoff/b0 -j 10 --record``
(23 min)::

    figures: ... synth_cells=44658 ... cell_area_um2=8736.8 wire_length_um=6.5473e+05
             power_mw=101.85 period_ns=1.25 setup_slack_ns=0.005759 hold_slack_ns=0.00151
             timed_endpoints=49907 exceptions=12 excepted_endpoints=1078 max_delays_ns=1.25
    SIGNOFF PASS tamarisk_hop_b0: 30 passed; not applicable: antenna, levels, faults, record

Its frozen check counts 374 cells added, 4 removed and 17 moved over both
changes. The worst slew is 307.2 ps against 320 (``place11276/A``, SS), the
port-register skew 34.8 ps and the clock-pin slew at TT 48.5 ps. The static
drop at sign-off's load is 2.68% on VDD and 2.92% on VSS. Mutants reach 29
of 30 with one survivor, the stuck test enable of the tracker's CW age clock
gate, as on A0.

``make b0-own-checks`` (14 min) passed, every bad input failing as it must:

* floorplan, SLVT share 14.3% (7,814 of 54,509 cells);
* clock tree at SS in func and shift, clk insertion 338.6 ps and skew 72.3
  ps, rr_clk 244.8 ps and 36.4 ps;
* four-state simulation of the B0 RTL and of the final netlist;
* scan shift through all eight chains (1,347 or 1,348 flops each);
* the proof of the final netlist against the synthesis of the patched RTL
  (2,305 endpoints, equivalent), with the A0 netlist refused;
* ``b0-size-case`` stopping at 218 (``change 2 counts 219 cells, over 218``)
  and ``b0-close-case`` at 271 (``change 2 counts 272 cells, over 271``);
* the shift hold of every scan hop between ``clk`` and ``rr_clk``::

      scan_hops: rr_out_packet[19]_reg/SI from csr_read_data[23]_reg, clk to rr_clk: hold 115.0 ps at fast, 544.8 ps at slow
      scan_hops: u_csr.g_counter[6].count[19]_reg/SI from scan_lockup_4, rr_clk to clk: hold 5015.5 ps at fast, 5103.2 ps at slow
      scan_hops: u_rr_node.in_packet_q[10]_reg/SI from ccw_response_flit[3]_reg, clk to rr_clk: hold 159.3 ps at fast, 621.9 ps at slow
      scan_hops: u_slice_data_cw.shadow_txn_q[14]_reg/SI from scan_lockup_3, rr_clk to clk: hold 5010.0 ps at fast, 5103.9 ps at slow
      scan_hops: pass (4 hops, worst hold 115.0 ps at fast on rr_out_packet[19]_reg/SI)

The two cases had stood at 250 and 295, one under the counts of release
1.1's B0. On this B0 neither would have stopped, so they were set one under
the present counts before the own checks ran (``2c3f838``).

Release runs
------------

With ``views/b0`` and the B0 rows of ``runs/signoff.csv`` committed
(``9e720a5``), both release runs at that commit, side by side at seven
cores each (24 min)::

    signoff run signoff/tamarisk_hop.toml --release --out build/signoff/a0_release50 -j 7
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarisk_hop: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/tamarisk_hop_b0.toml --release --out build/signoff/b0_release50 -j 7
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarisk_hop_b0: 31 passed; not applicable: antenna, levels, faults

``lock`` and ``rebuilt`` passed in both, so these two databases are release
1.2.

Worst paths of release 1.2
--------------------------

``make worst-paths`` and ``make worst-paths WORST_DB=build/b0_db`` on the
final databases and their SPEF. The three worst endpoints of the main
groups, slack in ps::

    A0, func SS setup
    ccw_response_flit[6]_reg/D (rr_clk to clk, max delay)                  15.3
    u_csr.g_counter[1].u_gate.u_icg_clone1/ENA (max delay)                 19.5
    ccw_rsp_out_flit[15]_reg/D (clk)                                       20.7
    A0, func and shift FF hold
    u_slice_data_cw.shadow_txn_q[62]_reg/D                                  0.8
    u_slice_data_cw.shadow_requester_q[85]_reg/D                            3.6
    u_slice_data_cw.shadow_requester_q[16]_reg/D                            5.2

    B0, func SS setup
    u_tracker.g_entry[6].u_payload_gate.u_icg_clone10/ENA (clk)             5.8
    u_tracker.g_entry[29].u_payload_gate.u_icg_clone5/ENA (clk)             7.1
    u_tracker.g_entry[19].u_payload_gate.u_icg/ENA (clk)                    7.5
    ccw_response_flit[6]_reg/D (rr_clk to clk, max delay)                  19.2
    B0, func and shift FF hold
    u_slice_data_cw.shadow_requester_q[85]_reg/D                            1.5
    u_slice_data_cw.shadow_requester_q[87]_reg/D                            3.0
    u_slice_data_cw.shadow_txn_q[50]_reg/D                                  4.1

The worst ``rr_clk`` hold endpoints are 31.9 ps (A0) and 13.0 ps (B0,
``u_rr_reset_sync.stage1_q_reg/SI``) at FF. B0's setup margin sits on the
payload clock gates' enables, whose paths both changes lengthen.

What was not done
-----------------

The dates set by hand mean that this B0 was not built by one make from an
empty folder. Its inputs are those of run 49, which built them from an empty
folder at ``0e39128``, and ``a92de6e`` changes only the closing step. One
``make signoff`` from an empty build folder at this commit has not been run.
It takes about seven and a half hours here, since its parts run one after
another (A0 2 h 20 min, its views, sign-off and own checks about 70 min, the
B0 database about 3 h 25 min with two rounds, then B0's views, sign-off and
own checks about 40 min), and only one detailed route may run at a time.
