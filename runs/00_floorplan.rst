Floorplan as built
==================

This is how the scripts in ``flow/`` size and arrange the block, with the
figures of the first full netlist. Every number below is computed by the
scripts from the database, so a new netlist moves them.

Outline
-------

The first synthesis comes to 7,603 um2 of LEF area, macros included. At 46%
that asks for 16,528 um2 of core, and ``initialize_floorplan`` at an aspect
ratio of 0.5 gives a core of 181.8 x 90.7 um (16,490 um2, 46.1%, 2.00:1). The
core margin is 2.16 um on every side, the smallest distance that is a whole
number of rows (0.27 um) and of M4 tracks (0.048 um). With it the rows line up
with the M2 track pattern, and the macro pins, 0.108 um above the macro's
edge, land on M4 tracks when the macro sits on the core edge. The die is
186.1 x 95.2 um.

Retry-buffer banks
------------------

Each macro is 6.08 x 16.8 um with all signal pins on its west edge in R0. A
bank is three back-to-back pairs (R0 beside MY), so each pair shows its pins
on both sides, and 10 um channels separate the pairs and the outer pairs from
the core edge. A bank is therefore 3 x 12.16 + 3 x 10 = 66.5 um wide. Bank CW
spans x = 12.2 to 68.8 um and bank CCW x = 117.3 to 173.9 um, both on the
south core edge, which leaves 48.6 um between them for the slice request and
completion logic. Rows are cut 1.08 um (four rows) around each macro. A
channel of 10 um minus two keep-outs still holds 29 sites across for the
buffers and hold cells that the macro pins need.

Pins
----

The ring lanes take 830 pins on each side edge. They stand above the macro
rows (from 3 um above the macro tops to 1 um below the core top, about 70 um),
on every second M4 track and every second M6 track that is clear of the M6
straps, spread evenly. Each bit of a lane has the same track on both edges
(``cw_*_in`` and ``ccw_*_out`` west, ``cw_*_out`` and ``ccw_*_in`` east), in
the order response, request, data from the bottom up. The south edge carries
1,171 slice pins on M5. The request, completion and flush ports take the
middle 9% of the width, the write data of each direction lies below the inner
half of its bank, and the read data below the outer half, where the other
ring's output leaves. Clocks, resets, register ring and scan ports are on M5
in the middle 16% of the north edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row boundary
   * - M5
     - 0.12
     - 5.4
     - straps, also over the macros' M4 supply bars
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M8
     - 1.6
     - 10.8
     - straps, VDD and VSS 5.4 um apart, reached from M5 by via stacks
   * - M9
     - 1.6
     - 10.8
     - straps and the block's supply pins

M7 has no straps. The M5 to M8 stacks use a cut pitch of 0.078 um and the M8
to M9 vias 0.114 um, for the deck's via spacing.

M7 reservation
--------------

The top takes 970 of the 2,908 M7 tracks over the block (33.4%) as twelve
bands of 80 or 81 tracks (5.2 um), one in every 15.5 um across the die, drawn
as M7 obstructions over the full height. The global router sees them as lost
M7 capacity.

Regions
-------

The lookup registers of each stop have a 4.3 x 22.1 um fence, west and east
of the centre of the area above the macro rows, 2.16 um clear of the 44 um
square that the tracker's own cells would fill at 55%. The register file and
the register-ring node share a 40.6 x 13.5 um fence against the north edge.
Each fence holds its registers and the gates that drive only them. The
tracker, stamp unit and arbiter are not fenced. They gather about the die
centre between the lookup fences, and a fence around them overflowed the
global router (see the record on the tracker fence).
