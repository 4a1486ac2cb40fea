B0 bench: ESC_WINS in every run, and a hot-line probe
======================================================

Until this run the B0 bench read ``ESC_WINS`` only in the register-ring
directed cases, so a count that was wrong only under random traffic would
have passed. The scoreboard already decides, for every lookup, which request
wins and whether it was escalated, so it now keeps its own count of escalated
wins by the rule of the interface (B0 stepping, item 2) and every B0 run
compares the register with it.

Where the ports cannot show whether a completion had landed or the flush had
ended when an escalated lookup met the table, the scoreboard keeps a least
and a most count. A read during traffic must fall between the count when the
request left and the count when the answer came back. A write that races wins
clears to a value known only within that range. Every read also checks the
saturation at 255, the flag and the zero upper bits. The random run gained two
bursts on 40 shared lines with the slice port held: the first stops near 150
wins for an exact check, the second saturates the count and clears it with a
write while wins still come. The change is in the bench hunks of
``eco/change2.patch`` only, and ``make b0-rtl`` gives a B0 RTL identical byte
for byte to the one before.

Results
-------

``make b0-function`` at ``6087294``::

    PASS  design       14 of 14 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  bench        16 of 16 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 183 s
    SIGNOFF PARTIAL tamarisk_hop_b0 (not signed off): 5 passed; not run: ...

Coverage stays at 99.80% of lines and 99.12% of branches, and mutants at 30
of 30 and 20 of 20. The one mutant drawn in the count logic (the step test
inverted) is now caught by the replay run as well.

.. list-table:: Escalated wins seen by the scoreboard in the B0 runs
   :header-rows: 1

   * - Run
     - Wins
     - Cycles with two
     - Reads of ``ESC_WINS``
   * - ``random``, seed 1
     - 649
     - 91
     - 19
   * - ``regring``
     - 266
     - 1
     - 10
   * - ``reset_both``
     - 182
     - 1
     - 1
   * - ``full``
     - 128
     - 3
     - 2
   * - ``workload``
     - 1
     - 0
     - 3

Random seeds 2 to 30 also pass, with 580 to 711 wins each. Each of four
broken counts, made in scratch copies of the B0 RTL, fails the random run on
the new check:

.. list-table::
   :header-rows: 1

   * - Broken count
     - First failure
   * - two wins in a cycle add one
     - ``ESC_WINS reads 00000190 with the counters, expected 1a3 to 1a3``
   * - no saturation
     - ``ESC_WINS reads 00000142 with the slice port held, expected 1ff to 1ff``
   * - CW wins only
     - ``ESC_WINS reads 00000000 in phase 0, expected 101 to 102``
   * - wins of the older stamp counted too
     - ``ESC_WINS reads 00000122 in phase 0, expected 101 to 102``

The old bench passed every run on the last of these.

Hot-line probe
--------------

A trial of heavier traffic (not a committed run) put about 1.08 requests a
cycle on two lines at a 60% request rate, and the random run then failed at
its drain with one write open for 9,000 cycles after 68 tries. A probe bound
into the tracker printed every lookup of the two lines with its stamp,
bounce count, escalated bit and the holding entry. A script separate from the
scoreboard checked all 36,796 of them: escalation at 4 bounces, the count
held at 15, every displacement by the B0 rule, every same-line pair of the
two lookups, and no Issued entry displaced. The RTL followed the interface
throughout.

The stall came from the bench. Its requester model queues the data of every
earlier attempt of a write for as long as the write is open, so each write's
data trailed its accepted request by a median of 61 cycles (up to 790) and
an older escalated write displaced it first, 417 times out of 470. When the
drain then gave up the requests still bouncing, the model also dropped the
data of two writes already accepted, which then held both lines in Data::

    P 33631 CCW line 01 req 1e txn 25 W stamp 234 b 15 esc 1 -> DISPLACE
    note: requester 1e txn 25 (line 00000002a001) still bouncing ..., given up
    P 34766 CCW line 01 req 18 txn 13 W stamp 249 b 15 esc 1 -> lose_table

The same traffic stalls A0 in the same way. With a longer drain every trial
completed on both steppings, B0 in about 13,300 cycles and A0 in about
11,300, and in about 7,500 with a requester that sends only the current
attempt's data. One line with writes only, 300 cycles at 60%, needs about
39,000 cycles (570 tries) on B0. By then every contender is escalated, so
late change 1 adds no order and the A0 rule decides. Neither document bounds
the service time of a contended line, and the interface now says why
(Reservation, and B0 stepping, item 1).

Give-ups now fail
-----------------

The same trial on the A0 RTL with seeds 2 to 5 gave up 48 to 152 requests
at the drain and still printed BENCH PASS, so a livelock would have passed
too. The drain now fails the run when it has to give any request up. With
that change the trial fails where it passed before::

    seed 2, old drain:  123 given up, BENCH PASS
    seed 2, new drain:  BENCH FAIL random at cycle 33631: 123 requests still
                        bouncing at the end of the drain

No committed run gives a request up, so both benches still pass at
``e02626f`` (``signoff --only lock,design,bench,coverage,mutants``, A0 and
B0: 16 of 16 runs, 99.80% and 99.12% on B0, mutants 100%), and the A0
starvation run still fails for its own reason (``make b0-starvation-a0``).

Not done
--------

The requester model still queues the data of earlier attempts, and the
give-up still drops the data of accepted writes before the run fails. The
hot-line trial was not committed, and was not run at ``TRACKER_DEPTH`` 24 or
on a netlist. The new benches passed on the netlists later, in the
sign-off runs of run record 34.
