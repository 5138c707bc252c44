S16: release run of release 3.0
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean clone of
b05e7aa, checked out beside the locked limits so that the lock check reads
them, with ``build`` a link to an empty folder and ``HOME`` an empty folder.
It rebuilt every stage from synthesis to the routed database, the closing
ECO, the GDS and the hand-off views at 8 threads, ran the whole sign-off
command for both grades with the release bars, one configuration after the
other, then every own check and the hold estimate report. It took 85
minutes (13:18 to 14:43 UTC).

b05e7aa differs from 3bfd1f3, the layout commit of run S15, by the locked
limits with the die-area goal of 79,677 um2, the pending list left empty and
removed, one comment in ``rtl/ridge_decide.sv`` and the expect lines of the
closing ECO (``flow/close.eco`` and the stage that reads them).

Verdicts
--------

.. code-block:: text

   signoff/guimbard_drc.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
           (die_area_um2: 79677 (at most 79677); bench_line_cycles: 1024 (at most 1024))
   PASS  faults       12 of 12 items passed, 102 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=1024 synth_cells=22384 die_area_um2=79677 core_area_um2=78429 cell_area_um2=4096 wire_length_um=5.465e+05 power_mw=47.979 period_ns=1 setup_slack_ns=0.17599 hold_slack_ns=0.005116 timed_endpoints=28866 exceptions=24 excepted_endpoints=1047 max_delays_ns=11
   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff/guimbard_drc_fast.toml --release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 97 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_line_cycles=1024 synth_cells=22384 die_area_um2=79677 core_area_um2=78429 cell_area_um2=4096 wire_length_um=5.465e+05 power_mw=48.189 period_ns=0.833 setup_slack_ns=0.008989 hold_slack_ns=0.005116 timed_endpoints=28866 exceptions=24 excepted_endpoints=1047 max_delays_ns=10.833
   SIGNOFF PASS guimbard_drc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff: the command and every own check passed

The 30 checks that passed in each configuration are lock, design, size,
placement, structure, parasitics, electrical, slack (36 of 36), corners,
equiv, grid, crossings, macros, lvs, clocks, constrained, sdc, exceptions,
bench (16 of 16), coverage, power, rtl, routing, ir, gatesim (24 of 24),
mutants, drc, goals, faults (12 of 12) and record. ``signoff lock`` in the
clone gave LOCK PASS (0 of 2 locked files missing or changed).

Against run S15
---------------

Every layout stage ran at 8 threads, as in S15, and repeated exactly:
``6_routed.def``, ``6_final.def``, ``6_final.v``, the GDS and every hand-off
view (LEF, netlist, SPEF, the three SDC files, the SS and FF timing models,
the four activity files and their power reports) are byte for byte those of
the build that S15 judged. The synthesized netlist is that of b065ba2
(sha256 7d8dafb3...). Of the 91 figures in each configuration's
``report.json``, 90 equal S15's; the one that differs is
``rtl_simulation_s``, the bench's run time (17.4 s and 15.8 s in S15, 14.8 s
and 15.3 s here). The reports of the own checks (``clock_skew.rpt``,
``hold_buffers.rpt``, ``hold_estimate.rpt``, ``handoff_views.rpt``,
``handoff_timing.rpt``, ``3_spares.rpt``, ``4_bank_clocks.rpt``,
``6_final_timing.rpt`` and the power reports) are byte for byte S15's; the
ECO report differs only in its step times. The verdicts differ from S15's
because the die-area goal is now 79,677 um2 and because this run applied the
release bars: the goals check passes, and the record check compared 14
figures with ``runs/signoff.csv`` where S15 wrote them. The layout picture
that ``make route`` then drew in the clone is byte for byte
``doc/layout.png``.

Slack by mode and corner, from the sign-off timer (setup and hold, ps):

.. code-block:: text

                 1.0 GHz    1.2 GHz    hold
   func   SS     +176.0      +9.0      +7.5
   func   TT     +236.6     +69.6      +5.2
   func   FF     +272.3    +105.3      +6.2
   shift  SS    +4264.6                +7.5
   shift  FF    +4487.2                +5.1

The least setup slack at 833 ps is on ``m_rec_tready`` into
``u_rec_build.stored_q[3]``; the least hold slack is on ``rst_n`` into the
first stage of the core reset synchronizer in the shift mode at FF, and on
``scan_in[6]`` into ``u_rec_build.gen_slot[11].entry_q[55]`` in the
functional mode at FF. Static IR drop is 0.31% (2.18 mV, ``VDD``) at 1.0 GHz
and 0.37% (2.60 mV) at 1.2 GHz. Coverage is 100% of 742 lines and 173
branches; the mutants 28 of 30 (93.3%) and 16 of 20 (80%).

Own checks
----------

.. code-block:: text

   check_floorplan: pass utilization: 48.27% (cells and taps 4339.7 um2, macros 33516.0 um2, core 78428.7 um2), target 48 +- 2.0 points
   check_floorplan: pass aspect: core 354.240 x 221.400 um, width/height 1.600, target 1.6 +- 2%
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

The register skew at FF (19.9 ps of 20) and the line banks' lead at FF
(+54.9 to +59.0 ps of at most 60; all banks +44.0 to +59.0 ps) are S15's,
within their limits, so no clock tree change was made. ring_clk's register
skew is 4.4 ps at SS. The hold buffer count is repair's; the closing ECO's
three buffers come on top and are not counted.

Hand-off views
--------------

``make handoff``, part of ``make signoff``, wrote into
``build/guimbard_drc/handoff/`` of the clone: ``guimbard_drc.gds``,
``guimbard_drc.lef`` (356.400 x 223.560 um, 112 signal pins, ``VDD`` and
``VSS`` on 33 M9 straps each), ``guimbard_drc.v``, ``guimbard_drc.spef``,
``guimbard_drc_func.sdc``, ``guimbard_drc_func_fast.sdc``,
``guimbard_drc_shift.sdc``, ``guimbard_drc_SS.lib`` and
``guimbard_drc_FF.lib``, each model written in a session with its corner
alone and from the functional constraints without driving cells, and under
``power/`` the activity files ``idle.saif``, ``half.saif``, ``full.saif`` and
``full_fast.saif`` with ``idle.power.rpt``, ``half.power.rpt``,
``full.power.rpt``, ``full_fast.power.rpt`` and ``groups.rpt``. The
read-back reports gave:

.. code-block:: text

   LEF supply pins: match the layout's M9 straps
   Liberty pins: 112, LEF signal pins without Liberty: 0, Liberty pins without LEF: 0
   func SS: setup WNS 176.0 ps, hold WNS 7.6 ps
   func FF: setup WNS 275.8 ps, hold WNS 6.2 ps
   shift SS: setup WNS 4267.0 ps, hold WNS 7.6 ps
   shift FF: setup WNS 4490.0 ps, hold WNS 6.2 ps

The pin positions that the integration notes give for release 3.0 come from
this layout's DEF; those for release 2.1 come from ``make place THREADS=8``
in a clone of f224e19, since pins are final after placement in that flow.

Before this run
---------------

The comment change was checked in the working build: synthesis gave the
same netlist byte for byte, and ``make equivalence_synth`` and ``make
equivalence_final`` gave EQUIVALENT for the new RTL against the synthesized
netlist and against the final netlist. The closing ECO with the expect lines
wrote the same ``6_final.def`` and ``6_final.v`` as 3bfd1f3's stage and
printed ``ECO: 10 expect lines hold on the start database, 9 names tied``.
Sign-off's goals check (``--only size,placement,goals``) on that build
passed ``die_area_um2`` at 79,677 of at most 79,677 before the pending row
was removed.

The stage was then run by hand on three copies of ``flow/close.eco`` on the
routed database, and stopped before any edit on each:

.. code-block:: text

   # net2572 (scan_in[7]'s net) named in place of net2570 in the first change
   Error: eco.tcl, 257 patch line 8: expect: net net2572 is not on u_rec_build.gen_slot[11].entry_q[55]$_DFF_P_/SI, which is on net2570; net2572 connects rebuffer2572/Y, u_rec_build.gen_slot\[11\].entry_q\[36\]$_DFF_P_/SI

   # the fanin line of net2570 naming scan_in[7]
   Error: eco.tcl, 257 patch line 9: expect: input scan_in[7] does not reach net net2570 through 3 cells or fewer; it is reached from scan_in[6] (3 cells)

   # the four expect lines of hold3676 and _17744_ left out
   Error: eco.tcl, 280 patch line 21: _17744_ is a name that the flow generated, and no expect line ties it

CI (``.ci/run``) passed on a clean clone of b05e7aa with an empty home folder
and an emptied CI build folder, beside this run.

Not run
-------

- ``make equivalence_final`` was not run in the clone; it ran in the working
  build on the same final netlist (byte for byte), before this run.
  Sign-off's own equivalence check (equiv, 6 of 6) ran in this run.
- The drc check ran its deck on 166 of the die's 828 windows, as sign-off
  draws them; 113,167 markers in 13 rules that stock blocks break too are
  not judged by it.
- ``--record`` was not given, so ``runs/signoff.csv`` stays as S15 wrote it;
  the record check found this run's figures equal to it.
- The change to ``scripts/eco_patch`` (expect lines for the names it uses)
  was not run, since no functional ECO is made on release 3.0's layout.
- No committed test of the ECO stage exists; the three cases above were run
  by hand.
