B0: change 2 with the clock nets' A0 wires and guides kept
==========================================================

Run 46 found that the global route of every net in late change 2 also
routed the clock nets again, so that a scan capture flop's clock arrived
24.6 ps later and hold after change 2 read -15.6 ps at FF. This run keeps
the clock nets' A0 wiring through change 2 and takes B0 on the A0 of run 44
through change 2, the sizing step and the B0 stage.

The change
----------

Commit ``269a65f``:

* ``eco/b0_flow.mk`` runs change 2 with ``ECO_KEEP_CLOCK_WIRES=1``: every
  clock net that neither change touched keeps its A0 wires when every other
  signal wire is removed.
* ``eco_route`` in ``eco/eco_common.tcl``: the global route of every net
  lays new guides for the clock nets too (the trial of run 46 routed
  55,712 nets, the clock nets among them). So the script saves the guides of
  each kept clock net before that route and writes them back after it. The
  detailed route then finds each kept wire inside its own guides, and the B0
  stage, which routes every wire again along the database's guides, routes
  the clock nets as the A0 did. A kept clock net with no guide stops the
  script.

Before the run, a read of change 1's database (``change1.odb``) saved,
cleared and wrote back the guides of its 1,132 clock nets with wires: 46,586
guides, each written back with the same layer, box and flags. Five clock
nets of that database have no wire (change 1 moved their loads).

Change 2
--------

``make b0-db`` at twelve threads on commit ``269a65f`` (change 1's database of run 46 was kept by setting its date after the
script's, since change 1 runs with ``ECO_ROUTE=global`` and its script
returns before the changed lines)::

    eco: 149 cells added, 0 moved, 0 removed: 149 against the limit of 300
    eco: every signal wire routed again (55178 more nets)
    [INFO GRT-0096] Final congestion report: ... Total 0 / 0 / 0 (18 of 30 extra iterations, 11 min 05 s)
    eco: 1123 clock nets keep their A0 wires and 46133 A0 guides
    violations after each pass: 29555 4104 2773 326 59 40 40 0
    eco_patch.py: ABC &cec on 2305 endpoints: Networks are equivalent.
    eco: extracted: setup -139.0 ps, hold 2.3 ps

The detailed route converged in 8 passes (2 h 08 min; run 46, with the clock
nets rerouted: 9 passes). The path that run 46 read, with the same
constraints and each database's own extraction::

    entry_stamp[0]_reg to entry_stamp[23]_reg/SI, FF
                                       A0 of run 44   run 46   this run
    launch clock network delay           145.8 ps    139.4 ps  146.3 ps
    capture clock network delay          181.4 ps    206.0 ps  181.6 ps
    slack                                +14.5 ps    -15.6 ps  +14.2 ps

Worst hold after change 2 is +2.3 ps (the A0: +0.8 ps).

The sizing step
---------------

``eco/eco_b0_size.tcl`` on that database::

    eco_b0_size: routed: setup -139.0 ps (TNS -11449.9), hold 2.3 ps
    eco_b0_size: sized: setup -109.9 ps (TNS -3846.0), hold 2.3 ps
    eco_b0_size: load buffers: 52, change 1 36, change 2 46
    eco_b0_size: buffered: setup -74.8 ps (TNS -836.7), hold 2.3 ps
    eco_b0_size: change 1: 189 cells with its buffers and sized drivers, against 300
    eco_b0_size: change 2: 219 cells with its buffers and sized drivers, against 300

Run 46 ended this step at -78.2 ps with 202 and 226 cells; release 1.1 at
-12.0 ps (run record 40).

The B0 stage
------------

``flow/eco.tcl`` as the B0 flow runs it (no hold repair)::

    eco: routed: slow setup -42.4 ps (TNS -150.4), hold 29.5 ps
    eco: routed: fast setup 328.9 ps, hold 2.3 ps
    eco: vt swapped: setup 4.8 ps (TNS 0.0), hold 2.3 ps, 106 cells swapped
    eco: slew: 45 repeaters added
    eco: repaired: slow setup 53.7 ps, fast hold -1.5 ps (TNS -3.6)  (estimate before the route)
    eco: every signal wire routed again (56340 more nets)
    violations after each pass: 28895 6912 5829 471 104 39 24 24 0   (1 h 50 min)
    eco: vt routed: setup -46.2 ps (TNS -1160.9), hold 1.5 ps
    eco: vt swapped: setup -32.0 ps (TNS -192.9), hold 1.5 ps, 226 cells swapped
    eco: after repair: func slow setup -32.0 ps, fast hold 1.5 ps; shift slow hold 30.9 ps, fast hold 1.5 ps

The route converged in 9 passes. On the new wires the swap rounds stopped
with 23 endpoints under the margin and no cell left to swap, at -32.0 ps
(release 1.1: -10.8 ps, run record 41). Hold stays at +1.5 ps at FF without
the stage's hold repair.

The closing step
----------------

``eco/eco_b0_close.tcl`` on the stage's database::

    eco_b0_close: routed: setup -32.0 ps (TNS -192.9), hold 1.5 ps
    eco_b0_close: before sizing: change 1 counts 232 cells, change 2 263
    eco_b0_close: sized: setup 5.2 ps (TNS 0.0), hold 1.5 ps
    eco_b0_close: change 1: 245 cells added or with a new footprint or place, against 300
    eco_b0_close: change 2: 272 cells added or with a new footprint or place, against 300
    eco_b0_close: 28 nets lose their wires
    [ERROR DRT-1231] Pin entry_address\[865\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_slice_data_cw.shadow_txn_q\[29\]_reg/SE does not have access point
    Error: eco_b0_close.tcl, 248 DRT-1231

Legalization moved 13 cells by up to 2 um; the two flops were not among the
cells that the step resized. The routed-database stage meets the same
message and routes the signal nets of the pin's cell again; the closing step
had no such retry. Commit ``f2e2bde`` gives it the same retry (clock
nets apart, up to five routes), and ``make b0-db`` redid only the closing
step and what follows it:

    eco_b0_close: DRT-1231 on entry_address\[865\]_reg, its nets routed again (attempt 2)
    eco_b0_close: DRT-1231 on u_slice_data_cw.shadow_txn_q\[29\]_reg, its nets routed again (attempt 2)
    second route: no DRT-1231; violations after pass 0: 1386; pass 1 at 40%: 1153

That route was still in its second pass when this record was written, so the
closing step's result, B0's final database, views and sign-off are not
known.

Open after this run
-------------------

* The closing step's second route to its end, then the final B0 database,
  views into ``views/b0``, sign-off with ``--record``, ``make
  b0-own-checks`` (B0 scan hops among them), the release run, and one
  ``make signoff`` from an empty build folder.
* B0 setup on this A0 needs the closing step's sizing: -32.0 ps after the B0
  stage against -10.8 ps on release 1.1, and change 2 reaches 272 of its 300
  cells.
