S14: release sign-off of 2.1
============================

``make signoff THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_JOBS=2`` ran in a
fresh clone of f224e19 with an empty build folder and an empty home folder.
It synthesized release 2.0's RTL at 833 ps and rebuilt every stage to GDS and
every hand-off view, then built the ECO of release 2.1: it copied the
project to ``build/eco/src``, applied the patches in ``eco/``, regenerated
the test cases with the patched model, synthesized the patched RTL, derived
the netlist change, ran the ECO stage on release 2.0's final database, and
made the copy's GDS and hand-off views. It then ran the whole sign-off
command with the release bars for all four configurations, two at a time,
every own check on release 2.0's layout with the hold estimate report, and
every own check on the ECO's layout. It took 76 minutes. Release 2.0's final
DEF equals that of S12's working-tree build byte for byte, and the ECO's
final DEF and GDS equal those of run R11. The sign-off record held for all
16 figures of each configuration. f224e19 differs from 4a011bb, whose run
S13 gave the same four verdicts, only in the recipe that gathers them.

.. code-block:: text

   signoff/guimbard_drc.toml
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 262 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS guimbard_drc: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   signoff/guimbard_drc_fast.toml
   SIGNOFF PASS guimbard_drc_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   signoff/guimbard_drc_eco.toml, in build/eco/src
   PASS  frozen       7 of 7 items passed
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       13 of 13 items passed
   PASS  record       16 of 16 items passed, 0 s
   figures: cells_added=736 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=1390
   SIGNOFF PASS guimbard_drc_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels

   signoff/guimbard_drc_eco_fast.toml, in build/eco/src
   SIGNOFF PASS guimbard_drc_eco_fast: 30 passed; not applicable: lock, antenna, rebuilt, levels

The clone lay where no locked folder stands beside it, so the lock check
had nothing to compare in this run. ``signoff lock`` in the working tree,
whose locked files are those of f224e19, gave LOCK PASS (0 of 9 locked files
missing or changed).

Slack by mode and corner, from the sign-off timer (setup and hold, ps).
Release 2.0's layout gave the figures of S12.

.. code-block:: text

                    release 2.0            ECO, release 2.1
                1.0 GHz    1.2 GHz       1.0 GHz    1.2 GHz
   func   SS    +175.5      +8.5         +175.5      +8.5      hold +14.2 / +13.9
   func   TT    +249.9     +82.9         +250.3     +83.3      hold +10.4 / +10.2
   func   FF    +287.3    +120.3         +287.5    +120.5      hold  +4.2 /  +4.4
   shift  SS   +4270.6                  +4269.0

On the ECO's layout, coverage is 100% of lines and branches, and the mutants
93.3% of all and 80% of the control mutants, on the patched RTL. The bench
passed its 12 runs on the patched RTL and its 24 gate-level runs on the
patched synthesis and the ECO's netlist at both grades. The register check
passed with the ECO's narrowed ``[[retimed]]`` entry, and the equivalence
check of sign-off found the ECO's netlist equal to the patched synthesis.
Static IR drop is 0.33% with the workload at 1.0 GHz and 0.37% at 1.2 GHz.

Own checks
----------

.. code-block:: text

   release 2.0's layout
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

   the ECO's layout (make eco_checks)
   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   clock_skew: clk register skew within 30 ps at SS and 20 ps at FF
   hold_buffers: 119 hold buffers, at most 1000, and every bank leads by 35 to 60 ps at FF
   design_ratios: SLVT 5.0% of 18546 cells, at most 32%
   design_ratios: SLVT 9.9% of 21232 cells, at most 32%
   design_ratios: 4605 of 4697 flops behind clock gates, 98.0%, at least 90%
   power_ratios: idle is 9.1% of full load, within 15%
   power_ratios: half is 54.8% of full load, within 60%
   eco_checks: every own check passed on the ECO's layout
   signoff: the command and every own check passed

On the ECO's layout the register skew of ``clk`` is 19.7 ps at SS and
15.1 ps at FF, and the bank leads at FF +39.6 to +51.3 ps. The xprop check
runs the patched RTL, and the scan shift, reset path and design ratio checks
read the ECO's final netlist. The ECO's final netlist was proved equal to
the patched RTL by ``make equivalence_final`` in the copy on the working-tree
build of 4a011bb, whose netlist S14 rebuilt byte for byte; the release run
itself does not run the equivalence check. CI passed on a clean clone of f224e19 with an
empty home folder in 16 min 25 s, beside this run.
