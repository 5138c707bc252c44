R7: layout after the second review's fixes
==========================================

Two cases of the second review changed the RTL after the freeze (design
review DR-12 and DR-13). Both reset ports now enter their synchronizer at the
data pin, so that each domain enters and leaves reset at one clock edge, and
``pix_in`` counts the lines of a swath in a 16-bit counter of its own behind a
new clock gate, to end a swath after 65,536 lines. The outline, the floorplan
and every flow script stayed as they were. ``make handoff THREADS=8`` rebuilt
every stage from synthesis, in about 5 minutes.

The first attempt stopped at placement: ``check_setup`` listed the two
synchronizer first stages as unconstrained endpoints, because the reset ports
had a delay bound but no clock. The functional SDC now gives each reset port
an input delay of 0 on its own clock and keeps the bound of one period and the
hold exception.

.. list-table::
   :header-rows: 1

   * - figure
     - R6 (c237e2a)
     - R7 (e34971b)
   * - synthesized cells (sign-off's count)
     - 18,216
     - 18,323
   * - flops, clock gates
     - 4,680, 59
     - 4,697, 60
   * - scan chains
     - 584 to 585
     - 587 to 588, 6 synchronizer first stages
   * - stitch, setup / hold SS / hold FF (ps)
     - +33.7 / -6.6 / -8.2
     - -10.9 / -5.2 / -7.7
   * - clock tree after repair
     - +48.5 / +18.4 / +10.0
     - +31.8 / +17.6 / +10.0
   * - global route after repair
     - +36.0 / +33.0 / +6.9
     - +40.1 / +28.8 / +9.3
   * - detailed route, extracted
     - +71.4 / +34.8 / +7.7
     - +57.9 / +26.2 / +10.6
   * - cells with taps, routed
     - 29,914
     - 29,224
   * - utilization, routed
     - 49.02%
     - 48.94%
   * - router violations
     - 0
     - 0

Stitching now misses setup by up to 10.9 ps (TNS -13.3 ps) with ideal
clocks, which the clock tree stage repairs, as it did the hold misses before. The global
route leaves 37 gcell edges one track over the adjusted capacity and none
over the real track count.

The sign-off crossings check then failed on the new chains: chain 7 ends on
``u_ring_regs.hold_rules[92]``, and the entry for the held rule word took the
crossing to ``scan_out[7]`` ahead of the static entry for the ring chain's
scan output. The static entry now comes first, and crossings passes (8 of 8).
