Tamarisk-HOP integration notes
==============================

Tamarisk-HOP is one flat hard block, 186.136 × 95.228 µm, that the chip places
once per cache slice on the CW and CCW rings. The top receives it as a set of
views, and this page gives what the views carry and what they leave out. The
ports and their behaviour are those of the *Tamarisk-HOP interface*, and the
floorplan, clocks and power grid those of the *Tamarisk-HOP specification*.

Release 1.2 hands over two databases, and both are signed off. It replaces
release 1.1. A0 is the routed database of run 44 (run record *A0 of the age
order*), which runs 48 and 49 rebuilt identically. B0 is A0 with both late
changes applied (run 50, run record *B0 closed by a second sizing round on
the routed wires*). Sign-off's frozen check keeps B0 to A0's outline, pins,
clock tree and M8 and M9 grid, except for the eleven flops that change 2 adds
on existing clock leaves.

Views
-----

``make views`` writes the views of one routed database, by default A0 from
``build/tamarisk_hop/`` into ``build/views/a0/``. ``make b0-db`` builds B0 in
``build/b0_db/``, ``make views VIEWS_DB=build/b0_db VIEWS_OUT=build/views/b0``
writes its views, and ``make signoff`` writes both.

==================================  ==============================================
File                                Contents
==================================  ==============================================
``tamarisk_hop.gds``                Layout, copied from the database folder. The
                                    retry-buffer macros are empty cells, because
                                    the kit has no layout for ``fakeregfile_32x46``.
``tamarisk_hop.lef``                Abstract from ``write_abstract_lef``: signal
                                    pins, the M9 supply straps as pins, and
                                    obstructions from the block's own shapes on
                                    every layer
``tamarisk_hop_{ss,tt,ff}.lib``     Timing models from ``write_timing_model``, one
                                    for each corner
``tamarisk_hop.v``                  Netlist without fill, tap and decap cells
``tamarisk_hop_{ss,tt,ff}.spef``    Extracted parasitics. The platform has one set
                                    of extraction rules, so the three files are one
                                    extraction.
``tamarisk_hop_{func,shift}.sdc``   Constraints of each mode. Both read
                                    ``tamarisk_hop.sdc`` beside them, which needs
                                    ``/opt/signoff/sdc.tcl`` for its port references.
==================================  ==============================================

The abstract and the three models of each database are also committed, A0's
under ``views/a0/`` and B0's under ``views/b0/``, and sign-off compares them
with those of every rebuild (``[[rebuilt]]`` in ``signoff/tamarisk_hop.toml``
and ``signoff/tamarisk_hop_b0.toml``). GDS, netlist, SPEF and constraints are
not committed and must be written with ``make views``.

Timing models
-------------

Each model is written with the libraries of one corner loaded. With several
corners loaded, the fast model would get the slow clock-to-output, which hides
hold misses at the top. The constraints are the flow's (``scan_en`` and
``test_mode`` free, functional clock periods) less the driving cell and the
10 fF load of every port. ``write_timing_model`` would otherwise count the
clock port's driving cell into every arc, add the input loads to the pin
capacitances and the output loads to every output arc, and the top would
count its own wires twice. The arcs therefore cover both modes, and they
include the propagated clock tree.

.. table:: Clock to ``ccw_req_out_valid`` at 1.44 fF, ps

   ======  =============  =======  =======  =======  =======
   Corner  Libraries      A0 rise  A0 fall  B0 rise  B0 fall
   ======  =============  =======  =======  =======  =======
   SS      0.63 V, 100 C  488.6    500.6    498.7    511.5
   TT      0.7 V, 25 C    365.9    369.6    370.9    375.2
   FF      0.77 V, 0 C    293.4    294.7    295.6    297.3
   ======  =============  =======  =======  =======  =======

The figures are the ``cell_rise`` and ``cell_fall`` tables of the
``rising_edge`` arc from ``clk`` in ``views/a0/tamarisk_hop_ss.lib``,
``_tt.lib`` and ``_ff.lib`` and in the same files under ``views/b0/``. These
tables have one index, the output net capacitance (``index_1``, 1.44 to
92.16 fF), and 1.44 fF is its first point, so no interpolation is involved.

A few things in the models need care at the top:

* ``scan_en`` and ``test_mode`` have hold checks only, because the flow drops
  their setup paths. Both must be static in each mode.
* Seven arcs run from ``rst_n`` straight to ``sl_req_valid``,
  ``sl_cpl_ready``, ``sl_flush_req``, ``sl_*_wd_valid`` and
  ``sl_*_rd_ready``. They exist only with ``test_mode`` at 1, where the reset
  synchronizers pass ``rst_n`` through, and are false in functional operation.
* Input pin capacitances are those of the block's own pins and wires. At SS
  their median is 1.3 fF in both databases, and the largest is 11.8 fF in A0
  (``sl_ccw_rd_valid``) and 12.0 fF in B0 (``scan_in[5]``).
* The block's constraints derate cells and wires by 5% and the macro by 10%,
  but ``write_timing_model`` leaves every derate out, as the header of each
  model says. We checked this on release 1.0's A0, where a model written at
  SS with the derates removed from the constraints was identical to the
  committed one apart from its library name (run record 32). The top must
  apply its own derate to the block's arcs.

Pins
----

Every signal pin is on the die edge and is 0.192 µm long. The table covers the
2,949 signal pins of ``views/a0/tamarisk_hop.lef``, and the B0 abstract has
the same pins.

=====  ==========================================  ======  ===================
Edge   Ports                                       Layer   Span
=====  ==========================================  ======  ===================
West   ``cw_*_in_*``, ``ccw_*_out_*``              M4, M6  y 22.0 to 91.8 µm
East   ``ccw_*_in_*``, ``cw_*_out_*``              M4, M6  y 22.0 to 91.8 µm
South  ``sl_cw_rd_*``                              M5      x 3.1 to 43.0 µm
South  ``sl_cw_wd_*``                              M5      x 44.0 to 83.9 µm
South  ``sl_req_*``, ``sl_cpl_*``, ``sl_flush_*``  M5      x 84.9 to 101.2 µm
South  ``sl_ccw_wd_*``                             M5      x 102.2 to 142.1 µm
South  ``sl_ccw_rd_*``                             M5      x 143.2 to 183.0 µm
North  ``rr_in_*``, ``scan_in``, ``rst_n``,        M5      x 78.7 to 107.5 µm
       ``clk``, ``scan_en``, ``test_mode``,
       ``rr_clk``, ``rr_rst_n``, ``scan_out``,
       ``rr_out_*``, in this order
=====  ==========================================  ======  ===================

Each ring bit leaves on the east edge at the same height and on the same layer
as it entered on the west (``cw_dat_in_flit[7]`` and ``cw_dat_out_flit[7]``),
and the CCW lanes mirror this. All 830 input and output pairs match in the
abstract, so two neighbouring stops abut with straight wires when they share
the block's orientation. Every lane uses both M4 and M6, and from the bottom
the lanes come in the order response (y 22.0 to 28.8 µm), request (28.9 to
42.4 µm) and data (42.5 to 91.8 µm). The ring pins stay above the macro rows,
which reach y = 19.0 µm and whose macros block M4.

Routing over the block
----------------------

The block routes signals on M1 to M7 and keeps twelve bands of M7, 970 of the
2,908 tracks (a third), for the top's bridge buses, which run north-south.
``flow/reserve.tcl`` spaces the bands evenly across the die, 81 tracks wide
(80 for the last two), over the full height of the die.

.. table:: M7 bands, x in µm

   ====  =======  =======  ====  =======  =======
   Band  From     To       Band  From     To
   ====  =======  =======  ====  =======  =======
   1     5.168    10.352   7     98.224   103.408
   2     20.656   25.840   8     113.712  118.896
   3     36.144   41.328   9     129.200  134.384
   4     51.696   56.880   10    144.752  149.936
   5     67.184   72.368   11    160.304  165.424
   6     82.672   87.856   12    175.792  180.912
   ====  =======  =======  ====  =======  =======

The bands are routing blockages in the block's database. The abstract leaves
them open except where the power grid's via stacks pass through M7, and over
the macro rows it draws the stacks of each macro pair as M7 bars 0.52 µm tall
across the whole pair, one every 3 µm. We take a track as blocked where an
obstruction comes within 48 nm of its centre line (half the 32 nm wire plus
the 32 nm spacing). In ``views/a0/tamarisk_hop.lef`` 615 of the 970 band
tracks are then clear over the full height and 893 above y = 21 µm, and in
the B0 abstract 615 and 880. Bands 3 and 10 lie over macro pairs and have no
clear track below y = 21 µm. M8 and M9 carry the block's power grid, and the
abstract closes both to the top's signals.

Power
-----

VDD and VSS are M9 straps 2 µm wide, 3 µm apart from centre to centre in the
order VSS, VDD, VDD, VSS, which gives two straps of each rail every 12 µm
(``flow/pdn.tcl``). They run north-south from y = 2.151 to 92.889 µm, and the
abstract shows each of the 30 VDD and 31 VSS straps as a pin.

Sign-off's IR analysis feeds each rail only at the top's bump sites. We assume
the bumps on a 40 µm square grid centred on the die, each 16 µm square, with
VDD and VSS alternating (``scripts/bump_sources.tcl``). Fifteen sites fall on
the block, eight VDD and seven VSS, with the south row over the macros.

.. table:: Bump sites, centres in µm

   ======  ======  ======  ======  =======  =======
   y \\ x  13.1    53.1    93.1    133.1    173.1
   ======  ======  ======  ======  =======  =======
   87.6    VDD     VSS     VDD     VSS      VDD
   47.6    VSS     VDD     VSS     VDD      VSS
   7.6     VDD     VSS     VDD     VSS      VDD
   ======  ======  ======  ======  =======  =======

Each M9 strap of a site's rail under its bump is fed every 2 µm along the
overlap, our own modelling choice, because the bump's pad meets the strap over
the whole overlap. ``signoff/power_sources.toml`` lists the resulting 176 VDD
and 124 VSS points, and ``make power-sources`` writes it from the floorplan.
The top must place the block so that its bumps fall on these sites and meet
each strap along the whole overlap. With one feed point in the middle of
each overlap instead, run record 27 estimated this grid at 3.01% on VDD and
3.40% on VSS, over the limit. That estimate was made on an earlier placed
database, before the grid was first routed, and has not been repeated.

Sign-off charges each macro its Liberty power plus 2.5 mW, about 6.9 mW a
macro and 83.3 mW for the twelve, more than the 2.5 mW a macro that the
specification assumes. At that load the IR check reads the same on both
release databases, 2.68% on VDD (18.8 mV, at ``u_bank_cw.u_sram4``) and
2.92% on VSS (20.4 mV, at ``u_bank_ccw.u_sram0``) against 3% of 0.7 V. The
drops of the two levels add, so at sign-off's load only 0.32% (2.2 mV) on VDD
and 0.08% (0.6 mV) on VSS remain for the top between its bumps and these
straps. At the specification's 2.5 mW a macro the project's own check
(``make ir-static``, runs 48 and 49) reads 1.74% and 1.53% on the A0 of run
44, which leaves the top its 1%. The drop at any other position on the bump
grid has not been measured.

Clocks and resets
-----------------

==========  ========================  ====================  ==========================
Port        Functional                Shift                 Hold and setup uncertainty
==========  ========================  ====================  ==========================
``clk``     1.25 ns                   10 ns                 8 ps, 40 ps
``rr_clk``  10 ns, asynchronous to    10 ns, same tester    300 ps, 300 ps
            ``clk``                   phase as ``clk``
==========  ========================  ====================  ==========================

The top must allow for the block's own clock tree, which the project's
clock-tree check (``scripts/check_clock_tree.tcl``) times from the clock port,
through the driving cell and derates of the block's constraints, to the latest
register or macro clock pin, against targets of 450 ps of insertion and 150 ps
of skew. The models leave the driving cell out and give the tree as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each
``tamarisk_hop_ss.lib``. The own check reads the same in the functional and
the shift mode.

.. table:: Clock tree at SS, ps

   ===============  ================================  ======================
   Clock            Own check, insertion and skew     Model (rise), min to max
   ===============  ================================  ======================
   A0 ``clk``       334.7 and 67.7 (run 44)           187.2 to 260.6
   A0 ``rr_clk``    244.3 and 35.9 (run 44)           145.5 to 182.7
   B0 ``clk``       338.6 and 72.3 (run 50)           185.9 to 263.6
   B0 ``rr_clk``    244.8 and 36.4 (run 50)           145.5 to 183.1
   ===============  ================================  ======================

============  ====================  ==============
Reset         Domain                Minimum length
============  ====================  ==============
``rst_n``     ``clk``               40 ns
``rr_rst_n``  ``rr_clk``            40 ns
============  ====================  ==============

Both resets are asynchronous and active low. Both clocks must run during a
reset, and 40 ns (four ``rr_clk`` periods) lets the other domain always see
it. Each reset is synchronized into its own domain, and ``test_mode`` bypasses
both synchronizers. No port accepts a transfer while the logic behind it is in
reset, so ``sl_cpl_ready``, ``sl_*_rd_ready`` and every ``clk`` output valid
but the ring lanes stay low, and the register-ring node drops packets.
``rst_n`` alone keeps ring traffic passing through, ``rr_rst_n`` alone clears
only the register-ring node, and a reset of both domains together (power-up)
also empties the ring lanes. The interface gives the details under Resets.

The mode ports are held by the top, ``scan_en`` and ``test_mode`` at 0 in
functional operation and at 1 in shift. The eight scan chains start at
``scan_in`` and end at ``scan_out``, with 1,345 or 1,346 flops each in A0
(run 44) and 1,347 or 1,348 in B0 (run 50).

Slice flush
-----------

After every ``rst_n`` reset the block runs a handshake with its cache slice
before it accepts a request. It waits for ``sl_flush_ack`` low, raises
``sl_flush_req`` until ``sl_flush_ack`` is high, lowers it, and waits for
``sl_flush_ack`` to fall. The slice must raise ``sl_flush_ack`` only after it
has discarded or sent every request, write beat, completion and read beat of
earlier requests, and send none of them afterwards. Until the flush is
complete every ejected request is bounced, completions and read beats are
taken and dropped, and ``sl_req_valid`` and ``sl_*_wd_valid`` stay low. A
slice that never answers keeps the block bouncing every request.

Neighbour stops
---------------

The views say nothing about the ring's rules, which every other stop must keep
(see the interface, Rules for the other stops on the ring):

* Pass each lane through as many registers as this block, three on the request
  and data lanes and two on the response lanes.
* Send a write's two data flits on the ring of its request, at least two
  cycles after it.
* Resend a retried request on the ring of its first attempt, with
  ``stamped``, ``stamp`` and ``bounces`` copied from the retry.
* Remove its own request and data flits that come round, and resend the
  request in the first case.
* Reuse a transaction id only after every data flit of earlier attempts has
  come round and been removed.
* Keep room for the response or read data of every open request.
* Leave empty slots, which this block needs for its responses and read data.

Port budgets are 550 ps in and 600 ps out on the ring ports, 450 ps and 500 ps
on the slice ports, and 4.5 ns each way on the register ring, with 0 ps for
hold, counted from the mean clock arrival at the block's registers. The scan
ports and ``test_mode`` take half the clock period, and in shift every port
takes 5 ns. Sign-off drives every port with a ``BUFx4_ASAP7_75t_R`` and loads
it with 10 fF (``signoff/tamarisk_hop.limits.toml``).

Open items
----------

* B0 meets setup at SS by 5.8 ps, on the enable of a clone of entry 6's
  payload clock gate, and A0 by 15.3 ps. A0 meets hold at FF by 0.8 ps and B0
  by 1.5 ps, beyond the 8 ps hold uncertainty of the constraints. The
  sign-off tool's closing notes (section "asap7, at 20,000 cells and more")
  report hold inside a block 4 to 6 ps worse in flat timing at a top than in
  the block alone. These margins do not cover that, so a top should time this
  block flat at FF, not only through the models. No top has been timed this
  way.
* At sign-off's macro load the block leaves the top almost none of the 3%
  drop on VSS (see Power).
* The abstract keeps fewer M7 band tracks free than the 970 reserved (see
  Routing over the block). Whether the layout itself has room between the
  stack pads has not been checked against the GDS.
* The views' constraints need ``/opt/signoff/sdc.tcl``, and no SDC resolved to
  plain numbers is written.
* The retry-buffer macro ``fakeregfile_32x46`` has only a typical view (0.7 V,
  25 C), which every corner uses. Every figure that rests on it is an estimate
  at SS and FF, such as the block's own slack at the bank writes and reads and
  the hold repair at the macro inputs.
* No top has been timed with the models or routed against the abstract.
  Sign-off's comparison with the rebuilt files is the only reading of the
  committed views that a run records.
