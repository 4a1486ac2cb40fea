Second hold pass, and where the crossings break
===============================================

In :doc:`10_clock_wires_and_delay_cells` hold repair gave up with 21
``rr_clk`` endpoints short and the ``rr_clk`` to ``clk`` crossings 298 ps past
their 1,250 ps ``set_max_delay``. A look at the worst crossing showed that the
hold cells on its stem were more than the hold checks needed::

    hold12803 -> hold20749/A (HB4xp67) _56127_/A (INVx1)
    rr_address[3]_reg/SI    408.02  581.60  173.58 (MET)
    rr_out_packet[34]_reg/D 424.62  620.71  196.09 (MET)
    rr_address[2]_reg/D     413.38  621.46  208.08 (MET)

So this run added a second setup pass after hold repair, to take out the
surplus, and a second hold pass after it. The tree is the one of run 10. The
second setup pass found nothing to do::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 81 endpoints with hold violations.
        final |      50 |       4 |            0 |    +0.1% |  10.006 |   0.000 | u_slice_data_ccw.shadow_requester_q[49]_reg/D

The repair sees every crossing met, and the misses appear only after
``detailed_placement`` has legalized the 8,700 hold cells and the parasitics
are estimated again. The second hold pass, on the other hand,
cleared every endpoint that the first one left. Since the extra setup pass
changed nothing, ``flow/post_cts.tcl`` now runs hold repair twice and no
second setup pass.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless noted
     - Run 09
     - Run 10
     - Run 12
   * - ``clk`` setup skew (``report_clock_skew``)
     - 338 ps
     - 299 ps
     - 299 ps
   * - Hold WNS after repair (fast corner)
     - -287.9 ps (RSZ-0060)
     - -130.1 ps
     - +7.5 ps
   * - Hold endpoints failing after repair
     - 8,186 before repair, repair stopped
     - 21
     - 0
   * - Setup WNS, TNS after repair
     - +0.1 ps, 0
     - -297.8 ps, -13,383 ps
     - -250.7 ps, -9,957 ps
   * - Setup endpoints failing
     - 0
     - 107
     - 144
   * - HB cells
     - 0 (barred)
     - 8,618
     - 8,758
   * - Placed cells after repair
     - 
     - 54,966
     - 55,106

The setup misses are 131 data inputs of ``clk`` flops behind ``rr_clk``
crossings (worst ``csr_read_data[23]_reg/D``) and 13 clock-gate enables, four
of them in ``clk`` alone (worst -5.9 ps on
``u_tracker.g_entry[6].u_payload_gate.u_icg/ENA``).

Open:

- A setup repair after ``detailed_placement``, followed by one more hold pass
  and legalization, is the next thing to try for the crossings. This also
  corrects the guess in :doc:`11_gated_branch_balance` that the stem cannot
  meet both checks, since the stem above is 170 ps over its hold need.
- About 9,000 placed cells above the specification's estimate of 46,000,
  nearly all of them HB cells.
- Nothing after the tree has been through sign-off, and hold was checked in
  the flow's two corners only.
