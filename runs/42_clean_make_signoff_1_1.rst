Clean make signoff of release 1.1
=================================

This run rebuilds both release databases of release 1.1 with ``make
signoff`` in a fresh clone whose build folder started empty, and signs both
off there.

How it ran
----------

The clone was made of ``40b1139`` and given an empty build folder. Its
``make signoff`` rebuilt A0 from synthesis to the final database, wrote the
A0 views and ran A0's full sign-off, and was then ended by the end of a
working session during the A0 own checks. The clone was brought to
``895b1f4`` and ``make signoff`` was run again in the same folder. Between
the two commits only the README, run record 41 and the ``worst-paths``
target of the Makefile changed, none of them an input of a stage. Every A0
stage was kept by its content stamp, so the second make went through A0's
views, sign-off and own checks again and then through all of B0. Every
figure below is from that clone and its build folder.

A0
--

.. list-table:: A0 of the clean build against the A0 of run 38
   :header-rows: 1

   * - File
     - Against run 38
   * - ``tamarisk_hop/placed.def``, ``tamarisk_hop/final.v``
     - identical
   * - ``tamarisk_hop/final.odb``
     - identical but for the two source paths of the mapped units' netlists
       and their lengths
   * - ``tamarisk_hop/final.spef``
     - only the ``*DATE`` line differs
   * - ``tamarisk_hop/final.gds``
     - identical record by record but for the dates of the library and its
       structures
   * - ``tamarisk_hop/synth.v``
     - only the source paths in the attributes differ
   * - LEF abstract, SS, TT and FF Liberty
     - identical to ``views/a0`` (sign-off's ``rebuilt``)

The detailed route's violation count after each pass and those of the
routed-database stage are the same as in run 38. After the stage's repair it
reads func SS setup +24.9 ps and FF hold +1.8 ps, as run 38 does.

Both A0 sign-off runs, one in each make, ended::

    SIGNOFF PASS tamarisk_hop: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in the clone, which has no lock folder beside it.
``record`` passed with 18 of 18 items, so the figures equal those of
``runs/signoff.csv``.

Every A0 own check passed in the second make, and each bad input failed:

* ``power-sources-check``: the feed points built from the floorplan equal
  the committed ones, and a moved point differs.
* ``ir-static``: 1.83% on VDD and 1.39% on VSS at 2.5 mW a macro; the moved
  points and the tenfold load fail.
* ``check_floorplan``: all checks pass, SLVT 13.6%, eight chains of 1,337
  and 1,338 flops.
* ``check_clock_tree``: clk insertion 341.0 ps and skew 77.5 ps, rr_clk
  242.5 ps and 28.9 ps at SS; its five bad cases fail.
* Four-state simulation of the RTL and of the final netlist: pass; its two
  bad cases fail.
* Scan shift through all eight chains: pass; its two bad cases fail.

B0
--

The B0 part follows the steps of run 41, and each matched it:

.. list-table:: B0 of the clean build against runs 39 to 41
   :header-rows: 1

   * - Step
     - Clean build
   * - Change 1
     - 127 cells added, 0 moved, 4 removed
   * - Change 2, route of every wire
     - violations after each pass 29253 8023 6631 618 379 211 107 91 55 54
       28 16 12 12 1 1 0, as in run 39
   * - ``b0_db/routed.odb``
     - identical to run 41's but for the two source paths and their lengths
   * - Sizing step
     - 51 load buffers; change 1 at 202 and change 2 at 288 cells; -12.0 ps
       after legalization, hold +3.2 ps; its database identical to run 41's
       but for the source paths. The log of this step in the build of run 41
       prints 1,056 load buffers: that step ran 13 minutes before the script
       was committed, and since the databases are the same, only the count
       in its message differed
   * - B0 stage, route of every wire
     - 30631 8660 7231 1301 594 457 341 299 243 205 65 54 26 9 9 9 2 2 2 1
       1 0, as in run 40; after the SL swap setup -10.8 ps (TNS -38.6 ps),
       hold +1.2 ps
   * - Closing step
     - cones of 7,752 and 7,566 cells; sized to +7.3 ps; 212 and 296 cells
       against 300; 18 nets routed, then -0.6 ps, and after the SL swap
       +2.1 ps with hold +1.8 ps, as in run 41

The final B0 of the clean build against that of run 41:

.. list-table::
   :header-rows: 1

   * - File
     - Against run 41
   * - ``b0_db/final.v``
     - identical
   * - ``b0_db/final.spef``
     - only the ``*DATE`` line differs
   * - ``b0_db/final.gds``
     - identical record by record but for the dates
   * - ``b0_db/final.odb``
     - 1.6 MB smaller: the same cells, nets and wires, but fewer marker
       categories of the detailed router

The database of run 41 holds the router's violations of every pass of the
B0 stage's route (categories ``DRC - iter 1`` to ``DRC - iter 21``), the
clean one only those that A0's route wrote every fifth pass. The router
writes a category for each pass only with ``-drc_report_iter_step 1``, which
the B0 stage takes from ``DETAILED_ROUTE_ARGS`` in the environment. So the
stage in the build of run 41 ran with that option set outside the committed
files, most likely left in the shell from the diagnosis of run 40. The option reports and does not
route: the netlist, the extraction and the GDS are the same. A release build
should run with no ``DETAILED_ROUTE_ARGS`` set, as the clean one did.

B0 sign-off
-----------

B0's views were written, and its full sign-off ended::

    SIGNOFF PASS tamarisk_hop_b0: 30 passed; not applicable: lock, antenna, levels, faults

``rebuilt`` found the committed ``views/b0`` equal to the rebuilt views,
``frozen`` counted 398 cells added, 4 removed, 406 resized and 12 moved,
``equiv`` proved every point, and ``record`` passed with 18 of 18 items, so
the figures equal those of run 41 in ``runs/signoff.csv``.

Every B0 own check passed:

* ``check_floorplan``: all checks pass, SLVT 14.5%, eight chains of 1,338
  and 1,339 flops.
* ``check_clock_tree``: clk insertion 343.5 ps and skew 78.6 ps, rr_clk
  243.3 ps and 29.6 ps at SS.
* Four-state simulation of the patched RTL and of the final netlist: pass.
* Scan shift through all eight chains: pass.
* ``make b0-equiv``: ABC proves the final netlist equal to the synthesis of
  the patched RTL on 2,256 endpoints, and refuses A0 against change 1.
* ``make b0-size-case`` and ``make b0-close-case``: the sizing step stops at
  a limit of 250 and the closing step at 295, each on change 2.

The second ``make signoff`` started at 08:12 and ended at 14:34 UTC with
``MAKE_EXIT=0``. With the first, which ran from about 03:33 to the end of the
session, it builds every database of release 1.1 from committed files and an
empty build folder and signs both off: A0 SIGNOFF PASS with 29 checks, B0
SIGNOFF PASS with 30, every own check of both passing.
