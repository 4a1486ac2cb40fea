Setup and hold repaired again on the legal placement
====================================================

:doc:`12_second_hold_pass` showed that the repair sees every crossing met and
the misses appear only once ``detailed_placement`` has legalized the hold
cells. This run keeps everything of run 12 and then, on the legal placement,
estimates the parasitics again, runs one more setup pass and one more hold
pass, and legalizes again::

    [INFO RSZ-0094] Found 143 endpoints with setup violations.
        final |  6 |  8 |  2 |  0 |  0 | -0.0% |  0.393 | 0.0 | 0.0 |  0 | u_tracker.g_entry\[3\].u_payload_gate.u_icg/ENA
    [INFO RSZ-0059] Removed 6 buffers.
    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0051] Resized 8 instances: 0 up, 0 up match, 0 down, 8 VT
    [INFO RSZ-0046] Found 3 endpoints with hold violations.
        final |  50 |  3 |  0 | +0.0% | 10.006 | 0.000 | u_slice_data_ccw.shadow_requester_q[49]_reg/D
    worst slack max 0.39
    worst slack min 10.01

Sixteen changes closed all 143 setup misses, so the crossings were never
limited by the hold cells on their stems, as :doc:`11_gated_branch_balance`
and run 12 had guessed. They were limited by wires that the repair had not yet
seen.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless noted
     - Run 09
     - Run 12
     - Run 13
   * - ``clk`` setup skew (``report_clock_skew``)
     - 338 ps
     - 299 ps
     - 299 ps
   * - Setup WNS after repair
     - +0.1 ps
     - -250.7 ps
     - +0.4 ps
   * - Hold WNS after repair (fast corner)
     - -287.9 ps (RSZ-0060)
     - +7.5 ps
     - +10.0 ps
   * - Placed cells after repair
     - 
     - 55,106
     - 55,105
   * - HB cells, all buffers
     - 0, 10,190 added
     - 8,758, 7,655
     - 8,754, 7,658
   * - Design area
     - 
     - 10,337 um2
     - 10,337 um2

Open:

- A fresh timing session on the saved database finds one setup miss that the
  flow's own report does not show, -2.4 ps on
  ``u_tracker.g_entry[3].u_payload_gate.u_icg/ENA`` under the crossing bound.
- About 9,000 placed cells above the specification's estimate of 46,000,
  nearly all of them HB cells for hold.
- The figures are the flow's own, on placement parasitics at its two corners.
  Nothing after the tree has been through sign-off.
