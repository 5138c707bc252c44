O1: the project's own checks on the routed layout
=================================================

The own checks of ``make signoff`` ran on the routed layout of R6 (the build
of c237e2a, unchanged at d9c91e7), with the SPEF of the hand-off views. Every
one passed.

.. code-block:: text

   check_floorplan: pass utilization: 49.02%, target 48 +- 2.0 points
   check_floorplan: pass chains: 8 chains of [584, 584, 584, 584, 585, 585, 585, 585] flops
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   design_ratios: 4588 of 4680 flops behind clock gates, 98.0%, at least 90%
   design_ratios: SLVT 3.0% of 24188 cells, at most 32%
   power_ratios: idle is 11.0% of full load, within 15%
   power_ratios: half is 59.4% of full load, within 60%

.. list-table:: Standard-cell power at TT, from gate-level activity
   :header-rows: 1

   * - workload
     - cycles
     - cells (mW)
     - macros (mW)
     - of full load
   * - workload (full load)
     - 49,613
     - 7.056
     - 10.251
     - 100.0%
   * - half
     - 48,593
     - 4.193
     - 5.625
     - 59.4%
   * - idle
     - 27,633
     - 0.774
     - 1.039
     - 11.0%

.. list-table:: Clock insertion delay (scripts/clock_skew)
   :header-rows: 1

   * - clock, corner
     - sinks
     - min / max (ps)
     - skew (ps)
   * - clk, SS
     - 4,096 registers
     - 302.2 / 344.8
     - 42.5
   * - clk, SS
     - 8 SRAMs
     - 325.6 / 342.6
     - 17.0
   * - clk, FF
     - 4,096 registers
     - 162.4 / 184.1
     - 21.7
   * - ring_clk, SS
     - 585 registers
     - 198.2 / 209.0
     - 10.8

The half-load ratio is met with 0.6 points to spare. Each figure is a
whole-run average. The full-load run's 41 lines include a 16-line flush
swath of lighter content, while the half-load run sends the first 20 lines of
the same image, so the half-load ratio reads higher than it would on equal
content. Glitch power is not counted, and the SRAMs' power is their Liberty
figure only.
