Power grid: no via stacks from M5 to M8 on VDD
==============================================

The first floorplans failed the supply check on both nets, and
``check_power_grid`` traced the whole grid below M8 as unconnected::

    [WARNING PSM-0038] Unconnected shape on net VDD at (2.160um, 2.421um) - (11.124um, 2.439um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

A count of the vias that ``pdngen`` wrote showed why. The grid has M5 and M6
straps and reaches M8 only by stacked vias from M5, as there are no M7 straps.
With the M8 straps 2.0 um apart, VDD got no stack at all. ``pdngen`` leaves
out a stack that would pass through an M6 strap, and every VDD M8 strap then
lay partly over an M6 strap, while VSS happened to sit clear of them.

The fix places both M8 nets in the gaps of the M6 pattern. VDD and VSS are now
5.4 um apart, one M6 pitch, so each 1.6 um strap sits between two M6 pairs
(spacing 3.8 um, pitch 10.8 um). The figures below come from ``pdngen`` on the
real floorplan (181.8 x 90.7 um core), run alone with each spacing.

.. list-table::
   :header-rows: 1

   * - M8 spacing
     - VDD stacks M5 to M8
     - VSS stacks M5 to M8
     - Supply check
   * - 2.0 um
     - 0
     - 306
     - fails on both nets
   * - 3.8 um
     - 272
     - 306
     - passes

The grid has not been through static IR analysis yet. That needs the power of
a routed design, and the M8 and M9 resistances that ``flow/layer_rc.tcl``
gives the flow.
