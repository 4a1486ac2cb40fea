First detailed placement
========================

``make place`` on the first full netlist: scan flops swapped in, global
placement with the regions and the corrected flow SDC, port buffering,
``repair_design`` and detailed placement. Timing is at the slow corner with
ideal clocks, 5% derates and 40 ps setup uncertainty, from
``scripts/timing_report.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 186.1 x 95.2 um (core 181.8 x 90.7 um, 2.00:1)
   * - Cells after detailed placement
     - 47,334 movable, 5,810 fixed (taps, macros)
   * - Cell area
     - 8,865 um2, 54% of the core
   * - Setup WNS, TNS
     - +66.8 ps, 0
   * - Hold WNS (ideal clocks, before repair)
     - -277.9 ps
   * - SLVT share
     - 5.6% of the cells
   * - Run time, global placement to detailed placement
     - 3.6 min

The worst paths, with logic depth and the share of the path delay that is
wire::

    slack  depth wire  startpoint                                endpoint
    66.8   15    11%   u_tracker.g_entry[16].state_q[1]_reg/QN   cw_rsp_out_flit[10]_reg/D
    78.7   19    11%   cw_lookup_address[21]_reg/QN              u_stop_cw.u_req_exit_gate.u_icg/ENA
    88.6   21     6%   u_arb.ccw_committed_q[1]_reg/QN           u_arb.ccw_committed_q[3]_reg/D
    88.7   20     8%   cw_lookup_address[21]_reg/QN              u_tracker.g_entry[22].state_q[2]_reg/D
    91.2   20     8%   ccw_lookup_address[0]_reg/QN              u_stop_ccw.u_req_exit_gate.u_icg/ENA

The first is the tracker's response path: an entry's state selects the
response flit for the CW response lane, 15 cells deep, and crosses from the
centre to the east edge. The lookup loop (lookup address through match, stamp
compare and the bounce decision to the exit clock gate or an entry's state)
is 19 to 21 cells deep with under 11% wire, so it is set by the logic rather
than the floorplan. Every path meets the clock by at least 67 ps before the
clock tree.

The hold figure is the ``rr_clk`` domain's 300 ps hold uncertainty against
ideal clocks and is repaired after the tree. Global routing, the tree and
hold repair have not been run yet.
