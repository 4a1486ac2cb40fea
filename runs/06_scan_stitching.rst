Scan chains stitched after global placement
===========================================

``flow/scan_stitch.tcl`` runs after global placement, before repair and
detailed placement. It cuts the 10,699 scan flops into eight chains by x
position and runs each chain down and back up its strip in 5.4 um bands. The
``rr_clk`` flops of a chain lead it, and a DLLx1 lockup latch on ``rr_clk``
takes the chain into the ``clk`` flops, so each chain crosses domains once.
No chain ends on a synchronizer's first stage. The RTL's ``scan_out`` ties and
the flow's port buffers on them are removed.

::

    scan_stitch.tcl: 8 chains of 1337 1337 1338 1337 1337 1338 1337 1338 flops
    check_floorplan: scan_chains: pass (8 complete chains, lengths 1337 1337 1338 1337 1337 1338 1337 1338)

Four chains (2 to 5) hold ``rr_clk`` flops and have a lockup latch.

.. list-table::
   :header-rows: 1

   * - Placement
     - Setup WNS (ps)
     - Worst path
     - Cell area (um2)
   * - Before stitching
     - +66.8
     - ``u_tracker.g_entry[16].state_q[1]`` to ``cw_rsp_out_flit[10]``
     - 8,865
   * - Stitched
     - +51.4
     - ``cw_lookup_address[21]`` to ``u_stop_cw.u_req_exit_gate`` (19 cells)
     - 8,869

The chains add a short wire to nearly every flop output. The lookup loop is
now the worst path, still 51 ps inside the clock at the slow corner with ideal
clocks. Shift itself has not been simulated yet, and the chain order is not yet
written out for the pattern generator.
