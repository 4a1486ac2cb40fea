A0 rebuild with the new power grid and margins for the late changes
===================================================================

The A0 database of run 28 signed off open on two items: static drop of
4.32% on VDD and 3.80% on VSS, and three pins just over the 320 ps slew
limit after the second route of the routed-database stage. Run 29 also
showed that late change 1 costs about 72 ps on the tracker's entry gate
enables, where A0 had 5 ps. This build changes four things and is otherwise
the flow of ``1447b11``.

* Power grid (``flow/pdn.tcl``, ``flow/floorplan.mk``): sixteen M5 straps
  over each macro (run 27), M8 straps 2 um wide, one pair every 6 um, over
  M6 straps at the same 6 um pitch (5.4 um before), and M9 straps 2 um wide,
  two of each rail every 12 um. Run 27 estimated this variant at 3.01% and
  3.40% fed at one point per strap, and 2.70% and 2.92% fed along the
  strap.
* Feed points (``scripts/bump_sources.tcl``): each M9 strap under a bump is
  fed every 2 um along its overlap with the 16 um bump, because the bump's
  pad meets the strap over the whole overlap. One point in the middle of
  the overlap crowded the current into 1.6 um of strap. There are now 176
  VDD and 124 VSS points at 8 and 7 bump sites.
* The routed-database stage puts its repeaters on nets over 290 ps instead
  of 320 ps, so the second route has 30 ps to move a net's slew.
* The same stage works the paths to the tracker's entry gate enables to
  60 ps of setup margin instead of 5 ps, for late change 1.

Build
-----

Global routing had no overflow and read +28.7 ps of setup and +10.0 ps of
hold in the flow's constraints (+15.5 ps and +10.0 ps for ``1447b11``). The
detailed route took 48.6 min at twelve threads and ended with no violation.

.. list-table:: Routed-database stage, flow's extraction
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF
     - SL cells
   * - Routed
     - -61.8 ps (TNS -4.12 ns)
     - +5.4 ps
     - 0
   * - SL swap, general margin 5 ps and entry gate enables 60 ps
     - +15.0 ps
     - +5.4 ps
     - 391
   * - 8 repeaters (nets over 290 ps), every wire routed again
     - +7.4 ps
     - +6.3 ps
     - 391
   * - Swap again on the new wires
     - +49.6 ps (func), shift met
     - +0.8 ps (func), +9.2 ps (shift)
     - 625

The second route took 41 min at twelve threads and ended with no violation.
The swap of the entry gate enables did not reach 60 ps on the first
extraction: 85 endpoints stayed under it after 24 rounds, because most
cells on those paths were SL already. After the second route the whole
design has 49.6 ps, so the cone has at least that much.

Sign-off
--------

The full ``signoff`` run of the final database, with ``--record``, ended
SIGNOFF PASS with 28 checks passing (lock, frozen, antenna, levels, faults
and record not applicable). A first run ended FAIL only because the pending
rows of ir and slew had nothing left to cover; they were removed and the
run repeated. ``signoff run --release`` of the same database, which allows
nothing open, ended SIGNOFF PASS with 29 checks passing.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Build of ``1447b11`` (run 28)
     - This build
   * - Setup, func SS
     - +5.0 ps
     - +49.6 ps
   * - Hold, worst of modes and corners
     - +4.7 ps
     - +1.0 ps (FF, ``scan_in[1]`` to a scan input)
   * - Static drop, VDD / VSS
     - 4.32% / 3.80%
     - 2.69% / 2.92% (18.8 mV at ``u_bank_cw.u_sram4``, 20.5 mV at
       ``u_bank_ccw.u_sram0``)
   * - Worst slew, SS
     - 322.4 ps, 3 pins over
     - 310.3 ps, none over
   * - Clock-pin slew, TT
     - 54.5 ps
     - 55.6 ps
   * - Port-register skew, clk
     - 27.2 ps
     - 26.3 ps
   * - Signal wire
     - 596,773 um
     - 609,093 um
   * - Cells in the final netlist
     - 51,580, 3,507 of them hold cells
     - 51,655, 3,410 of them hold cells and 4,041 SL (7.9%)
   * - Power at TT under the workload
     - 101.2 mW
     - 101.5 mW

The drop on VSS is 2.92% against 3%, which leaves 0.5 mV. The
estimate of run 27 read the same figure, so the method holds, but the
margin is small: a change of the macro row or of the bump grid's position
against the block must be checked again.

The project's own checks on this database: floorplan targets (SLVT 7.9%,
chains of 1337 and 1338 flops), the clock-tree targets (clk insertion
331.8 ps and skew 62.7 ps at SS on the extracted wires), the committed feed
points against the floorplan, four-state simulation and scan shift; see the
README for their results.
