Global route of the clock-tree database
=======================================

The first global route runs on the database of :doc:`13_repair_after_legalization`
with the flow's stock layer adjustment (0.5) and its repair on global-route
parasitics. There is no overflow on any layer, and M7 carries only a tenth of
its capacity after the reserved bands are taken out::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              392275        225076           57.38%             0 /  0 /  0
    M3              568608        310503           54.61%             0 /  0 /  0
    M4              437675        266739           60.94%             0 /  0 /  0
    M5              434698        129283           29.74%             0 /  0 /  0
    M6              278868        110862           39.75%             0 /  0 /  0
    M7              215089         22703           10.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 733287 um

On global-route wires the setup slack falls from the +0.4 ps of the placement
estimate to -77.0 ps, at the enables of the tracker's entry clock gates and
at the CCW data lane's exit register. The clock pin of a gate is reached about
250 ps before the registers behind it, so its enable has that much less of the
cycle, and the longer wires of the global route take the rest. The flow's
repair closes it::

    0* | 0 |   0 |   0 | 0 |  0 | +0.0% | -77.024 | -3367.0 | -3727.8 | 181 | u_tracker.g_entry\[24\].u_payload_gate.u_icg/ENA
    final | 6 | 277 | 141 | 6 | 25 | +0.2% |   0.158 |     0.0 |     0.0 |   0 | u_tracker.g_entry\[6\].u_payload_gate.u_icg/ENA
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    final | 0 | 6 | 0 | +0.5% | 7.401 | 0.000 | entry_address[1452]_reg/SI

.. list-table::
   :header-rows: 1

   * - Figure, slow corner unless noted
     - Before repair
     - After repair
   * - Setup WNS
     - -77.0 ps
     - +0.2 ps
   * - Setup TNS, endpoints
     - -3,367 ps, 181
     - 0, 0
   * - Hold WNS (fast corner)
     - -12.9 ps, 807 endpoints
     - +7.4 ps (margin 10 ps not reached)
   * - Design area
     - 10,337 um2
     - 10,417 um2

The hold repair here uses buffers only, since the HB cells are barred outside
the clock-tree stage. Timing is nearly met with no overflow, so detailed
routing starts from this database. These are the flow's own figures, not
sign-off's.
