S12: release sign-off of 2.0
============================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
e03e818 with an empty build folder and an empty home folder. It synthesized
the RTL at 833 ps, rebuilt every stage to GDS, wrote every hand-off view with
the power activity and reports, ran the whole sign-off command with the
release bars for both configurations, ``signoff/guimbard_drc.toml`` at
1.0 GHz and ``signoff/guimbard_drc_fast.toml`` at 1.2 GHz, then every own
check and the hold estimate report. It took 55 minutes. The final DEF and the
GDS equal byte for byte those of the working-tree build of 2c20d7e, from
which run R10 took its figures. The sign-off record of a9dd188 held for all
16 figures of each configuration.

.. code-block:: text

   signoff/guimbard_drc.toml
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 62 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=1024 synth_cells=18266 die_area_um2=54331 core_area_um2=53302
            cell_area_um2=3360.4 wire_length_um=3.3325e+05 power_mw=32.215 period_ns=1
            setup_slack_ns=0.17551 hold_slack_ns=0.004242 timed_endpoints=23316 exceptions=24
            excepted_endpoints=1047 max_delays_ns=11
   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff/guimbard_drc_fast.toml
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 75 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=1024 synth_cells=18266 die_area_um2=54331 core_area_um2=53302
            cell_area_um2=3360.4 wire_length_um=3.3325e+05 power_mw=32.381 period_ns=0.833
            setup_slack_ns=0.008511 hold_slack_ns=0.004242 timed_endpoints=23316 exceptions=24
            excepted_endpoints=1047 max_delays_ns=10.833
   SIGNOFF PASS guimbard_drc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   clock_skew: clk register skew within 30 ps at SS and 20 ps at FF
   hold_buffers: 119 hold buffers, at most 1000, and every bank leads by 35 to 60 ps at FF
   design_ratios: SLVT 4.9% of 18266 cells, at most 32%
   design_ratios: SLVT 10.2% of 20512 cells, at most 32%
   design_ratios: 4605 of 4697 flops behind clock gates, 98.0%, at least 90%
   power_ratios: idle is 9.2% of full load, within 15%
   power_ratios: half is 54.9% of full load, within 60%
   hold_estimate: 5_groute: largest optimism +9.0 ps at FF u_run_state.stage4_vertical[35]$_DFF_P_/SI
   signoff: the command and every own check passed

Slack by mode and corner, from the sign-off timer (setup and hold, ps). The
``shift`` mode and hold are the same in both configurations.

.. code-block:: text

              1.0 GHz            1.2 GHz
   func   SS  +175.5  +14.2      +8.5   +14.2      shift  SS  +4270.6  +14.2
   func   TT  +249.9  +10.4     +82.9   +10.4      shift  TT  +4419.4  +10.4
   func   FF  +287.3   +4.2    +120.3    +4.2      shift  FF  +4500.7   +4.2

The register check passed with the window polarity registers of ``u_ridge``
and their readers under ``[[retimed]]`` (``signoff/block.toml``); the
equivalence check of the final netlist (``make equivalence_final``) was run
on the working-tree build of 2c20d7e, whose netlist S12 rebuilt, and found
it equal to the RTL. Static IR drop is 0.33% (2.33 mV) on ``VDD`` with the
workload at 1.0 GHz and 0.37% (2.61 mV) at 1.2 GHz. Coverage is 100% of 525
lines and 131 branches, and the mutants 93.3% of all and 80% of the control
mutants. The fast grade's power check ran the ``workload`` bench on the final
netlist at 0.833 ns.

Clock skew, leads and hold buffers
----------------------------------

.. code-block:: text

   clock     corner sinks     count   min ps   max ps  mean ps  skew ps
   clk       SS     registers  4113    371.7    389.0    380.7     17.4
   clk       SS     macros        8    272.8    294.9    285.4     22.1
   clk       FF     registers  4113    191.8    206.8    200.2     15.0
   clk       FF     macros        8    143.3    158.8    154.3     15.4
   ring_clk  SS     registers   585    172.1    183.9    175.0     11.8

   class                       buffers  chains    % hold   % cells
   SRAM input pins                   0       0      0.0%     0.00%
   flops fed by SRAM outputs         0       0      0.0%     0.00%
   flop to flop                     25      24     21.0%     0.10%
   ports                            94      25     79.0%     0.36%
   total                           119      49    100.0%     0.45%

The bank clock pins lead the earliest flop that drives their inputs by +39.5
to +51.2 ps at FF and +76.8 to +98.8 ps at SS. At 833 ps the bank gates'
enables keep +93.6 ps of setup slack at SS at the least (sign-off timer).

Power of the hand-off
---------------------

TT, 0.7 V, 25 C, propagated clocks, with the hand-off SPEF, over the window
of each run (``handoff/power/*.power.rpt``). ``full_fast`` is the ``full``
window with every time scaled to 833 ps. The SRAM figures are estimates.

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
     - 1.969
     - 3.486
     - 3.024
     - 0.029
     - 8.508
     - 12.705
     - 21.213
   * - ``full_fast``
     - 2.363
     - 4.185
     - 3.630
     - 0.029
     - 10.206
     - 15.045
     - 25.252
   * - ``half``
     - 1.316
     - 1.812
     - 1.511
     - 0.029
     - 4.667
     - 6.869
     - 11.537
   * - ``idle``
     - 0.644
     - 0.105
     - 0.000
     - 0.036
     - 0.785
     - 1.031
     - 1.817

Also run: ``.ci/run`` from a clean clone of e03e818 with an empty home
folder and an empty CI build folder, which passed in 12 minutes 22 seconds,
the long swath bench and the early sign-off runs of both grades among its
targets. Not run in S12: the CI targets that
``make signoff`` does not call (the long swath bench, and the reset path and
ratio checks of the synthesized netlist), which CI runs. ``doc/layout.png``
and ``doc/bank_branch.png`` are the pictures of this layout, drawn by
``flow/images.tcl`` (stage 6_final) and ``flow/branch_image.tcl`` on the
working-tree build of 2c20d7e, and scaled to 800 pixels with ImageMagick's
``convert``.
