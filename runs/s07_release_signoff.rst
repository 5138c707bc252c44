S7: release sign-off of 1.0
===========================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
8d7f569 with an empty build folder and an empty home folder. It synthesized
the RTL, rebuilt every stage to GDS, wrote every hand-off view with the power
activity and reports, ran the whole sign-off command with the release bars,
and then every own check. It took 36 minutes 11 seconds. The final DEF equals
the one of S4 to S6 byte for byte, and the figures equal the record, so
``runs/signoff.csv`` was not renewed.

.. code-block:: text

   PASS  goals        2 of 2 items passed
           bench_line_cycles: 1024 (at most 1024)
           die_area_um2: 54331 (at most 54332)
   PASS  faults       9 of 9 items passed, 97 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   design_ratios: 4605 of 4697 flops behind clock gates, 98.0%, at least 90%
   design_ratios: SLVT 4.7% of 23498 cells, at most 32%
   power_ratios: half is 54.3% of full load, the mean of full and idle is 54.0%, +0.3 points
   power_ratios: idle is 8.1% of full load, within 15%
   power_ratios: half is 54.3% of full load, within 60%
   signoff: the command and every own check passed

The faults check planted all nine faults of the configuration and caught
each. The outline goal passes with 0.6 um2 to spare. Against S6 only the tool
that runs the own checks and the power step changed (the layout tool and the
two-state simulator of the tool layer in place of OpenROAD and Verilator), so
the sign-off command's figures are the same, and the own figures below moved
by at most 0.2 ps and, for power, by 1% (standard cells) and 7% (SRAMs).

Power of the hand-off
---------------------

TT, 0.7 V, 25 C, clk at 1.0 ns, propagated clocks, with the hand-off SPEF,
over the window of each run (``handoff/power/*.power.rpt``). The SRAM figures
rest on the typical-only Liberty of ``fakeram7_256x256`` and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - window (core cycles)
     - clock network
     - registers
     - combinational
     - leakage
     - standard cells
     - SRAMs (estimate)
     - total (mW)
   * - ``full``
     - 4,044 to 24,523
     - 2.073
     - 3.441
     - 3.374
     - 0.017
     - 8.904
     - 12.750
     - 21.654
   * - ``half``
     - 4,044 to 45,003
     - 1.344
     - 1.788
     - 1.686
     - 0.017
     - 4.835
     - 6.892
     - 11.727
   * - ``idle``
     - 5,068 to 25,547
     - 0.594
     - 0.103
     - 0.000
     - 0.020
     - 0.717
     - 1.031
     - 1.749

Half load is 54.3% of full load, 0.3 points above the mean of full load and
idle (54.0%), as in P1.

Hold buffers and SRAM clock arrival
-----------------------------------

``make hold_buffers`` ran on the same build after the sign-off. Hold repair
left 2,879 buffers, 9.85% of the 29,224 placed cells and taps.

.. code-block:: text

   class                       buffers  chains    % hold   % cells
   SRAM input pins                 804     728     27.9%     2.75%
   flops fed by SRAM outputs         0       0      0.0%     0.00%
   flop to flop                   1943    1612     67.5%     6.65%
   ports                           132      31      4.6%     0.45%
   total                          2879    2371    100.0%     9.85%

Of the SRAM input buffers, 778 sit on the write data pins (``wd_in``), whose
Liberty asks for 50 ps of hold. Of the flop-to-flop buffers, 1,711 end on scan
inputs and 232 on data pins. No path from an SRAM output to a flop needed a
buffer. 97 of the port buffers are on ``s_pix_tdata``.

.. code-block:: text

   clock     corner pins        count      min     mean      max
   clk       SS     SRAM clock      8    317.5    321.1    323.7
   clk       SS     registers    4113    313.1    326.1    340.0
   clk       FF     SRAM clock      8    161.8    169.6    179.3
   clk       FF     registers    4113    165.1    174.8    181.8

   SRAM clock pins against the mean register arrival, ps
   clock     corner      min     mean      max
   clk       SS         -8.6     -5.0     -2.5
   clk       FF        -13.1     -5.2     +4.5

The SRAMs see the clock about 5 ps before the mean register at both corners,
so a late SRAM clock does not explain the SRAM input buffers. Most of the
flop-to-flop buffers are on scan paths. No change was made for this release.

Not run in S7: the CI targets that ``make signoff`` does not call (the long
swath bench and the synthesized netlist's reset path and ratio checks), which
CI ran on the same commit (12 minutes, passed). The README's figures come
from this run.
