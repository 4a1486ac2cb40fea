# Tamarisk-HOP

Tamarisk-HOP is the home ordering point of one cache slice in a 32-slice
ring processor. It sits on a clockwise and a counter-clockwise ring stop,
stamps every request for a line homed in its slice, orders it in a 32-entry
tracker, and either sends it to the slice or bounces it to its requester as a
retry. A retry buffer of twelve 32x46 SRAM macros holds write data with
SEC-DED protection until the slice has taken it. The block is one flat level
in ASAP7 at 800 MHz.

![Routed layout](doc/layout_final.png)

The routed block, 186.1 x 95.2 um: the twelve retry-buffer macros along the
south edge (dark grey), the twelve M7 bands kept free for the top's bridge
buses (light blue), the block's own M7 wires (orange) and M6 wires (grey),
and the tracker, lookup and register regions (orange outlines).

## Status

The figures below come from commit `ee312e5`, built from a clean checkout
by `make signoff` (run record `runs/16_detailed_route.rst`), and from the
full `signoff` run on that build. The build started from an empty `build/`
at commit `921c57f` and was resumed three times after pulling later commits
(routing threads, the repair stage, the patches fix); each time `make` redid
only the stages whose inputs had changed, from detailed routing on. The design is **not signed off**: the run
ends SIGNOFF OPEN (23 checks pass; slack, clocks, electrical, ir and drc
open), and each miss is listed in `signoff/pending` with its figure. The
run's main figures are recorded in `runs/signoff.csv`. The last
`make signoff` on commit `7a5c17e` rebuilt nothing, reran sign-off and the
own checks, and exits with an error because the own clock-tree check fails
its insertion and skew targets; every other own check passes.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | >= 2.0 | 2.000 | `signoff` goals, bench `+test=workload` |
| Lines per cycle, CW and CCW ring | >= 0.5 each | 0.500 and 0.500 | `signoff` goals |
| Main clock, setup | 1.25 ns at SS, 5% OCV, 40 ps uncertainty | **-125.9 ps**, 57 endpoints (func, SS); shift mode met | `signoff` slack |
| Hold | met at SS, TT and FF | func met (+25.3 ps); **shift -209 to -235 ps**, 23 to 148 endpoints | `signoff` slack |
| Port budgets and port-register skew | 62.5 ps of the mean arrival | 46.9 ps (clk), 19.3 ps (rr_clk) | `signoff` clocks |
| Clock-pin slew at TT | 60 ps | **76.4 ps**, 22 of 10,701 pins over | `signoff` clocks |
| Clock insertion and skew at SS (own check) | 450 ps and 150 ps | **clk 500.4 ps and 171.7 ps**; rr_clk 246.1 ps and 32.2 ps | `scripts/check_clock_tree.tcl` on the final database and SPEF |
| Slew, capacitance | Liberty limits | capacitance met; **slew 177 pins over at SS** (410 ps against 320) | `signoff` electrical |
| Static IR drop | 3% per rail, 2.5 mW per macro, fed at the bumps | **9.23% VDD, 10.76% VSS** | `signoff` ir |
| Power | | 100.7 mW at TT under the workload | `signoff` power |
| Routing | M1 to M7, no violation | 0 router violations, no open or short, 623,093 um of wire | `signoff` routing |
| DRC | no class beyond a stock block's | **M6.W.2 (139) and V7.M7.EN.1 (26)** at the power-grid via stacks | `signoff` drc |
| LVS | | passes (traced to every pin; macros as black boxes) | `signoff` lvs |
| Equivalence and RTL match | | pass | `signoff` equiv, rtl |
| Crossings and netlist structure | | pass | `signoff` crossings, structure |
| Cells | about 50,000 (limit 100,000) | 42,271 synthesized; 60,496 in the final database (15,715 repair and hold buffers, 1,902 clock buffers and inverters, 2,459 taps) | flow report |
| Outline | 2:1 from 46% starting utilization | die 186.136 x 95.228 um, core 181.764 x 90.720 um (46.1%, 2.004:1) | `check_floorplan` |
| Final utilization | | 63.1% of the core | flow report |
| SLVT share | at most 32% of cells | 5.3% | `check_floorplan` on the final database |
| M7 reservation | a third of the tracks | 970 of 2,908 tracks (33.4%) in 12 bands | `check_floorplan` |
| Scan | eight chains, flushed | 8 chains of 1,337 or 1,338 flops | `check_floorplan`, `scripts/scan_shift.sh` |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | `signoff` coverage |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 (one set aside by the tool as scan-only) | `signoff` mutants |
| Gate-level bench | synthesized and final netlists | all twelve runs pass on both, from three random starts and all ones | `signoff` gatesim |

## RTL freeze and outline

The RTL is frozen at commit `56e20b9`, the last change to `rtl/`. None of
the runs since has called for an RTL change. From the frozen netlist, 46%
starting utilization gives a core of 181.764 x 90.720 um (16,490 um2) and a
die of 186.136 x 95.228 um (17,725 um2), as the specification states under
Outline. From now on an RTL change needs a reason from a report, a review or
a failing test.

## Closed and open

Closed at this commit:

* Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and
  plan review (`doc/design_review.rst`).
* Reference model (`model/`), full RTL (`rtl/`), testbench (`tb/`) whose twelve
  runs pass on the RTL and on the synthesized and final netlists, coverage and
  mutants over the bar, coverage in CI.
* Protocol models in Murphi (`make model`, about 14 minutes, outside CI).
* The whole flow from a clean checkout to GDS, with scan, a clock tree,
  global and detailed routing and the final database, and one full `signoff`
  run in both modes at every corner. Routing, LVS, equivalence, crossings,
  structure, placement, grid, macros, antenna, power, goals and the timing
  constraint checks pass.
* The project's own checks, each seen to fail on a bad input: floorplan and
  layout targets (`scripts/check_floorplan.tcl`), clock-tree targets
  (`scripts/check_clock_tree.tcl`), a four-state Icarus simulation of the RTL
  and of the netlists after reset (`scripts/xcheck.sh`), and a scan shift
  simulation through all eight chains (`scripts/scan_shift.sh`).

Open, each with its figure in `signoff/pending`:

* Setup at SS misses by 125.9 ps on the extracted wires, where global routing
  showed +0.3 ps. The repair stage on the routed database
  (`flow/eco.tcl`) stops with RSZ-0074 in `repair_timing`, so it is switched
  off and the stage only extracts and reports.
* Hold in shift mode misses by up to 235 ps: the scan inputs of the two
  chains that start on `rr_clk` flops, and the crossing D pins, are timed
  together in shift with `rr_clk`'s 300 ps uncertainty, but the flow's
  constraints leave these paths without hold checks.
* 22 clock pins exceed sign-off's 60 ps slew at TT, and 177 pins exceed the
  Liberty slew at SS. The design is not repaired after routing.
* The clock tree misses its own targets on the extracted wires: `clk`
  insertion is 500.4 ps (target 450) and skew 171.7 ps (target 150). The
  latest sinks hang under the CW slice-data queue's gated branch, whose leaf
  buffers see 267 ps of slew. The same check passed on the clock-tree
  database (432 ps and 101 ps on placement estimates).
* IR drop is three times the 3% limit at the macros. The power grid must be
  reworked (the macros are fed through M4 to M5 only).
* DRC: the M5 to M8 via stacks of the power grid break the M6 maximum width
  and the V7 enclosure.
* The macros' clock pins sit on the tree builder's macro tree with the clock
  gates, not on the register tree that the specification names. Their arrival
  lies inside the registers' spread, and the port-register skew is met.
* The placed count (60,496 with hold and repair cells) is above the corrected
  planned size, because the `rr_clk` and scan hold padding is larger than
  estimated.
* The lane registers are not reset (traffic passes through during `rst_n`),
  so after power-up each lane can send up to three arbitrary flits. A chip
  whose stops all power up together must flush its rings, which no rule
  states yet.
* The protocol models' counterexamples have no bench runs, because the
  bench's requesters keep the rules (see `doc/design_review.rst`).
* Known weaknesses: the A0 stamp order is not transitive, so same-line
  requests whose stamps span more than half the range can displace one
  another repeatedly (`doc/interface.rst`, Reservation); a reservation whose
  requester never returns holds its half until `rst_n`; the bench runs at
  `TRACKER_DEPTH` 32 only; the four-state check on the RTL takes an unknown
  `if` condition as false, so the netlist run covers that gap only in part;
  the scan shift simulation has zero cell delays and leaves hold and the
  lockup latches' phase to timing.
* B0 (both late changes) has not started.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI suite: lock, bench with coverage and mutants, unit and model tests, the four-state reset check with its bad input, the flow to global placement, its floorplan and constraint checks with their bad inputs, and the early sign-off |
| `make signoff` | Everything from a clean checkout to GDS, then the full `signoff` run and the project's own checks; fails if any part fails |
| `make final` | Synthesis to the final database, netlist, SPEF and GDS in `build/tamarisk_hop/` (stages: `synth`, `floorplan`, `global-place`, `place`, `cts`, `grt`, `route`, `eco`, `final`) |
| `make own-checks` | The project's own checks on the final database: floorplan targets, clock-tree targets, four-state simulation of the RTL and of the final netlist, scan shift through every chain, and each check's bad inputs |
| `make power-sources` | Writes the IR-drop feed points at the bump sites (`signoff/power_sources.toml`) from the floorplan |
| `make model` | The Murphi protocol models (needs the Debian package `rumur`) |
| `tb/run_bench.sh` | The twelve bench runs under Verilator |

The test command, which `.ci/run` calls, is `make test`.

A stage is redone when the content of its inputs changes, never on a date
alone. Most stages run at six threads, detailed routing and the repair after
it at twelve, and results repeat exactly at those counts.

The project needs these tools, all on the machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and `signoff`. `signoff` is the project's
sign-off: only its SIGNOFF PASS counts as signed off. `build/` should be a link
to a folder outside the checkout (for example under `/var/cache`).
