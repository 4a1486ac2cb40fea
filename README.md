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

**Release 1.1 is the hand-off, and it carries three faults that this
commit mends.** The present RTL and constraints are signed off as A0, but
their B0 database is not finished, so no release of them exists yet.

The three faults of release 1.1, each with a test in the bench, the
reference models or the constraint checks that fails on release 1.1 and
passes now (run record 43; design review, Ordering review):

* A reservation bars every other lookup from its whole half while its owner
  is away. With a read in every request slot of both rings, release 1.1
  carries 0.413 lines a cycle per direction, and a full reserved half with
  400 waiting reads serves none of them. A reserved half now keeps one free
  entry for its owner and serves every other lookup from the rest (0.500 a
  cycle, and all 400 reads and the owner served).
* Stamps compared modulo 1024 are not an order, so same-line requests whose
  stamps span more than 512 displace one another for ever. Requests are now
  ordered by age from the stamp counter, and an entry's age stops at 1024.
* Shift timing held `scan_en` on its port, which stops every gated clock in
  the timer, so 17,809 endpoints were unconstrained in shift and no
  cross-clock scan hop behind a clock gate was timed for hold. The scan
  flops' SE pins are held instead, the shift constraint check keeps its
  unconstrained-endpoint and unclocked-register checks, and `make
  scan-hops` reports the shift hold of every `clk`/`rr_clk` scan hop.

| Database of the present design | Last finished at | State |
|---|---|---|
| A0 | flow of `93ebf82` (run record 44) | SIGNOFF PASS with `--record` (29 checks), every own check passing (four scan hops, worst shift hold 118.5 ps at FF), release run at `daebd94` SIGNOFF PASS (run record 45); rebuilt from an empty build folder at `9fc456b` with the same figures, identical views and every own check passing, and its release run at `6a58d38` SIGNOFF PASS with 30 checks (run record 48); `views/a0` and the A0 rows of `runs/signoff.csv` |
| B0 | none yet | The B0 stage of run records 47 to 49 ends at -32.0 ps setup and +1.5 ps hold. The closing step with its route attempts in sessions of their own routes to no violation but reads -0.2 ps setup on the new wires (run record 49); with a second sizing round on those wires it ends at +5.8 ps setup and +1.5 ps hold with 246 and 273 cells against 300 (run record 50, in progress: final database, views, sign-off and own checks not yet read) |

The build folder of run record 47 was lost with its machine. Run record 48
builds both databases again from an empty build folder. The A0 (synthesis
to final database, 2 h 22 min) repeated run 44 at every stage. B0 on it
repeated run 47 through change 2, the sizing step and the B0 stage. The
closing step sized to an estimated +5.2 ps (245 and 272 cells against 300).
Its route stopped with DRT-1231 on two untouched flops' SE pins, and the
retry's route then stood at 382 violations from pass 10 to 64, so the step
stopped and wrote no database.

CI (`.ci/run` with an empty HOME) passed on a clean clone of `8ff225d`; the
later commits change documents only.

**Release 1.1**, the hand-off, carries the three faults above. Its
databases are built by the flow of `661a282` and were signed off at the
locked limits:

* A0 is the routed database of run record 38, on the ECO-ready synthesis of
  run record 36.
* B0 is A0 with both late changes (run records 39 to 41), built by `make
  b0-db`: the two patch scripts, the sizing step, the A0 routed-database
  stage and the closing step `eco/eco_b0_close.tcl`.

| Database | Full `signoff` run with `--record` | `signoff run --release` at `7366f4b` |
|---|---|---|
| A0 | SIGNOFF PASS, 29 checks (run 38) | SIGNOFF PASS, 30 checks |
| B0 | SIGNOFF PASS, 30 checks (run 41) | SIGNOFF PASS, 31 checks |

A release run allows nothing open, and in both `record` finds the figures
equal to those in `runs/signoff.csv` and `rebuilt` finds the committed views
equal to the rebuilt ones. Every own check passes on both (`make own-checks`
in run 38, `make b0-own-checks` in run 41). `views/b0` and the B0 rows of
`runs/signoff.csv` still hold release 1.1's B0. `views/a0` and the A0 rows
now hold the A0 of this commit (run record 44), so a release run of release
1.1's A0 must be made at `7366f4b`, where the files are its own.

One `make signoff` from an empty build folder, in a fresh clone of
`895b1f4`, whose build inputs are those of release 1.1, rebuilt both
databases and signed both off (run record 42): A0 SIGNOFF PASS with 29
checks and B0 SIGNOFF PASS with 30, `record` equal to the recorded figures
in both, and every own check of both passing (`MAKE_EXIT=0`). It was begun
at `40b1139`, ended by the end of a session during the A0 own checks, and
run again in the same folder, where every A0 stage was kept by its content
stamp. The rebuilt A0 is identical to run 38's but for source paths, and
the rebuilt B0 has the netlist, extraction and GDS of run 41.

Release 1.1 against the targets:

| Target | Specification | A0 (run 38) | B0 (run 41) | Source |
|---|---|---|---|---|
| Lookups per cycle | >= 2.0 | 2.000 | 2.000 | `signoff` goals, bench `+test=workload` |
| Lines per cycle, CW and CCW ring | >= 0.5 each | 0.500 and 0.500 | 0.500 and 0.500 | `signoff` goals |
| Main clock, setup | 1.25 ns at SS, 5% OCV, 40 ps uncertainty | +24.9 ps (func, SS); shift met | +2.1 ps (func, SS); shift met | `signoff` slack |
| Hold | met at SS, TT and FF | +1.9 ps (FF) | +1.9 ps (FF) | `signoff` slack |
| Port budgets and port-register skew | 62.5 ps of the mean arrival | 36.4 ps | 37.3 ps | `signoff` clocks |
| Clock-pin slew at TT | 60 ps | 53.6 ps | 55.0 ps | `signoff` clocks |
| Clock insertion and skew at SS (own check) | 450 ps and 150 ps | clk 341.0 ps and 77.5 ps | clk 343.5 ps and 78.6 ps, rr_clk 243.3 ps and 29.6 ps | `scripts/check_clock_tree.tcl` |
| Slew, capacitance | Liberty limits | met; worst slew 298.7 ps against 320 | met; worst slew 309.2 ps | `signoff` electrical |
| Static IR drop, sign-off's load | 3% per rail, fed at the bumps | 2.68% VDD, 2.90% VSS | 2.68% VDD, 2.90% VSS | `signoff` ir |
| Static IR drop at 2.5 mW a macro (own check) | block's 2% of the 3% | 1.83% VDD, 1.39% VSS | | `make ir-static` (run record 37) |
| Power | | 101.9 mW at TT under the workload | 101.8 mW | `signoff` power |
| Routing | M1 to M7, no violation | 0 violations, 658,592 um of wire | 0 violations, 671,210 um | `signoff` routing |
| DRC | no class beyond a stock block's | no judged class | no judged class | `signoff` drc |
| LVS, crossings, structure | | pass | pass | `signoff` |
| Equivalence to the synthesized netlist | proved | pass | pass, every point | `signoff` equiv |
| Cells | about 50,000 (limit 100,000) | 41,947 synthesized; 51,987 in the final netlist | 42,591 synthesized; 52,381 placed | `signoff` size and placement |
| Cells per late change | at most 300 added or moved | | change 1: 212, change 2: 296 (new cells, and A0 cells with a new footprint or place, each counted for every change whose cone holds it) | `eco/eco_b0_close.tcl`; `signoff` frozen: 398 added, 4 removed, 12 moved over both |
| Frozen start | ports, pins, outline, clock tree, grid layers kept | | pass | `signoff` frozen |
| SLVT share | at most 32% | 13.6% | 14.5% | `check_floorplan` |
| Outline | frozen at RTL freeze | die 186.136 x 95.228 um, core 181.764 x 90.720 um | same | `check_floorplan` |
| Final utilization | | 59.0% of the core | 59.3% | `signoff` placement |
| Scan | eight chains, flushed | 8 chains of 1337 and 1338 flops | 1338 and 1339 flops | `check_floorplan`, `scripts/scan_shift.sh` |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | 99.8% and 99.1% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% | 100% and 100% | `signoff` mutants |
| Gate-level bench | synthesized and final netlists | 24 of 24 runs pass | 24 of 24 | `signoff` gatesim |

B0's setup margin of 2.1 ps, on an enable of entry 23's payload clock gate
that both changes lengthen, is the thinnest figure of the release, and
change 2 ends 4 cells under its limit. The history of each figure is in
`runs/index.rst`.

What closed B0: the patches hang gates on the hit nets far from their
drivers, because the A0 netlist has no net for the hit entry's escalated bit
(design review, finding 6). The sizing step (`eco/eco_b0_size.tcl`) sizes the
patch gates and those drivers and puts the patch gates of failing A0 nets
behind one buffer at the driver for both changes. The A0 routed-database
stage then swaps, adds repeaters and routes every wire again, which
converges in 22 passes (run record 40). On its wires four clock-gate enables
still missed by up to 10.8 ps. The closing step sizes the changes' cells and
the combinational cells of their cones on those wires, routes only the 18
nets of the eight cells it resized, and swaps again on the new extraction
(run record 41).

**Release 1.0** handed over the A0 of run record 30, signed off, and the B0
of run record 31, not signed off, because sign-off's equiv left 1,122 of its
registers undecided on the SEC-DED parity trees that the flat synthesis
rebuilt differently for A0 and B0. Its databases were built by the flow of
`3efe43e`, and its figures are in run records 30 to 34 and the specification
under Release 1.0. Release 1.1 replaces it.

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
  `rr_clk` and fails on a bad input (run record 43).
* The A0 of this commit (flow of `93ebf82`): routed to no violation,
  SIGNOFF PASS with 29 checks and `--record`, every own check passing,
  among them the first `make scan-hops` on a routed database, and its views
  in `views/a0` (run record 44).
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
  floorplan (`make power-sources-check`). On the A0 of run 38 and the B0 of
  run 41 all pass (clk insertion 341.0 ps and 343.5 ps, skew 77.5 ps and
  78.6 ps on the extracted wires).
* Every sign-off check of both release databases (A0 in run 38, B0 in run
  41): setup, hold in both modes, clock-pin slew at TT, port-register skew,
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
  nets, 127 and 213 cells on the A0 of run 38 (run record 39), each proved by ABC against the synthesis of the
  patched RTL (split clock-gate copies are compared with the synthesized
  gate), with a wrong patch refused (`make b0-eco-case`, run record 24).
  Applied to the routed A0 database with full reroutes (run records 29
  and 31).
* B0 database: signed off (run 41), and its own checks pass.
* B0 sizing step (`eco/eco_b0_size.tcl`, run records 39 and 40): patch
  gates and the A0 drivers of the nets they load take larger sizes, and the
  patch gates of failing A0 nets move behind one buffer at the driver for
  both changes; each change's cells are counted against 300 and a held cell
  that changes stops it. On the routed B0 of the run-38 A0 it gives -12.0 ps
  from -235.0 ps, and a second run writes the same database. `make
  b0-size-case` sees it stop at a limit of 218.
* The B0 routed-database stage's route converges: 22 passes to no violation
  on the B0 of run 40, where run 39's stood at 12 after 34 passes. The cause
  was found with a report after every pass (run record 40).
* B0 closing step (`eco/eco_b0_close.tcl`, run record 41): sizing of the
  changes' cells and the combinational cells of their cones on the routed
  wires, a route of the resized cells' nets alone, and the SL swap again. It
  takes the final B0 from -10.8 ps to +2.1 ps with eight cells resized, and
  fails if a cell outside the cones changes, a net changes its pins, the
  route ends with violations or the slack misses. `make b0-close-case` sees
  its count stop at a limit of 271.
* Worst paths (`make worst-paths`) of both release databases, with the
  clock-gate enables among the endpoints (run record 41).
* Sign-off's equiv on B0 with the ECO-ready synthesis: every point proved on
  the sized B0 layout database in 44 s (run record 39) and on the final B0
  (run record 41).
* `make signoff` builds and signs off B0 after A0 (`make b0-signoff`: the
  patched tree, the B0 database, its views, sign-off and own checks).
* Release 1.1, with both databases signed off, and release 1.0 before it,
  with B0 not signed off (Status).
* A clean `make signoff` of release 1.1 (`895b1f4`, begun at `40b1139`)
  from an empty build folder: both databases rebuilt and signed off, every
  own check passing (run record 42). The clean `make signoff` of `d8e9003`
  did the same for release 1.0 (run records 32 and 34).

Open (nothing stands in `signoff/pending`):

* B0 of the present design, and with it a new release. On the A0 of
  `93ebf82`, late change 1 patches 128 cells and late change 2 149, both
  proved. Change 2 routes to no violation with hold +2.3 ps at FF, the
  sizing step ends at -74.8 ps with 189 and 219 cells against 300, and the
  B0 stage at -32.0 ps setup and +1.5 ps hold. The closing step's sizing
  reaches an estimated +5.2 ps with 245 and 272 cells against 300. Its route
  first stops with DRT-1231 on two untouched flops' SE pins. The retry's
  route then ends with 382 violations after 64 passes (141 shorts, most on
  M2 to M4), the count that the first route had reached before it stopped.
  So the closing step fails, and it needs to route in one attempt (run
  record 48). Open after it: B0's
  views into `views/b0`, its sign-off with `--record` (`views/b0` and the B0
  rows of `runs/signoff.csv` hold release 1.1's B0 until then), `make
  b0-own-checks` with the shift hold of B0's cross-clock scan hops, its
  release run, and one `make signoff` from an empty build folder, which
  must not run beside another detailed route (two do not fit in 48 GB, run
  record 45).
* `doc/integration.rst` quotes the timing models of release 1.1's views
  (for example `ccw_req_out_valid` and the clock-tree model's range), while
  `views/a0` holds the A0 of `93ebf82`. Its figures are brought to the new
  release's views when that release is made.
* The closing step now takes up to 272 of change 2's 300 cells, so little
  room is left for a further change on this A0 (run record 47).
* Margins of this commit's A0: setup +15.3 ps after the routed-database
  stage, 9.6 ps less than release 1.1's A0, and hold +0.8 ps there (run
  record 44); in the stage's last swap rounds 98 endpoints stayed under its
  50 ps margin with no cell left to swap. B0's patches add gates to the
  tracker's decision paths, so B0 setup on this A0 is not known yet.
* The late changes' global route of every net cleared its last overflow
  (one track in the M5 strap pair's column at x 72.4 um) only in the 29th of
  its 30 extra iterations (run record 46), and in the 18th with the clock
  nets' wires kept (run record 47), so a few more wires there could make it
  fail.
* The B0 stage runs without its hold repair (`HOP_ECO_HOLD=0`), because its
  first extraction reads the nets that the sizing step left unrouted as bare
  pins: in a trial it read hold at -46.3 ps where the sizing step reads +3.2
  ps, and added 207 delay cells (run record 40). Hold is judged on the final
  extraction (+1.9 ps at FF on the B0 of run 41).
* The ECO-ready A0 netlist has no net for the hit entry's escalated bit
  (`cw_table_escalated`, `ccw_table_escalated`), so change 1 builds it from
  the 32 hits, and the patches of both changes hang on the hit nets (ECO
  review, finding 6). The sizing step spends 75 of change 1's and 86 of
  change 2's 300 cells on that, and change 2 ends at 296 after the closing
  step. A hook on those nets in synthesis would remove the cause, but it
  needs a new A0.
* Margins of release 1.1: B0 setup +2.1 ps at SS on one entry gate's
  enable, hold +1.9 ps at FF on both databases, and the VSS drop at
  sign-off's load 0.7 mV under the limit. A0 has 24.7 ps less setup margin
  than release 1.0's, which is the ECO hooks' cost.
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
  twelve threads. The closing step of run 41 routed its 18 nets alone to no
  violation in 28 min, so the fault may not be general, but the stage has
  not been tried that way again.
* `eco/eco_b0_close.tcl` repeats the legalization of resized cells and the
  step that takes the wires of their nets from `eco/eco_b0_size.tcl` and
  `flow/eco.tcl`. One proc in `eco/eco_common.tcl` could serve the two B0
  scripts, but that file is an input of every B0 stage, so the change waits
  for the next rebuild of B0. `flow/eco.tcl` is an input of A0.
* Hold cells: 3,427 in the final A0 netlist of run 38, still thousands. Most pad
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
dates of the netlists, scripts and the A0 database, which change only with
their content in a checkout, but a copied build folder that loses its dates
builds B0 again. A build folder made before the B0 stamps existed has none,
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
