First synthesis of the full RTL
===============================

The first netlist of the complete RTL (``TRACKER_DEPTH`` = 32) was built with
``make synth`` at the slow corner (``CORNER = WC``), LVT first with RVT and
SLVT allowed, no adder map, the ABC speed script at 1250 ps and DFFHQx4 in the
dont-use list. Yosys maps every register to DFFHQNx1 under its RTL name, and
the floorplan stage later swaps each one for the SDFHx1 of the same drive.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
     - Area (Liberty, um2)
   * - Cells, macros included
     - 42,283
     - 7,366
   * - Flops (DFFHQNx1, LVT)
     - 10,699
     - 3,100
   * - Clock gates (ICGx1, from the RTL)
     - 77
     - 20
   * - Logic cells, buffers and ties included
     - 31,495
     - 3,258
   * - of which buffers
     - 2,435
     - 180
   * - Retry-buffer macros
     - 12
     - 989

The Liberty area of the macro (82.4 um2) is below its LEF outline
(6.08 x 16.8 um = 102.1 um2). The floorplan works from the LEF areas, where
the same netlist comes to 7,603 um2.

By flavour the logic cells are 11,138 LVT (the flops among them), 26,815 RVT
and 4,318 SLVT, so SLVT is 10% of the cells against the limit of 32%.

The count is 15% under the plan's estimate of 50,000 instances, with the
tracker already at its largest depth (32). The estimate also holds the
``rr_clk`` hold padding (2,000 to 5,000 cells), which only comes with hold
repair after the clock tree, and scan and timing repair add buffers in every
later stage. We expect to land near 47,000 to 50,000 at sign-off, so no change
of ``TRACKER_DEPTH`` is asked for.

Reports: ``build/flow/reports/asap7/tamarisk_hop/base/synth_stat.txt``. Run
time 6 minutes, one thread (Yosys and ABC).
