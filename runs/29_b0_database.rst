B0 database on the routed A0 database
=====================================

This is the first B0 database. ``make b0-db`` took the A0 final database of
the build of ``1447b11`` (run 28), applied late change 1 and then late
change 2 with the patch scripts of run 24, routed, ran the threshold swap of
the A0 routed-database stage on the new wires, and wrote the final database,
netlist, SPEF and GDS in ``build/b0_db/``.

Patches
-------

Both patches were built on the database's own nets and proved by ABC before
and after they were applied. The flow now splits every clock gate into
copies after synthesis, and the proof compares each copy's enable with the
synthesized gate's::

    eco_patch.py: ABC &cec on 2844 endpoints: Networks are equivalent.
    eco: 86 cells added, 0 moved, 4 removed: 86 against the limit of 300
    eco_patch.py: ABC &cec on 3010 endpoints: Networks are equivalent.
    eco: 165 cells added, 0 moved, 0 removed: 165 against the limit of 300

Routing
-------

Routing only the changed nets stopped with DRT-1231 on the scan-enable pin of
``u_slice_data_ccw.g_queue[3].slot_q[121]_reg``, which neither change
touches, in a first trial on the database of ``8c976d8``. It is the same pin
that stopped the repair of run 26. Change 1 therefore keeps global routes
only, and after change 2 every signal wire is routed again along the guides
of A0. That route ended with no violation.

Timing
------

.. list-table:: B0, flow's extraction
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold, FF (func)
     - Worst clock pin at TT
   * - Routed
     - -213.7 ps (TNS -63.8 ns)
     - -28.9 ps
     - 86.4 ps
   * - After the swap (419 cells)
     - -102.2 ps (TNS -9.48 ns)
     - -28.9 ps
     - 86.4 ps

The worst setup paths end at the clock-gate enables of the tracker entries
(``u_tracker.g_entry[23].u_payload_gate``), the class that limited A0. Change
1 puts two gates (``eco1_c58``, ``eco1_c60``) into the lookup-against-entry
decision ahead of the allocate logic, about 72 ps, on a cone where A0 has
5 ps of slack. A0 should have been closed with that much slack on this cone, and it was
not.

The hold miss is a new scan hop. ``cw_store_txn[0]_reg`` feeds the scan
input of ``u_csr.esc_wins_count[1]_reg``, whose clock arrives 63 ps later.
The crossing ``rr_address`` to ``csr_read_data`` also misses its 1.25 ns
bound by 75 ps, because change 2's read multiplexer adds a gate behind the
hold cells of that path. The swap does not change clock cells in B0, and
the worst TT clock-pin slew (86.4 ps) comes with the new flops on their
leaves.

The sign-off of this database and its figures are in ``runs/signoff.csv``
and the README. Closing B0 needs a repair stage that can add hold cells and
restructure the decision cone within the 300-cell budget, or more setup
margin on that cone in A0.

Sign-off
--------

The B0 sign-off was run twice. The first run read the A0 RTL, because
``eco/apply.sh`` applied no patch in a checkout whose build folder is a plain
directory (git apply took paths from the top of the work tree and skipped
them without a word). Its rtl check found 2,854 registers whose next state
differs from the B0 netlist. The script is fixed and now fails when the
patched RTL equals ``rtl/``. The second run, on the patched tree, passes
rtl, bench, coverage, mutants, gatesim, LVS, DRC and routing, and fails on:

* slack: setup -102.2 ps at SS (252 endpoints), hold -12.5, -19.7 and
  -28.9 ps at SS, TT and FF on the new scan hop;
* clocks: 86.4 ps at TT on five clock pins of the new ESC_WINS flops;
* electrical: 35 pins over the slew limit at SS, worst 401 ps;
* frozen: three clock-gate copies that the swap took to SL;
* ir, as A0;
* equiv: after 44 minutes, 1,060 of 10,712 registers' next states were still
  undecided between the B0 netlist and the patched RTL (our own ABC proofs of
  both patches against the patched RTL's synthesis did finish, but they are
  not sign-off's check).

The run ended SIGNOFF FAIL with 22 checks passing. Its figures are recorded
in ``runs/signoff.csv`` under ``tamarisk_hop_b0``.

Of these, the frozen clock tree and the chain spread of the own floorplan
check (lengths 1338 to 1340) are script faults. Both are fixed (commit
``24d8f26``) but the database has not been built again.
