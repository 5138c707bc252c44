S8: first release sign-off of 1.1
=================================

This run passed on a962743. After it, the scan order changed (6fb4689:
each chain takes its leaves latest clock first), which took the hold buffers
from 740 to 568, so runs S9 and S10 repeated the release run; S10, on
797a7ab, is release 1.1. The figures below are those of a962743.

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
a962743 with an empty build folder and an empty home folder. It synthesized
the RTL, rebuilt every stage to GDS, wrote every hand-off view with the power
activity and reports, ran the whole sign-off command with the release bars,
and then every own check, ``hold_buffers`` among them. It took 31 minutes
45 seconds. The final DEF and GDS equal byte for byte those of the build in
which the flow of release 1.1 was made (run R8), and the sign-off record,
renewed on that build at 02c26cb, held for all 16 figures.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 56 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=1024 synth_cells=18323 die_area_um2=54331 core_area_um2=53302
            cell_area_um2=3417.2 wire_length_um=3.5208e+05 power_mw=32.62 period_ns=1
            setup_slack_ns=0.072906 hold_slack_ns=0.010663 timed_endpoints=23316 exceptions=22
            excepted_endpoints=1045 max_delays_ns=11
   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   hold_buffers: 740 hold buffers, at most 1000
   design_ratios: 4605 of 4697 flops behind clock gates, 98.0%, at least 90%
   design_ratios: SLVT 4.3% of 21299 cells, at most 32%
   power_ratios: half is 54.4% of full load, the mean of full and idle is 54.1%, +0.3 points
   power_ratios: idle is 8.2% of full load, within 15%
   power_ratios: half is 54.4% of full load, within 60%
   signoff: the command and every own check passed

The faults check planted all ten entries, the new ``hold_buffers_over_limit``
among them, and caught each. Slack by mode and corner, from the sign-off
timer (setup and hold, ps):

.. code-block:: text

   func   SS  +72.9  +28.6      shift  SS  +4450.2  +28.6
   func   TT +179.0  +17.0      shift  TT  +4532.6  +17.0
   func   FF +230.8  +10.7      shift  FF  +4577.1  +10.7

Static IR drop is 0.34% (2.35 mV) on the worse rail, against 0.27% in S7.

Hold buffers and clock arrival
------------------------------

.. code-block:: text

   class                       buffers  chains    % hold   % cells
   SRAM input pins                   0       0      0.0%     0.00%
   flops fed by SRAM outputs         0       0      0.0%     0.00%
   flop to flop                    502     405     67.8%     1.86%
   ports                           238      38     32.2%     0.88%
   total                           740     443    100.0%     2.74%

   clock     corner sinks     count   min ps   max ps  mean ps  skew ps
   clk       SS     registers  4113    314.5    372.9    336.0     58.4
   clk       SS     macros        8    227.1    319.3    260.7     92.3
   clk       FF     registers  4113    166.3    218.1    180.6     51.8
   clk       FF     macros        8    129.1    170.5    145.6     41.4
   ring_clk  SS     registers   585    214.1    222.3    216.7      8.2

Of the flop-to-flop buffers, 219 end on scan inputs and 283 on data pins. The
bank clock pins lead the earliest flop that drives their inputs by +37.9 to
+59.2 ps at FF and +37.1 to +112.9 ps at SS, inside the specification's 35
to 80 ps at FF, and the bank gates' enables keep +144.1 to +268.1 ps of setup
slack at SS. Run R8 holds the table of release 1.0 against 1.1.

Power of the hand-off
---------------------

TT, 0.7 V, 25 C, clk at 1.0 ns, propagated clocks, with the hand-off SPEF,
over the window of each run (``handoff/power/*.power.rpt``). The SRAM figures
are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - clock network
     - registers
     - combinational
     - leakage
     - standard cells
     - SRAMs (estimate)
     - total (mW)
   * - ``full``
     - 2.066
     - 3.442
     - 3.177
     - 0.016
     - 8.701
     - 12.741
     - 21.442
   * - ``half``
     - 1.337
     - 1.789
     - 1.588
     - 0.016
     - 4.730
     - 6.887
     - 11.617
   * - ``idle``
     - 0.587
     - 0.105
     - 0.000
     - 0.019
     - 0.710
     - 1.031
     - 1.742

Also run on a962743: ``.ci/run`` from a clean clone with an empty home folder
(11 minutes 30 seconds, passed), and before it, on the same layout, ``make
equivalence_final`` (equivalent). Not run in S8: the CI targets that ``make
signoff`` does not call (the long swath bench, and the reset path and ratio
checks of the synthesized netlist), which CI ran. ``doc/layout.png`` is now
the picture of this layout, drawn by ``flow/images.tcl`` (stage 6_final) and
scaled to 800 pixels with ImageMagick's ``convert``.
