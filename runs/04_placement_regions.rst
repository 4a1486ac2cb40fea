Placement regions for the tracker
=================================

The floorplan puts the tracker, stamp unit and arbiter in one region at the
centre, the lookup registers of the two stops in narrow regions on its west
and east sides, and the register file with the register-ring node at the north
centre. OpenROAD's global placer treats every region as a fence, whatever its
type: group members stay inside and every other cell stays outside. The
question was which cells to put in each group.

A region holds the registers named by its patterns and the gates of their
fan-in cones. We tried two rules for the gates, and no regions at all, from the
same pin placement and SDC (global placement with timing and routability
driven, 5 threads):

.. list-table::
   :header-rows: 1

   * - Groups
     - Tracker cells
     - Tracker size (um)
     - WNS (ps)
     - TNS (ps)
   * - No regions
     - none
     - 65 x 49 (spread of its flops)
     - 0.0
     - 0
   * - Whole fan-in cone, 55% fill
     - 12,926
     - 63 x 63
     - -148.6
     - -9,195
   * - Whole fan-in cone, 40% fill
     - 12,926
     - 74 x 74
     - -297.6
     - -45,738
   * - Gates that drive only the group, 55% fill
     - 3,699
     - 44 x 44
     - 0.0
     - 0

With the whole cone, the gates that the tracker shares with the stops'
output registers and the counters are held in the centre and the fence cuts
their paths to the edges. Taking only the gates whose outputs reach nothing
but the group's own registers leaves the shared logic free. That keeps the
tracker's flops in a 44 um square at the die centre with its lookup registers
beside it, as the floorplan intends, and costs no slack. Without regions the
tracker also gathers near the centre but spreads over 65 x 49 um and its lookup
registers drift (CW lookup flops from x = 39 to 67 um). We keep the last rule
(``flow/regions.tcl``), with 2.16 um channels between the regions.

Some register names had to be added to the patterns. A register that drives a
module port takes the name of the top-level net in the flat netlist, so the
tracker's entries appear as ``entry_*`` and the lookup registers as
``cw_lookup_*`` and ``ccw_lookup_*``.

The tracker's fence was dropped later, when global routing showed congestion
along its walls (see :doc:`08_tracker_fence_and_routing`).
