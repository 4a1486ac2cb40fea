Threshold swap and repeaters on the routed database
===================================================

The routed build of commit ``8c976d8`` missed setup by 56.8 ps at SS once
its wires were extracted, and the resizer's repair on that database could not
be routed again (run 26). Most of the gap is wire that the global-route
estimate does not see on the lookup-address broadcast, so we looked for a
repair that needs no new wire at all.

ASAP7's R, L and SL cells of one function have the same LEF abstract except
for the implant layers (``RVTN``/``RVTP`` against ``SLVTN``/``SLVTP``; every
pin, obstruction and size is the same). A cell can therefore take its SL
twin on a routed database and keep every wire. ``flow/eco_vt.tcl`` does this
on the extracted wires:

* every R or L cell on the worst path of each endpoint that misses setup by
  less than 5 ps at SS takes its SL twin, in rounds, the launching register
  included and the clock network left out;
* the driver of each pin over its Liberty slew limit, and the driver of each
  clock pin over 58 ps at TT, takes its SL twin (``flow/eco_vt_tt.tcl`` loads
  the typical Liberty of every flavour in a session of its own);
* a swapped cell on a path with less than 2 ps of hold at FF goes back to its
  first master and stays there.

The specification allows 32% SLVT, and the floorplan check counts it.

Trial on the build of 8c976d8
-----------------------------

On the routed database of run 26, unchanged otherwise::

    eco: vt: 241 cells swapped to SL (clock_slew 1 slew 10 setup 230), 0 held back for hold
    eco: swapped: func slow setup 5.5 ps (TNS 0.0), hold 29.5 ps (TNS 0.0)
    eco: swapped: func fast setup 378.9 ps (TNS 0.0), hold 6.5 ps (TNS 0.0)
    eco: vt TT: 11533 clock pins, worst slew 56.8 ps, 0 over 58.0 ps, 0 drivers listed

The slew misses hardly moved (391 to 386 ps on the worst net). They sit on
six long nets whose drivers were SL already (a BUFx3 driving one load 133 um
away, a BUFx6f driving 11 loads over 108 um), so a stronger driver cannot
help and the nets need a repeater.

Build of 1447b11
----------------

The rebuild of the latest flow (shift hold exception of the crossings, macro
grids of run 23) routed in 44 min at twelve threads with no violation. On
its extracted wires it read -50.0 ps of setup (TNS -3.78 ns) and +4.4 ps of
hold, against +15.5 ps of setup at global route.

The stage then ran in its new ``slew`` mode (``HOP_ECO_REPAIR=slew``, now
the default):

1. The SL swap: 186 cells, setup +5.5 ps, hold unchanged.
2. A repeater (``BUFx6f`` SL) halfway between the driver and the failing loads
   of each net still over its slew limit. There were two nets, with 11 of 22
   and 3 of 14 loads behind the new buffer.
3. A repeater (``BUFx12f`` SL) ahead of the one clock pin still over the TT
   target after the swap. This is the CW slice-data word gate, which the tree
   hangs straight on a trunk net (65.8 ps with an SL trunk buffer).
4. The three new cells are legalized with every other cell locked, and every
   signal wire is routed again along the guides that the database keeps.
   Routing only the changed nets stops with DRT-1231 on the scan-enable pin
   of a flop that nobody touched, and in run 26 it stalled at 773 shorts
   after retries. The full route took 48 min at eleven threads and ended
   with no violation.
5. The swap runs again on the new extraction (19 more cells, 205 in all).

.. list-table:: Build of 1447b11, flow's extraction
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF (func / shift)
     - Worst clock pin at TT
     - Pins over the slew limit
   * - Routed
     - -50.0 ps (TNS -3.78 ns)
     - +4.4 ps / +11.1 ps
     - 67.1 ps
     - 29 at SS
   * - After the swap only
     - +5.5 ps
     - +4.4 ps / +11.1 ps
     - 65.8 ps
     - 14 on two nets
   * - After repeaters, new wires and the second swap
     - +5.0 ps
     - +4.7 ps / +7.2 ps
     - 54.5 ps
     - 3, by 1.1 to 2.4 ps

A sign-off run on the database with the swap alone (same route, no
repeaters) passed slack and clocks and left 14 slew pins at up to 377 ps at
SS, and IR drop at 5.20% and 4.61%. That drop was read with the 13 and 11
feed points of the old grid, which ``signoff/power_sources.toml`` still held.
The file is now regenerated for the current grid (27 and 23 points).

What is left
------------

Routing every wire again moved three other nets just over the slew limit
(322.4 ps at worst). A second round of repeaters would cost another full
route, which we did not run. The repair stage still repairs nothing that
needs a new cell in the middle of a path, and routing only the changed nets
remains broken on this database, so the late changes route every wire too.
