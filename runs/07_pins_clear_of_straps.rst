Ring pins in line with M6 straps
================================

A check of every M5 and M6 pin against the power straps of its own layer found
31 ring pins on M6 whose track ran into a strap at the core edge::

    M6 ccw_dat_in_flit[18] 45696 strap 45729 46017
    conflicts 31

(pin and strap heights in nm). The pin script kept clear of the band from the
strap offset up, but ``pdngen`` centres the first strap (VSS) on the offset
and puts VDD beside it, so the real band starts half a strap width lower. A
pin there cannot leave the edge on its own layer without a detour.

``flow/pins.tcl`` now shifts the band by half a strap width, and the pin check
in ``scripts/check_floorplan.tcl`` traces each pin's track against the straps
of its layer. The bad input ``tests/cases/floorplan/pin_in_strap_line.tcl``
shows the check failing.

.. list-table::
   :header-rows: 1

   * - Pin script
     - Pins in line with a strap
   * - Band from the offset
     - 31
   * - Band centred on the offset
     - 0
