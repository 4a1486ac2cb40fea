First global placement: test_mode sets the worst paths
======================================================

The first timing-driven global placement of the full design ended at
-279 ps, and all twenty worst paths started at ``test_mode``::

    -279.0   17     10    test_mode      u_stop_cw.u_req_exit_gate.u_icg/ENA
    -267.9   18     10    test_mode      cw_req_out_valid_reg/D
    -254.9   18     11    test_mode      u_tracker.g_entry[30].state_q[2]_reg/D

(slack in ps, logic depth, wire share in percent, start and end). The flow's
SDC leaves ``scan_en`` and ``test_mode`` free so that shift paths are timed
and hold-repaired in the same run. ``test_mode`` also selects the reset
bypass in both reset synchronizers, so with a 625 ps input delay it reached
every register with a synchronous reset inside one main-clock cycle. No mode
has such a path: ``test_mode`` is 0 in functional operation and 1 in shift,
and sign-off holds it there by case analysis.

The flow SDC now drops only the setup paths from ``test_mode`` (its hold paths
stay), in the flow's own mode. Timed again on the same placement:

.. list-table::
   :header-rows: 1

   * - SDC
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - ``test_mode`` free
     - -279.0
     - -67,009
     - ``test_mode`` to the CW request exit gate
   * - setup from ``test_mode`` dropped
     - -20.8
     - -152
     - ``flush_done`` to ``u_slice_data_cw.pending_tag_q``

The placement itself was steered by the false paths, so it was run again with
the new SDC (see the region study).
