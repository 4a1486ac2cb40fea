Tracker fence against global routing
====================================

The first placements met setup with the tracker fenced at the centre, so the
next question was whether the wires fit. A global route of the placed design
(``make route-estimate``: the flow's layers and adjustments, 20 congestion
iterations, then timing on the routed wires) answered no::

    [WARNING GRT-0115] Global routing finished with congestion.
    tns max -19089.31
    wns max -235.25
    -235.2   13     19    u_tracker.g_entry[19].state_q[1]_reg/QN   cw_rsp_out_flit[16]_reg/D

The congestion report had 230 overflowing gcells, 208 of them horizontal, in
two columns at x = 72 um and x = 114 um, the west and east walls of the
tracker fence, and around the inner channel of bank CCW. A fence holds its
own cells at 55% and keeps every other cell out, so the cells outside pile up
against its walls and every net that crosses a wall meets that pile. An
earlier run with 50 iterations brought the overflow down to 69 but took
29 minutes and still ended at -172 ps.

We then placed and routed four variants from the same floorplan:

.. list-table::
   :header-rows: 1

   * - Regions
     - WNS placed (ps)
     - WNS routed (ps)
     - Overflow
     - Tracker flops, 10th to 90th percentile
   * - Tracker, lookup registers and register file fenced
     - +8.6
     - -235.2
     - 550 in 230 gcells
     - 37 x 36 um
   * - None
     - +49.2
     - -4.9
     - none
     - 65 x 49 um
   * - All fenced for a first placement, then freed
     - +61.7
     - +1.8
     - none
     - 66 x 47 um
   * - Lookup registers and register file fenced, tracker free
     - +59.5
     - +14.1
     - none
     - 79 x 53 um

(WNS at the slow corner with ideal clocks, overflow after 20 congestion
iterations.) Freeing the fences after a first placement gives no lasting
guide, as the timing-driven placement starts again from the centre. The last
variant keeps the lookup registers in their 4.3 um columns west and east of
the centre and the register file at the north centre, and lets the tracker
fill the middle around them. It routes without overflow and keeps 14 ps of
slack on routed wires, so ``flow/regions.tcl`` now fences only those groups.
The tracker's flops still gather about the die centre (median x = 91 um of
186 um), but over a wider area than the fence gave them.

The worst routed path of the fenced variant is the response path of the
tracker: an entry's state selects the response flit that the CW response lane
injects, and the lane's output register stands at the east edge for its 600 ps
output budget. It is 13 cells deep and crosses about 90 um in one cycle, so
it is the first path to watch after the clock tree.
