Power grid: where the drop is spent, full macro straps and wider M9
===================================================================

Sign-off's ir check charges each retry-buffer macro its Liberty power
(4.44 mW) plus the 2.5 mW of the limits, 6.94 mW in all, and judges the
static drop against the specification's 3% per rail. The grid of run 23
estimated 4.28% on VDD and 3.89% on VSS at that load. We split that drop by
layer and via level on the placed database of the rebuild at commit
``c6a6ee4``, changed the macro straps and the M9 pattern in
``flow/pdn.tcl``, and the estimate now reads 3.48% and 3.58%. That is still
over 3%. Most of what is left is spent in the M8 and M9 straps between the
macro row and the bump sites, and both layers are now at or within 6% of the
densest pattern that the deck allows. The new grid has not been through a
routed build.

Estimate
--------

The method is that of run 23. Each run strips VDD and VSS from the placed
database, rebuilds them with the candidate ``pdn.tcl``, draws the M7 bands
afterwards as the flow does, and sets the kit's sheet and cut resistances
(M4 0.487, M5 0.463, M6 0.38, M7 to M9 0.401 Ω per square, V4 and V5 11.8,
V6 and V7 8.2, V8 6.3 Ω per cut), which are the values that sign-off's ir
check uses. The feed points now come from ``scripts/bump_sources.tcl`` run
on each rebuilt grid, so they follow the M9 pattern, and each is a 1.6 µm
square on an M9 strap, as in sign-off. The supply is 0.7 V. At sign-off's
load each macro draws 6.94 mW and the cells share 17.35 mW by area (the
cell power of the sign-off of 7a5c17e). At the specification's load each
macro draws 2.5 mW and the cells 70 mW. The estimate has no clock tree,
hold cells, fill or activity map, and the database is placed, not routed.

The estimate agrees with sign-off where both were run. With the 13 VDD and
11 VSS feed points that the repository held before run 23's points were
generated, the run 23 grid reads 5.13% and 4.59% here, and sign-off's ir
check on the routed database of the same rebuild read 5.20% and 4.61%.

Where the drop is spent
-----------------------

Zeroing one level at a time, as run 23 did, gives shares that depend on the
order: with M9 at zero the worst macro keeps 9.0 mV of 30.0, with M8 at zero
14.0 mV, and with M9, V8 and M8 all at zero 7.1 mV. For a split that adds
up, we raised the resistance of one level at a time by 2% and read the
change at the worst macro, divided by 0.02. Scaling every resistance of the
grid together scales every drop by the same factor, so these shares sum to
the whole drop (here within 2%, from the finite step and the levels not
run).

.. list-table:: Drop at the worst macro by level, sign-off's load, mV
   :header-rows: 1

   * - Level
     - Run 23 grid, VDD
     - Run 23 grid, VSS
     - New grid, VDD
     - New grid, VSS
   * - M9
     - 12.45
     - 10.00
     - 10.35
     - 11.25
   * - V8
     - 1.30
     - 1.25
     - 1.00
     - 1.00
   * - M8
     - 7.85
     - 7.75
     - 6.70
     - 6.75
   * - V7, V6, V5 (stacks)
     - 3.05
     - 3.20
     - 2.00
     - 2.00
   * - M7, M6 (stack pads, core straps)
     - 0.35
     - 0.30
     - 0.25
     - 0.20
   * - M5 (macro straps)
     - 1.45
     - 1.45
     - 1.00
     - 1.05
   * - V4
     - 1.25
     - 1.25
     - 0.85
     - 0.75
   * - M4 (macro pin bars)
     - 2.05
     - 1.75
     - 1.75
     - 1.75
   * - M1, M2, V1 (new grid: M2 only)
     - 0.15
     - 0.05
     - 0.05
     - 0.05
   * - Sum of shares
     - 29.90
     - 27.00
     - 23.95
     - 24.80
   * - Drop at the worst macro
     - 29.98 (``u_bank_ccw.u_sram3``)
     - 27.25 (``u_bank_ccw.u_sram0``)
     - 24.38 (``u_bank_cw.u_sram4``)
     - 25.08 (``u_bank_ccw.u_sram0``)

M8, V8 and M9 take 72% of the drop on VDD and 70% on VSS on the grid of
run 23, and 74% and 76% on the new one. In the macro row the bumps alternate
between the rails every 40 µm, so half of the macros sit under a bump of the
other rail and draw their current 20 to 40 µm along M8, or 30 µm up M9 to
the next row of bumps. On the new grid the four macros
under VDD bumps read 11.7 to 14.7 mV on VDD and the other eight 22.0 to
24.4 mV. VSS shows the same pattern, 7.9 to 14.6 mV for the macros at the
VSS bumps and up to 25.1 mV for the rest.

Part of the M9 share is crowding at the feed points. Sign-off feeds each
strap at one 1.6 µm square in the middle of its overlap with a 16 µm bump.
Feeding the same straps at 1.6 µm squares every 2 µm along the overlap
(``bump_sources.tcl`` with that one change, run outside the repository)
brings the run 23 grid from 30.0 to 22.7 mV on VDD and from 27.2 to 23.4 mV
on VSS. The feed points also make the drop depend on which rail's M8 strap
passes under those of the macro row (at y = 8.88 µm). Swapping the
two rails of the M8 pattern reads 3.03% and 4.18%, against 3.48% and 3.58%
as built. Fed along each overlap, the new grid spends 5.7 of its 18.9 mV in
M9 on VDD, but still 9.0 of 21.9 mV on VSS, whose bump sites have only two
or three straps of their rail under them (VDD sites three or four).

Change
------

The macro grid had ten M5 straps over each macro, spread over 4.4 µm of
its 6.08 µm width from the pin edge. pdngen drew no strap within 1.08 µm
(the halo) of the other macro of the pair, so the last 1.3 µm of every pin
bar had no via. The grid now leaves the halo off the shared edge, which
brings those straps back, and draws sixteen straps, eight of each rail at a
0.72 µm pitch, from 0.34 to 5.74 µm. The pattern is symmetric about the
macro's centre in both orientations, so a strap of each rail lies 0.18 µm
from the middle of every bar. Each strap is stacked to the three M8 straps
of its rail, so a macro has 24 stacks per rail instead of 15. The straps stay
0.12 µm wide and the orientations keep their own grids, as in run 23. This
alone took the estimate from 4.28% and 3.89% to 3.98% and 3.57%.

M9 now has 2 µm straps, two of each rail every 12 µm, which is 33% of the
layer per rail (31% before) and the densest pattern at the deck's 1 µm
spacing. Its offset decides how many straps of each rail lie under each bump
site, so we scanned it with the new macro straps.

.. list-table:: M9 pattern and offset, sign-off's load, VDD / VSS
   :header-rows: 1

   * - Offset (µm)
     - 1.7 µm straps, 10.8 µm pitch
     - 2 µm straps, 12 µm pitch
   * - 0
     -
     - 3.51% / 3.64%
   * - 0.5
     - 4.01% / 3.41%
     - 3.52% / 3.62%
   * - 0.75
     -
     - 3.48% / 3.58%
   * - 1.25
     - 3.91% / 3.57%
     - 3.63% / 3.57%
   * - 2.0 (run 23)
     - 3.98% / 3.57%
     -
   * - 2.75
     - 4.01% / 4.10%
     - 3.75% / 3.65%
   * - 3.5
     - 4.02% / 3.88%
     - 3.67% / 3.81%
   * - 5.0
     - 4.22% / 3.78%
     - 3.94% / 3.96%

Offsets from 0 to 1.25 µm read within 0.15 points of each other, and 0.75 µm
lies in the middle of that range. ``scripts/bump_sources.tcl`` on the new
grid gives 27 VDD and 18 VSS feed points (27 and 23 before).

.. list-table:: Static drop estimate, placed database of c6a6ee4, 0.7 V
   :header-rows: 1

   * - Grid
     - Sign-off's load, VDD / VSS
     - Same, fed along each overlap
     - Specification's load, VDD / VSS
   * - Run 23
     - 4.28% / 3.89%
     - 3.24% / 3.34%
     - 2.83% / 1.99%
   * - Sixteen macro straps only
     - 3.98% / 3.57%
     - 2.93% / 3.03%
     -
   * - New grid (``flow/pdn.tcl``)
     - 3.48% / 3.58%
     - 2.69% / 3.13%
     - 2.63% / 1.91%

At the specification's load the worst VDD point is a cell on both grids,
the row end cap ``PHY_EDGE_ROW_3_5_Right_271`` beside the macros. At
sign-off's load it is a macro on both rails.

Tried and not kept
------------------

* M8 at 2 µm on a 6 µm pitch with the M6 straps left at 5.4 µm. pdngen
  drops 397 core stacks whose M6 pads would cut an M6 strap
  (``Obstructed - core - M5 -> M8``), and the cells then read 3.51% on VDD.
* The M8 pattern moved by 0.15 µm either way. The stack pads then come too
  close to the M6 straps, pdngen drops about 500 core stacks, and cells read
  up to 16.9% on the rail that lost them. The M6 pattern fixes the M8
  offset at 2.051 µm.
* The M8 rails swapped (3.03% / 4.18%), the M9 rails swapped (3.95% /
  3.32%), and both swapped (3.35% / 3.86%).
* M8 at 2 µm on a 6 µm pitch with the M6 straps moved to a 6 µm pitch as
  well. This needs ``HOP_M6_STRAPS`` in ``flow/floorplan.mk`` to change and
  was not adopted here. With the same position of the pattern against the
  macro row it reads 3.01% / 3.40%, and 2.70% / 2.92% fed along each
  overlap, with the same three AUX classes in the grid-only DRC (2, 12 and
  17 markers). With the M9 offset at 6 µm it reads 3.34% / 3.23% (2.95% /
  2.79% fed along each overlap). With the M6 and M8 patterns moved up by 1.5
  or 3 µm it reads 3.67% / 3.65% and 3.55% / 3.62%, so the gain rests on the
  alignment.

Design rules and routing room
-----------------------------

The grid alone was streamed to GDS with the macros' LEF pins and checked
with the kit's deck cut to the M4 to M9 and V4 to V8 rules, as in run 23.

.. list-table:: Grid-only DRC, M4 to M9 rules
   :header-rows: 1

   * - Grid
     - V4.M5.AUX.2
     - V5.M6.AUX.2
     - V7.M8.AUX.2
     - Other rules
   * - Run 23
     - 2
     - 9
     - 14
     - 0
   * - New
     - 2
     - 9
     - 14
     - 0

The share of routing tracks that the grid takes was measured on the same
GDS. A track counts as taken where a supply shape comes within the layer's
spacing plus half a wire width of its centre line.

.. list-table:: Track length taken by supply shapes
   :header-rows: 1

   * - Layer
     - Run 23, whole die
     - New, whole die
     - Run 23, over the macros
     - New, over the macros
   * - M5
     - 8.1%
     - 9.3%
     - 29.3%
     - 46.9%
   * - M6
     - 11.9%
     - 12.0%
     - 2.7%
     - 4.4%
   * - M7
     - 0.6%
     - 0.7%
     - 2.3%
     - 3.7%

Only M5 over the macros changes much. Supply shapes touch 752 of the 1,521
M5 tracks over the macros (470 before), which leaves about 64 free tracks
over each macro against the 40 that the south pins under it need. The M7
bands are drawn as before, and the stacks still pass through them. 239 of
the 469 south pins under the macros now lie under a macro strap or within
its spacing (146 before), because ``flow/pins.tcl`` keeps them clear of the
core M5 straps only.

Open points
-----------

* The estimate at sign-off's load is still over 3% on both rails. Within
  the deck's M8 and M9 limits, the rest depends on the feed model and the
  floorplan: feeding each strap along its overlap with the bump (2.69% and
  3.13%), M8 and M6 on a 6 µm pitch (3.01% and 3.40%, 2.70% and 2.92% with
  both), or macros that sit nearer the bumps of both rails. None of these
  reaches 2.7% on VSS at sign-off's load. At the specification's 2.5 mW a
  macro the new grid reads 2.63% and 1.91%.
* Fed along each overlap, the best M9 offset is another one. The same
  pattern at 6 µm (its rails swapped) reads 2.97% and 3.00% that way, but
  3.98% and 3.41% with sign-off's feed points. If the feed model changes,
  the offset must be chosen again.
* ``signoff/power_sources.toml`` holds the 27 and 23 points of the run 23
  grid. On the new M9 pattern only one point of each rail lies fully on a
  strap of its net, so the file must be generated again from the rebuilt
  floorplan (``make power-sources``, 27 and 18 points) before sign-off.
* The grid has not been through a routed build, and neither sign-off's
  ``ir`` nor its ``drc`` has been run on it. V7.M7.EN.1 can only be judged
  with M7 signal wiring.
* The south pins under the macros do not avoid the macro straps.

This grid was committed at ``98635b9`` and taken out again at ``aa9b843``,
because the A0 and B0 databases of this release were built on the grid of
run 23 and a clean ``make signoff`` must rebuild them. It goes back in with
the next rebuild, together with newly generated feed points.
