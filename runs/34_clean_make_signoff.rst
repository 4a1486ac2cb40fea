Clean make signoff, end to end
==============================

Run 32 left the clean rebuild of ``d8e9003`` in B0's routed-database stage.
We ran ``make signoff`` again in the same clone and build folder, so the A0
stages, whose stamps follow their inputs' content, were all kept, and the
make went through A0's views, sign-off and own checks, then all of B0. It
took 2 h 54 min and ended with ``MAKE_EXIT=0``.

.. list-table:: Second ``make signoff`` of ``d8e9003``
   :header-rows: 1

   * - Part
     - Result
   * - A0 views
     - written in 98 s
   * - A0 sign-off
     - SIGNOFF PASS, 29 checks; lock, frozen, antenna, levels and faults
       not applicable
   * - A0 own checks
     - all pass, each bad input fails
   * - B0 routed-database stage
     - about 70 min at twelve threads, from the ``routed.odb`` of run 32
   * - B0 views
     - written in 108 s
   * - B0 sign-off
     - SIGNOFF OPEN, 29 checks pass, equiv open on the pending row
   * - B0 own checks
     - all pass

B0's sign-off stopped where it did in runs 31 and 32::

    OPEN  equiv        5 of 6 items passed, 3059 s
            error registers: 1122 of 10711 registers' next states are undecided: ...
    SIGNOFF OPEN tamarisk_hop_b0 (not signed off): 29 passed; open: equiv;
      not applicable: lock, antenna, levels, faults

Its own checks measured clk insertion 333.7 ps and skew 64.5 ps at SS, the
four-state simulation of the patched RTL and of the netlist passed, the scan
shift passed on eight chains of 1,338 and 1,339 flops, and ``make b0-equiv``
proved the netlist equal to the synthesis and refused A0 against change 1.

.. list-table:: Rebuilt B0 against run 31
   :header-rows: 1

   * - File
     - Against run 31
   * - ``b0_db/final.odb``, ``b0_db/final.v``
     - identical
   * - ``b0_db/final.spef``
     - only the ``*DATE`` line differs
   * - ``b0_db/final.gds``
     - only the dates differ
   * - ``b0_db/synth.v``
     - only the source paths in the attributes differ

With run 32 this makes every database of release 1.0 the output of one
clean ``make signoff`` of ``d8e9003``.

Views and sign-off at ``731deb8``
---------------------------------

The commits after ``d8e9003`` change the view script (models without the
constraints' port loads), the committed views, the benches and documents,
but no flow script, RTL or ECO script, and the patched B0 RTL is the same to
the byte. A clone of ``731deb8`` was given copies of the two rebuilt
databases, its views were written by ``scripts/views/make_views.sh``, and
both configurations were run in full.

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - LEF abstract and the three Liberty models
     - identical to ``views/a0``
     - identical to ``views/b0``
   * - ``signoff run``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 29 pass, equiv open (1,122 of 10,711)
   * - bench and gatesim with the new drain and ``ESC_WINS`` checks
     - 16 of 16 and 24 of 24
     - 16 of 16 and 24 of 24

Setup, hold, slew, IR drop and the other figures are those of runs 30 and
31, and ``record`` found them equal to ``runs/signoff.csv``. The B0 power
under the workload moved from 101.51 to 101.43 mW, because the workload now
reads ``ESC_WINS``.

Not done
--------

No single ``make signoff`` of ``731deb8`` ran from an empty build folder.
The B0 stages then followed file dates, so in a folder that already held
B0 a new ``eco/change2.patch`` started B0 again from synthesis, although its
RTL was unchanged. B0's synthesis now follows the content of the patched RTL
(``eco/b0_flow.mk``). In a scratch clone, the synthesis of both changes ran
once (75 s), a ``make`` of it again did nothing, the ``eco/change2.patch``
of ``d8e9003``, whose bench hunks differ, only made the patched tree again,
and a patch with the ``ESC_WINS`` address moved synthesized again. The
database stages below were not run with the new rule. The own checks were not repeated at ``731deb8``, since none of
their inputs changed.
