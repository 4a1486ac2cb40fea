Bench at TRACKER_DEPTH 24
=========================

The plan allows a tracker of 24 to 32 entries with the same throughput, but
until this run the bench only ran at 32. We now run all twelve bench runs
with the design and the bench at 24, on the A0 RTL and on the B0 tree. Every
run passes at 24 on both, and the workload meets its goals there.

How the depth gets to the design
--------------------------------

The bench top has its own ``TRACKER_DEPTH`` parameter (default 32), which the
scoreboard takes as its depth. A depth run sets it with ``-GTRACKER_DEPTH=24``
and defines ``BENCH_DEPTH_OVERRIDE``, and only then does the bench pass the
parameter down to ``dut``. Sign-off does not allow a bench to override the
design's parameters, and the netlists have none, so every other build leaves
the design at its own default. The directed cases depend on the depth (a full
half, the held entries of the tie cases), so ``tb/run_bench.sh`` makes them
for the run's depth with ``gen_bench_cases.py --depth`` and passes the folder
as ``+cases``. At 32 the generator writes the committed files byte for byte.
The reservation races are now sized by the bench's half, so the defaults of
the two parameters are the only places in the bench that name a depth.

The Verilated depth-24 model holds tracker entries ``g_entry[0]`` to
``g_entry[23]`` and no more, on both trees, and each run prints its depth
(``test workload seed 1 clk 1.250 ns, TRACKER_DEPTH 24``).

The scoreboard checks every slice request against its own depth. A tag that
names an entry past the end, or an entry whose half does not match the
request's direction bit, fails the run. ``make bench-depth-cases`` builds two
bad copies and runs the workload on each. Both fail on the check::

    lost_override: ok, BENCH FAIL cycle 278: slice request 0001002804cc260000000001
      names entry 24 from the CCW half, which does not fit the bench's TRACKER_DEPTH 24
    design_default: ok, BENCH FAIL cycle 261: slice request 0001000c02c6960000000001
      names entry 13 from the CCW half, which does not fit the bench's TRACKER_DEPTH 32

In ``lost_override`` the bench is at 24 but does not pass its depth down, so
the design stays at 32. In ``design_default`` the design's own default is 24
under a bench at 32.

Results
-------

``make bench-depth24`` and ``make b0-bench-depth24``::

    PASS test=workload (1 s)
    FIGURE cw_lines_per_cycle 0.5000
    FIGURE ccw_lines_per_cycle 0.5000
    FIGURE lookups_per_cycle 2.0000
    ...
    all runs: 3 s

.. list-table:: Workload at each depth
   :header-rows: 1

   * - Tree, depth
     - Lookups a cycle
     - CW lines a cycle
     - CCW lines a cycle
     - Bounces in the line window
     - Bounces in the whole run
   * - A0, 32
     - 2.000
     - 0.500
     - 0.500
     - 0
     - 2,624
   * - A0, 24
     - 2.000
     - 0.500
     - 0.500
     - 0
     - 2,783
   * - B0, 32
     - 2.000
     - 0.500
     - 0.500
     - 0
     - 2,547
   * - B0, 24
     - 2.000
     - 0.500
     - 0.500
     - 0
     - 2,929

The goals are 2.0 lookups a cycle and 0.5 lines a cycle on each ring. The
line figures cannot exceed 0.5, because the workload offers a new line every
second cycle on each ring, so they show that the design keeps up and not how
much room is left. The bounces in the whole run come from the lookup-rate
phase, in which every slot carries a request and many find their half full.

All twelve runs pass on each tree at 24. The random run with seeds 2 to 9
also passes at 24 on both.

To see the margin, a scratch copy of the bench (not committed) counted the
live entries of each half in every cycle of the line window. The busiest
half held 11 entries at most, with a mean of 9.1 (CW) and 9.4 (CCW), at both
depths. That matches the 9.5 entries that the specification derives from
Little's law. At depth 24 one entry a half is left at the peak, so a slice
that answers more slowly than the bench's model would bounce requests at the
line rate.

Depth 32 unchanged
------------------

Every default run prints the same lines as before the change, apart from the
depth in its first line. ``signoff run signoff/tamarisk_hop.toml --only
design,bench`` gives 14 of 14 design items (``bench/parameters``: 0
overrides of the design's parameters) and 16 of 16 bench items, and the B0
configuration gives the same. Lock was not part of these runs.

The B0 bench hunks of both patches were made again against the new A0 bench.
Their RTL hunks are the same bytes as before, and ``make b0-rtl`` gives a
``build/b0/rtl`` and B0 case files identical to those before the change.
``make b0-apply-case`` and ``make b0-starvation-a0`` still fail where they
must.

At ``94c4801``, after the merge, sign-off's function checks were run again
at depth 32 on both configurations (``--only lock,design,bench,coverage,
mutants``, and ``--only design,gatesim`` on the rebuilt databases of run
record 34):

.. list-table::
   :header-rows: 1

   * - Check
     - A0
     - B0
   * - lock, design
     - pass
     - pass
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage, mutants
     - pass
     - pass
   * - gatesim
     - 24 of 24
     - 24 of 24

``make bench-depth24``, ``make b0-bench-depth24`` and ``make
bench-depth-cases`` gave the same results as above.

Not done
--------

The depth-24 runs are outside sign-off, so they are never judged on a
netlist, and no database was built at 24. Coverage and mutants were not
measured at 24.
