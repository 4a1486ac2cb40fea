# Tamarisk-HOP

Tamarisk-HOP is the home ordering point of one cache slice in a 32-slice
ring processor. It sits on a clockwise and a counter-clockwise ring stop,
stamps every request for a line homed in its slice, orders it in a 32-entry
tracker, and either sends it to the slice or bounces it to its requester as a
retry. A retry buffer of twelve 32x46 SRAM macros holds write data with
SEC-DED protection until the slice has taken it. The block is one flat level
in ASAP7 at 800 MHz.

![Routed layout](doc/layout_final.png)

The routed A0 block (run record 38), 186.1 x 95.2 um: the twelve retry-buffer macros along the
south edge (dark grey), the twelve M7 bands kept free for the top's bridge
buses (light blue), the block's own M7 wires (orange) and M6 wires (grey),
and the tracker, lookup and register regions (orange outlines).

## Status

**Work toward release 1.1 (this commit).** The synthesis is now ready for
ECOs (run record 36): the SEC-DED encoder and decoder are mapped each on its
own, and the three decision nets that late change 1 rewires are ECO hooks.
A0 was rebuilt on this synthesis and signed off again (run record 38):
SIGNOFF PASS with 29 checks in the full run with `--record`, and SIGNOFF PASS
with 30 checks in `signoff run --release` at `0a09f6f`. Setup is +24.9 ps
against +49.6 ps for the A0 of release 1.0, which is the hooks' cost, and
hold +1.9 ps against +1.0 ps. Its static drop at the specification's 2.5 mW a
macro, measured by the own check `make ir-static`, is 1.83% on VDD and 1.39%
on VSS (run record 37), inside the block's 2% share.

B0 on this A0 (run records 39 and 40) takes change 1 with 127 cells and
change 2 with 213, each proved. Routed, it read -235.0 ps, because the new
netlist has no net for the hit entry's escalated bit and the patches load the
late hit nets far from their drivers. A sizing step (`eco/eco_b0_size.tcl`)
sizes the patch gates and those drivers and puts the patch gates of failing
nets behind one buffer at the driver for both changes. It reaches -12.0 ps
with 202 cells for change 1 and 288 for change 2 against 300. Sign-off's
equiv proves every point of a sized B0 layout database in 44 s (run record
39), so the `tool:` row has left `signoff/pending`. In run 39 the B0
routed-database stage's route did not converge (12 violations after 34
passes). A route with a report after every pass put most of the violations
in the middle of the tracker, where each failing net had gained two new wires
into the patch gates, one buffer for each change. With one buffer for both
changes the route converged in 22 passes to no violation (run record 40),
and the final B0 database exists. **It misses setup by 10.8 ps** at SS (TNS
-38.6 ps) after the SL swap on its routed wires, and hold is met at +1.2 ps at
FF. A full sign-off run of it, without `--record`, ends SIGNOFF FAIL with
28 checks passing, equiv among them on the final database, and slack,
rebuilt and record failing: slack on setup alone, rebuilt because the views
were being written beside it, and record because its figures are not the
recorded ones of release 1.0's B0. Its own checks (`make b0-own-checks`) all
pass. So B0 is not signed off and release 1.1 is not marked. The figures of
that database are from `make b0-db` with the flow of `0e620c8` (run record
40).

The hand-off stays release 1.0 below. Its databases are built by the flow of
commit `3efe43e`, the last before this synthesis, and every figure of the two
tables below comes from runs 30 and 31. The layout picture and the views in
`views/a0` are of the A0 of run record 38, and `views/b0` still holds the
release-1.0 B0 views. CI (`.ci/run` with an empty HOME) passed on a clean
clone of `9ea6d9e`, which has the new sizing step and B0 rule. The later
commits change documents only.

**Release 1.0** hands over two databases. **A0 is signed off. B0 is not
signed off**, because sign-off's equiv cannot decide 1,122 of its registers
(below). Release 1.0 listed that as a fault of the command in
`signoff/pending`, with its figure and cause, and went on from the best
routed database, so it is marked with B0 in that state. Run record 36 has
since shown that the flat synthesis, which gave A0 and B0 parity trees of
different shape, was the cause. The specification says the
same under Release 1.0.

| Database | Built in | Full `signoff` run with `--record` | `signoff run --release` at `07207e5` |
|---|---|---|---|
| A0 | run record 30, flow of `26148c9` | SIGNOFF PASS, 28 checks (run 30) | SIGNOFF PASS, 29 checks |
| B0 | run record 31, on that A0 | SIGNOFF OPEN at `c8cf55d`, 28 checks pass, equiv open with a `tool:` reason | SIGNOFF FAIL, 29 checks pass, equiv fails |

A release run allows nothing open, so B0's release run fails on the pending
equiv item and nothing else. The release runs read the views of `a5801d9`,
whose models were rewritten without the constraints' port loads, and both
pass `rebuilt`. The B0 run with `--record` wrote the same figures as run 31,
so `runs/signoff.csv` did not change. Every own check passes on both
databases (`make own-checks`, `make b0-own-checks`, run records 30 and 31).

One clean `make signoff` of `d8e9003`, from an empty build folder, rebuilt
both databases identical to those of runs 30 and 31 (SPEF and GDS differ
only in their dates) and ended with A0 SIGNOFF PASS, B0 SIGNOFF OPEN on the
pending equiv row, and every own check passing (run records 32 and 34). At
`731deb8` the views written from those databases are identical to the
committed ones, and full sign-off runs of both give the same verdicts with
29 checks passing each (run record 34). The benches gained checks after
that (run records 33 and 35), and at `94c4801` sign-off's bench, coverage,
mutants and gate-level runs pass again on both configurations. CI
(`.ci/run` with an empty HOME) passed on a clean clone of `5da33d9`,
with the depth-24 runs.

| Target | Specification | A0 (run 30) | B0 (run 31) | Source |
|---|---|---|---|---|
| Lookups per cycle | >= 2.0 | 2.000 | 2.000 | `signoff` goals, bench `+test=workload` |
| Lines per cycle, CW and CCW ring | >= 0.5 each | 0.500 and 0.500 | 0.500 and 0.500 | `signoff` goals |
| Main clock, setup | 1.25 ns at SS, 5% OCV, 40 ps uncertainty | +49.6 ps (func, SS); shift met | +14.9 ps (func, SS); shift met | `signoff` slack |
| Hold | met at SS, TT and FF | +1.0 ps (FF, both modes) | +1.7 ps (FF, both modes) | `signoff` slack |
| Port budgets and port-register skew | 62.5 ps of the mean arrival | 26.3 ps | 27.8 ps | `signoff` clocks |
| Clock-pin slew at TT | 60 ps | 55.6 ps | 56.6 ps | `signoff` clocks |
| Clock insertion and skew at SS (own check) | 450 ps and 150 ps | clk 331.8 ps and 62.7 ps, rr_clk 242.5 ps and 30.7 ps | clk 333.7 ps and 64.5 ps | `scripts/check_clock_tree.tcl` on the final database and SPEF |
| Slew, capacitance | Liberty limits | met; worst slew 310.3 ps against 320 | met; worst slew 295.9 ps | `signoff` electrical |
| Static IR drop | 3% per rail, fed at the bumps | 2.69% VDD, 2.92% VSS | 2.69% VDD, 2.92% VSS | `signoff` ir |
| Power | | 101.5 mW at TT under the workload (83.3 mW in the macros) | 101.5 mW | `signoff` power |
| Routing | M1 to M7, no violation | 0 router violations, no open or short, 609,093 um of wire | 0 violations, 619,067 um | `signoff` routing |
| DRC | no class beyond a stock block's | no judged class | no judged class | `signoff` drc |
| LVS, crossings, structure | | pass | pass | `signoff` |
| Equivalence to the synthesized netlist | proved | pass | **1,122 of 10,711 registers undecided** (pending, `tool:`); own proof `make b0-equiv`: equal | `signoff` equiv |
| RTL match | | pass | pass (1,110 of 34,525 points on random cycles) | `signoff` rtl |
| Cells | about 50,000 (limit 100,000) | 42,323 synthesized; 51,655 in the final netlist, 3,410 of them hold cells | 42,398 synthesized; 52,001 placed | `signoff` size and placement |
| Cells per late change | at most 300 added or moved | | change 1: 141 added, 4 removed, and 13 A0 flops moved by the B0 stage (154); change 2: 201 added and 8 repeaters (209) | `eco/eco_change1.tcl`, `eco/eco_change2.tcl`, `signoff` frozen |
| Frozen start | ports, pins, outline, clock tree, grid layers kept | | pass | `signoff` frozen |
| SLVT share | at most 32% | 4,041 cells (7.9%) | 8.5% | `check_floorplan` |
| Outline | frozen at RTL freeze | die 186.136 x 95.228 um, core 181.764 x 90.720 um | same | `check_floorplan` |
| Final utilization | | 58.5% of the core | 58.7% | `signoff` placement |
| Scan | eight chains, flushed | 8 chains of 1337 and 1338 flops | 1338 and 1339 flops | `check_floorplan`, `scripts/scan_shift.sh` |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | 99.8% and 99.1% | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 | 100% and 100% | 100% and 100% | `signoff` mutants |
| Gate-level bench | synthesized and final netlists | 24 of 24 runs pass | 24 of 24 | `signoff` gatesim |

The history of each figure is in `runs/index.rst`, from the first pass
(setup -125.9 ps, IR drop 9.23% and 10.76%) through run 28 to these.

What closed A0 (run record 30): the power grid has sixteen M5 straps over
each macro, 2 um M8 straps one pair every 6 um over M6 at the same pitch,
and 2 um M9 straps; sign-off feeds each M9 strap under a bump every 2 um
along its overlap, as the bump's pad meets it, instead of at one point in
its middle; and the routed-database stage puts its repeaters on nets over
290 ps, so that routing every wire again leaves them under 320 ps. The VSS
drop of 2.92% leaves only 0.5 mV under the limit.

### B0

Release 1.0's B0 is A0 with both late changes (run record `runs/31_b0_on_signed_off_a0.rst`).
Change 1 meets the A0 admission at one AO21 or OA21 with the escalated bits
in a force and an allow term, and change 2 places each new flop beside its
scan successor on that flop's leaf. The B0 routed-database stage sizes gates
up on failing paths (-107.3 to -26.9 ps), then swaps, adds repeaters and
routes again. Its sizing also took 13 A0 lookup-address flops, which its
dont-touch list missed (Closed and open).

Sign-off's equiv compares the B0 netlist with a fresh synthesis of the
patched RTL. ABC's proof stops at its conflict limit with 1,122 of 10,711
registers undecided, nearly all on the ECC data path that the patches do not
touch: the B0 netlist keeps A0's XOR trees there, and the fresh synthesis
builds them differently. More patience does not help, since the limit is on
conflicts. For release 1.0 the item stood in `signoff/pending` with a
`tool:` reason, and the own check `make b0-equiv` stood in for it. On the
ECO-ready synthesis sign-off's equiv passes (run records 39 and 40), and the
row is gone. `make b0-equiv` stays as an own check. It proves every endpoint of
the final B0 netlist equal to the same synthesis (XOR-aware structural keys,
then ABC `&cec`) and refuses the A0 netlist against the synthesis of change
1. Sign-off's rtl check, which compares B0 with the patched RTL over random
cycles where its proof is incomplete, and gatesim pass.

## RTL freeze and outline

The RTL was frozen at commit `56e20b9`. It changed once since, at commit
`2f07263`, because the closure review found that the lane valid bits were not
reset (every lane stage now clears under a reset of both domains; see
`doc/design_review.rst`, Closure review). The change adds about 21 gates and
no flops, and the synthesized area stays 7,603 um2. The outline stays the one
fixed at freeze: die 186.136 x 95.228 um (17,725 um2) and core 181.764 x
90.720 um (16,490 um2), 46.1% and 2.004:1, as the specification states under
Outline. The flow now sets this die and core directly (`flow/floorplan.mk`),
because 46% utilization of the new netlist drew a die 18 um2 larger.

## Closed and open

Closed at this commit:

* Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and
  design review (`doc/design_review.rst`, with the closure review's findings
  and the run or test that covers each).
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
  floorplan (`make power-sources-check`). On the A0 database of run 30 all
  pass (clk insertion 331.8 ps and skew 62.7 ps on the extracted wires,
  SLVT 7.9%).
* Every sign-off check of the A0 database (run 30): setup, hold in both
  modes, clock-pin slew at TT, port-register skew, slew and capacitance,
  static IR drop, DRC, LVS and equivalence.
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
  nets, 141 and 201 cells in run 31, each proved by ABC against the synthesis of the
  patched RTL (split clock-gate copies are compared with the synthesized
  gate), with a wrong patch refused (`make b0-eco-case`, run record 24).
  Applied to the routed A0 database with full reroutes (run records 29
  and 31).
* B0 database: every sign-off check passes but equiv (run 31), and its own
  checks pass.
* B0 sizing step (`eco/eco_b0_size.tcl`, run records 39 and 40): patch
  gates and the A0 drivers of the nets they load take larger sizes, and the
  patch gates of failing A0 nets move behind one buffer at the driver for
  both changes; each change's cells are counted against 300 and a held cell
  that changes stops it. On the routed B0 of the run-38 A0 it gives -12.0 ps
  from -235.0 ps, and a second run writes the same database. `make
  b0-size-case` sees it stop at a limit of 250.
* The B0 routed-database stage's route converges: 22 passes to no violation
  on the B0 of run 40, where run 39's stood at 12 after 34 passes. The cause
  was found with a report after every pass (run record 40).
* Sign-off's equiv on B0 with the ECO-ready synthesis: every point proved on
  the sized B0 layout database in 44 s (run record 39).
* `make signoff` builds and signs off B0 after A0 (`make b0-signoff`: the
  patched tree, the B0 database, its views, sign-off and own checks).
* Release 1.0, with B0 not signed off (Status).
* A clean `make signoff` of `d8e9003` rebuilds A0 and B0 byte for byte and
  gives the verdicts above (run records 32 and 34).

Open (nothing stands in `signoff/pending`: sign-off's equiv passes on the final B0 database of run record 40):

* B0: not signed off. On the release-1.0 databases sign-off's equiv leaves
  1,122 registers undecided, and the full run ends SIGNOFF OPEN and the
  release run SIGNOFF FAIL on that item alone. On the ECO-ready synthesis
  equiv proves every point of the sized B0 layout database (run record 39),
  so the pending row is gone. The final B0 database of run 40 misses setup
  by 10.8 ps at SS (TNS -38.6 ps): the stage's repair before the route reads
  the nets that the sizing step left unrouted as bare pins (+63.8 ps), the
  routed wires give -34.4 ps, and the SL swap after the route stops at
  -10.8 ps with nothing more to swap. A timing repair of the routed B0 that
  sees its wires is still to be built, within the cells left to the changes
  (91 and 5 once the stage's 7 repeaters count for both). Then the B0 views,
  sign-off with `--record`, release runs and release 1.1.
* The B0 stage runs without its hold repair (`HOP_ECO_HOLD=0`), because its
  first extraction also reads the unrouted nets as bare pins: in a trial it
  read hold at -46.3 ps where the sizing step reads +3.2 ps, and added 207
  delay cells (run record 40). Hold is judged on the final extraction (+1.2
  ps at FF on the B0 of run 40).
* The ECO-ready A0 netlist has no net for the hit entry's escalated bit
  (`cw_table_escalated`, `ccw_table_escalated`), so change 1 builds it from
  the 32 hits, and the patches of both changes hang on the hit nets (ECO
  review, finding 6). The sizing step spends 75 of change 1's and 86 of
  change 2's 300 cells on that, and change 2 has 12 left (5 once the
  stage's 7 repeaters count for both). A hook on those
  nets in synthesis would remove the cause, but it needs a new A0.
* A0 on the ECO-ready synthesis (run record 38) has 24.7 ps less setup
  margin than release 1.0's. Its VSS drop at sign-off's load leaves 0.7 mV
  under the limit.
* A single `make signoff` of the current commit has not run from an empty
  build folder. A clean build of `28ee18a` in a fresh clone gave the same
  synthesized netlist but for source paths, a byte-identical placed DEF and
  the same global-route figures, and was then stopped to free memory for
  the B0 stage. The clean run was of `d8e9003`, whose flow is the one of
  release 1.0 (run records 32 and 34). From `59a14d0` on, `make` builds a new
  synthesis, so the release-1.0 databases come from the flow of `3efe43e`.
* The worst-path excerpts (`make worst-paths`) exist for the A0 of run
  record 38 and the unsigned B0 of run record 40, not for the release-1.0
  databases, which this machine did not hold (ECO review, finding 5). The
  script lists register-to-register paths only, so it leaves out clock-gate
  enables, where all four of that B0's failing setup endpoints are.
* The B0 stage of release 1.0 sized 13 A0 lookup-address flops that its
  dont-touch list missed (bussed names), and B0 of release 1.0 keeps them
  (run record 31; change 1 counts 154 cells with them). The stage now holds
  cells with the database's own dont-touch flag (`make check-eco-hold`: 0 of
  11,146 bussed cells sized when held, 21 without it). Its option to free
  change 1's whole cone (`HOP_ECO_SIZE_CONE`) sized 303 cone cells on the B0
  of run 39 and stopped at 430 cells against 300, so the B0 rule no longer
  uses it, and sizing for B0 is the separate step above. The option stays in
  `flow/eco.tcl`, an input of the A0 database, until A0 is built again.
* The VSS drop of 2.92% leaves 0.5 mV under the 3% limit, and hold at FF
  +1.0 ps. Both pass, with little room for a later change of the macro row,
  the bump grid's position or the scan inputs' timing.
* Sign-off charges each macro its Liberty power (4.44 mW) plus the 2.5 mW
  of the power plan, 83.3 mW in all, while the specification's table
  assumes 2.5 mW a macro. The grid was designed for sign-off's load.
* Routing only the changed nets of a routed database stops with DRT-1231 on
  untouched scan-enable pins, and after retries stalled at 773 shorts (run
  26). The stage and the late changes therefore route every signal wire
  again along the stored guides, which takes 41 to 102 min at twelve
  threads.
* Hold cells: 3,410 in the final netlist, still thousands. Most pad
  functional `clk` paths.
* Known weaknesses: the A0 stamp order is not transitive, so same-line
  requests whose stamps span more than half the range can displace one
  another repeatedly (`doc/interface.rst`, Reservation); a reservation whose
  requester never returns holds its half until `rst_n`; at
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
  gives any request up, which no committed run does); a contended line has no
  bound on its service time, and once all its requests are escalated B0
  orders them by the A0 rule (`doc/interface.rst`, Reservation); on the A0 of run 30 one new flop of change 2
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
| `make own-checks` | The project's own checks on the final database: the feed points against the floorplan, floorplan targets, clock-tree targets, four-state simulation of the RTL and of the final netlist, scan shift through every chain, and each check's bad inputs |
| `make views` | Hand-off views of the routed A0 database in `build/views/a0/` (`VIEWS_DB=build/b0_db` for B0) |
| `make b0-eco-case` | The B0 patch script's bad input: a wrong change-1 patch that its proof must refuse |
| `make b0-size-case` | The B0 sizing step at a limit of 250 cells, which must stop on change 2 (part of the B0 own checks) |
| `make b0-equiv` | The final B0 netlist against the synthesis of the patched RTL by the patch script's proof, and the A0 netlist against change 1's synthesis, which must fail (part of the B0 own checks) |
| `make power-sources-check` | The committed feed points against those generated from the floorplan, and a moved point, which must differ (part of `make own-checks`) |
| `make b0-rtl`, `make b0-function` | The B0 tree (both late changes applied to a copy in `build/b0/`) and its bench, coverage and mutants |
| `make b0-db`, `make b0-signoff` | The B0 database in `build/b0_db/` from the A0 final database, and its views, sign-off and own checks |
| `make power-sources` | Writes the IR-drop feed points at the bump sites (`signoff/power_sources.toml`) from the floorplan |
| `make model` | The Murphi protocol models (needs the Debian package `rumur`) |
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
