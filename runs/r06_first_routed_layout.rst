R6: first routed layout
=======================

The back end was added after placement: scan stitching by location, clock
trees, repair in both modes at SS and FF, fill, detailed routing on M2 to M7,
and the GDS merge. The run rebuilt everything from the RTL of 75d678a (the
reset bypass as a kit cell) with 8 threads; its scripts are those of c237e2a.

.. list-table::
   :header-rows: 1

   * - stage
     - runtime
     - setup WNS / TNS (ps, SS)
     - hold SS / FF (ps)
     - cells with taps
     - utilization
   * - stitch
     - 24 s
     - +33.7 / 0
     - -6.6 / -8.2, ideal clocks
     - 25,686
     - 48.28%
   * - clock tree, before repair
     -
     - +10.1 / 0
     - -67.8 / -39.2
     -
     -
   * - clock tree, after repair
     - 46 s
     - +48.5 / 0
     - +18.4 / +10.0
     - 27,687
     - 48.67%
   * - global route, after repair
     -
     - +36.0 / 0
     - +33.0 / +6.9
     -
     -
   * - detailed route, extracted
     - 67 s
     - +71.4 / 0
     - +34.8 / +7.7
     - 29,914
     - 49.02%

Sign-off's layout and timing checks on this database (slack, electrical,
clocks, routing, placement, macros, grid) all pass, and DRC and LVS pass on
its GDS:

.. code-block:: text

   setup slack, func    +65.9 ps SS, +167 ps TT, +219 ps FF
   hold slack, func     +34.1 ps SS, +20.5 ps TT, +7.2 ps FF
   shift mode           setup +4.46 ns, hold +7.2 ps FF
   clocks               clk mean latency 321 ps, ring_clk 197 ps, skew 29.5 ps,
                        port skew 19.0 ps, clock-pin slew 31.5 ps
   routing              347,595 um of wire, 278,626 vias, 0 router violations
   drc                  pass; 77,765 markers in 13 rules that stock blocks also break

Three earlier attempts on the same scripts were mended before this one:

- A chain 7 of ring flops alone, with no lockup latch, let sign-off time
  ``scan_in[7]`` (a core-clock input) straight into a ring flop's scan input,
  with 14.6 ps of slack. The ring flops now follow one core flop and a lockup
  latch.
- Five inputs fed logic with no buffer (``ring_capture``, ``ring_shift``,
  ``ring_sin``, ``ring_update``, ``s_pix_tvalid``), and the first repair removed
  one of the added buffers. The stitch stage now buffers such ports and keeps
  the buffers.
- The shift-mode removal check of the reset synchronizer failed by 18 ps. The
  flow now reads the shift constraints after the tree as a second mode, so
  repair sees shift paths too.

Hold repair added about 3,500 buffers and the cell area grew 11.5% from
stitching to routing. The hold margin at FF is thin (+7.2 ps). The global
route leaves 28 gcell edges one track over the capacity left after the 25%
layer adjustment, none over the real track count; the tightest spot is at
(160, 85) um at 106%.

doc/layout.png is the picture of this routed layout, drawn by flow/images.tcl
(stage 6_final) and scaled to 800 pixels. doc/congestion.png remains the
global-route congestion of the placement of R5.
