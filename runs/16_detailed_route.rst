Detailed routing and the first full sign-off
============================================

This run builds the design from a clean checkout with ``make signoff``,
through the rebuilt scan chains of :doc:`15_scan_and_crossings`. Global
routing again ends without overflow, and its repair leaves setup at +0.3 ps
and hold at +10.0 ps on global-route wires.

Detailed routing
----------------

At six threads the router's first pass took 28 minutes, so detailed routing
and the repair after it run at twelve threads, pinned like the other stages.
The router needed nine passes and 1 hour 39 minutes. Most markers of the
first passes sit on M2 to M4, where the hold cells crowd the rows::

    [INFO DRT-0199]   Number of violations = 30199.     (pass 0)
    [INFO DRT-0199]   Number of violations = 6989.      (pass 1)
    [INFO DRT-0199]   Number of violations = 5997.      (pass 2)
    [INFO DRT-0199]   Number of violations = 47.        (pass 4)
    [INFO DRT-0199]   Number of violations = 7.         (passes 5 to 7)
    [INFO DRT-0199]   Number of violations = 0.         (pass 8)
    Elapsed time: 1:38:43[h:]min:sec. Peak memory: 26587112KB.

Extracted wires
---------------

On the extracted wires the flow's own timing finds setup 125.9 ps short,
where global routing had shown +0.3 ps::

    eco: routed: setup -125.9 ps, hold 2.3 ps

The worst path runs from a lookup address register through a placement
buffer that drives 23 entry comparators (55 fF, 153 ps of slew) to the enable
of an entry's payload clock gate. The gate's clock pin is reached about
190 ps before the registers, so the enable has that much less of the cycle.
The second group is the register-ring crossings (``rr_write_data`` to
``ccw_response_flit``), whose stems carry the hold cells of the ``rr_clk``
padding and miss their 1.25 ns bound by up to 74 ps.

The repair stage (``flow/eco.tcl``) was meant to close these on the routed
database. ``repair_timing`` stopped there with RSZ-0074 (no global route for
a net), also after reading the guides and after a fresh global route, and it
crashed (exit 139) when the new nets were estimated by placement instead. The
stage therefore only extracts and reports for now, and the misses stand in
the pending list.

The stage first extracted and then wrote the database, and extraction drops
the router's patches. Sign-off then found 9,000 corner-spacing markers on M2
to M5 and 12 wires that were missing from the GDS. The stage now writes the
database before it extracts.

First full sign-off
-------------------

``signoff run`` on the final database, both modes, every corner. All failed
items are in the pending list with their figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - routing, lvs, placement, grid, macros, antenna
     - pass (0 router violations, 623,093 um of wire)
   * - equiv, rtl, structure, crossings, size
     - pass
   * - bench, coverage, mutants, gatesim, goals
     - pass (2.000 lookups, 0.500 lines per cycle on each ring)
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
   * - power
     - pass, 100.7 mW at TT under the workload
   * - slack
     - setup func SS -125.9 ps (57 endpoints); hold shift -209, -226 and
       -235 ps at SS, TT and FF
   * - clocks
     - port-register skew met (46.9 ps on ``clk``), clock-pin slew at TT
       76.4 ps against 60 ps (22 pins)
   * - electrical
     - slew over the Liberty limit on 177 pins at SS (worst 410 ps), no
       buffer on ``scan_in[3]`` and ``scan_in[4]``
   * - ir
     - 9.23% on VDD and 10.76% on VSS against 3%, worst at the macros
   * - drc
     - M6.W.2 (139) and V7.M7.EN.1 (26) at the power grid's via stacks

The project's own clock-tree check on the final database and its SPEF gives
``clk`` insertion 500.4 ps and skew 171.7 ps at SS, against targets of
450 ps and 150 ps.

Not done here: the repair on the routed database, which has to work before
any of the timing and slew misses can close, and the power grid rework that
the IR drop and the DRC markers call for.
