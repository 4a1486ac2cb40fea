First clock tree: setup repaired, hold repair runs out of buffers
=================================================================

``make cts`` builds the stock tree on the placed design and then runs
``flow/post_cts.tcl``, which reads the SDC again with ``clock_tree_built`` set,
so that every port delay counts from the mean clock arrival at the registers.
The SDC read cleanly with the reference pins in place. Setup repair then
closed every violation::

    [INFO RSZ-0094] Found 849 endpoints with setup violations.
        final |  1 | 211 | 76 | 6 | 14 | +0.1% | 0.061 | 0.0 | 0.0 | 0 | u_stop_ccw.u_req_exit_gate.u_icg/ENA

Hold repair did not finish::

    [INFO RSZ-0046] Found 8186 endpoints with hold violations.
        final |  1 | 10190 | 0 | +7.9% | -287.926 | -103555.242 | u_rr_node.in_packet_q[40]_reg/SI
    [ERROR RSZ-0060] Max buffer count reached.

A second session built the same tree and sorted the hold misses before any
repair (slow and fast corners, propagated clocks, 8 ps hold uncertainty on
``clk`` and 300 ps on ``rr_clk``):

.. list-table::
   :header-rows: 1

   * - Clock, pin
     - Endpoints
     - Worst (ps)
     - Median (ps)
   * - ``clk``, scan input SI
     - 3,783
     - -113.8
     - -11.4
   * - ``clk``, data D
     - 1,987
     - -89.8
     - -22.1
   * - ``clk``, other (gates, macros)
     - 41
     - -14.0
     - -2.4
   * - ``rr_clk``, data D
     - 148
     - -297.3
     - -262.5
   * - ``rr_clk``, scan input SI
     - 145
     - -288.0
     - -271.8
   * - ``rr_clk``, other
     - 51
     - -242.5
     - -230.7

``report_clock_skew`` gave 338 ps on ``clk`` and 405 ps on ``rr_clk``. The
stock tree puts the clock gates 170 ps ahead of the flops behind them and
balances gated against free branches only coarsely, so short paths from free
to gated registers, most of them scan hops, see the skew as hold. The
``rr_clk`` misses are its 300 ps hold uncertainty, which every ``rr_clk`` path
and its scan hop must cover with delay cells. The hold buffers allowed today
are BUFx2 and larger, because the platform's ``*xp*`` dont-use entry also bars
the HB delay cells.

Not done yet, and the next work on the tree: free the HB cells for hold repair,
build the tree with the macros' clock pins moved to the register tree and
``set_wire_rc -clock`` on M5, reorder the chains by clock leaf so that scan hops
stay on one branch, and raise the buffer limit of hold repair. No figure after
the tree is final, and none of this has been through sign-off.
