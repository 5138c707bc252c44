S15: sign-off of release 3.0's layout
=====================================

``make signoff THREADS=7 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--record`` ran in the
working tree of 3bfd1f3, whose uncommitted changes were documents only, on
a build folder that the same session had filled from an empty one: every
stage from synthesis to the routed database ran at 8 threads
(``make signoff THREADS=8`` on 1b05932, then ``make route THREADS=8`` for the
closing ECO of 3bfd1f3), and this run rebuilt the GDS and the hand-off views
and ran the whole sign-off command for both grades, two configurations side
by side, then every own check and the hold estimate report. It took 63
minutes. It is not a release run: the die-area goal is pending, so the run
with the release bars from a clean checkout waits for the goal to be agreed
again (``signoff/pending``). The faults of the slow checks therefore ran
with the bars of a normal run.

.. code-block:: text

   signoff/guimbard_drc.toml
   OPEN  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 79677 (at most 54332) [open: die 356.400 x 223.560 um = 79,677 um2 ...]
   PASS  faults       12 of 12 items passed, 266 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=79677 ... setup_slack_ns=0.17599 hold_slack_ns=0.005116 ...
   SIGNOFF OPEN guimbard_drc (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

   signoff/guimbard_drc_fast.toml
   OPEN  goals        1 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 264 s
   figures: ... period_ns=0.833 setup_slack_ns=0.008989 hold_slack_ns=0.005116 ...
   SIGNOFF OPEN guimbard_drc_fast (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Every other check of both configurations passed: lock, design, size,
placement, structure, grid, equiv, crossings, macros, parasitics,
electrical, corners, slack (36 of 36), lvs, power, bench (16 of 16),
coverage, rtl, exceptions, constrained, clocks, sdc, routing, ir, gatesim
(24 of 24), mutants and drc. ``signoff lock`` in the working tree gave LOCK
PASS (0 of 2 locked files missing or changed).

Slack by mode and corner, from the sign-off timer (setup and hold, ps):

.. code-block:: text

                 1.0 GHz    1.2 GHz    hold
   func   SS     +176.0      +9.0      +7.5
   func   TT     +236.6     +69.6      +5.2
   func   FF     +272.3    +105.3      +6.2
   shift  SS    +4264.6                +7.5
   shift  FF    +4487.2                +5.1

The least setup slack at 833 ps is on ``m_rec_tready`` into the queue
pointer ``u_rec_build.stored_q[3]``, as in release 2.0. The least hold
slack is on ``rst_n`` into the first stage of the core reset synchronizer
in the shift mode at FF, and on ``scan_in[6]`` into
``u_rec_build.gen_slot[11].entry_q[55]`` in the functional mode at FF.

Coverage is 100% of 742 lines and 173 branches, and the mutants 28 of 30
(93.3%) and 16 of 20 (80%), with the survivors of the verification guide's
default draw. Static IR drop is 0.31% (2.18 mV) with the workload at
1.0 GHz and 0.37% (2.60 mV) at 1.2 GHz. The drc check ran on 166 of the
die's 828 windows.

Own checks
----------

.. code-block:: text

   check_floorplan: pass utilization: 48.27% (cells and taps 4339.7 um2, macros 33516.0 um2, core 78428.7 um2), target 48 +- 2.0 points
   check_floorplan: pass spares: 234 spare cells, 208 gates of which 208 unused with every input tied
   check_floorplan: pass chains: 8 chains of [693, 693, 693, 693, 694, 694, 694, 694] flops (5548 scan flops), spread 0.1%, at most 10%
   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   clk       SS         22.7       30  pass
   clk       FF         19.9       20  pass
   hold_buffers: 584 hold buffers, at most 1000, and every bank leads by 35 to 60 ps at FF
   design_ratios: SLVT 5.2% of 22384 cells, 0 of them spare cells, at most 32%
   design_ratios: SLVT 6.9% of 26081 cells, 234 of them spare cells, at most 32%
   design_ratios: 5446 of 5548 flops behind clock gates, 98.2%, at least 90%
   power_ratios: idle is 7.9% of full load, within 15%
   power_ratios: half is 54.3% of full load, within 60%
   hold_estimate: 6_final: largest optimism +23.1 ps at SS u_rec_build.stored_q[1]$_SDFF_PP0_/D
   signoff: the command and every own check passed

The last line is the recipe's: it counts a configuration as failed only when
the command exits with an error, and an open goal that ``signoff/pending``
lists does not. The verdicts above are the sign-off's.

The bank leads at FF are +44.0 to +59.0 ps, the line banks' +54.9 to
+59.0 ps near the upper bound of 60 ps; ring_clk's register skew is 4.4 ps
at SS. The hold buffer count is that of repair's buffers; the closing ECO's
three buffers come on top. Full load takes 12.77 mW in the standard cells
(clock network 2.73 mW) and 19.75 mW in the SRAMs (estimate) at 1.0 GHz, and
15.32 mW and 23.39 mW at 1.2 GHz; half load 6.93 mW and idle 1.00 mW in the
standard cells.

``make equivalence_final`` proved the final netlist of this layout equal to
the RTL, run beside the record's writing on the same build. CI (``.ci/run``)
passed on a clean clone of 1b05932 with an empty home folder earlier in the
session; the clone of the commit that holds this record is run before it
lands.

Before this run
---------------

The same command on the layout of 1b05932, whose closing ECO held only the
first two changes, gave the same verdicts with setup +175.4 ps at 1,000 ps
and +8.4 ps at 833 ps, and hold +0.1 ps at FF on ``scan_in[5]`` into
``u_ridge_decide.next_final_b[9]`` and +0.8 ps on ``scan_in[7]`` into
``u_rec_build.gen_slot[11].entry_q[36]``, the scan inputs of two functional
registers whose port budget counts from a register clocked about 40 ps earlier at FF.
3bfd1f3 buffers both, and the flow's hold at FF went from +2.0 to +8.5 ps.
