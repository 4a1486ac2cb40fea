# Tamarisk-HOP

Tamarisk-HOP is the home ordering point of one cache slice in a 32-slice
ring processor. It sits on a clockwise and a counter-clockwise ring stop,
stamps every request for a line homed in its slice, orders it in a 32-entry
tracker, and either sends it to the slice or bounces it to its requester as a
retry. A retry buffer of twelve 32x46 SRAM macros holds write data with
SEC-DED protection until the slice has taken it. The block is one flat level
in ASAP7 at 800 MHz.

![Placed layout](doc/layout_placed.png)

The placed block, 186.1 x 95.2 um: the two retry-buffer banks along the south
edge, the tracker region at the centre with the lookup registers on either
side, the register file and register-ring node at the north centre, and the
M7 bands kept free for the top's bridge buses (light blue).

## Status

The figures below come from commit `14130da` and the runs named in the
table. The design is **not signed off**: the block has been placed but not
yet routed, so the layout, timing and deck checks of `signoff` have not run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookups per cycle | >= 2.0 | 2.000 | bench `+test=workload` |
| Lines per cycle, CW ring | >= 0.5 | 0.500 | bench `+test=workload` |
| Lines per cycle, CCW ring | >= 0.5 | 0.500 | bench `+test=workload` |
| Main clock | 1.25 ns at SS, 5% OCV, 40 ps setup uncertainty | worst setup slack +51 ps placed, +14 ps on global-route wires, ideal clocks | `runs/06_scan_stitching.rst`, `runs/08_tracker_fence_and_routing.rst` |
| Routing congestion | no overflow | no overflow in global routing (estimate run) | `runs/08_tracker_fence_and_routing.rst` |
| Cells | about 50,000 (limit 100,000) | 42,283 synthesized, 47,334 placed plus taps | `runs/01_first_synthesis.rst`, `runs/05_first_placement.rst` |
| Outline | 2:1 from 46% starting utilization | core 181.8 x 90.7 um, 46.1% | `runs/00_floorplan.rst` |
| SLVT share | at most 32% of cells | 5.6% | `runs/05_first_placement.rst` |
| Scan | eight chains | 8 chains of 1,337 or 1,338 flops | `runs/06_scan_stitching.rst` |
| RTL coverage | 90% of lines and branches | 99.8% of lines, 99.1% of branches | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 (one set aside by the tool as scan-only) | `signoff --only mutants` |
| Gate-level bench | every run on the synthesized and final netlists | 12 of 12 runs pass on the synthesized netlist from three random starts and all ones; final netlist not built | `signoff --only gatesim` |
| Hold and setup after the clock tree | no violation at SS and FF | flow's own timing on placement parasitics: hold +10.0 ps at FF, setup +0.4 ps at SS (a fresh session finds one -2.4 ps miss on a clock-gate enable); `clk` skew 299 ps; 55,105 placed cells with 8,754 HB delay cells | `runs/13_repair_after_legalization.rst` |
| Routing, IR drop, DRC, LVS | limits of the specification | not run yet | |

## Closed and open

Closed at this commit:

* Specification (`doc/specification.rst`), interface (`doc/interface.rst`) and
  plan review (`doc/design_review.rst`).
* Reference model (`model/`), full RTL (`rtl/`), testbench (`tb/`) whose twelve
  runs pass on the RTL, coverage and mutants over the bar.
* Protocol models in Murphi (`make model`, about 14 minutes, outside CI). They
  pass, and their three counterexamples are rules for the other ring stops,
  now in the interface.
* Constraints by mode (`constraints/`), synthesis, a designed floorplan, power
  grid, eight scan chains and detailed placement with setup met at SS before
  the clock tree. `signoff run --early` passes on the placed database.

Open:

* Clock tree, hold repair, routing, GDS and the first full sign-off run.
* Gate-level simulation, equivalence, crossings and power have not run.
* The last setup miss after the clock tree, clock skew, routing and
  everything after it. The clock-tree figures are the flow's own and have not
  been through `signoff`. Scan shift has not been simulated.
* The placed count (55,105 with hold cells) is above the corrected planned
  size, because the `rr_clk` and scan hold padding is larger than estimated.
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
  `TRACKER_DEPTH` 32 only.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The CI suite: lock, bench with coverage and mutants, unit and model tests, the flow to global placement, its floorplan and constraint checks with their bad inputs, and the early sign-off |
| `make place` | Synthesis, floorplan and placement into `build/tamarisk_hop/` |
| `make model` | The Murphi protocol models (needs the Debian package `rumur`) |
| `tb/run_bench.sh` | The twelve bench runs under Verilator |

The test command, which `.ci/run` calls, is `make test`.

The project needs these tools, all on the machine image: Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Icarus Verilog, KLayout and `signoff`. `signoff` is the project's
sign-off: only its SIGNOFF PASS counts as signed off. `build/` should be a link
to a folder outside the checkout (for example under `/var/cache`).
