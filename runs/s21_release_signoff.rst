S21: release run of release 3.3
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_JOBS=2
SIGNOFF_THREADS=7`` ran on a clean clone of 38fc6a1 (run S20's commit with
the bank schedule proof added), checked out beside the locked limits so that
the lock check reads them, with ``build`` a link to an empty folder and
``HOME`` an empty folder. It rebuilt every stage from synthesis to the
routed database, the closing ECO, the GDS and the hand-off views at 8
threads, ran the whole sign-off command for both grades with the release
bars side by side, then every own check and the hold estimate report. It
took 27 minutes (15:11 to 15:38 UTC).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guimbard_drc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: SIGNOFF PASS guimbard_drc, SIGNOFF PASS guimbard_drc_fast; the command and every own check passed

Bench 16 of 16 and gate simulation 24 of 24 in each configuration; faults
12 of 12; record compared 16 items with ``runs/signoff.csv`` and passed.
``signoff lock`` in the clone gave LOCK PASS (0 of 2 locked files missing or
changed).

Against run S20
---------------

The synthesized netlist, every stage's DEF, ``6_final.v``, the GDS, every
hand-off view and activity file, and every report of the own checks and the
hand-off read-back are byte for byte those of S20, and therefore of the
rebuild of release 3.2 (80871b6) that S20 was set against. The global route
report and the ECO report differ only in their run times. Of the 91 figures
in each configuration's ``report.json``, 90 equal S20's; the one that
differs is ``rtl_simulation_s``, the bench's run time (8.3 s and 9.3 s here,
9.1 s and 7.0 s in S20). The figures and own checks of S20 therefore stand
for this run, and they are S19's: setup +181.8 ps at 1.0 GHz and +14.8 ps at
833 ps at SS, hold +5.4 ps at FF, register skew 24.3 ps at SS and 18.6 ps at
FF, 385 hold buffers, half load 54.0% and idle 7.3% of full load.

Not run
-------

- ``make equivalence_synth`` and ``make equivalence_final`` were not run;
  sign-off's equiv and rtl checks passed.
- The drc check ran its deck on 166 of the die's 828 windows, as sign-off
  draws them; 110,176 markers in 13 rules that stock blocks break too are
  not judged by it, as in S19 and S20.
- The bank schedule proof is not part of ``make signoff``; CI runs it.
