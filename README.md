# Tamarisk-HOP

Tamarisk-HOP is the home ordering point of one cache slice in a 32-slice
ring processor. It sits on a clockwise and a counter-clockwise ring stop,
stamps every request for a line homed in its slice, orders it in a 32-entry
tracker, and either sends it to the slice or bounces it to its requester as a
retry. A retry buffer of twelve 32x46 SRAM macros holds write data with
SEC-DED protection until the slice has taken it. The block is one flat level
in ASAP7 at 800 MHz.

![Routed layout](doc/layout_final.png)

The routed A0 block of this commit (run record 44), 186.1 x 95.2 um: the twelve retry-buffer macros along the
south edge (dark grey), the twelve M7 bands kept free for the top's bridge
buses (light blue), the block's own M7 wires (orange) and M6 wires (grey),
and the tracker, lookup and register regions (orange outlines).

## Status

**Release 1.2 is the hand-off.** Both of its databases carry the present RTL
and constraints, and both are signed off at the locked limits:

* A0 is the routed database of run record 44, built by the flow of
  `93ebf82` and rebuilt identically from empty build folders in run records
  48, 49 and 52.
* B0 is that A0 with both late changes (run records 49 and 50), built by
  `make b0-db` at `a92de6e`: the two patch scripts, the sizing step, the A0
  routed-database stage and the closing step `eco/eco_b0_close.tcl`, which
  sized again on its own routed wires in a second round. The clean `make
  signoff` of run record 52 rebuilt it at `8a40ee0` with the same figures
  and views.

| Database | Full `signoff` run with `--record` | `signoff run --release` at `9e720a5` | Own checks |
|---|---|---|---|
| A0 | SIGNOFF PASS, 29 checks (run 44); 30 checks with record equal in runs 48 and 49 | SIGNOFF PASS, 30 checks (run 50) | `make own-checks` passes (run 49): four scan hops, worst shift hold 118.5 ps at FF |
| B0 | SIGNOFF PASS, 30 checks (run 50) | SIGNOFF PASS, 31 checks (run 50) | `make b0-own-checks` passes (run 50): four scan hops, worst shift hold 115.0 ps at FF |

A release run allows nothing open, and in both `record` finds the figures
equal to those in `runs/signoff.csv` and `rebuilt` finds the committed views
in `views/a0` and `views/b0` equal to the rebuilt ones.

Release 1.2 mends three faults of release 1.1, each with a test in the
bench, the reference models or the constraint checks that fails on release
1.1 and passes on both databases now (run record 43; design review,
Ordering review):

* A reservation barred every other lookup from its whole half while its
  owner was away. With a read in every request slot of both rings, release
  1.1 carries 0.413 lines a cycle per direction, and a full reserved half
  with 400 waiting reads serves none of them. A reserved half now keeps one
  free entry for its owner and serves every other lookup from the rest
  (0.500 a cycle, and all 400 reads and the owner served).
* Stamps compared modulo 1024 are not an order, so same-line requests whose
  stamps spanned more than 512 displaced one another for ever. Requests are
  now ordered by age from the stamp counter, and an entry's age stops at
  1024.
* Shift timing held `scan_en` on its port, which stops every gated clock in
  the timer, so 17,809 endpoints were unconstrained in shift and no
  cross-clock scan hop behind a clock gate was timed for hold. The scan
  flops' SE pins are held instead, the shift constraint check keeps its
  unconstrained-endpoint and unclocked-register checks, and `make
  scan-hops` reports the shift hold of every `clk`/`rr_clk` scan hop.

One `make signoff` of `8a40ee0` from an empty build folder in a clean
checkout, on a new machine, ran to its end with exit status 0 in 6 h 35 min
(run record 52). It rebuilt A0 as run 44 and B0 as runs 49 and 50 at every
stage, wrote views identical to `views/a0` and `views/b0`, gave SIGNOFF
PASS for A0 (30 checks) and for B0 (31 checks), each with `lock` passing
and the record equal, and passed every own check of both, B0's cross-clock
scan hops among them. Its parts run one after another, and only one
detailed route may run at a time (two do not fit in 48 GB, run record 45).

CI (`.ci/run` with an empty HOME) passed on a clean clone of `1e446e4`.
The later commits change documents only.

Release 1.2 against the targets:

| Target | Specification | A0 (run 44) | B0 (run 50) | Source |
|---|---|---|---|---|
| Lookups per cycle | >= 2.0 | 2.000 | 2.000 | `signoff` goals, bench `+test=workload` |
| Lines per cycle, CW and CCW ring | >= 0.5 each | 0.500 and 0.500 | 0.500 and 0.500 | `signoff` goals |
| Main clock, setup | 1.25 ns at SS, 5% OCV, 40 ps uncertainty | +15.3 ps (func, SS); shift met | +5.8 ps (func, SS); shift met | `signoff` slack |
| Hold | met at SS, TT and FF | +0.8 ps (FF) | +1.5 ps (FF) | `signoff` slack |
| Port budgets and port-register skew | 62.5 ps of the mean arrival | 32.6 ps | 34.8 ps | `signoff` clocks |
| Clock-pin slew at TT | 60 ps | 51.2 ps | 48.5 ps | `signoff` clocks |
| Clock insertion and skew at SS (own check) | 450 ps and 150 ps | clk 334.7 ps and 67.7 ps, rr_clk 244.3 ps and 35.9 ps | clk 338.6 ps and 72.3 ps, rr_clk 244.8 ps and 36.4 ps | `scripts/check_clock_tree.tcl` |
| Shift hold of the `clk`/`rr_clk` scan hops (own check) | met at FF | 4 hops, worst 118.5 ps | 4 hops, worst 115.0 ps | `make scan-hops` |
| Slew, capacitance | Liberty limits | met; worst slew 294.2 ps against 320 | met; worst slew 307.2 ps | `signoff` electrical |
| Static IR drop, sign-off's load | 3% per rail, fed at the bumps | 2.68% VDD, 2.92% VSS | 2.68% VDD, 2.92% VSS | `signoff` ir |
| Static IR drop at 2.5 mW a macro (own check) | block's 2% of the 3% | 1.74% VDD, 1.53% VSS | | `make ir-static` (run record 49) |
| Power | | 101.8 mW at TT under the workload | 101.8 mW | `signoff` power |
| Routing | M1 to M7, no violation | 0 violations, 642,940 um of wire | 0 violations, 654,728 um | `signoff` routing |
| DRC | no class beyond a stock block's | no judged class | no judged class | `signoff` drc |
| LVS, crossings, structure | | pass | pass | `signoff` |
| Equivalence to the synthesized netlist | proved | pass | pass | `signoff` equiv |
| Cells | about 50,000 (limit 100,000) | 44,578 synthesized; 54,710 placed | 44,658 synthesized; 55,080 placed | `signoff` size and placement |
| Cells per late change | at most 300 added or moved | | change 1: 246, change 2: 273 (new cells, and A0 cells with a new footprint or place, each counted for every change whose cone holds it) | `eco/eco_b0_close.tcl`; `signoff` frozen: 374 added, 4 removed, 17 moved over both |
| Frozen start | ports, pins, outline, clock tree, grid layers kept | | pass | `signoff` frozen |
| SLVT share | at most 32% | 13.7% | 14.3% | `check_floorplan` |
| Outline | frozen at RTL freeze | die 186.136 x 95.228 um, core 181.764 x 90.720 um | same | `check_floorplan` |
| Final utilization | | 60.6% of the core | 60.9% | `signoff` placement |
| Scan | eight chains, flushed | 8 chains of 1,345 and 1,346 flops | 1,347 and 1,348 flops | `check_floorplan`, `scripts/scan_shift.sh` |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | 99.8% and 99.1% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 | 29 of 30 (96.7%) and 100% | 29 of 30 (96.7%) and 100% | `signoff` mutants |
| Gate-level bench | synthesized and final netlists | 24 of 24 runs pass | 24 of 24 | `signoff` gatesim |

B0's setup margin of 5.8 ps, on the enable of entry 6's payload clock gate
behind a long net that both changes load, is the thinnest figure of the
release, and hold is +0.8 ps at FF on A0. The history of each figure is in
`runs/index.rst`.

What closed B0: the patches hang gates on the hit nets far from their
drivers, because the A0 netlist has no net for the hit entry's escalated bit
(design review, finding 6). The sizing step (`eco/eco_b0_size.tcl`) sizes the
patch gates and those drivers and puts the patch gates of failing A0 nets
behind one buffer at the driver for both changes, ending at -74.8 ps. The A0
routed-database stage then swaps, adds repeaters and routes every wire
again, in 9 passes to no violation, and ends at -32.0 ps. The closing step
sizes the changes' cells and the combinational cells of their cones on
those wires (+5.2 ps estimated) and routes only the resized cells' nets,
each attempt in a session of its own. The route moved the worst path to
-0.2 ps, so a second round sized two buffers on the new wires and routed
their 3 nets, ending at +5.8 ps (run records 49 and 50).

**Release 1.1** handed over the A0 of run record 38 and the B0 of run record
41, built by the flow of `661a282`, both signed off with the constraints of
that time (release runs at `7366f4b`). It carries the three faults above,
and release 1.2 replaces it. Its figures are in run records 38 to 42.

**Release 1.0** handed over the A0 of run record 30, signed off, and the B0
of run record 31, not signed off, because sign-off's equiv left 1,122 of its
registers undecided on the SEC-DED parity trees that the flat synthesis
rebuilt differently for A0 and B0. Its databases were built by the flow of
`3efe43e`, and its figures are in run records 30 to 34 and the specification
under Release 1.0.

## RTL freeze and outline

The RTL was frozen at commit `56e20b9`. It changed at commit `2f07263`,
because the closure review found that the lane valid bits were not reset
(every lane stage now clears under a reset of both domains; see
`doc/design_review.rst`, Closure review). That change adds about 21 gates and
no flops, and the synthesized area stays 7,603 um2. It changed again for the
ordering review's age order and reservation (run record 43), which adds 67
flops and about 2,600 cells, so the present netlist fills the core at 47.9% before placement (the floorplan check prints both). The outline stays the one
fixed at freeze: die 186.136 x 95.228 um (17,725 um2) and core 181.764 x
90.720 um (16,490 um2), 46.1% and 2.004:1, as the specification states under
Outline. The flow now sets this die and core directly (`flow/floorplan.mk`),
because 46% utilization of the new netlist drew a die 18 um2 larger.

## Closed and open

Closed at this commit:

* Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and
  design review (`doc/design_review.rst`, with the closure review's findings
  and the run or test that covers each).
* The ordering review's three faults of release 1.1 are mended in the RTL and
  the shift constraints, and each has a test that fails on release 1.1 and
  passes now: the line rate with a read in every slot of both rings and the
  reserved full half (`+test=full`, `+test=starvation`), the six same-line
  writes and a scoreboard check against displacement in a circle
  (`+test=starvation`, every run), and the shift constraint check with its
  bad input (`tests/run_constraint_cases.sh`, in `make check-cases`). `make
  scan-hops` reports the shift hold of every scan hop between `clk` and
  `rr_clk` and fails on a bad input (run record 43). Both databases of
  release 1.2 carry the mends.
* The A0 of release 1.2 (flow of `93ebf82`): routed to no violation,
  SIGNOFF PASS with 29 checks and `--record`, every own check passing,
  among them the first `make scan-hops` on a routed database, and its views
  in `views/a0` (run record 44). Rebuilt identically from empty build
  folders in run records 48 and 49.
* Reference model (`model/`, with a B0 switch), full RTL (`rtl/`), testbench
  (`tb/`) whose runs pass on the RTL and on the synthesized and final
  netlists (`signoff` bench and gatesim), coverage and mutants over the bar,
  coverage in CI.
* Lane valid bits clear under a reset of both domains: every bench run
  starts from random lane flits, and the four-state check requires the lane
  valids to be a known 0 (each fails on the old RTL or a bad case).
* The whole flow from a clean checkout to GDS, and the project's own checks,
  each seen to fail on a bad input: floorplan and layout targets
  (`scripts/check_floorplan.tcl`), clock-tree targets
  (`scripts/check_clock_tree.tcl`), four-state simulation
  (`scripts/xcheck.sh`), scan shift through all eight chains
  (`scripts/scan_shift.sh`), and the committed feed points against the
  floorplan (`make power-sources-check`). On the A0 of run 44 and the B0 of
  run 50 all pass (clk insertion 334.7 ps and 338.6 ps, skew 67.7 ps and
  72.3 ps on the extracted wires).
* Every sign-off check of both release databases (A0 in runs 44 and 49, B0
  in run 50): setup, hold in both modes, clock-pin slew at TT, port-register skew,
  slew and capacitance, static IR drop, DRC, LVS, the frozen start and
  equivalence.
* Power grid: sixteen straps over each macro, M6 and M8 on a 6 um pitch,
  2 um M8 and M9 straps, fed every 2 um along each M9 strap under a bump
  (runs 27 and 30).
* Routed-database stage (`flow/eco.tcl`, `HOP_ECO_REPAIR=slew`): SL swaps
  on failing paths and slow drivers with a hold guard, repeaters on nets and
  clock pins that a swap cannot fix, every wire routed again, the swap once
  more on the new wires (run records 28 and 30).
* Clock tree: split clock gates (run 25). The macros' clock pins hang on the
  tree builder's macro tree, which it balances with the register tree; the
  specification says so.
* Hand-off views: `make views` writes GDS, LEF abstract, Liberty at SS, TT
  and FF (one corner a session), netlist, SPEF and mode constraints of a
  routed database. The abstracts and models in `views/a0/` and `views/b0/`
  come from the A0 and B0 databases above, and `signoff` compares them with
  the rebuilt ones (`[[rebuilt]]`, passes in both release runs). The models
  are written without the constraints' 10 fF port loads (commit `a5307d2`),
  which had put 10 fF on every input pin and about 28 ps on every output
  arc at SS, and they carry no derate, because `write_timing_model` leaves
  the derates out. `doc/integration.rst` gives what integration needs beyond
  the views.
* B0 at RTL: both late changes as patches in `eco/` on a copy of the tree
  (`make b0-rtl`, `make b0-function`). Bench 16 of 16, coverage 99.8% and
  99.1%, mutants 30 of 30 and 20 of 20 on B0 (runs 18 and the ECC sweep);
  the starvation case fails on A0 and passes on B0. Every B0 run compares
  `ESC_WINS` with the scoreboard's own count of escalated wins, and the
  random run takes it to 255, clears it while wins come, and has cycles in
  which both lookups win. A count that adds one for two wins, wraps, counts
  CW alone or counts wins of the older stamp fails the random run.
* B0 patches: both late changes as netlist patches on the A0 database's own
  nets, 128 and 149 cells on the A0 of run 44 (run records 45 to 50), each proved by ABC against the synthesis of the
  patched RTL (split clock-gate copies are compared with the synthesized
  gate), with a wrong patch refused (`make b0-eco-case`, run record 24).
  Applied to the routed A0 database with full reroutes (run records 29
  and 31).
* B0 database: signed off (run 50), and its own checks pass, among them
  the shift hold of its four cross-clock scan hops.
* B0 sizing step (`eco/eco_b0_size.tcl`, run records 39 and 40): patch
  gates and the A0 drivers of the nets they load take larger sizes, and the
  patch gates of failing A0 nets move behind one buffer at the driver for
  both changes; each change's cells are counted against 300 and a held cell
  that changes stops it. On the B0 of run 50 it gives -74.8 ps from -139.0
  ps with 189 and 219 cells, as in runs 47 to 49. `make b0-size-case` sees
  it stop at a limit of 218.
* The B0 routed-database stage's route converges: 9 passes to no violation
  on the B0 of runs 47 to 50 (22 on the B0 of run 40, where run 39's stood
  at 12 after 34 passes; run record 40).
* B0 closing step (`eco/eco_b0_close.tcl`, run records 41, 49 and 50):
  sizing of the changes' cells and the combinational cells of their cones
  on the routed wires, a route of the resized cells' nets alone with each
  attempt in a session of its own, and the SL swap again, in up to three
  rounds. On the B0 of run 50 it takes the stage's -32.0 ps to +5.8 ps in two
  rounds. It fails if a cell outside the cones changes, a net changes its
  pins, five route attempts leave violations or the slack still misses after
  the last round. `make b0-close-case` sees its count stop at a limit of
  271.
* Worst paths (`make worst-paths`) of both release databases, with the
  clock-gate enables among the endpoints (run record 50).
* Sign-off's equiv on B0 with the ECO-ready synthesis: every point proved on
  the sized B0 layout database in 44 s (run record 39) and on the final B0
  of runs 41 and 50.
* `make signoff` builds and signs off B0 after A0 (`make b0-signoff`: the
  patched tree, the B0 database, its views, sign-off and own checks).
* Release 1.2, with both databases signed off and both release runs passing,
  and releases 1.1 and 1.0 before it (Status).
* A clean `make signoff` of release 1.2 (`8a40ee0`) from an empty build
  folder, in one make with exit status 0: both databases rebuilt with views
  equal to the committed ones, both signed off, every own check passing
  (run record 52).
* A clean `make signoff` of release 1.1 (`895b1f4`, begun at `40b1139`)
  from an empty build folder: both databases rebuilt and signed off, every
  own check passing (run record 42). The clean `make signoff` of `d8e9003`
  did the same for release 1.0 (run records 32 and 34).

Open (nothing stands in `signoff/pending`):

* Change 2 takes 273 of its 300 cells, so little room is left for a
  further change on this A0 (run record 50).
* Margins of release 1.2: A0 setup +15.3 ps, 9.6 ps less than release
  1.1's A0, and hold +0.8 ps at FF (run record 44), where in the stage's
  last swap rounds 98 endpoints stayed under its 50 ps margin with no cell
  left to swap; B0 setup +5.8 ps at SS on one entry gate's enable and hold
  +1.5 ps at FF (run record 50); the VSS drop at sign-off's load 0.6 mV
  under the limit on both.
* The late changes' global route of every net cleared its last overflow
  (one track in the M5 strap pair's column at x 72.4 um) only in the 29th of
  its 30 extra iterations (run record 46), and in the 18th with the clock
  nets' wires kept (run record 47), so a few more wires there could make it
  fail.
* The B0 stage runs without its hold repair (`HOP_ECO_HOLD=0`), because its
  first extraction reads the nets that the sizing step left unrouted as bare
  pins: in a trial it read hold at -46.3 ps where the sizing step reads +3.2
  ps, and added 207 delay cells (run record 40). Hold is judged on the final
  extraction (+1.5 ps at FF on the B0 of run 50).
* The ECO-ready A0 netlist has no net for the hit entry's escalated bit
  (`cw_table_escalated`, `ccw_table_escalated`), so change 1 builds it from
  the 32 hits, and the patches of both changes hang on the hit nets (ECO
  review, finding 6). On release 1.1's B0 the sizing step spent 75 of
  change 1's and 86 of change 2's 300 cells on that. A hook on those nets in synthesis would remove the cause, but it
  needs a new A0.
* The B0 stage of run 41 ran with a per-pass violation report of the
  router set in the environment (`DETAILED_ROUTE_ARGS`), outside the
  committed files, which stored every pass's violations in its database;
  the clean build of run 42 ran without it and has the same netlist,
  extraction and GDS in a database 1.6 MB smaller. The flow does not refuse
  a `DETAILED_ROUTE_ARGS` set in the environment, so a release build must be
  run without it.
* The release-1.0 databases have no worst-path excerpt, because this
  machine did not hold them.
* The B0 stage of release 1.0 sized 13 A0 lookup-address flops that its
  dont-touch list missed (bussed names), and B0 of release 1.0 keeps them
  (run record 31; change 1 counts 154 cells with them). The stage now holds
  cells with the database's own dont-touch flag (`make check-eco-hold`: 0 of
  11,146 bussed cells sized when held, 21 without it). Its option to free
  change 1's whole cone (`HOP_ECO_SIZE_CONE`) sized 303 cone cells on the B0
  of run 39 and stopped at 430 cells against 300, so the B0 rule does not
  use it. The closing step frees the combinational cells of both changes'
  cones instead, but on the routed wires and after the stage, where only a
  few paths still miss. The option stays in `flow/eco.tcl`, an input of the
  A0 database, until A0 is built again.
* Sign-off charges each macro its Liberty power (4.44 mW) plus the 2.5 mW
  of the power plan, 83.3 mW in all, while the specification's table
  assumes 2.5 mW a macro. The grid was designed for sign-off's load.
* In run 26 a route of only the changed nets of a routed database stopped
  with DRT-1231 on untouched scan-enable pins, and after retries stalled at
  773 violations. The stage and the late changes therefore route every
  signal wire again along the stored guides, which takes 41 to 102 min at
  twelve threads. The closing step routes only its resized cells' nets.
  On the B0 of runs 47 to 50 its first attempt stopped with DRT-1231 on the
  SE pins of two flops it had not touched, and the next attempt, in a new
  session with those flops' signal nets unrouted too, routed to no
  violation. The stage has not been tried that way again.
* `eco/eco_b0_close.tcl` repeats the legalization of resized cells and the
  step that takes the wires of their nets from `eco/eco_b0_size.tcl` and
  `flow/eco.tcl`. One proc in `eco/eco_common.tcl` could serve the two B0
  scripts, but that file is an input of every B0 stage, so the change waits
  for the next rebuild of B0. `flow/eco.tcl` is an input of A0.
* Hold cells: 3,427 in the final A0 netlist of release 1.1 (run 38), still thousands. Most pad
  functional `clk` paths.
* Known weaknesses: a reservation whose owner never returns keeps one entry
  of its half and bars any other reservation there until `rst_n`, so an
  escalated request of that half can be bounced for as long as the half has
  fewer than two free entries (design review, Ordering review, finding 5); a
  write in Data whose data never comes holds its line for good once its age
  reaches 1024 (finding 6); no run is known to meet an escalated win at equal
  age, which `ESC_WINS` counts (finding 7); one line is always served, but a
  single request can wait long, since a request not served within 1024
  stamps counts as the youngest (a model of the rules with 32 requesters of
  one line, run for the ordering review, saw waits of about 12,000 cycles);
  the mutant that holds the test enable of the tracker's CW age clock gate at
  1 survives, because it only clocks flops whose next value equals their
  present one or is written again before use, which sign-off's proof did not
  finish; at
  `TRACKER_DEPTH` 24 the workload's busiest half holds up to 11 of its 12
  entries, so a slice slower than the bench's model would bounce requests at
  the line rate (run record 35); the depth-24 runs are in CI but outside
  sign-off, so coverage, mutants and the netlists are judged at depth 32
  only; the four-state check on the RTL takes an unknown
  `if` condition as false; the scan shift simulation has zero cell delays;
  the lane-reset checks allow one edge of slack at the start of the clear and
  drop any flit in the two release edges without questioning it, and never
  release `rr_rst_n` before `rst_n`; the B0 bench reads its cases from
  `build/b0` wherever its tree was built; the B0 workload run sees at most
  one escalated win, so its ESC_WINS reads check little and the random run
  carries that check; the bench's requester model queues the data of every
  earlier attempt of an open write, so a heavier hot-line trial stalled on
  both steppings at its drain (run record 33; the drain now fails a run that
  gives any request up, which no committed run does); on the A0 of run 30 one new flop of change 2
  (`u_csr.esc_wins_count[1]_reg`) found no free-running leaf in the
  shortest chains, so its scan hop crosses leaves (it met hold as routed in
  run 31); the routed-database stage's TT clock-slew session counts
  clock-gate clock pins that sign-off does not (it repeated a pin at 65.8 ps
  that sign-off did not flag); `make signoff` does not regenerate
  `signoff/power_sources.toml`, and only the own check
  `power-sources-check` catches stale points (the build of `1447b11` first
  read 5.20% on stale ones); on the grid of run 23, 146 of the 469 south M5
  pins lined up with a macro strap, which was not counted again on the new
  grid.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI suite: lock, bench with coverage and mutants, the bench at `TRACKER_DEPTH` 24 and its depth check's bad inputs, unit and model tests, the four-state reset check with its bad input, the flow to global placement, its floorplan and constraint checks with their bad inputs, and the early sign-off |
| `make signoff` | Everything from a clean checkout to GDS for A0, then B0 from it, the views of both, the full `signoff` run of each and the project's own checks; fails if any part fails |
| `make final` | Synthesis to the final database, netlist, SPEF and GDS in `build/tamarisk_hop/` (stages: `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `eco`, `final`) |
| `make own-checks` | The project's own checks on the final database: the feed points against the floorplan, floorplan targets, clock-tree targets, four-state simulation of the RTL and of the final netlist, scan shift through every chain, the scan hops' shift hold, and each check's bad inputs |
| `make scan-hops` | The shift hold of every scan hop between `clk` and `rr_clk` in the final A0 database at both corners, and its bad input (`SCAN_HOPS_DB=build/b0_db SCAN_HOPS_CASE=` for B0); part of the own checks |
| `make views` | Hand-off views of the routed A0 database in `build/views/a0/` (`VIEWS_DB=build/b0_db` for B0) |
| `make b0-eco-case` | The B0 patch script's bad input: a wrong change-1 patch that its proof must refuse |
| `make b0-size-case` | The B0 sizing step at a limit of 218 cells, which must stop on change 2 (part of the B0 own checks) |
| `make b0-close-case` | The B0 closing step at a limit of 271 cells, which must stop on change 2 before its route (part of the B0 own checks) |
| `make b0-equiv` | The final B0 netlist against the synthesis of the patched RTL by the patch script's proof, and the A0 netlist against change 1's synthesis, which must fail (part of the B0 own checks) |
| `make power-sources-check` | The committed feed points against those generated from the floorplan, and a moved point, which must differ (part of `make own-checks`) |
| `make b0-rtl`, `make b0-function` | The B0 tree (both late changes applied to a copy in `build/b0/`) and its bench, coverage and mutants |
| `make b0-db`, `make b0-signoff` | The B0 database in `build/b0_db/` from the A0 final database, and its views, sign-off and own checks |
| `make power-sources` | Writes the IR-drop feed points at the bump sites (`signoff/power_sources.toml`) from the floorplan |
| `make model` | The Murphi protocol models (needs the Debian package `rumur`) |
| `scripts/guide_edges.tcl` | Counts a database's global-route guides across the gcell edges of one horizontal layer and lists the edges over a capacity (run by `openroad` with `GUIDES_ODB`, `GUIDES_LAYER`, `GUIDES_CAP`; run record 46) |
| `tb/run_bench.sh` | The twelve bench runs under Verilator (`BENCH_DEPTH=24` runs them with the design and bench at that depth, `BENCH_TREE=build/b0` on the B0 tree) |
| `make bench-depth24`, `make b0-bench-depth24` | The twelve runs of the A0 and the B0 bench at `TRACKER_DEPTH` 24, with cases made for that depth |
| `make bench-depth-cases` | The scoreboard's depth check on two copies where the bench and the design differ in depth, which must fail |

The test command, which `.ci/run` calls, is `make test`.

An A0 stage is redone when the content of its inputs changes, never on a
date alone. B0's synthesis follows the content of the patched RTL through
its own stamps, so a change to the bench hunks of a patch redoes nothing
below it. The B0 database stages below synthesis are plain make rules on the
dates of the netlists, scripts and the A0 database, so a new checkout beside
an existing build folder, or a copied build folder that loses its dates,
builds B0 again from change 1 (run record 50). A build folder made before the B0 stamps existed has none,
so its first make synthesizes B0 again and then rebuilds the B0 database. Most stages run at six threads, detailed routing, the routed-database
stage and the B0 scripts at twelve, and results repeat exactly at those
counts. Both release databases were built at these counts; the routers'
CPU-time ratios at pin access (11.9 and 10.7 under load) show twelve threads
(run record 32).

The project needs these tools, all on the machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and `signoff`. `signoff` is the project's
sign-off: only its SIGNOFF PASS counts as signed off. `build/` should be a link
to a folder outside the checkout (for example under `/var/cache`).
