S10: release sign-off of 1.1
============================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
797a7ab with an empty build folder and an empty home folder. It synthesized
the RTL, rebuilt every stage to GDS, wrote every hand-off view with the power
activity and reports, ran the whole sign-off command with the release bars,
and then every own check, ``hold_buffers`` among them. It took 28 minutes 42
seconds. The final DEF equals byte for byte that of the build of 6fb4689, in
which the flow of release 1.1 was made (run R8); the sign-off
record, renewed on that layout at af02eb9, held for all 16 figures. Against
S9 only the hold buffer fault changed: it now plants 1,001 buffers.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       10 of 10 items passed, 66 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=1024 synth_cells=18323 die_area_um2=54331 core_area_um2=53302
            cell_area_um2=3403.6 wire_length_um=3.5478e+05 power_mw=32.652 period_ns=1
            setup_slack_ns=0.066489 hold_slack_ns=0.010635 timed_endpoints=23316 exceptions=22
            excepted_endpoints=1045 max_delays_ns=11
   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   hold_buffers: 568 hold buffers, at most 1000
   design_ratios: 4605 of 4697 flops behind clock gates, 98.0%, at least 90%
   design_ratios: SLVT 3.9% of 21116 cells, at most 32%
   power_ratios: half is 54.3% of full load, the mean of full and idle is 54.0%, +0.3 points
   power_ratios: idle is 8.1% of full load, within 15%
   power_ratios: half is 54.3% of full load, within 60%
   signoff: the command and every own check passed

The faults check planted all ten entries and caught each. Slack by mode and
corner, from the sign-off timer (setup and hold, ps):

.. code-block:: text

   func   SS  +66.5  +21.6      shift  SS  +4432.0  +21.6
   func   TT +171.1  +14.0      shift  TT  +4525.2  +14.0
   func   FF +223.0  +10.6      shift  FF  +4573.3  +10.6

Static IR drop is 0.31% (2.17 mV) on the worse rail, against 0.27% in S7.

Hold buffers and clock arrival
------------------------------

.. code-block:: text

   class                       buffers  chains    % hold   % cells
   SRAM input pins                   0       0      0.0%     0.00%
   flops fed by SRAM outputs         0       0      0.0%     0.00%
   flop to flop                    337     246     59.3%     1.26%
   ports                           231      36     40.7%     0.86%
   total                           568     282    100.0%     2.12%

   clock     corner sinks     count   min ps   max ps  mean ps  skew ps
   clk       SS     registers  4113    311.4    374.7    334.6     63.4
   clk       SS     macros        8    225.8    316.1    259.4     90.2
   clk       FF     registers  4113    164.8    219.9    180.1     55.1
   clk       FF     macros        8    128.3    170.4    145.3     42.1
   ring_clk  SS     registers   585    214.3    223.6    217.2      9.3

Of the flop-to-flop buffers, 35 end on scan inputs and 302 on data pins. The
bank clock pins lead the earliest flop that drives their inputs by +37.1 to
+59.7 ps at FF and +41.3 to +114.0 ps at SS, inside the specification's 35
to 80 ps at FF, and the bank gates' enables keep +163.2 to +258.5 ps of setup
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
     - 2.076
     - 3.488
     - 3.165
     - 0.015
     - 8.744
     - 12.739
     - 21.483
   * - ``half``
     - 1.341
     - 1.812
     - 1.582
     - 0.015
     - 4.750
     - 6.887
     - 11.636
   * - ``idle``
     - 0.584
     - 0.104
     - 0.000
     - 0.018
     - 0.706
     - 1.031
     - 1.737

Also run on 797a7ab: ``.ci/run`` from a clean clone with an empty home folder
(10 minutes 43 seconds, passed), and before it, on the layout of 6fb4689,
``make equivalence_final`` (equivalent). Not run in S10: the CI targets that
``make signoff`` does not call (the long swath bench, and the reset path and
ratio checks of the synthesized netlist), which CI ran. ``doc/layout.png`` is
the picture of this layout, drawn by ``flow/images.tcl`` (stage 6_final) and
scaled to 800 pixels with ImageMagick's ``convert``.
