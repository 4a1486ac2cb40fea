Clock wires on M5 and delay cells for hold
==========================================

The first tree (:doc:`09_first_clock_tree`) ran out of hold buffers. Two of
its causes lie in the repair rather than in the tree, so we fixed those first
and kept the stock tree builder:

- The platform times clock wires at 51 ohm/um, about M1, while the tree is
  routed on M5 at 19 ohm/um. ``flow/pre_cts.tcl`` now sets
  ``set_wire_rc -clock -layer M5`` before the tree is built, so the builder
  characterizes its buffers with the right wire and later timing agrees.
- The platform's ``*xp*`` dont-use entry bars the HB delay cells. The repair
  in ``flow/post_cts.tcl`` now runs setup first, then frees
  ``HB*xp67_ASAP7_75t_*`` for hold repair alone and bars them again. Synthesis
  and placement still see the full dont-use list.
- Hold repair may add buffers up to 30% of the instance count
  (``HOLD_BUFFER_PERCENT``), about 14,000, against the 20% that stopped run 09.
  Run 09 used 10,190 BUFx2 and larger and still missed 8,186 endpoints, and a
  delay cell replaces two to four of those.

We also asked for ``-balance_levels``, which this OpenROAD ignores
(``[WARNING CTS-0132] -balance_levels is obsolete``). It was dropped again.

Result
------

The tree alone::

    Clock clk
     411.76 source latency u_slice_data_cw.wd_valid_q_reg/CLK ^
    -152.90 target latency u_slice_data_cw.u_wd_gate.u_icg/CLK ^
    ...
     298.86 setup skew
    worst slack min -303.87
    tns min -147200.02

Setup repair closed all 581 endpoints (+1.0 ps). Hold repair then reached the
end of its passes without RSZ-0060::

    [INFO RSZ-0046] Found 7759 endpoints with hold violations.
        final |      50 |     172 |            0 |    +9.4% | -155.255 | -3284.057 | u_rr_node.respond_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Every ``clk`` hold check was met. A separate timing session on the repaired
database found 21 ``rr_clk`` endpoints still short (3 scan inputs, 18 data
inputs of ``u_rr_node.in_packet_q``, worst -130 ps on
``u_rr_node.respond_reg/SI``).

Setup did not survive hold repair. Chains of HB4 cells on ``rr_clk`` flop
outputs that also feed ``clk`` flops pushed 96 of the crossings under their
1,250 ps ``set_max_delay`` past the limit::

    Startpoint: rr_address[2]_reg (rising edge-triggered flip-flop clocked by rr_clk)
    Endpoint: csr_read_data[23]_reg (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
      173.2  273.6 v hold20566/Y (HB4xp67_ASAP7_75t_R)
      ...    (four more HB4xp67)
    -297.8   slack (VIOLATED)

Where the gated registers sit
-----------------------------

The skew report names only one pair, so a scratch session built the same tree
and sorted the clock pins' arrivals at the slow corner:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Min (ps)
     - 10% (ps)
     - Median (ps)
     - 90% (ps)
     - Max (ps)
   * - ``clk`` registers on the root
     - 962
     - 386
     - 387
     - 398
     - 403
     - 432
   * - Registers behind a clock gate
     - 9,724
     - 199
     - 338
     - 376
     - 397
     - 412
   * - Macro clock pins
     - 24
     - 361
     - 366
     - 392
     - 401
     - 405
   * - Clock gates (``ICGx1``)
     - 74
     - 177
     - 212
     - 231
     - 283
     - 296

The tree builder puts the 74 ``clk`` gates on its macro tree with the
register files. The macro pins arrive with the flops, as the specification
asks, so they need no change. The gated branches do not: a tenth of the
gated registers are clocked 60 ps or more before the free ones, and any
short path out of them needs that much delay. This is the next run,
:doc:`11_gated_branch_balance`.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 09
     - Run 10
   * - ``clk`` setup skew (``report_clock_skew``)
     - 338 ps
     - 299 ps
   * - Hold endpoints failing before repair
     - 8,186
     - 7,759
   * - Hold WNS after repair
     - -287.9 ps (RSZ-0060)
     - -130.1 ps, 21 endpoints, all ``rr_clk``
   * - Setup WNS after repair
     - +0.1 ps
     - -297.8 ps, 107 endpoints
   * - Hold cells added
     - 10,190 (stopped)
     - 8,618 HB cells
   * - Placed cells after repair
     - not reached
     - 54,966 (59,642 with taps and macros)
   * - Design area
     - 
     - 10,323 um2, 63%

Open after this run: the ``rr_clk`` hold misses, the broken crossings, and the
cell count, which is about 9,000 above the specification's estimate of
46,000 placed cells.
