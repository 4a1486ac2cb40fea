Tamarisk-HOP specification
==========================

Tamarisk-HOP is the home ordering point of one cache slice in a processor of
32 slices on two bidirectional rings of 16 stops. The block sits on one
clockwise (CW) and one counter-clockwise (CCW) ring stop. Every request for a
line homed in this slice is ejected here, stamped, looked up in a tracker and
either accepted for the slice or sent back to its requester as a retry. A
write's data follows its request on the same ring and waits in a retry buffer
of twelve SRAM macros until the slice has taken it. Read data goes back to the
requester on the other ring, which is the short way.

The block is closed in ASAP7 at 800 MHz as one flat level of about 50,000
instances, and later takes two functional ECOs. Ports, flits, tracker rules,
resets and registers are specified in the *Tamarisk-HOP interface*, which
binds, and are not repeated here.

Units
-----

Every unit is one module in its own file. ``TRACKER_DEPTH`` is the only sizing
parameter, and it takes even values from 24 to 32. Depth 32 keeps the line
rate. Depth 24 keeps it only while write data follows its request at the
minimum distance, as the sizing under Throughput assumes.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Unit
     - Module
     - Instances
     - Job
   * - Ring stop
     - ``hop_ring_stop``
     - ``u_stop_cw``, ``u_stop_ccw``
     - Request, response and data lanes of one ring. Ejects requests for this
       stop, turns a bounced request into a retry in its own slot, injects
       responses and read data into empty slots.
   * - Stamp unit
     - ``hop_stamp``
     - ``u_stamp``
     - 10-bit ring-order stamp for unstamped requests, CW before CCW.
   * - Tracker
     - ``hop_tracker``
     - ``u_tracker``
     - ``TRACKER_DEPTH`` entries in flops, two lookups a cycle, bounce count
       and escalated bit per entry, displacement and the per-half reservation.
   * - Slice arbiter
     - ``hop_slice_arb``
     - ``u_arb``
     - One Ready entry a cycle onto ``sl_req``, completions, replays, the
       slice flush handshake and the epoch bit.
   * - Retry buffer
     - ``hop_retry_bank``, six ``hop_rb_sram`` each (``u_sram0`` to
       ``u_sram5``)
     - ``u_bank_cw``, ``u_bank_ccw``
     - 276 bits by 32 words per direction, two words a line, one line slot
       per entry of the half.
   * - Slice data lane
     - ``hop_slice_data`` with ``hop_secded_enc`` and ``hop_secded_dec``
     - ``u_slice_data_cw``, ``u_slice_data_ccw``
     - Data shadow (requester, txn and beats awaited of each entry of the
       half), ejection match and bank write, a write-beat queue of four writes
       (eight beats) behind two decoders, and a read queue of four flits
       behind two encoders.
   * - Register file
     - ``hop_csr``
     - ``u_csr``
     - Registers and counters on ``clk``, and the register file's side of the
       handshake.
   * - Register-ring node
     - ``hop_rr_node``
     - ``u_rr_node``
     - Register-ring packets on ``rr_clk``, and the node's side of the
       handshake.
   * - Wrappers
     - ``hop_sync``, ``hop_reset_sync``, ``hop_clock_gate``
     - ``u_reset_sync``, ``u_rr_reset_sync``, others inside the units
     - Two-flop synchronizer, reset synchronizer with the ``test_mode``
       bypass, ICG cell with ``scan_en`` as test enable.

Pipeline
--------

Cycle 0 is the cycle in which a flit is on an input port. The table follows a
CW flit, and CCW is the mirror image with west and east swapped.

.. list-table::
   :header-rows: 1
   :widths: 8 34 34 24

   * - Cycle
     - Request lane
     - Data lane
     - Response lane
   * - 1
     - Input register at the west edge. Eject decode, stamp, escalation
       compare.
     - Input register at the west edge. Compared with the data shadow as it
       stands at the start of the cycle.
     - Input register at the west edge.
   * - 2
     - Lookup register at the tracker's west side. Lookup and entry update.
     - Middle register above bank CW. Ejection, and the beat is written to
       the bank.
     - Output register at the east edge. A response is injected if the slot
       is empty.
   * - 3
     - Output register at the east edge. Leaves as an empty slot (accepted),
       a retry (bounced) or unchanged (not for this stop).
     - Output register at the east edge. Read data is injected if the slot is
       empty.
     -

Pass-through is therefore three cycles on the request and data lanes and two
on the response lane, with no stall, and request to bounce is three cycles on
every path. A bounced request never waits for a slot, because it leaves in the
slot it came in.

Because the data lane has as many registers as the request lane at every stop,
a write's data keeps its distance behind the request all the way round. The
data match uses the table as it stood at the start of the flit's cycle 1, so
the data must follow its request by at least two cycles, and the ring's rules
in the interface require the sources to inject it at least that late.

Tracker loop
------------

Both lookups broadcast address, age and escalated bit to every entry. Each
entry compares its address and its age with both lookups in parallel, OR trees
reduce the results to per-lookup signals, and the winner rule is applied after
the reduction at three decision points. These are CW against CCW when both
name one line, CW against the table, and CCW against the table. The first is
decided first, and only its winner goes on to the table, so only the winner
may displace an entry. The table after the
cycle is what the next cycle's lookups see, so match, age compare,
escalation override and entry update form a single-cycle loop. The
arbiter's pick of the same cycle and the lowest free entry of each half join
it.

Ages are compared as extended stamps, so that no entry keeps an age that
changes every cycle. The stamp counter has an eleventh bit that counts its
laps. In cycle 1 each stop extends its lookup's stamp to the 11-bit value
that lies within 1,023 below the counter's next value, and registers it with
the lookup. The difference between the counter and that value is the age.
For example, with the counter at 1,030 the stamps 900 and 5 extend to 900
and 1,029, so the request stamped 900 is the older. An entry stores its
lookup's extended stamp and a flag for an age of 1,024, which is set when the
counter reaches the stamp with its top bit inverted. Each compare is then a
10-bit magnitude compare of the low bits, which the top bits steer, and an
11-bit equality. The compares of the entries are a unit of their own
(``hop_age_compare``), which synthesis maps apart from the rest, like the
SEC-DED units, so that ABC builds each one for its own depth. Mapped with the
rest of the tracker, they become ten-stage carry chains.

.. list-table:: Loop budget at SS (0.63 V, 100 C), LVT
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,250
   * - Setup uncertainty
     - −40
   * - Setup of ``SDFHx1`` D (23 to 30 ps over 20 to 40 ps slews)
     - −25
   * - 5% OCV on the launch and capture clock paths below their common
       point, about 150 ps each
     - −15
   * - Left for clock to Q and logic, divided by 1.05 for 5% OCV on the
       data path
     - 1,114
   * - Clock to QN of ``SDFHx1`` (73 to 94 ps over 20 to 40 ps clock slew
       and 3 to 6 fF)
     - −85
   * - Left for logic and wire
     - about 1,000

We keep the tracker as one compact region at the centre, with the two lookup
registers on its west and east sides, so that the broadcast wires stay short.
The ABC restructuring flow may be used on the age compare.

Two other paths share the cycle with the loop. The bounce decision travels
from the decision logic to the request output register at the far edge, about
60 µm away, which makes it the second-longest path of the cycle. The slice's
``sl_req_ready`` arrives 450 ps into the cycle (the specification's input
budget) and decides whether the arbiter's pick becomes Issued in this cycle,
which step 2 of the lookup must know. About 700 ps remain for it, so the
arbiter computes its pick from registered state alone, and ready only
qualifies that pick at the last gate before the entry update.

Throughput
----------

Every request addressed to this stop is ejected and looked up, so the block
makes two lookups a cycle whenever both rings bring it a request, whatever the
tracker holds.

One line every two cycles in each direction is one data flit a cycle per
direction. The bank takes one word a cycle from its data lane and gives one
word a cycle to the slice, which a 1R1W macro can do. The slice request port
takes one request a cycle at most and is shared by the two directions. The
target of 0.5 lines a cycle in each direction therefore needs a request on
``sl_req`` in every cycle, with the arbiter alternating between the halves.
A cycle in which neither half has a Ready entry is lost for good, and the
tracker depth must cover the wait that this implies.

The figures below assume the slice model of the testbench. It answers a write
8 cycles after the write's last beat, and gives a read's first beat 8 cycles
after the request. This is the assumption behind the sizing, not a property of
any real slice. The timeline assumes that the data follows at the minimum
distance and that the slice port and the response slots are free when needed.

.. list-table:: Entry lifetime, estimate
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Write
     - Read
   * - 0
     - Request on ``cw_req_in``, data flits in cycles 2 and 3
     - Request on ``cw_req_in``
   * - 2
     - Lookup, entry taken in Data
     - Lookup, entry taken in Ready
   * - 3
     -
     - Selected, Issued
   * - 4
     - Beat 0 stored
     - On ``sl_req``
   * - 5
     - Beat 1 stored
     -
   * - 6
     - Ready
     -
   * - 7
     - Selected, Issued
     -
   * - 8
     - On ``sl_req``, bank read of beat 0
     -
   * - 10, 11
     - Beats on ``sl_cw_wd``
     -
   * - 12, 13
     -
     - Read beats taken
   * - 15
     -
     - Entry free for lookups
   * - 19
     - Completion taken
     -
   * - 21
     - Entry in Respond, write-done response injected, entry freed
     -
   * - Held
     - 19 cycles (3 to 21)
     - 12 cycles (3 to 14)

By Little's law the entries a half needs are the line rate times the lifetime.
At 0.5 lines a cycle, a stream of writes alone keeps about 9.5 entries busy.

.. list-table:: Depth against lifetime at 0.5 lines a cycle per direction
   :header-rows: 1

   * - ``TRACKER_DEPTH``
     - Entries a half
     - Lifetime allowed
     - Waiting left for a write
     - Waiting left for a read
   * - 24
     - 12
     - 24 cycles
     - 5 cycles
     - 12 cycles
   * - 32
     - 16
     - 32 cycles
     - 13 cycles
     - 20 cycles

Both depths meet the target on these assumptions. A slice that answers more
slowly, write data that trails its request further, or a response lane that
stays full uses up the waiting time, and depth 24 has the least of it. The
sustained workload of the testbench measures lookups and lines per cycle with
the ring's real lap latency (16 stops of three cycles on the request and data
lanes) and this slice model, at depth 32 in sign-off and at depth 24 with
``make bench-depth24``.

Memories
--------

The retry buffer uses twelve ``fakeregfile_32x46`` macros of the kit, six a
bank, each behind ``hop_rb_sram``. Read and write clocks are both ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Property
     - Value
   * - Size
     - 6.08 × 16.8 µm, 102.1 µm² (1,225.7 µm² for twelve)
   * - Signal pins
     - 152, all on M4 along one 16.8 µm edge, 96 nm apart
   * - Obstruction
     - M1 to M4 over the whole macro
   * - Supplies
     - VDD and VSS straps on M4 across the macro
   * - Read
     - Registered, data valid the cycle after ``ren_in``
   * - Timing view
     - Typical only (0.7 V, 25 C). Clock to output 218 ps, setup and hold
       50 ps on every input
   * - Derated for sign-off
     - 10% on the macro, so 240 ps clock to output and 55 ps setup

Every figure that rests on this view, such as the bank read path and the hold
repair at the macro inputs, is an estimate. The kit's Verilog model of the
macro has the wrong ports, so simulation uses our own behavioural model with
the macro's pin names and a write mask. A read of a word written in the same
cycle returns the old contents in that model, and the design never does it. A
bank word is written straight from the data lane's middle register while its
entry waits for write data (Data state), and read only while the entry is
Issued. A flit that matches an entry displaced in its cycle 1 is written in
its cycle 2, while that entry sits in Respond, which cannot be freed and taken
again before cycle 3. The bank writes whole words, so the write mask is tied
to ones and the two spare bits of each word are written 0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional
     - Shift
     - Uncertainty, hold and setup
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - 8 ps, 40 ps
   * - ``rr_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, same tester phase as ``clk``
     - 300 ps, 300 ps

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0
     - 0
   * - ``shift``
     - 1
     - 1

The block has full scan in eight balanced chains of about 1,300 flops. In
shift both clocks are timed together at 10 ns. Chains are cut by location, so
the ``rr_clk`` flops fall into the chains that cross the node's corner (two in
the present layout). Every chain starts on a ``clk`` flop, so a chain that
holds ``rr_clk`` flops starts on one ``clk`` flop and then runs through them,
and where it passes back to ``clk`` a lockup latch (``DLLx1``) on ``rr_clk``
stands between them. A chain that started on an ``rr_clk`` flop would take
``scan_in`` straight to it, and the port's 625 ps test budget leaves no setup
room under the 1.25 ns crossing bound for 200 ps of padding. Each scan port
has a buffer of its own. No chain ends, and none starts, on the first stage
of a synchronizer. Once the clock tree is built, the ``clk`` flops of each
chain after its ``rr_clk`` part are ordered again by the clock leaf that
drives them, so that most hops stay under one leaf and need no hold padding
(4,775 hold cells against 8,761 for chains cut by location alone, run record
21).

Clock gates are ``hop_clock_gate`` cells (``ICGx1`` in the netlist, split and
upsized in the layout as described under Clock tree) whose test enable is
``scan_en``, so every gate is open during shift. Capture with ``test_mode``
high is not one of the signed-off modes.

ASAP7 scan flops have no asynchronous reset. ``rst_n`` and ``rr_rst_n`` are
therefore synchronized into their own domains by ``u_reset_sync`` and
``u_rr_reset_sync`` and act synchronously. In test mode each synchronizer
passes its raw input, so that the tester controls reset directly. A reset of
one domain alone behaves as the interface describes. The ring-stop lane valid
bits are cleared synchronously by ``lane_clear``, which is ``reset`` of the
``clk`` domain while ``u_rr_reset_seen_sync`` sees ``rr_rst_n`` low, so only a
reset of both domains empties the lanes and ``rst_n`` alone keeps the rings
running. The flit registers beside them stay unreset and clock-gated. After
every ``rst_n`` reset the arbiter runs the flush handshake with the slice,
which is on ``clk`` only and crosses no domain.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be seen by its own synchronizer and, through the running flag
of its domain, by the other domain. A synchronizer is sure to take a level
that stays put across two of its rising edges. A running flag is low for the
length of the reset less up to one period of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Need
     - Least length
   * - ``u_reset_sync`` takes ``rst_n``, two ``clk`` edges
     - 2.5 ns
   * - ``u_rr_reset_sync`` takes ``rr_rst_n``, two ``rr_clk`` edges
     - 20 ns
   * - Node sees ``clk_running`` low, two ``rr_clk`` edges plus one ``clk``
       period
     - 21.25 ns
   * - Register file sees ``rr_running`` low, two ``clk`` edges plus one
       ``rr_clk`` period
     - 12.5 ns
   * - Ring-stop lanes cleared, both synchronizers on ``clk`` take their
       input (two edges) and one more edge clears every lane stage
     - 3.75 ns
   * - Specified minimum, four ``rr_clk`` periods
     - 40 ns

The 40 ns minimum leaves about two ``rr_clk`` periods over the longest need.
The register file needs nothing more, because it starts an access only on a
request that it has seen low since its own reset ended. Both clocks must run
during the reset.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Signal
     - From
     - To
     - Treatment
   * - ``rr_request``
     - ``rr_clk``
     - ``clk``
     - ``hop_sync`` in ``u_csr``
   * - ``rr_write``, ``rr_address``, ``rr_write_data``
     - ``rr_clk``
     - ``clk``
     - Held by the node while the request is high, used after the
       synchronized request
   * - ``csr_ack``
     - ``clk``
     - ``rr_clk``
     - ``hop_sync`` in ``u_rr_node``, reset value 0
   * - ``csr_read_data``, ``csr_status``
     - ``clk``
     - ``rr_clk``
     - Held while the acknowledge is high, used after the synchronized
       acknowledge
   * - ``clk_running``
     - ``clk``
     - ``rr_clk``
     - ``hop_sync``, reset value 0 (in reset)
   * - ``rr_running``
     - ``rr_clk``
     - ``clk``
     - ``hop_sync``, reset value 0 (in reset)
   * - ``rst_n``, ``rr_rst_n``
     - asynchronous
     - own domain
     - ``hop_reset_sync``, checked in ``func`` only because of the bypass

Every crossing path has a maximum delay of one ``clk`` period (1.25 ns), and
in ``func`` no hold check. A held bus has therefore settled at least one
``clk`` period before the receiver samples it behind its synchronized
qualifier.

In ``shift`` both clocks come from one tester edge, so the crossings keep a
hold check there, with the 300 ps ``rr_clk`` uncertainty, at every pin but
the D pins of the scan flops (see Hold padding on rr_clk). Their padding must
stay inside the 1.25 ns functional bound.

Hold padding on rr_clk
~~~~~~~~~~~~~~~~~~~~~~

The 300 ps uncertainty of ``rr_clk`` applies to hold as well, so every path
that ends at an ``rr_clk`` flop or port needs real minimum delay at FF
(0.77 V, 25 C).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Hold uncertainty
     - 300
   * - Hold time of ``SDFHx1`` D or SI
     - about 10
   * - Skew and the 5% early derate
     - about 15
   * - Less clock to QN of ``SDFHx1`` at FF
     - −40
   * - Minimum delay to add per path
     - about 280

We keep the ``rr_clk`` domain to the node's packet registers, its held request
and response, its synchronizers and the reset synchronizer, about 150 flops.
The paths that need padding are their D inputs, their SI inputs in shift and
the 48 ``rr_out`` bits, about 350 in all. An ``HB4xp67`` gives about 40 ps at
FF, so each path takes about seven. That is about 2,300 cells and 235 µm² (an
estimate). The platform's list of cells not to use bars the HB cells, so the
flow frees ``HB1xp67`` to ``HB4xp67`` for hold repair, and 400 µm² beside
``u_rr_node`` are kept free for them.

A crossing scan flop's D pin is not padded for hold: what it captures is used
only in function, where the crossings' hold check has no meaning. In shift
every scan flop takes SI, because its SE is on ``scan_en`` (the floorplan
check traces every SE pin on the layout), so what a crossing flop captures at
D is never used there. The shift constraints hold those SE pins at 1 rather
than the ``scan_en`` port, which also enables every clock gate. A constant on
a gate's enable stops its clock in the timer, so every scan flop is clocked
and timed at SI only this way. The SDC therefore drops the shift hold check of
the ``clk``/``rr_clk`` crossings at the D pins of the scan flops and keeps it
at SI. Padded for shift, ``csr_read_data`` to ``rr_write_data`` would take
about 1 ns of HB cells and miss its 1.25 ns functional bound (by up to 27 ps
in run record 26).

Size
----

The table counts flops from the registers that the pipeline and the interface
call for, and cells from a per-bit allowance for the logic around them. Both
are estimates at ``TRACKER_DEPTH`` = 32, made before the first synthesis.

.. list-table:: Synthesized netlist, estimate
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Flops
     - Cells
   * - ``u_stop_cw``, ``u_stop_ccw`` (lane registers 2 × 1,204)
     - 2,410
     - 3,600
   * - ``u_tracker`` with ``u_stamp`` (32 entries of 80 bits)
     - 2,620
     - 15,000
   * - ``u_arb`` (with the ``sl_req`` register)
     - 120
     - 1,100
   * - ``u_slice_data_cw``, ``u_slice_data_ccw`` (2 × 2,428)
     - 4,860
     - 15,400
   * - ``u_bank_cw``, ``u_bank_ccw``
     - 0
     - 12 macros
   * - ``u_csr``
     - 310
     - 1,900
   * - ``u_rr_node``, reset synchronizers, clock gates
     - 155
     - 500
   * - Total
     - about 10,500
     - about 37,500

.. list-table:: Cells added by the flow, estimate
   :header-rows: 1
   :widths: 70 30

   * - Cause
     - Cells
   * - Repeaters on 828 lane wires that cross the die
     - 3,000
   * - Hold padding on ``rr_clk``
     - 2,300
   * - Other hold repair, mostly at macro inputs
     - 2,500
   * - Clock tree
     - 600
   * - Total, so about 46,000 placed cells besides taps
     - 8,400

A tracker entry costs about 430 cells, so each pair of entries (one a half)
moves the count by about 860. ``TRACKER_DEPTH`` is fixed at the first
synthesis. We take the even value from 24 to 32 whose synthesized netlist
comes nearest 50,000 standard cells (macros excluded). ASAP7 counts move by a
third or more with the synthesis script, so the rule is applied to the real
count and not to this estimate.

At depth 32 the first synthesis of the full RTL has 42,283 cells (10,699
flops, 31,495 logic cells, 77 clock gates and the 12 macros), and detailed
placement 47,334 movable cells besides taps. Depth 32 is the largest allowed,
so the block uses it. The planned size is therefore about 47,000 placed cells
before clock tree and hold repair, which add the ``rr_clk`` padding on top.
The cell limit of the specification (100,000) is unaffected.

Pins
----

Widths are those of the interface.

.. list-table::
   :header-rows: 1
   :widths: 14 60 12 14

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``cw_req_in`` 81, ``cw_rsp_in`` 41, ``cw_dat_in`` 293,
       ``ccw_req_out`` 81, ``ccw_rsp_out`` 41, ``ccw_dat_out`` 293
     - 830
     - M4, M6
   * - East
     - The mirror image, ``cw_*_out`` and ``ccw_*_in``
     - 830
     - M4, M6
   * - South
     - South-west ``sl_cw_wd`` 266 and ``sl_cw_rd`` 265 (531), centre
       ``sl_req`` 98, ``sl_cpl`` 9 and ``sl_flush`` 2 (109), south-east
       ``sl_ccw_wd`` and ``sl_ccw_rd`` (531)
     - 1,171
     - M5
   * - North
     - ``clk``, ``rst_n``, ``rr_clk``, ``rr_rst_n`` 4, ``scan_en``,
       ``test_mode`` 2, ``scan_in``, ``scan_out`` 16, ``rr_in`` 48,
       ``rr_out`` 48
     - 118
     - M5
   * - Total
     -
     - 2,949
     -

Each ring pin is at the same height and on the same layer on both sides
(``cw_dat_in_flit[7]`` on the west at the height of ``cw_dat_out_flit[7]`` on
the east), so that pass-through wires run straight. The ring pins take a band
from 3 µm above the macro tops to 1 µm below the core top (y = 22.0 to 91.8
µm), clear of the macro rows where M4 is blocked. ``flow/pins.tcl`` offers
every second M4 track and every second M6 track that is clear of the M6
straps, about 1,200 heights in all, and spreads the 830 pin heights of each
edge evenly over them. Every lane therefore uses both layers, and the A0
abstract has 501 pins on M4 and 329 on M6 on each edge. From the bottom the
lanes come in the order response (y 22.0 to 28.8 µm), request (28.9 to 42.4
µm) and data (42.5 to 91.8 µm). The south pins are on M5, which passes over
the macros, so the slice data pins can sit under their banks.

Outline
-------

The outline is 2:1 with its long side east-west, and is sized for 46%
utilization (cells and macros over the core). It is fixed at RTL freeze from
the synthesized netlist.

::

   A_core = (A_cells + 1,225.7 µm²) / 0.46
   H      = sqrt(A_core / 2)
   W      = 2 H

Here ``A_cells`` is the cell area of the synthesized netlist with every flop
counted as its scan flop (``SDFHx1``, 0.3645 µm²). H is rounded up to whole
rows of 0.27 µm and W to whole sites of 0.054 µm.

The outline below comes from the synthesized netlist of the RTL frozen at
commit ``56e20b9`` (42,283 cells), and it stays fixed. Two RTL changes since
freeze fit inside it. Clearing the lane valid bits under a reset of both
domains adds about 21 gates and no flops, and the age order with the
reservation that keeps one entry adds 67 flops and about 2,600 cells (run
record 43). The present netlist has 44,590 cells and fills the core at 47.9%
before placement.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Cells with every flop as ``SDFHx1``, and the macros
     - 7,603 µm²
   * - Core at 46.1%, 336 rows
     - 181.764 × 90.720 µm (16,490 µm²)
   * - Die, with a 2.16 µm margin
     - 186.136 × 95.228 µm (17,725 µm²)
   * - Aspect ratio of the core
     - 2.004:1, long side east-west

.. list-table:: Outline, estimate
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Flops, 10,500 at 0.3645 µm²
     - 3,810 µm²
   * - Other cells, 27,000 at about 0.10 µm² (the platform bars the ``xp``
       sizes)
     - 2,700 µm²
   * - Macros
     - 1,226 µm²
   * - Core area
     - 16,830 µm²
   * - Core, 340 rows
     - 183.65 × 91.80 µm

The cells added by the flow, and the taps, raise utilization after placement.

Floorplan
---------

The floorplan follows the data flow. Everything for a CW request lives in the
west half (CW input, CCW output, bank CW and its slice lanes) and everything
for a CCW request in the east half. The sketch is to scale only roughly.

::

   north  clk, resets, rr_in, rr_out, scan
   +-------------------------------------------------------------------+
   | CW in     |            u_csr, u_rr_node, hold cells   | CW out    |
   | CCW out   |   +-------------------------------------+ | CCW in    |
   | (stop     |   | CW     u_tracker, u_stamp      CCW  | | (stop     |
   |  regs)    |   | lookup                      lookup  | |  regs)    |
   |           |   +-------------------------------------+ |           |
   | u_slice_data_cw            u_arb           u_slice_data_ccw       |
   |  :[][]:[][]:[][]:                           :[][]:[][]:[][]:      |
   +-------------------------------------------------------------------+
   south  sl_cw_wd, sl_cw_rd    sl_req, sl_cpl      sl_ccw_wd, sl_ccw_rd

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - South-west
     - ``u_bank_cw``, flush with the south core edge, as three back-to-back
       pairs (R0 and MY) with their pins facing 10 µm channels. The outer
       channel lies against the west edge, and a bank is
       3 × 10 + 6 × 6.08 = 66.5 µm wide. ``u_slice_data_cw`` and
       the CW data lane's middle register sit just above it, and its slice
       pins below it.
   * - South-east
     - The mirror image for CCW, with ``u_bank_ccw``.
   * - South centre
     - ``u_arb`` in the 49 µm between the banks, above the pins of
       ``sl_req``, ``sl_cpl`` and ``sl_flush``.
   * - Centre
     - ``u_tracker`` with ``u_stamp`` as one compact region, the lookup
       register of ``u_stop_cw`` on its west side and of ``u_stop_ccw`` on its
       east side.
   * - West and east edges
     - The input registers of the stop that enters there and the output
       registers of the stop that leaves, beside their pins.
   * - North centre
     - ``u_csr``, ``u_rr_node``, both reset synchronizers, and 400 µm² kept
       free for the ``rr_clk`` hold cells.

The channels also take the hold buffers of the macro inputs, which the
typical-only view asks for at every corner. The write mask needs none,
because it is constant. Placement density is held lower beside the tracker's
decision logic and beside ``u_csr``, so that the late changes find room.

.. list-table:: Metal use
   :header-rows: 1
   :widths: 20 80

   * - Layers
     - Use
   * - M1 to M6
     - Signals, with M1 and M2 rails and M5 and M6 straps of the power grid
   * - M7
     - Signals. A third of the tracks (970 of 2,908, 62 µm of width) is kept
       for the top's bridge buses, as M7 routing blockages in twelve bands
       over the full height of the die. ``flow/reserve.tcl`` spaces the bands
       evenly across the die, one every 15.5 µm, 81 tracks wide (80 for the
       last two), so that the block keeps two thirds of its M7 in every
       region. The bands are drawn after the power grid and let its M5-to-M8
       via stacks through, and the abstract shows them to the top. M7 carries
       no power straps.
   * - M8, M9
     - Power only

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1, M2
     - Rails on every row
   * - M5, M6
     - Straps, 0.12 µm wide at a 5.4 µm pitch on M5 and 0.288 µm wide at a
       6 µm pitch on M6, replaced over each macro and its halo by the sixteen
       M5 straps of its macro grid
   * - M7
     - Via stacks from M5 to M8 only
   * - M8
     - Straps 2 µm wide, one of each rail every 6 µm in the gaps of the M6
       pattern
   * - M9
     - Straps 2 µm wide, two of each rail every 12 µm

We assume that the top's bumps, 16 µm square, lie on a 40 µm grid centred on
the die with VDD and VSS alternating. Eight VDD and seven VSS sites fall on the
block, one row of them over the macros, and the top must place the block so
that its bumps lie on these sites. The block's supply pins are its M9 straps
(30 VDD and 31 VSS in the abstract). Sign-off feeds each rail only at its
sites, at a point every 2 µm along each M9 strap of the rail under the bump,
176 VDD and 124 VSS points in all (``scripts/bump_sources.tcl``,
``signoff/power_sources.toml``). This is our own modelling choice, because the
bump's pad meets the strap along the whole overlap. A VDD site has three or
four straps of its rail under it, a VSS site two or three.

In a hierarchy the IR-drop limit is shared between the levels, because the
drop of the top from its bumps to our pins adds to ours. The specification's
3% per rail is therefore split as below. Static drop is judged at the typical
corner (0.7 V). The split assumes 2.5 mW per macro, and sign-off charges each
macro more (next section).

.. list-table:: Power and drop per rail, estimate
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Value
   * - Macros, 12 × 2.5 mW
     - 30 mW
   * - Logic and clock at 800 MHz under the sustained workload
     - about 70 mW
   * - Current per rail at 0.7 V
     - about 143 mA
   * - Specification's limit
     - 3% (21 mV)
   * - Share kept for the top
     - 1% (7 mV)
   * - Block's budget from its M9 pins
     - 2% (14 mV)

The own check ``make ir-static`` (``scripts/ir_static.tcl``, run record 37)
feeds the routed database at the committed points with each macro at 2.5 mW
and 70 mW of cells spread by area, and fails over 3% on either rail. At the
specification's load the block keeps this split, with 1.83% (12.8 mV) on VDD
and 1.39% (9.7 mV) on VSS on the routed A0 of run record 38. The heavier load
that sign-off charges (next section) takes 2.68% (18.8 mV) on VDD and 2.90%
(20.3 mV) on VSS on the same database, which leaves the top 0.32% and 0.10%.
That load is not the specification's, and the locked limit of 3% for the
block alone passes at it. The own check and sign-off's ir agree at that load.
Both rest on an abstract of the macro with typical-only data and on cell
power spread by area, so they are estimates. The drop also depends on where
the block sits on the bump grid, which is why that position is part of its
integration, and at any other position it has not been measured.

Macro feed and via stacks
~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro draws 2.5 mW / 0.7 V = 3.6 mA per rail, and the twelve together
43 mA. The rows take the rest of the 100 mW at TT, about 70 mW or 100 mA per
rail, 6.5 µA per µm² of row area. Sign-off charges each macro its Liberty
power (4.44 mW) on top of the 2.5 mW, 6.94 mW or 9.9 mA per rail, and the
cells then draw about 18 mW (run record 30). The grid is sized for sign-off's
load.

A macro's VDD and VSS pins are eleven M4 bars each (0.096 µm wide, 5.9 µm
long, 1.536 µm apart). The macro grid covers each macro with sixteen 0.12 µm
M5 straps, eight of each rail at a 0.72 µm pitch from 0.34 to 5.74 µm across
the macro, which meet every bar of their rail with two V4 cuts. The pattern is
symmetric about the macro's centre, so in either orientation a strap of each
rail lies 0.18 µm from the middle of every bar. Each strap is stacked up to
the three M8 straps of its rail over the macro and its halo, so a macro is fed
from M8 all along its footprint. The macro grid replaces the core M5 and M6
straps over the macro and its halo, and it reaches the rest of the grid only
through these stacks. Note that a macro grid without its own M5-to-M8
connection floats.

.. list-table:: Resistance from M8 to one macro's pins, per rail
   :header-rows: 1

   * - Part
     - Count
     - Resistance
   * - V4 cuts, 11.8 Ω each
     - 8 straps × 11 bars × 2
     - 0.07 Ω
   * - M5-to-M8 stacks, 7 V5, 7 V6 and 7 V7 cuts, 4.0 Ω each
     - 8 straps × 3
     - 0.17 Ω
   * - M5 straps between stacks, 3.9 Ω/µm over 6 µm
     - 8
     - about 0.07 Ω
   * - In all
     -
     - about 0.3 Ω, 1.1 mV at 3.6 mA, 3 mV at 9.9 mA

The cut rows follow from the strap and stack counts of ``flow/pdn.tcl``. The
M5 row is not worked out for this grid. It is the 0.1 Ω of an earlier
ten-strap grid scaled to eight straps with stacks 6 µm apart, and the two V4
cuts a crossing are taken from that grid, whose straps and bars had the same
widths. With one core strap per rail the same path is about 2 Ω (run record
23).

Above the macros the current spreads in M8 and M9 to the bump sites, and this
part of the drop dominates. M8, V8 and M9 take 70 to 76% of the drop at the
worst macro (run record 27, on two grids split by level). M8 has 2 µm straps,
one of each rail every 6 µm in the gaps of the M6 pattern, and M9 has 2 µm
straps, two of each rail every 12 µm. Each layer then carries a third of its
area per rail (1.2 Ω per square), the densest pattern at the deck's 2 µm
maximum width and 1 µm spacing. M6 has the 6 µm pitch of M8, because pdngen
drops a stack whose M6 pad would cut an M6 strap.

.. list-table:: Static drop at 0.7 V
   :header-rows: 1
   :widths: 52 24 12 12

   * - Grid, database and feed points
     - Load
     - VDD
     - VSS
   * - Routed A0 of run 38, fed along each overlap (``make ir-static``, run 37)
     - Specification's
     - 1.83%
     - 1.39%
   * - Routed A0 of run 38, fed along each overlap (sign-off's ir)
     - Sign-off's
     - 2.68%
     - 2.90%
   * - Routed A0, fed along each overlap (sign-off's ir, run 30)
     - Sign-off's
     - 2.69%
     - 2.92%
   * - Placed, fed along each overlap (estimate, run 27)
     - Sign-off's
     - 2.70%
     - 2.92%
   * - Placed, one point per overlap (estimate, run 27)
     - Sign-off's
     - 3.01%
     - 3.40%
   * - Placed, with 1.7 µm M8 and M6 at 5.4 µm, one point per overlap
       (estimate, run 27)
     - Specification's
     - 2.63%
     - 1.91%

The first five rows are the built grid. The last row is the nearest grid
that run record 27 estimates at the specification's load.

An M5-to-M8 stack lands on an M6 pad and an M7 pad. pdngen draws the M6 pad as
tall as the stack's cut array, and an M6 shape may be at most 0.64 µm wide
across its direction (M6.W.2), so the stacks under the 2 µm M8 straps are held
to seven rows of cuts at a 0.078 µm pitch, a 0.52 µm pad. The macro straps
stay 0.12 µm wide, because on wider straps pdngen draws V4 pads 0.096 µm tall
(M4.W.3) and V6 arrays of several columns (V6.M7.AUX.2). The cut pitches of
the stacks and of the M8-to-M9 vias (0.114 µm) keep the V6 and V8 arrays to
the deck's spacing, which pdngen's default arrays break. The stacks pass
through the M7 bands kept for the top, as the abstract shows. The bands are
drawn after the grid, because pdngen drops every stack under a band that is
already there, and the macros under it then lose their feed. V7 must also be
enclosed by M7 by 11 nm on two opposite sides (V7.M7.EN.1). The grid alone
does not break that rule, so it is judged on the routed layout, where
sign-off's drc reports no judged class (run record 30).

Clock tree
----------

Each clock has its own tree of LVT buffers on M5, built after detailed
placement. The tree builder puts the macros' clock pins and the clock gates
on one tree and the free registers on another, and balances the two, so the
macros are clocked with the registers that feed and read them although they
are not on the register tree itself. The targets below hold at the slow corner with
propagated clocks.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Target
     - ``clk``
     - ``rr_clk``
   * - Insertion delay, latest register or macro clock pin
     - 450 ps
     - 450 ps
   * - Skew over the register and macro clock pins
     - 150 ps
     - 150 ps

Every path into a clock gate's enable is shorter by the delay from the
gate's clock pin to its registers, because the tree balances the registers
and not the gate. In the netlist one gate drives each enable group, up to 297
registers spread over as much as 80 x 60 um. With two or three buffer levels
under it, such a gate is clocked 110 to 150 ps ahead of its registers, and
the tracker's allocation enables become the worst setup paths of the block
(run record 25). Before the tree is built the flow therefore splits
every ``clk`` gate into one copy for each cluster of at most 20 registers
within 30 um of half-perimeter, places each copy at the centre of its
cluster, and upsizes all of them to ``ICGx4``. Each copy drives its
registers with no buffer between. A gate's clock pin then leads its
registers by 30 to 45 ps, at the cost of about 800 gates and an enable
net that fans out to the copies. The 30 um span keeps the clock-pin slew
of a copy under 50 ps at TT on the placement estimate, which leaves 10 ps
for the extracted wires against sign-off's 60 ps limit. The ``rr_clk``
gates are left as they are, because their enables have 10 ns.

The insertion delay comes from the output budget. An output port has 600 ps
of output delay, 40 ps of uncertainty, about 60 ps of clock to output and
about 100 ps of wire and buffer to the pin, which leaves 450 ps of the
1.25 ns period for the clock. The skew target allows for the coarse balance
between the gated branches and the free ones. Skew costs setup only where it
adds to a critical path, and sign-off times every path with the real
arrivals, so the target mainly bounds the hold padding. The arrival at a sink
is counted from the clock port, with the SDC's driving cell, and the clock
pins of the clock gates are not sinks. Registers on port paths must also lie
within 5% of the period (62.5 ps) of the mean arrival, which sign-off checks.
The SDC sets no slew limit on clock paths, so clock slew is held to the
Liberty limits and to sign-off's own clock-pin limit.

Threshold voltages
------------------

Flops and the clock tree are LVT, and LVT is the first flavour given to
synthesis. LVT and RVT are free, and SLVT may make up at most 32% of the
cells. The loop budget above assumes LVT flops.

The last setup misses on the routed database are closed by threshold swaps.
An SL cell has the same abstract as its R and L twins except for the implant
layers, so a swap keeps every wire. The routed-database stage swaps the
cells on each path that misses setup by less than 5 ps at SS, and the driver
of each pin over its slew limit or of each clock pin over 58 ps at TT. The
paths to the tracker's entry gate enables are worked to 60 ps instead of
5 ps, because late change 1 adds a gate to them after the database is frozen.
A swapped cell on a path with less than 2 ps of hold at FF is put back.

A net that still misses a 290 ps slew target with an SL driver gets a
repeater halfway to its failing loads, and the stage then routes every signal
wire again along the stored guides. The target leaves 30 ps under the 320 ps
limit, because the new route moves a net's slew by a few ps either way.

Late changes
------------

Both changes come after netlist freeze and are scripts on the routed A0
database, each proved equivalent to patched RTL. Each adds or moves at most
300 cells. Macros, clock tree and power grid stay where they are, and new
flops join existing clock leaves and scan chains.

Late change 1 edits only the three decision points and the two threshold
compares of cycle 1. A request is escalated at 4 bounces instead of 8. At
every decision point an escalated request beats one that is not escalated,
whatever the stamps. Between two escalated or two plain requests the older
request wins, and the tie rules of A0 stand. The reservation, the arbiter's
priority and ``CNT_ESCALATED`` follow the new threshold through the escalated
bit.

In the netlist the A0 admission of a lookup that hits an entry is left as it
is, and the change meets it at one gate. The lookup's escalated bit and the
hit entry's escalated bit settle early, so they form a force term (lookup
escalated, entry plain) and an allow term (lookup escalated or entry plain),
and the new admission is force OR (allow AND A0 admission), one AO21 (or an
OA21 where the database carries the admission inverted). The hit entry's
escalated bit is an OR over the hits, built beside the A0 compare from one
AND gate a hit. The CW against CCW decision has the same form with the two
lookups' escalated bits.

Late change 2 counts escalated wins. An escalated win is a lookup whose
request is escalated and which beats a request that is not escalated at one
of the decision points, where its age alone would not have won (it is not
the older one). A lookup counts once even if it wins at both of its points,
and it counts whether or not it then finds a free entry. Two flops beside
the decision logic register the events of the two lookups, so the loop's last
gates only gain a flop load. ``u_csr`` adds 0, 1 or 2 a cycle from them into
an 8-bit count that saturates at 255, and sets a sticky flag at the first
event. That is eleven flops in all (two event flops, eight count bits and the
flag). Each is placed beside the nearest flop of a shortest scan chain, goes
ahead of it in the chain and takes its clock leaf, so the scan hop into it
keeps the skew and the hold cells of the hop into that flop, and no leaf
takes more than two of them. Where the shortest chains offer no free-running
leaf nearby, the flop takes the leaf of its nearest flop elsewhere, and its
scan hop crosses leaves (run record 31 has one such hop, which meets hold
with no delay cell added). The register file answers at one more address.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0C
     - ``ESC_WINS``
     - RW
     - [7:0] escalated wins, saturating at 255, [8] set by the first
       escalated win. A write clears both. In A0 the address answers with
       status 2.

A write takes precedence over a win in the same cycle, as it does for the
event counters. The count and flag are in the ``clk`` domain and are cleared
by ``rst_n``, and a reset of ``rr_rst_n`` alone keeps them. Nothing else in
B0 resets differently from A0.

The B0 RTL and bench are not kept in ``rtl/`` and ``tb/``, which stay as A0
so that make rebuilds the A0 database. They are two patches in ``eco/``
(``change1.patch``, then ``change2.patch``) that ``eco/apply.sh`` applies to a
copy under ``build/b0/``, and ``signoff/tamarisk_hop_b0.toml`` checks that
copy. The reference model takes ``HopModel(b0=True)`` for the B0 rules.

B0 layout
~~~~~~~~~

The B0 route keeps every cell of A0, routes every net globally again and
then every signal wire in detail. Routing only the changed nets stops with
DRT-1231 on untouched scan-enable pins of the A0 database, and an
incremental global route of the changed nets alone lays their guides over
those of the other nets, where the detailed route does not converge (run
record 46). The clock nets that neither change touches keep their A0 wires,
and their A0 guides are written back after the global route, because
rerouted clock wires move scan capture clocks and cost hold at FF (run
record 47). The A0 routed-database stage then runs on the B0 wires (swap,
repeaters and a second route), with the clock tree left as A0 has it.

The patch gates load A0 nets whose drivers were sized for A0 alone, and the
hits, which are late, are among them. Ahead of the stage, a sizing step
(``eco/eco_b0_size.tcl``) therefore frees the patch gates and the A0 drivers
of the nets that they load, and holds every other cell. It sizes them on
failing paths, then moves the patch gates of each A0 net that still fails
behind one buffer at the driver, so that the A0 path sees one small pin, and
sizes again. One buffer takes the patch gates of both changes, because a
buffer for each change gives such a net two new wires into the middle of the
tracker, where both changes' gates sit, and the stage's route does not
converge there (run record 40). A sized driver or a buffer counts against
the limit of each change that it serves, and a new flop against both.

The stage's first extraction sees no wire on the nets that the sizing step
left unrouted and times them as bare pins, so its hold repair, which acts on
that reading, is off for B0 (``HOP_ECO_HOLD=0``), and hold is judged on the
final extraction. The stage's setup repair before the route works on the same
reading, and only the SL swap after the route sees the new wires.

That swap cannot help a path whose cells are SL already, so a closing step
(``eco/eco_b0_close.tcl``) runs on the stage's routed wires. It frees the
changes' own cells and the combinational A0 cells on paths into and out of
them, up to registers, clock gates and clock nets, and sizes on failing
paths. It then legalizes the resized cells alone, routes only their nets and
swaps again on the new extraction. Each route attempt is an OpenROAD session
of its own on the sized database, since a second detailed route in one
session goes on from the router's own copy of the first. Where an attempt
stops with DRT-1231 on a pin of a cell that the step did not touch, the
signal nets of that cell, clock nets apart, also lose their wires in the
next; where it ends with violations, so do the signal nets that they name; up
to five attempts. The new wires move the slack of the paths that they carry,
so where the routed database still misses, the step sizes again on its
extraction and routes again, up to three rounds. An A0 cell whose footprint
or place changes counts against the limit of each change whose cone holds
it, and a threshold swap counts for none.

Release 1.2
-----------

Release 1.2 hands over two databases of the present RTL and constraints, and
both are signed off at the same limits. A0 is the routed database of run
record 44, built by the flow of ``93ebf82``. B0 is that A0 with both late
changes, built at ``a92de6e`` (run records 49 and 50). Both release runs
pass at ``9e720a5``. The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run 44)
     - B0 (run 50)
   * - Setup, func SS
     - +15.3 ps
     - +5.8 ps
   * - Hold, FF
     - +0.8 ps
     - +1.5 ps
   * - Static drop at sign-off's load, VDD and VSS
     - 2.68% and 2.92%
     - 2.68% and 2.92%
   * - Power at TT under the workload
     - 101.8 mW
     - 101.8 mW
   * - Worst shift hold of a ``clk``/``rr_clk`` scan hop, FF
     - 118.5 ps
     - 115.0 ps
   * - Cells counted for change 1 and change 2
     -
     - 246 and 273 of 300

The views of both, and what integration needs beyond them, are in the
*Tamarisk-HOP integration notes*. Release 1.2 replaces release 1.1, whose
reservation, stamp order and shift constraints it mends.

Release 1.1
-----------

Release 1.1 handed over two databases built from this repository by the flow
of ``661a282``, and both were signed off at the same limits. A0 is the routed
database of run record 38, on the synthesis that maps the SEC-DED units on
their own and keeps ECO hooks on the three decision nets, so that sign-off's
equiv decides B0. B0 is that A0 with both late changes (run records 39 to
41). The main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (run 38)
     - B0 (run 41)
   * - Setup, func SS
     - +24.9 ps
     - +2.1 ps
   * - Hold, FF
     - +1.9 ps
     - +1.9 ps
   * - Static drop at sign-off's load, VDD and VSS
     - 2.68% and 2.90%
     - 2.68% and 2.90%
   * - Power at TT under the workload
     - 101.9 mW
     - 101.8 mW
   * - Cells counted for change 1 and change 2
     -
     - 212 and 296 of 300

The views of both, and what integration needs beyond them, are in the
*Tamarisk-HOP integration notes*. One ``make signoff`` from an empty build
folder rebuilt both databases from committed files and signed both off, with
every own check passing (run record 42). Both of its databases bar every
other lookup from a reserved half while the owner is away and order
same-line requests by a modulo stamp compare that is not an order, and its
shift constraints leave gated flops unclocked, so release 1.2 replaces it.

Release 1.0
-----------

Release 1.0 handed over the A0 of run record 30, signed off, and the B0 of
run record 31, which was not. Every sign-off check of that B0 passed except
equiv, whose proof stopped at its conflict limit with 1,122 registers of the
ECC data path undecided. The project's own proof (``make b0-equiv``) showed
every endpoint of the B0 netlist equal to the synthesis of the patched RTL. A
clean ``make signoff`` of ``d8e9003`` rebuilt both databases byte for byte
and gave the same two verdicts (run record 34). Release 1.1 replaces it.

Hierarchy
---------

The block is one flat level with no hardened partition inside it, so flat
timing across a hierarchy does not apply here. The top receives its abstract
and timing models and does that check at its own level.
