Lockup latch names and the reset synchronizer in a chain
========================================================

The first look at the netlist of :doc:`14_global_route` by simulation and by
sign-off's logic checks found two faults in the scan stitching, both in
``flow/scan_stitch.tcl``.

The lockup latch and its output net had the same name (``scan_lockup_3``),
which Verilog does not allow in one module. Icarus, Verilator and Yosys all
refused the netlist that the flow writes. The net is now
``scan_lockup_<chain>_q``.

In chain 4 the last ``rr_clk`` flop before the lockup latch was the first
stage of the ``rr_rst_n`` synchronizer, so that stage fed the latch besides
its second stage::

    fail reset/rst_n: rr_rst_n to u_rr_reset_sync.stage1_q_reg: stage 1 of 2
    (u_rr_reset_sync.stage1_q_reg) must feed one flip-flop of its own clock and
    nothing else, and feeds scan_lockup_4, u_rr_reset_sync.stage2_q_reg

The stitching already kept a first stage off the end of a chain. It now keeps
one off the end of the ``rr_clk`` part as well. With the crossing schemes of
the specification listed in the sign-off configuration, this was the only
crossing item left open on that netlist.

.. list-table::
   :header-rows: 1

   * - Check on the netlist
     - Before
     - After
   * - Netlist read by Icarus, Verilator and Yosys
     - refused
     - read (scan shift passes on all eight chains)
   * - ``crossings``
     - 5 of 6 items, ``reset/rst_n`` open
     - rebuilt from global placement, see the next record
   * - ``equiv``, ``rtl``, ``size``
     - pass
     - pass

Both changes alter global placement's hook, so the design is rebuilt from
global placement. The same pass holds both resets released in shift mode,
where the reset bypass gave port-to-port paths from ``rst_n`` to the gated
outputs that missed setup by 408 ps.
