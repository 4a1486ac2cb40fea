B0 of the age order, from an empty build folder on a new machine
================================================================

The build folder of run 47 was lost when the machine was replaced, and so
was the folder of the working session after it, which had begun to rebuild
the A0 at ``2fc82c9`` and had reached its detailed route (global routing in
12 extra iterations, as in run 44); no later figure of that rebuild was
recorded. This run starts again from an empty build folder at ``9fc456b``,
whose flow, RTL, constraints and scripts are those of the A0 of run 44
(``93ebf82``) and of B0 at ``2fc82c9``, but for ``scripts/stamp.sh``
(``4c6cf31``: each content stamp is written through a temporary file of its
own process) and ``scripts/guide_edges.tcl``, neither of which changes a
database.

CI
--

``.ci/run`` with an empty HOME on a clean clone of ``8ff225d``, in the
session before this run: ``CI_EXIT=0``. The later commits change documents
only.

A0
--

``make final`` at ``9fc456b``, six threads before the detailed route and
twelve for it and for the routed-database stage. It began at 00:54 and
wrote the final database at 03:16 (2 h 22 min; on the machine of run 44 the
detailed route alone took 1 h 39 min and the routed-database stage 2 h 05
min, here 46 min and 58 min). Every stage repeated run 44:

* global routing cleared its overflow in 12 extra iterations;
* the detailed route's violations after each pass:
  27808, 6138, 5148, 359, 64, 29, 10, 3, 1, 1, 1, 0;
* the routed-database stage::

      eco: routed: setup -47.6 ps (TNS -3214.0), hold 2.1 ps (TNS 0.0)
      eco: vt: 626 cells swapped to SL (clock_slew 1 slew 44 setup 581), 0 held back for hold
      eco: after repair: func slow setup 15.3 ps (TNS 0.0), hold 30.2 ps (TNS 0.0)
      eco: after repair: func fast setup 382.4 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)
      eco: after repair: shift fast setup 3546.8 ps (TNS 0.0), hold 0.8 ps (TNS 0.0)

  with its route of every wire at 27584, 6293, 5573, 297, 50, 34, 19, 19,
  2, 0.

``make views`` (112 s) wrote a LEF abstract and SS, TT and FF models each
identical, byte for byte, to those in ``views/a0``.
``make signoff-run SIGNOFF_CORES=3`` (without ``--record``, 45 min)::

    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=44578 ... cell_area_um2=8697.4 wire_length_um=6.4294e+05
             power_mw=101.84 period_ns=1.25 setup_slack_ns=0.015258
             hold_slack_ns=0.000825 timed_endpoints=49863 ...
    SIGNOFF PASS tamarisk_hop: 30 passed; not applicable: frozen, antenna, levels, faults

so the rebuilt A0 has the recorded figures of run 44. ``signoff run
signoff/tamarisk_hop.toml --release --out build/signoff/a0_release48 -j 3``
at ``6a58d38``, beside the B0 stage, ended the same way, ``lock``,
``rebuilt`` and ``record`` passing::

    PASS  mutants      2 of 2 items passed, 2093 s
            note: survivor 10 (all): rtl/hop_clock_gate.sv:10: u_csr.g_counter[0].u_gate.test_enable stuck at 1 at pin SE of u_tracker.u_cw_age_gate.u_icg
    SIGNOFF PASS tamarisk_hop: 30 passed; not applicable: frozen, antenna, levels, faults

The survivor is the one that the README lists.
``make own-checks`` then passed (``OWN_EXIT=0``), every bad input failing as
it should: static drop 1.74% on VDD and 1.53% on VSS at 2.5 mW a macro;
every floorplan check, with SLVT at 13.7% and eight complete chains; the
clock tree in both modes, clk insertion 334.7 ps and skew 67.7 ps, rr_clk
244.3 ps and 35.9 ps at SS; the four-state runs of RTL and netlist; scan
shift through all eight chains; and ``make scan-hops``, four hops with the
worst shift hold 118.5 ps at FF on ``rr_out_packet[19]_reg/SI``, as in run
44.

B0
--

``make b0-db`` at twelve threads, started when the A0 was written (03:17);
``make b0-synth`` had run beside the A0 build.
Change 1 patched 128 cells (0 moved, 4 removed), as in run 44. Change 2
patched 149 cells with its proof passing, kept the A0 wires of 1,123 clock
nets with 46,133 A0 guides, and routed to no violation in 8 passes
(29555, 4104, 2773, 326, 59, 40, 40, 0) in about an hour; its extraction
reads -139.0 ps setup and +2.3 ps hold. The sizing step ended at -74.8 ps
with 189 and 219 cells against 300. Each figure is that of run 47.

The B0 stage routed every wire to no violation in 9 passes (28895, 6912,
5829, 471, 104, 39, 24, 24, 0) and ended, after its SL swap (226 cells), at
-32.0 ps setup (TNS -192.9 ps) and +1.5 ps hold, as in run 47.

The closing step sized as in run 47::

    eco_b0_close: sized: setup 5.2 ps (TNS 0.0), hold 1.5 ps
    eco_b0_close: change 1: 245 cells added or with a new footprint or place, against 300
    eco_b0_close: change 2: 272 cells added or with a new footprint or place, against 300
    eco_b0_close: 28 nets lose their wires

Its first route stopped with DRT-1231 on the SE pins of
``entry_address[865]_reg`` and ``u_slice_data_cw.shadow_txn_q[29]_reg``,
with 382 violations counted at that point. The retry removed the signal
wires of those two flops and routed again. This second route did not
converge. Its violations after each pass were 1386, 556, 472, 393, 385, and
then 382 in each of the remaining 59 passes up to pass 64. The step then
stopped, as it should::

    eco_b0_close: detailed route ends with 382 violations

The step's report holds 141 shorts, 157 end-of-line keep-out, 47 metal
spacing, 24 end-of-line spacing and 13 cut-spacing violations, mostly on M2
to M4 (117 on M2, 127 on M3, 89 on M4). The second route ends with the same
count that the first route had reached before its DRT-1231. So the
violations most likely come from the first attempt's route and not from the
retry's nets: the router keeps what it routed in that attempt. This run
does not prove it. So no B0 database of the present design was written, and
there are no B0 views, sign-off or B0 scan-hop figures. The B0 stage's
database (``5_4_eco.odb``) is kept in this build folder for the next step.

What the next run needs: read where the 382 violations lie against the 28
nets and the two flops, and make the closing step route in one attempt. One
way is to give the two flops' signal nets up before the first route, or to
run the retry in a fresh session on the database written before the route.
Then run the final database, views, sign-off with ``--record``, ``make
b0-own-checks`` and the release run.

