S13: first release sign-off of 2.1, stopped before the own checks
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_JOBS=2`` ran in a
fresh clone of 4a011bb with an empty build folder and an empty home folder.
It synthesized release 2.0's RTL at 833 ps and rebuilt every stage to GDS and
every hand-off view, then built the ECO of release 2.1: it copied the
project to ``build/eco/src``, applied the patches in ``eco/``, regenerated
the test cases with the patched model, synthesized the patched RTL, derived
the netlist change, ran the ECO stage on release 2.0's final database, and
made the copy's GDS and hand-off views. It then ran the whole sign-off
command with the release bars for all four configurations, two at a time,
and all four gave SIGNOFF PASS. After 82 minutes make stopped with error 2
before the first own check: the recipe gathered the failed configurations
with ``ls *.failed``, which exits 2 when none failed, and the shell's
``pipefail`` and ``errexit`` ended the recipe there. f224e19 gathers them
with a loop, and S14 is the release run of that commit. Release 2.0's final
DEF equals that of S12's working-tree build byte for byte, and the ECO's
final DEF equals that of run R11's. The sign-off record held for all 16
figures of each configuration.

.. code-block:: text

   signoff/guimbard_drc.toml
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed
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
had nothing to compare in this run. ``signoff lock`` in the working tree of
4a011bb, with only documents changed, gave LOCK PASS (0 of 9 locked files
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

The own checks did not run in S13. Run by hand in the same clone and build
folder at f224e19, which changes only that recipe, every own check on
release 2.0's layout, the hold estimate report and every own check on the
ECO's layout passed (S14 repeats them in full).
