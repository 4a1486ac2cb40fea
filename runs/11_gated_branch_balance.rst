Gated branches moved to the free registers' arrival
===================================================

After :doc:`10_clock_wires_and_delay_cells` a tenth of the registers behind
clock gates were clocked 60 ps or more before the free registers at the slow
corner. The tree builder does not balance them itself, so we tried doing it by
hand after the tree was built and before any repair. For each of the 74
``clk`` gates, the median arrival of its registers was compared with that of
the 962 free ``clk`` registers (397.9 ps), and BUFx2 cells were put ahead of
the gate's clock pin with ``insert_buffer -load_pins``, one for every 16 ps of
lag, in two passes::

    clk: 962 free registers at a median of 397.9 ps, 74 gates
    clk pass 1: largest lag 61.9 ps, 84 buffers added
    clk pass 2: largest lag 13.8 ps, 2 buffers added
    rr_clk: 15 free registers at a median of 215.9 ps, 3 gates
    rr_clk pass 1: largest lag 0.0 ps, 0 buffers added

The tree then looked as intended. In a scratch session with the same tree,
the gated registers' arrivals at the slow corner went from 338, 376 and 397 ps
(10%, median, 90%) to 397, 404 and 418 ps, and at the fast corner they sat at
199, 204 and 210 ps against 204, 210 and 214 ps for the free registers. The
setup skew of ``clk`` fell from 299 to 260 ps.

Hold did not follow. The endpoints failing before repair rose from 7,759 to
8,047 and hold TNS from -147,200 to -155,371 ps, and hold repair needed more
cells for the same end:

.. list-table::
   :header-rows: 1

   * - Figure, after repair
     - Run 10
     - Run 11
   * - ``clk`` setup skew
     - 299 ps
     - 260 ps
   * - Hold endpoints failing before repair
     - 7,759
     - 8,047
   * - Setup WNS, TNS
     - -297.8 ps, -13,383 ps
     - -313.6 ps, -14,511 ps
   * - Setup endpoints failing
     - 107
     - 118
   * - Hold WNS, endpoints failing
     - -130.1 ps, 21
     - -128.7 ps, 26
   * - HB cells
     - 8,618
     - 8,928
   * - Placed cells
     - 54,966
     - 55,342

So the gated branches were not what made most of the ``clk`` misses. Run 09
already showed a median miss of only 11 ps on scan inputs and 22 ps on data
inputs, which is the clock uncertainty and the 5% derates on short
flop-to-flop paths, and lining up the medians does nothing for it. With the
gates clocked later, setup misses at pins other than D (mostly clock-gate
enables) also went from 11 to 22. We dropped the change, and the flow stays
as in run 10.

What remains open in the clock-tree stage:

- The crossings from ``rr_clk`` to ``clk`` under their 1,250 ps
  ``set_max_delay``. Hold repair puts HB4 chains (about 150 ps each at the
  slow corner) on ``rr_clk`` flop outputs whose fanout also feeds the
  crossing. The ``rr_clk`` hold uncertainty of 300 ps needs about 280 ps of
  delay at the fast corner, which is about 1,000 ps at the slow one, so a
  shared stem cannot satisfy both. It needs the delay moved past the fork or
  the logic split.
- 21 ``rr_clk`` hold misses in ``u_rr_node`` (RSZ-0064), most likely for the
  same reason.
- The cell count, about 9,000 above the specification's estimate, nearly all
  of it HB cells.
- Nothing after the tree has been through sign-off.
