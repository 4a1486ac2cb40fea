B0 closing step with each route attempt in a session of its own
================================================================

The machine was replaced again and the build folder was empty. A ``make
signoff`` of ``6fc2672`` from a clean checkout stopped in the closing step
(``eco_b0_close: detailed route ends with 382 violations``), as in run 48.
This run changes the closing step and builds both databases again from an
empty build folder, at ``0e39128``.

The change
----------

In run 48 the closing step's first route stopped with DRT-1231, and its
retry, a second ``detailed_route`` in the same OpenROAD session, stood at
382 violations for 59 passes. OpenROAD's router keeps its own design from
one ``detailed_route`` to the next in a session:
``TritonRoute::initDesign`` updates that design from the database when it
already exists, and reads the database afresh only the first time. So a
retry in the same session goes on from the stopped attempt's state.

``0e39128`` splits ``eco/eco_b0_close.tcl`` into sessions:

* the sizing session sizes, legalizes and takes the wires of the changed
  nets as before, then writes the sized database (``close_sized.odb``) and
  the swap state (first masters of the swapped cells and the cells held
  back) to the step's work folder;
* each route attempt is a new OpenROAD session on the sized database. A
  DRT-1231 writes the cells it names, and the next attempt also takes the
  wires of their signal nets (clock nets apart); a route that ends with
  violations has the next attempt also take the wires of the signal nets
  that its report names. There are at most five attempts, and an attempt
  that adds no name ends the step with an error;
* the extraction runs in a session of its own, as before, and a last
  session, given the swap state, swaps thresholds on the extracted wires,
  writes the database, writes the reports of both modes and fails the step
  if setup or hold misses.

Trial of the sessions on the routed ORFS ``gcd`` of asap7 (built for the
trial in ``/var/cache``, outside the repository, and not committed), with
the step's own settings: the three kinds of session ran, the route attempt
routed and wrote its database, and the last session failed the step on the
design's own negative slack, as it should. With a stand-in for
``OPENROAD_EXE`` that fails the first route attempt with a DRT-1231 file
naming ``dpath.a_reg.out\[0\]$_DFFE_PP_`` and the second with a violation
report naming two signal nets and ``VDD``, the step ran a third attempt in
which the flop's signal nets and the two nets (not ``VDD``) lost their
wires, their names reaching it with their escapes::

    eco_b0_close: route attempt 1 ends with DRT-1231 on dpath.a_reg.out\[0\]$_DFFE_PP_; in the next, the signal nets of 1 more cells lose their wires (1 cells and 0 nets in all)
    eco_b0_close: route attempt 2 ends with 1 violations left on 2 signal nets; in the next, 2 more nets lose their wires (1 cells and 2 nets in all)
    eco_b0_close: 2 more nets lose their wires in this attempt

A0
--

``make final`` at ``0e39128`` (the A0 inputs are those of run 48), six
threads before the detailed route and twelve for it and for the
routed-database stage, from 03:44 to 06:02 (2 h 18 min). ``make b0-synth``
ran beside it. Every stage repeated runs 44 and 48: the detailed route's
violations after each pass 27808, 6138, 5148, 359, 64, 29, 10, 3, 1, 1, 1,
0, and the routed-database stage's end at +15.3 ps setup and +0.8 ps hold
with 626 cells swapped to SL.

Beside B0, one make at a time: ``make views`` wrote a LEF abstract and SS,
TT and FF models identical, byte for byte, to those in ``views/a0``. ``make
signoff-run SIGNOFF_CORES=3`` (without ``--record``, 48 min)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS tamarisk_hop: 30 passed; not applicable: frozen, antenna, levels, faults

``make own-checks`` passed (exit 0) with the figures of run 48: static drop
1.74% VDD and 1.53% VSS; SLVT 13.7%; clk insertion 334.7 ps and skew 67.7
ps, rr_clk 244.3 ps and 35.9 ps at SS in both modes; four scan hops, the
worst shift hold 118.5 ps at FF on ``rr_out_packet[19]_reg/SI``; every bad
input failing.

B0
--

``make b0-db`` at twelve threads, started when the A0 was written (06:02).
Change 1 patched 128 cells (4 removed). Change 2 patched 149 cells, kept
the A0 wires of 1,123 clock nets with 46,133 A0 guides and routed to no
violation in 8 passes (29555, 4104, 2773, 326, 59, 40, 40, 0). The sizing
step ended at -74.8 ps with 189 and 219 cells against 300. Each figure is
that of runs 47 and 48.

The B0 stage routed to no violation in 9 passes (28895, 6912, 5829, 471,
104, 39, 24, 24, 0) and ended at -32.0 ps setup (TNS -192.9 ps) and +1.5 ps
hold, as in runs 47 and 48.

The closing step (from 08:30, twelve threads):

* the swap on the stage's wires found no cell; sizing in the changes' cones
  (9,701 and 9,654 combinational A0 cells, 47,215 cells held) resized 44
  cells (18 up, 26 to SL) and reached an estimated +5.2 ps, with 245 and 272
  cells counted against 300; 13 cells were legalized and 28 nets lost their
  wires;
* route attempt 1 stopped with DRT-1231 on the SE pins of
  ``entry_address[865]_reg`` and ``u_slice_data_cw.shadow_txn_q[29]_reg``,
  as in run 48;
* route attempt 2, in a new session with the 8 signal nets of those two
  cells also unrouted, routed to no violation in 6 passes (1004, 174, 90,
  15, 12, 0; 25 min, peak 25.8 GB);
* the last session read the new extraction at -0.2 ps setup (TNS -0.2 ps)
  and +1.3 ps hold; the swap moved 9 cells to SL and left setup at -0.2 ps.
  Its reports::

      eco: closed: func slow setup -0.2 ps (TNS -0.2), hold 30.9 ps (TNS 0.0)
      eco: closed: func fast setup 370.1 ps (TNS 0.0), hold 1.3 ps (TNS 0.0)
      eco: closed: shift slow setup 2433.4 ps (TNS 0.0), hold 30.9 ps (TNS 0.0)
      eco: closed: shift fast setup 3513.2 ps (TNS 0.0), hold 1.3 ps (TNS 0.0)

  and the step stopped on its own check (``the routed wires still miss
  timing``) at 09:12, so ``make b0-db`` failed and no B0 database, view or
  sign-off was made.

The failing path, read afterwards from the database that the last session
wrote (``5_5_close.odb`` with its extraction, func at SS): from
``cw_lookup_address[10]_reg`` to the enable of
``u_tracker.g_entry[6].u_payload_gate.u_icg_clone10``, through change 1's
``eco1_c125``, ending on an ``AND2x6`` whose net of 11 loads carries 90.6 ps
of wire delay to the gate (slew 275 ps there); its first buffer pair
(``place11283``, ``place11282``, both resized by the step) has another 91.6
ps on one net. The route of the resized cells' nets moved this path by 5.4
ps, more than the step's 5 ps sizing margin.

Result
------

The sessions cure the stall of run 48: the route converged in its second
attempt. The step still missed by 0.2 ps setup on its own extraction, so B0
stays open at this commit. Run 50 gives the step further sizing rounds on
the routed wires.
