S18: sign-off of the mended layout, with the figures recorded
=============================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record SIGNOFF_JOBS=2
SIGNOFF_THREADS=7`` ran on the working build of ee43539 (03:35 to 04:38
UTC), the layout of run R14 with its closing ECO. It wrote the GDS and the
hand-off views, ran the whole sign-off command for both grades side by side,
then every own check and the hold estimate report. ``--record`` wrote each
configuration's figures to ``runs/signoff.csv`` (80871b6), so the record
check judged nothing, and the release bars were not applied.

Verdicts
--------

.. code-block:: text

   figures: bench_line_cycles=1024 synth_cells=22414 die_area_um2=79677 core_area_um2=78429 cell_area_um2=4039.7 wire_length_um=5.468e+05 power_mw=47.847 period_ns=1 setup_slack_ns=0.1818 hold_slack_ns=0.005404 timed_endpoints=28866 exceptions=24 excepted_endpoints=1047 max_delays_ns=11
   SIGNOFF PASS guimbard_drc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures: bench_line_cycles=1024 synth_cells=22414 die_area_um2=79677 core_area_um2=78429 cell_area_um2=4039.7 wire_length_um=5.468e+05 power_mw=48.039 period_ns=0.833 setup_slack_ns=0.014796 hold_slack_ns=0.005404 timed_endpoints=28866 exceptions=24 excepted_endpoints=1047 max_delays_ns=10.833
   SIGNOFF PASS guimbard_drc_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   signoff: SIGNOFF PASS guimbard_drc, SIGNOFF PASS guimbard_drc_fast; the command and every own check passed

The 29 checks that passed in each configuration are lock, placement, size,
design, structure, grid, equiv, crossings, lvs, macros, electrical,
parasitics, corners, slack (36 of 36), power, bench (16 of 16), coverage,
rtl, routing, exceptions, constrained, clocks, sdc, ir, gatesim (24 of 24),
mutants, drc, goals and faults (12 of 12).

Slack by mode and corner, from the sign-off timer (setup and hold, ps):

.. code-block:: text

                 1.0 GHz    1.2 GHz    hold
   func   SS     +181.8     +14.8     +15.7
   func   TT     +244.6     +77.6     +10.5
   func   FF     +280.7    +113.7      +5.4
   shift  SS    +4240.5               +15.7
   shift  FF    +4472.6                +5.4

The least setup slack is on ``m_rec_tready`` into
``u_rec_build.stored_q[1]``, and the least hold slack on ``scan_in[5]`` into
the scan input of ``u_rec_build.gen_slot[13].entry_q[43]`` at FF in both
modes. The clock slew at TT is 59.4 ps of at most 60. Static IR drop is
0.44% (3.08 mV, ``VDD``) at 1.0 GHz and 0.52% (3.61 mV) at 1.2 GHz, both at
the line banks' clock buffer. Coverage is 100% of 736 lines and 167
branches, the mutants 28 of 30 and 16 of 20.

Own checks
----------

.. code-block:: text

   check_floorplan: pass utilization: 48.20% (cells and taps 4283.5 um2, macros 33516.0 um2, core 78428.7 um2), target 48 +- 2.0 points
   check_floorplan: pass spares: 234 spare cells, 208 gates of which 0 used and 208 unused with every input tied
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   clk       SS         24.3       30  pass
   clk       FF         18.6       20  pass
   hold_buffers: 385 hold buffers, at most 1000, and every bank leads by 35 to 60 ps at FF
   design_ratios: SLVT 5.1% of 22414 cells, 0 of them spare cells, at most 32%
   design_ratios: SLVT 6.5% of 25727 cells, 234 of them spare cells, at most 32%
   design_ratios: 5446 of 5548 flops behind clock gates, 98.2%, at least 90%
   power_ratios: idle is 7.3% of full load, within 15%
   power_ratios: half is 54.0% of full load, within 60%
   hold_estimate: 6_final: largest optimism +4.1 ps at FF u_rec_build.gen_slot[13].entry_q[43]$_SDFF_PP0_/SI

The bank leads at FF are +42.4 to +55.0 ps, and the bank gates' enables keep
+51.4 ps of setup slack at SS at 833 ps at the least
(``u_line_store.gen_bank[3]``). The standard cells draw 12.43 mW at full
load at 1.0 GHz (clock network 2.42 mW) and 14.92 mW at 1.2 GHz, and the
macros 19.90 and 23.58 mW by their Liberty power (estimates). The hand-off
views read back with the LEF's supply pins matching the 33 M9 straps of each
rail and 112 pins in both LEF and Liberty.

Not run
-------

- The release bars were not applied; run S19 applies them on a clean
  checkout of 80871b6.
- The record check judged nothing, since this run wrote the figures.
