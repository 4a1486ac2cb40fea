Age order, kept reservation entry and shift timing
==================================================

Three faults were found at the ports and in the constraints of release 1.1.
Two needed the A0 RTL changed and the third the shift constraints. This run
records the faults, the mends, the tests that fail on release 1.1 and pass
now, and the new A0 as far as it was built.

Faults and mends
----------------

*A reservation closed its half.* While a half was reserved, every lookup but
the owner's was bounced, and the reservation ended only when the owner took
an entry. With a read in every request slot of both rings, each escalated
read soon reserved its half again, and the half's entries stood free while
their lookups were bounced. With the CW half full of held writes, an escalated
read reserving it and 400 reads resent into their own slots, the request lane
stayed full, the owner never found an empty slot, and no read was served.
A reserved half now keeps one free entry for its owner and serves every other
lookup while two or more of its entries are free. The reservation still ends
when the owner takes an entry.

*Stamps modulo 1024 are not an order.* The compare took stamp a as older
than b when (b - a) mod 1024 lay between 1 and 511. Once one line's stamps
span more than 512 that is not transitive: six writes stamped 0, 171, 342,
513, 684 and 855 each see two of the others as older, and they displaced one
another while each waited for its data. Requests are now ordered by age,
(c - s) mod 1024 from the counter's value c in the lookup's cycle, and an
entry's age stops at 1024. The stamp counter has an eleventh bit for its
laps, each stop registers its lookup's stamp extended to the 11-bit value
within 1,023 below the counter's next value, and each entry stores that
value and a flag that is set when its age reaches 1024. Every decision point
compares two registered extended stamps.

*Shift timing clocked no gated flop.* The shift constraints held ``scan_en``
at 1 on its port, and ``scan_en`` is also the test enable of every clock gate.
With SE at 1, the kit's ICG keeps only a falling-edge arc from CLK to GCLK, so
the timer passed no rising edge to the flops behind a gate. Shift now holds
the SE pins of the scan flops at 1 and leaves the port free.

Tests
-----

Each test below was run on the RTL of release 1.1 and on the mended RTL,
with the reference models of the bench brought to the new rules.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.1
     - Mended
   * - ``+test=full``, reads in every slot of both rings (4,000 cycles after
       1,500, at least 0.496 lines a cycle per direction)
     - 0.413 at depth 32, 0.348 at depth 24, 0.356 on B0: fails
     - 0.500 (2,000 lines a direction), both depths and B0: passes
   * - ``+test=starvation``, reserved full half and 400 reads
     - 0 of 400 served in 8,015 cycles, owner still open: fails
     - 400 of 400 and the owner served in 927 cycles: passes
   * - ``+test=starvation``, six same-line writes (at most 15 displacements)
     - 102 displacements and a circle at depth 32: fails
     - 6 of 6 in 156 cycles, 5 displacements: passes
   * - Scoreboard, a request displaced twice from one line before the line
       is served (every run)
     - fails in the six-write case
     - passes in every run
   * - ``tests/run_constraint_cases.sh`` (``make check-cases``): shift with
       ``scan_en`` held on its port must fail the constraint check, which
       now keeps its unconstrained-endpoint and unclocked-register checks
     - 17,809 unconstrained endpoints on the clock-tree database of the
       release RTL, 986 of 10,699 scan flops with a timed SI
     - none, every scan flop timed at SI

Function sign-off on the mended RTL (``--only design,bench,coverage,mutants``)
passes for A0 and for B0: 99.8% of lines and 99.1% of branches, 29 of 30 and
20 of 20 mutants caught. The survivor in both is the test enable of
``u_tracker.u_cw_age_gate`` stuck at 1. With the gate always open, a live
entry adds an advance of 0 and a free entry loads an age that its allocation
writes again, so only power changes. Sign-off's proof did not end within its
time. ``make model`` passes (19 minutes, five models), and each broken-rule
run still finds its counterexample. The message model has one entry a half,
so it never holds two free entries and does not reach the kept entry.

First A0: an age register in every entry
----------------------------------------

The first form of the order kept an 11-bit age in every entry, which added
the counter's advance every cycle, and a registered age beside each lookup,
so that each decision point compared two flops. It passed the same tests.
Synthesis gave 44,517 cells and 11,071 flops against 41,959 and 10,699 for
release 1.1, and the tracker's own cells, which the region script counts
before placement, went from 3,756 in about 44.1 um square to 6,175 in 50.5
um. The A0 flow of that RTL read (``make final``, six threads, twelve for
the route):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1 RTL, same flow
     - Entry age registers
   * - Detailed placement, setup
     - 0.0 (no violation)
     - -27.8 ps (TNS -593)
   * - Clock tree after repair, setup / hold
     - +50.3 / +10.0 ps
     - +23.6 / +10.0 ps
   * - Global route before repair, setup
     - -89.7 ps (TNS -10,622)
     - -206.5 ps (TNS -40,455)
   * - Global route stage report, setup
     - +25.8 ps (run 36)
     - -175.0 ps (TNS -28,021), 62% utilization, no overflow

The pre-repair readings come from a global route of each clock-tree database
in a session of its own with the same settings. The worst path of the age
registers' global route starts at ``cw_lookup_age[7]_reg``, whose output
carried 23.0 fF at a 299 ps slew across the larger tracker, and ends at an
entry's payload clock-gate enable. After repair the worst path still spent
105 ps, 83 ps and 73 ps on three single wires of the lookup-address broadcast
and of the allocation fan-out::

    place12235/Y (BUFx10)  42.65 fF -> place12234/A   slew 315.8  wire 105.5 ps
    place9757/Y  (BUFx10)  34.76 fF -> _64329_/A      slew 250.6  wire  83.3 ps
    wire16987/Y  (BUFx16f) 31.22 fF -> ..._icg_clone2/ENA  slew 219.0  wire 72.6 ps

Detailed routing was stopped in its pin access, since timing was far from
met at global route.

Two synthesis trials on that RTL did not help, and neither was kept. Mapping
the cones of the ECO hooks (and, in a second trial, of the lookup admission
signals) with ABC as networks of their own gave -59.2 ps and -69.2 ps at
placement, because the rest of the logic then saw their outputs as arriving
at the start of the cycle. ABC's ``&nf`` without area recovery (``-F 0``)
stopped on an assertion.

Second A0: extended stamps
--------------------------

The compare was rebuilt so that no entry keeps a changing age. Each entry
stores its lookup's 11-bit extended stamp (one flop more than the stamp) and
one flag, and each compare is a 10-bit less-than and a 10-bit equality on the
low bits, which the two top bits steer. That is bit for bit the
modulo-2048 compare of the interface's rule for all 4M pairs of inputs. A
random comparison of the two trackers, 2M cycles in eight seeds with entries
reaching and jumping past 1024, found no difference in any output, payload,
flag or decision net, and it fails on two deliberate faults. The bench passes
on A0, at depth 24 and on the B0 tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Entry age registers
     - Extended stamps
     - Extended stamps, kept compare
   * - Cells
     - 41,959
     - 44,517
     - 43,787
     - 44,590
   * - Flops
     - 10,699
     - 11,071
     - 10,766
     - 10,766
   * - Area (um2, cells)
     - 7,364.6
     - 7,686.4
     - 7,579.4
     - 7,660.7
   * - Tracker's own cells before placement
     - 3,756 (44.1 um square)
     - 6,175 (50.5 um)
     - 5,058 (47.6 um)
     - 5,148 (47.9 um)
   * - Setup at detailed placement
     - no violation
     - -27.8 ps
     - -50.5 ps
     - +14.9 ps, no violation

At placement this RTL read -50.5 ps (TNS -2,884), worse than the entry
age registers. ABC had mapped each entry's low-bit compare as a chain of ten
MAJ cells (about 450 ps), because the cut of the ECO hooks leaves the
decision cone short in its view and it recovers area there::

    ccw_lookup_extended_stamp[1]_reg -> place10750 -> place10749 -> place10748
      -> _62279_ (MAJx2) ... _62287_ (MAJx2)    260.7 to 697.2 ps
      -> _62291_ (AO21) -> _62292_ (AO32) -> _62388_ (OR4) -> _62558_ (OR4) ...

The compare was therefore made a unit of its own (``hop_age_compare``, one
per entry and lookup), kept through synthesis and mapped in a Yosys process
of its own like the SEC-DED units, so that its own depth is its critical
path. With it, synthesis gives 44,590 cells and 7,660.7 um2, and placement
reads +14.9 ps with no violating endpoint, the same in the flow of the
commit itself. The bench passes on it at both depths and on the B0 tree.

The A0 flow of that commit (``make final``) went on through the clock tree,
whose repair ended at +56.1 ps setup and +10.0 ps hold, where release 1.1
read +50.3 ps and +10.0 ps. Global routing then failed: after its 30 extra
iterations four edges still had one track too many (two on M4, two on M6),
and the stage stopped with GRT-0116::

    M4   437646   267100   61.03%   1 / 0 / 2
    M6   286913   129153   45.01%   1 / 0 / 2
    Total wirelength: 774009 um
    [ERROR GRT-0116] Global routing finished with congestion.

All four lie at x = 72.4 to 73.0 um and y = 50.7 to 53.0 um, the west edge
of the tracker where the CW lookup region meets it. The nets there include
the CW lookup's extended stamp, ``stamp_next_count``, which now runs from
the stamp unit to both stops, the lookup addresses and the allocation
enables. The release's global route had cleared its overflow in 18 extra
iterations. No setting was changed after this, so the next run has to bring
these wires down at that edge (the lookup region's height or the route of
the counter's next value) before it routes.


In the frozen outline the netlist with its macros starts above the frozen
netlist's 46.1%, so the floorplan check's utilization item now holds the core
to the frozen outline and reports the present netlist beside it.

Both late-change patches apply to each form of the RTL, and ``make
b0-equiv-trial`` patched each synthesized A0 and ran sign-off's equiv against
the synthesis of the patched RTL:

.. list-table::
   :header-rows: 1

   * - A0
     - Change 1
     - Change 2
     - Equiv
   * - Entry age registers
     - 144 cells
     - 96 cells (85 gates, 11 flops)
     - 11,082 of 11,082 registers, 1,509 outputs, 1,272 macro inputs
   * - Extended stamps
     - 144 cells
     - 211 cells (200 gates, 11 flops)
     - 10,777 of 10,777 registers, 1,509 outputs, 1,272 macro inputs
   * - Extended stamps, kept compare
     - 128 cells
     - 144 cells (133 gates, 11 flops)
     - 10,777 of 10,777 registers, 1,509 outputs, 1,272 macro inputs

On the extended stamps change 2's proof first failed on
``event_cw_escalated_win_reg``. Its RTL took the CW lookup as older than the
CCW lookup with a direct compare, while its netlist patch reads that from
the A0 hook as "the CCW lookup is not older and the stamps differ". The two
differ only for extended stamps exactly 1024 apart, which no two lookups
carry, and the RTL now uses the hook's form.
