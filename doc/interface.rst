Tamarisk-HOP interface
======================

Tamarisk-HOP is the home ordering point of one cache slice. It sits on a
clockwise (CW) and a counter-clockwise (CCW) ring stop, ejects every request
addressed to its stop, gives it a ring-order stamp, looks it up in a tracker of
``TRACKER_DEPTH`` entries (32), and either accepts it for the cache slice or
bounces it to its requester as a retry. This page gives what is seen at the
ports and registers, in enough detail to verify the block from it. Cycle
numbers count rising edges of ``clk`` and cycle 0 is the cycle in which a flit
is on an input port.

Ports
-----

All ring and slice ports are on ``clk``. Widths are in bits.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Main clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset of the ``clk`` domain, active low
   * - ``rr_clk``
     - in
     - 1
     - Register-ring clock, 100 MHz, asynchronous to ``clk``
   * - ``rr_rst_n``
     - in
     - 1
     - Asynchronous reset of the ``rr_clk`` domain, active low
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - Scan chains; ``scan_out`` is 0 in the RTL and is connected when scan is inserted
   * - ``cw_req_in_valid``, ``cw_req_in_flit``
     - in
     - 1, 80
     - CW request lane from the previous stop (west edge)
   * - ``cw_rsp_in_valid``, ``cw_rsp_in_flit``
     - in
     - 1, 40
     - CW response lane in (west)
   * - ``cw_dat_in_valid``, ``cw_dat_in_flit``
     - in
     - 1, 292
     - CW data lane in (west)
   * - ``cw_req_out_*``, ``cw_rsp_out_*``, ``cw_dat_out_*``
     - out
     - as above
     - CW lanes to the next stop (east edge)
   * - ``ccw_req_in_*``, ``ccw_rsp_in_*``, ``ccw_dat_in_*``
     - in
     - as above
     - CCW lanes in (east edge)
   * - ``ccw_req_out_*``, ``ccw_rsp_out_*``, ``ccw_dat_out_*``
     - out
     - as above
     - CCW lanes out (west edge)
   * - ``sl_req_valid``, ``sl_req_ready``, ``sl_req_data``
     - out, in, out
     - 1, 1, 96
     - Slice request port
   * - ``sl_cpl_valid``, ``sl_cpl_ready``, ``sl_cpl_tag``, ``sl_cpl_status``
     - in, out, in, in
     - 1, 1, 6, 1
     - Slice completion port; status 0 is done, 1 is retry
   * - ``sl_flush_req``, ``sl_flush_ack``
     - out, in
     - 1, 1
     - Slice flush handshake after ``rst_n``
   * - ``sl_cw_wd_valid``, ``sl_cw_wd_ready``, ``sl_cw_wd_data``, ``sl_cw_wd_tag``, ``sl_cw_wd_last``, ``sl_cw_wd_poison``
     - out, in, out, out, out, out
     - 1, 1, 256, 6, 1, 1
     - Write beats to the slice for CW entries; ``sl_ccw_wd_*`` for CCW entries
   * - ``sl_cw_rd_valid``, ``sl_cw_rd_ready``, ``sl_cw_rd_data``, ``sl_cw_rd_tag``, ``sl_cw_rd_last``
     - in, out, in, in, in
     - 1, 1, 256, 6, 1
     - Read beats from the slice for CW entries; ``sl_ccw_rd_*`` for CCW entries
   * - ``rr_in_valid``, ``rr_in_packet``
     - in
     - 1, 47
     - Register ring in, on ``rr_clk``
   * - ``rr_out_valid``, ``rr_out_packet``
     - out
     - 1, 47
     - Register ring out, on ``rr_clk``

A valid/ready port transfers in a cycle in which both are high. Once valid is
high, the sender holds valid and the payload until the transfer. A payload
output holds the value of its last transfer (for ring lanes, of the last full
slot that left through that port) while its valid is low, except after a
reset, before the first transfer, when it is undefined.

Identifiers
-----------

A stop id is 5 bits and names one of the 32 slices. A requester id is 6 bits,
and its upper five bits are the stop id of the requester (``requester[5:1]``).
A transaction id (txn) is 6 bits, and a requester never has two open requests
with the same txn. This block's own stop id is set in ``HOP_CTRL``.

Flits
-----

Request flit, 80 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [79:75]
     - ``dest``
     - Stop id of the home (a request) or of the requester (a retry)
   * - [74:69]
     - ``requester``
     - Requester id
   * - [68:63]
     - ``txn``
     - Transaction id
   * - [62]
     - ``write``
     - 1 for a line write, 0 for a line read
   * - [61]
     - ``retry``
     - 1 for a retry on its way back to the requester
   * - [60:57]
     - ``bounces``
     - Bounce count, saturating at 15
   * - [56]
     - ``stamped``
     - 1 if ``stamp`` is valid (a resent request)
   * - [55:46]
     - ``stamp``
     - Ring-order stamp
   * - [45:0]
     - ``address``
     - Line address

Response flit, 40 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [39:35]
     - ``dest``
     - Stop id of the requester
   * - [34:29]
     - ``requester``
     - Requester id
   * - [28:23]
     - ``txn``
     - Transaction id
   * - [22]
     - ``kind``
     - 0 write done, 1 retry
   * - [21:12]
     - ``stamp``
     - Stamp of the request (a retry), else 0
   * - [11:8]
     - ``bounces``
     - Bounce count for the resend (a retry), else 0
   * - [7:3]
     - ``home``
     - This block's stop id
   * - [2:0]
     -
     - Reserved, 0

Data flit, 292 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [291:287]
     - ``dest``
     - Stop id of the home (write data) or of the requester (read data)
   * - [286:281]
     - ``requester``
     - Requester id
   * - [280:275]
     - ``txn``
     - Transaction id
   * - [274]
     - ``beat``
     - 0 for bytes 0 to 31 of the line, 1 for bytes 32 to 63
   * - [273:265]
     - ``check_high``
     - SEC-DED check bits of ``data[255:128]``
   * - [264:256]
     - ``check_low``
     - SEC-DED check bits of ``data[127:0]``
   * - [255:0]
     - ``data``
     - Beat data

SEC-DED code
~~~~~~~~~~~~

Each 128-bit half of a beat is one (137,128) codeword. Number the positions of
a Hamming codeword 1 to 136. Check bit ``c[i]`` (i = 0 to 7) sits at position
2^i, and data bits 0 to 127 fill the other positions in increasing order (data
bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3 at 7, bit 4 at 9, and so
on up to bit 127 at position 136). ``c[i]`` is the XOR of the data bits whose
position has bit i set. The check field is ``{p, c[7:0]}`` with ``c[0]`` in
its bit 0, where ``p`` is the XOR of all 128 data bits and all eight ``c``
bits, so the whole codeword has even parity.

The decoder recomputes ``c`` from the received data, takes the syndrome ``s``
as the recomputed ``c`` XOR the received ``c``, and the parity ``e`` as the
XOR of every received bit of the half (data, ``c`` and ``p``).

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``e``
     - Outcome
   * - 0
     - 0
     - No error
   * - any
     - 1
     - Single error, corrected: the data bit at position ``s`` is inverted if
       ``s`` names a data position; a check or parity bit in error (``s`` a
       power of two, or 0) leaves the data unchanged. ``s`` above 136 is
       taken as uncorrectable.
   * - not 0
     - 0
     - Double error, uncorrectable

Ring stops
----------

Each ring has three lanes through the block. The request lane and the data lane
have three registers and the response lane two, so a flit that is not ejected
leaves on the output port three cycles (two on the response lane) after it was
on the input port. Pass-through never stalls and does not depend on load.
Ring traffic passes through unchanged while ``rst_n`` alone is asserted, so a
reset of this block loses no flit of other stops. In a reset of both domains
(``rst_n`` and ``rr_rst_n`` asserted together, as at power-up) the lanes are
emptied instead. Every stop of a ring powers up at the same time and no source
would remove the random flits that its lane registers hold, so every cycle in
which ``clk`` sees both resets clears the valid bit of every lane stage. After
such a reset of at least the minimum length, no lane sends a valid flit that it
did not take in after the reset. Flits on the lane inputs during it are
dropped. The flit fields of the lane registers are never reset.

A request flit is ejected when the stop is enabled (``HOP_CTRL``), ``retry``
is 0 and ``dest`` equals the stop id. Every ejected request is looked up in
cycle 2 and leaves in cycle 3 either as an empty slot (accepted) or as a retry
in the same slot (bounced). The retry is the request with ``retry`` = 1,
``dest`` = ``requester[5:1]``, ``stamped`` = 1, the stamp that the request was
given, and ``bounces`` increased by one and held at 15. Request to bounce is
therefore three cycles on every path. This block never injects into a request
lane, so an accepted request leaves an empty slot.

Retry flits, response flits and data flits addressed to other stops pass
through. The response lanes only pass flits through and carry this block's
responses. Responses for CW entries (write done, retry of a displaced entry)
are injected into the CCW response lane and leave on ``ccw_rsp_out`` (west),
and responses for CCW entries leave on ``cw_rsp_out`` (east). A response is
injected in a cycle in which the slot at the lane's output register is empty,
that is, ``*_rsp_in_valid`` was low two cycles before. The order among
waiting responses is free. Read data flits leave in the order in which their
beats were taken from the slice. A response or read data flit waits for an
empty slot as long as it takes. The ring's sources leave empty slots, because
each removes its own flits when they come round. Likewise read data for
CW entries is injected into the CCW data lane (``ccw_dat_out``) and read data
for CCW entries into the CW data lane, in a cycle whose slot at the output
register is empty. A slot emptied by an ejected request or data flit counts as
empty.

A data flit on the CW data lane is ejected when its ``dest`` equals the stop
id and a CW entry is waiting for the write data of
that ``requester`` and ``txn`` and has not yet received that ``beat``. The
match is made in the flit's cycle 2 against the entries as they stood at the
start of its cycle 1, so write data must follow its request by at least two
cycles at this block's ports. The beat is then stored and the slot leaves
empty. A flit that matches an entry displaced in its cycle 1 is stored too and
is lost with the entry. Data ejection does not depend on the stop enables, so
writes accepted before a stop is disabled still complete. Any other data flit passes through,
in particular data whose request was bounced or displaced, or whose request has
not yet been looked up. The source of a data flit that is not ejected removes
it when it comes round. The CCW data lane is the mirror image.

Rules for the other stops on the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stop passes each lane with the same number of registers as this block
(three on request and data lanes, two on response lanes), so a write's data,
injected at least two cycles after its request at the requester's stop, is
still at least two cycles behind it at the home stop. A requester sends a
write's two data flits on the same ring as the request and at least two cycles
after it. A requester that receives a retry sends the request again, with
``retry`` = 0, ``dest`` = the home, and ``stamped``, ``stamp`` and ``bounces``
copied from the retry, followed by its data for a write. A requester removes
a request flit of its own that comes round without being taken (for example
because the home was disabled or in reset) and sends the request again in the
same way, with ``stamped`` and ``bounces`` unchanged. It removes a data flit of
its own that comes round and does nothing else, because its request was then
bounced or displaced and a retry is on its way. A request is always sent again
on the ring of its first attempt, because a reservation made for it holds only
that ring's half. A requester reuses a txn only after every data flit of every
earlier attempt with that txn has come round and been removed, because the
block matches data by requester and txn alone. This holds for a resend of the
same request too. A requester keeps room for the response or the two read data
flits of each request that it has open, so it always takes them off the ring. These rules are the ring's, and the
block relies on them. Nothing in these rules bounds how long a stop waits for
an empty request slot.

Stamp and escalation
--------------------

A stamp is 10 bits. An ejected request with ``stamped`` = 0 is given the next
value of a 10-bit counter in cycle 1. When both stops eject an unstamped request
in one cycle, the CW request gets the counter's value, the CCW request the next
value (modulo 1024), and the counter advances by two. A resent request keeps its stamp. The counter is 0 after ``rst_n``.

A request is escalated when its ``bounces`` is 8 or more.

Requests are ordered by age. In a lookup's cycle 2 the age of its stamp s is
(c - s) mod 1024, where c is the counter's value in that cycle, the next stamp
that it will give. An unstamped request ejected in the cycle before therefore
has age 1 or 2. An entry takes the age of the lookup that took it and adds the
number of stamps given in each later cycle, up to 1024, where it stops. Of two
requests the one with the greater age is older, so an entry of age 1024 is
older than every lookup. A lookup has no such history, so one whose stamp was
given 1024 or more stamps ago counts by its age modulo 1024.

Request A beats request B (A0 rule) when A is older, or both are of equal age
and only A is escalated. When both are of equal age and both or neither
are escalated, a waiting entry beats a lookup and the CW lookup beats the CCW
lookup.

All ages in a cycle come from one counter value, so they order every request
that meets at the three decision points. An entry's age grows with the
counter's and never wraps, so a holder that a lookup displaces stays behind
that lookup for as long as it holds the line, and one line's requests cannot
displace one another round a circle.

Example: six writes of one line carry stamps 0, 171, 342, 513, 684 and 855
while the counter stands at 0. Their ages are 0, 853, 682, 511, 340 and 169,
so the write stamped 171 is the oldest. It takes the line and holds it until
it is served, and the others then meet with their ages of that time.

Tracker
-------

The tracker holds ``TRACKER_DEPTH`` entries. Entries 0 to N/2-1 belong to CW
requests and the rest to CCW requests, where N is ``TRACKER_DEPTH``. Each entry
holds the line address, stamp, bounce count, escalated bit, requester, txn,
write bit and state. An entry in Data, Ready or Issued is live. There is at
most one live entry per line address, counted over both halves.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Matched by a lookup
   * - Free
     - Unused
     - No
   * - Data
     - Write accepted, waiting for one or both data beats
     - Yes, can be displaced
   * - Ready
     - Waiting for the slice request port
     - Yes, can be displaced
   * - Issued
     - Selected for the slice request port, on it, or at the slice
     - Yes, never displaced
   * - Respond
     - Response (write done, or retry of a displaced entry) waiting for a slot
     - No

A read is allocated in Ready, a write in Data. A write entry moves to Ready in
the cycle after its second beat is stored. Each cycle the tracker takes one
lookup from each stop, and its state after that cycle is what the lookups of
the next cycle see, so a same-line request in the next cycle sees the result.

For each lookup L, with its line address and the state of the table at the
start of the cycle:

1. If both lookups in one cycle are for the same line, the one that loses by
   the A0 rule is bounced. Only the winner goes on to step 2.
2. If an entry in Issued holds the line, L is bounced. This includes the entry
   that the slice arbiter selects in this same cycle.
3. If an entry in Data or Ready holds the line and beats L, L is bounced.
4. If an entry in Data or Ready holds the line and L beats it, L takes a
   free entry of its own half and the old entry is displaced: it moves to
   Respond with a retry for its requester, carrying its stamp and its bounce
   count plus one (held at 15). If L's half has no entry that L may take, L is
   bounced and the old entry stays.
5. If no entry holds the line, L takes a free entry of its own half, or is
   bounced if there is none that it may take.

An entry in Respond matches no lookup, so a request for its line can be
accepted while its response waits. The lowest-numbered free entry of the half
is taken.

Reservation
~~~~~~~~~~~

When an escalated lookup is bounced at step 4 or 5 because its half had no
free entry, and that half holds no reservation, the half is reserved for that
request's requester and txn (the owner). While a half is reserved, one of its
free entries is kept for the owner. A lookup of the owner may take any free
entry of the half, and any other lookup may take one only while at least two
entries of the half are free. The reservation ends when the owner takes an
entry. ``HOP_STATUS`` shows the reservations. The other lookups of the half
are served at the full rate while the owner is away, so its return does not
depend on the load. If the owner never returns, the half keeps one entry free
for it until ``rst_n``.

A write in Data can be displaced until its second beat is stored, so the
time that a write holds its line, and the rate at which a contended line is
served, fall as its data trails further behind the request. The ring rules
put no upper bound on that distance. A write whose data never comes stays in
Data and holds its line until a request that beats it arrives, or until
``rst_n``. Once its age has reached 1024 no request beats it in A0.

Slice arbiter
-------------

Each cycle in which the request output register is empty or is being taken
(``sl_req_valid`` low or ``sl_req_ready`` high), the arbiter selects one Ready
entry and moves it to Issued. Escalated entries come first. Among the others,
and among escalated ones, the choice within a half is round robin from the
entry after the last one selected. When both halves have a candidate, the half
not chosen at the last selection goes first, whichever class that selection
was, and each half keeps one pointer for both classes. After a reset CW goes
first and each half starts at its lowest entry. A write is selected only while
its direction owes at most six beats of earlier writes. A beat taken from
``sl_*_wd`` in cycle c is no longer owed from cycle c+2. Nothing is selected
while the slice flush is not complete.

Slice request, 96 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [45:0]
     - Line address
   * - [46]
     - Write
   * - [52:47]
     - Tag: ``{epoch, entry}``, the entry index in [51:47]
   * - [58:53]
     - Requester
   * - [64:59]
     - Txn
   * - [74:65]
     - Stamp
   * - [78:75]
     - Bounce count
   * - [79]
     - Escalated
   * - [80]
     - Direction, 0 for CW
   * - [95:81]
     - Reserved, 0

For a write, the two beats follow on the direction's ``sl_*_wd`` port, beat 0
then beat 1 with ``_last`` on beat 1, both with the request's tag, in the order
in which the writes were issued on ``sl_req``. A beat may be on the port before
or after its request is taken. Each 128-bit half of the stored beat is
corrected by the SEC-DED decoder, and ``_poison`` is set on a beat in which
either half had an uncorrectable error.

The slice answers:

* a write with ``sl_cpl`` status 0, after it has taken both beats. The entry
  moves to Respond with a write-done response.
* a read with two beats on the direction's ``sl_*_rd`` port, beat 0 first, not
  interleaved with another read's beats, ``_last`` on beat 1. The beats are
  encoded and sent as two data flits to the requester (``dest`` =
  ``requester[5:1]``) on the other ring. The beat is registered at the port
  first, so the entry stays live in the cycle after its second beat is taken
  and is free for the lookups of the cycle after that.
* either with ``sl_cpl`` status 1 (retry), after it has taken a write's beats.
  The entry returns to Ready and is sent again, with its data read again from
  the retry buffer.

Like a read beat, a completion is registered at the port first: the lookups of
the cycle after it is taken still see the entry Issued, and those of the cycle
after that see its new state. An entry in Respond is free for the lookups of
the cycle in which its response appears on the output port.

``sl_*_rd_ready`` is high while fewer than four beats taken from the
direction's port wait to leave on the ring, the beat in the port register
included, even one that is then dropped as stale. ``sl_cpl_ready`` is high
whenever the block is out of reset.
A completion or read beat is dropped, and counted in ``CNT_STALE``, when its
tag's epoch is not the current one, or its entry is not Issued, or it does not
fit the entry (status 0 for a read, a read beat for a write, a beat 1 with no
beat 0 before it). The epoch bit is 0 after an ``rst_n`` reset during which
``rr_rst_n`` was also seen low, and flips at the end of every other ``rst_n``
reset, so a power-on reset of both domains leaves it defined.

Resets
------

``rst_n`` and ``rr_rst_n`` are each synchronized into their own domain by two
flip-flops, and act synchronously. Each must be held low for at least 40 ns
(four ``rr_clk`` periods) with both clocks running, so that the other domain
always sees it. Outside a reset, ``rr_clk`` may stop while no register access
is open, and the ``clk`` domain runs on. The block is in reset from the second
rising edge of its clock after the reset input falls until the second rising
edge after it rises. No port accepts a transfer while the logic behind it is in reset:
``sl_cpl_ready``, ``sl_*_rd_ready`` and every output valid of the ``clk``
domain but the ring lanes are low, and the register-ring node drops packets.

``rst_n`` alone clears the tracker, stamp counter, arbiter, queues and
registers of the ``clk`` domain (``HOP_CTRL`` too, so both stops are disabled
and flits pass through until software enables them). Requests, data and slice
transactions open at that time are lost. Their data flits find no entry and
pass by, and their requesters get no response. A register access in progress
ends with status 1 and the request's own data, unless the register file had
answered it before the reset, in which case that answer is sent.

``rr_rst_n`` alone clears the register-ring node. A register access in
progress is lost with its response; a write may or may not have taken effect.
The ``clk`` domain runs on undisturbed.

A reset of both domains does all of the above and also empties the ring lanes
(see Ring stops). The lanes are cleared in every ``clk`` cycle in which
``u_reset_sync`` holds the block in reset and ``rr_rst_n``, synchronized into
``clk`` by two flip-flops, is seen low. With both inputs asserted together
this lasts about as long as the reset, and the first clearing edge comes no
later than the third rising edge of ``clk`` after the inputs fall.

After every ``rst_n`` reset the block runs a flush handshake with the slice
before it accepts a request. It waits for ``sl_flush_ack`` low, raises
``sl_flush_req`` until ``sl_flush_ack`` is high, lowers it, and waits for
``sl_flush_ack`` to fall. The slice raises ``sl_flush_ack`` only after it has
discarded or sent every request, write beat, completion and read beat of
earlier requests, and sends none of them afterwards. Until the flush is
complete, every ejected request is bounced, completions and read beats are
taken and dropped (counted in ``CNT_STALE``), and ``sl_req_valid`` and
``sl_*_wd_valid`` stay low. If ``sl_flush_ack`` falls in cycle f, lookups
from cycle f+2 on can be accepted.

Register ring
-------------

The register ring runs on ``rr_clk``. A packet arriving on ``rr_in`` leaves on
``rr_out`` two cycles later unless it is taken.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [46:42]
     - ``hops``
     - Nodes to pass before the target
   * - [41]
     - ``response``
     - 0 for a request, 1 for a response
   * - [40]
     - ``write``
     - 1 for a write
   * - [39:38]
     - ``status``
     - Response: 0 done, 1 main domain in reset, 2 no such register, 3 busy
   * - [37:32]
     - ``address``
     - Register address
   * - [31:0]
     - ``data``
     - Write data, or read data in a response

A request with ``hops`` above 0 passes with ``hops`` one less. A request with
``hops`` = 0 is taken, its slot leaves empty, and the node reaches the
register file over a four-phase handshake into the ``clk`` domain. The
response (``response`` = 1, ``hops`` = 0, ``write`` and ``address`` copied,
``data`` the read data or the written data) is injected later into an empty
slot. From the time a request is taken until its response has left, any other
request with ``hops`` = 0 is turned into a busy response in its own slot (the
request unchanged but for ``response`` = 1 and status 3). A request in any
slot after the one that carries the response is taken. If the node sees the
``clk`` domain in reset in the ``rr_clk`` cycle after it takes a request, the
request is answered with status 1, without an access, in a later empty slot,
with the request's own data. Responses pass unchanged.

The handshake is four-phase: the node holds the packet and raises its request,
the register file makes the access and raises its acknowledge with the read
data, the node lowers its request, and the register file lowers its
acknowledge. The register file starts an access only on a request that it has
seen low since its own reset ended, and the node raises a request only while
it sees the acknowledge low and the ``clk`` domain out of reset. Each side's
view of the other's reset resets to "in reset".

Registers
---------

Registers are 32 bits. A write to a counter clears it, and an event in the
same cycle as the write is not counted. Counters wrap. Writes to read-only
registers and to reserved bits are ignored and answer status 0. A read of an
unknown address returns data 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``HOP_ID``
     - R
     - 0x484F5001
   * - 0x01
     - ``HOP_CTRL``
     - RW
     - [0] CW stop enable, [1] CCW stop enable, [12:8] stop id; other bits read 0; 0 after reset.
       Write a new stop id only while both stops are disabled and no request
       is open.
   * - 0x02
     - ``HOP_STATUS``
     - R
     - [0] slice flush complete, [1] CW half reserved, [2] CCW half reserved, [3] epoch
   * - 0x04
     - ``CNT_ACCEPTED``
     - RW
     - Lookups that took an entry
   * - 0x05
     - ``CNT_BOUNCED``
     - RW
     - Lookups that were bounced
   * - 0x06
     - ``CNT_DISPLACED``
     - RW
     - Entries displaced
   * - 0x07
     - ``CNT_ESCALATED``
     - RW
     - Lookups whose request was escalated
   * - 0x08
     - ``CNT_REPLAYED``
     - RW
     - Slice retries taken for an Issued entry
   * - 0x09
     - ``CNT_CORRECTED``
     - RW
     - Halves of beats sent to the slice with a corrected error
   * - 0x0A
     - ``CNT_UNCORRECTABLE``
     - RW
     - Halves of beats sent to the slice with an uncorrectable error
   * - 0x0B
     - ``CNT_STALE``
     - RW
     - Completions and read beats dropped

Any other address answers with status 2 and changes nothing.

B0 stepping
-----------

The B0 database carries two late changes, made as ECOs on the routed A0
database. Everything above holds for B0 except as follows.

1. A request is escalated when its ``bounces`` is 4 or more. An escalated
   request beats a non-escalated one whatever their ages, at all three
   decision points. Between two escalated or two non-escalated requests the
   A0 rule, with its tie rules, still decides.
2. Register 0x0C ``ESC_WINS`` (RW) holds in [7:0] the number of lookups in
   which an escalated request beat a non-escalated one only because it was
   escalated (it was not the older by age), saturating at 255, and in [8] a sticky
   flag set by the first such win. A lookup that wins this way at both of its
   decision points counts once, and both lookups of a cycle can count, so the
   count can step by two. A win counts whether or not the lookup then finds a
   free entry. The register reads the wins up to two cycles before the access.
   A write of any value clears both fields, and a win in the cycle of the write
   is lost. ``rst_n`` clears both fields, and ``rr_rst_n`` alone leaves them as
   they are. In A0 address 0x0C answers with status 2.

.. list-table:: B0 register
   :header-rows: 1
   :widths: 10 16 10 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0C
     - ``ESC_WINS``
     - RW
     - [7:0] escalated wins, saturating at 255; [8] sticky flag; [31:9] zero.
       A write clears both fields. Cleared by ``rst_n``.

Example: an escalated CW read (``bounces`` 4) and a plain CCW read of the
same line that is older meet in one cycle. A0 accepts the CCW read and
bounces the CW read, which can repeat on every retry. B0 accepts the CW read,
bounces the CCW read, and ``ESC_WINS`` steps from 0x000 to 0x101.
