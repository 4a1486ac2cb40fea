Release 1.0: B0 with its pending row, release runs, models and a clean rebuild
==============================================================================

Run 31 left B0 failing only sign-off's equiv, whose item was then listed in
``signoff/pending`` with a ``tool:`` reason, but sign-off had not been run
with the row. This run makes the sign-off runs of release 1.0, corrects the
hand-off models and starts a clean rebuild to see whether ``make signoff``
repeats the release databases.

B0 with the pending row
-----------------------

The full ``signoff`` run of the B0 database of run 31, with ``--record`` at
``c8cf55d``, ended SIGNOFF OPEN. Equiv was tried again and stopped at the
same point after 48 min::

    OPEN  equiv        5 of 6 items passed, 2850 s
            error registers: 1122 of 10711 registers' next states are undecided: ...
    SIGNOFF OPEN tamarisk_hop_b0 (not signed off): 28 passed; open: equiv;
      not applicable: lock, antenna, levels, faults, record

It wrote the same figures as run 31, so ``runs/signoff.csv`` did not change.

Release runs
------------

Both release runs were made at ``07207e5`` with the views of ``a5801d9``
rebuilt in the same checkout.

.. list-table::
   :header-rows: 1

   * - Database
     - ``signoff run --release``
   * - A0 (run 30)
     - SIGNOFF PASS, 29 checks pass; lock, frozen, antenna, levels and
       faults not applicable
   * - B0 (run 31)
     - SIGNOFF FAIL, 29 checks pass, equiv fails on the same 1,122
       registers, since a release allows nothing open

Timing models
-------------

Reading the committed models showed every signal input at 10.8 fF or more.
``write_timing_model`` adds the constraints' port loads (``set_load 10`` on
every input and output) to the input pin capacitances and to the output
arcs, and the top would count its own wires twice. ``make_views.sh`` now
drops the two ``set_load`` lines with the driving cell, and the models of A0
and B0 were written again from the databases of runs 30 and 31. The
abstracts came out byte-identical.

.. list-table:: A0 at SS, before and after
   :header-rows: 1

   * - Figure
     - With the port loads
     - Without
   * - ``sl_req_ready`` pin capacitance
     - 15.79 fF
     - 5.79 fF
   * - Median input pin capacitance
     - 11.4 fF
     - 1.4 fF
   * - ``clk`` to ``ccw_req_out_valid`` at 1.44 fF, rise
     - 482.6 ps
     - 454.2 ps

The model headers said that the macro's 10% derate was used. A model of the
A0 database written at SS from the same constraints with every
``set_timing_derate`` removed is identical to the committed one apart from
its library name, so ``write_timing_model`` leaves derates out, and the
headers now say so. The integration notes ask the top to apply its own.

Thread counts
-------------

The README said that A0's routed-database stage ran at eleven threads and
the B0 route at ten. The routers' CPU-time ratio at pin access, where every
thread is busy, reads 11.9 in A0's routed-database stage (18:50 of CPU in
1:35) against 11.8 in A0's first route at a logged twelve threads, and 10.7
in B0's stage while a CI run shared the machine. Ten or eleven threads
cannot give those ratios, so both ran at twelve, the Makefile's count. A
commit that pinned eleven and ten (``ef1589d``) was backed out.

Cells that the B0 stage moved
-----------------------------

Sign-off's frozen check of run 31 counts 350 cells added, 4 removed, 13
moved and 302 resized, where the run record had said that no A0 cell moved.
The 4 removed cells are the gates that change 1 leaves without a load
(``eco: 141 cells added, 0 moved, 4 removed``). The 13 moved cells are A0
lookup-address flops that the B0 stage's sizing step took from ``SDFHx1``
to ``SDFHx2`` or ``SDFHx4`` and that detailed placement then moved by up to
3.6 um. The step was meant to hold every cell outside the patches, but its
list is built from ``getName`` with escaped brackets, which ``get_cells``
does not find::

    [WARNING STA-0349] instance 'ccw_lookup_address\\[0\\]_reg' not found.
    [WARNING STA-0349] message limit (1000) reached. This message will no longer print.

So no bussed instance was held. The release keeps this database, and run
record 31 and the README now say what the stage did. Counted with change 1,
the moves give 154 cells against 300.

To see what the flops are worth, the stage was run on the routed B0
database of run 31 up to its first swap with a list built from
``get_cells *``, which holds all 54,133 cells outside the patches (two
threads, in a scratch folder, nothing kept).

.. list-table:: B0 stage in the resizer's view, SS
   :header-rows: 1

   * - Step
     - Run 31 (bussed cells free)
     - Every A0 cell held
   * - Routed
     - -107.3 ps
     - -107.3 ps
   * - Sized
     - -26.9 ps (34 up)
     - -69.2 ps (6 up)
   * - First swap
     - -17.9 ps
     - -47.8 ps (83 cells)

The larger lookup-address flops close most of what change 1 costs, so a
corrected list alone would leave B0 missing setup. A fix must let the stage
size the A0 cells of change 1's cone on purpose and count them, rather than
hold everything.

Clean rebuild
-------------

A fresh clone of ``d8e9003`` with an empty build folder ran ``make signoff``
at the Makefile's thread counts, beside the runs above, and reached the A0
final database in 2 h 33 min. Its files were compared byte for byte with
those of run 30, so the A0 of this release is what ``make`` builds.

.. list-table::
   :header-rows: 1

   * - Stage
     - Against run 30
   * - ``synth.v``
     - same netlist; only the source paths in the attributes differ
   * - ``floorplan.odb``, ``global_place.odb``, ``placed.odb``
     - identical
   * - ``cts.odb``, ``grt.odb``
     - identical
   * - ``routed.odb``, ``eco.odb``, ``final.odb``, ``final.v``
     - identical
   * - ``final.spef``
     - only the ``*DATE`` line differs
   * - ``final.gds``
     - only the dates of the BGNLIB and BGNSTR records differ

The same ``make signoff`` then ran A0's sign-off and own checks. Sign-off
ended SIGNOFF PASS with 29 checks passing, among them ``record``, which
found its figures equal to those of ``runs/signoff.csv``, and ``rebuilt``.
Every own check passed (feed points, floorplan targets, clk insertion
331.8 ps and skew 62.7 ps, four-state simulation of the RTL and the final
netlist, scan shift through all eight chains, and each check's bad input).
The make went on into B0, whose change scripts gave the database of run 31
again.

.. list-table:: B0 in the clean rebuild, against run 31
   :header-rows: 1

   * - File
     - Against run 31
   * - ``synth1.v``, ``synth2.v``, ``probe_a0.v``, ``probe_b0.v``
     - same netlists; only the source paths in the attributes differ
   * - ``change1.odb`` (141 cells added, 4 removed)
     - identical
   * - ``b0_db/routed.odb`` (201 cells added, every wire routed again in
       1 h 41 min)
     - identical

Not done: the clean rebuild was still in B0's routed-database stage when
this record was written, so no clean ``make signoff`` had yet given both
verdicts end to end. It was finished in run record 34. A corrected
dont-touch list for the B0 stage was not built.
