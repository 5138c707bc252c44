R5: first committed placement
=============================

``make ci`` at 4ea159d rebuilt synthesis, the floorplan and placement from
the committed files and ran the floorplan check, the early sign-off run and
the equivalence check of the placed netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis / placed with taps)
     - 18,218 / 20,007
   * - core
     - 292.032 x 182.520 um, utilization 48.28%
   * - setup WNS / TNS at placement
     - +69.0 ps / 0
   * - hold at placement (ideal clocks)
     - -5.1 ps
   * - global route
     - 4 gcell edges over by one track each, all with free tracks; tightest
       area at 98%; WNS +67.8 ps
   * - equivalence of the placed netlist with the RTL
     - equivalent (scan_en held 0, scan outputs removed)
   * - early sign-off
     - lock, sdc, constrained, exceptions and taps pass in both modes

The worst setup paths at placement run from the ridge unit's class masks into
the record queue's counters. Global routing is busiest in the state channel,
where the combine's inputs fan in, and at the mouth of the gap
(doc/congestion.png). The hold misses are left for repair after the clock
tree. The whole ``make ci`` took 9 minutes 19 seconds on 4 threads, most of it
in the bench's mutants (379 s).

Not yet run on this placement: the clock tree, routing, and every sign-off
check that needs a routed layout.
