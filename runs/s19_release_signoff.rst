S19: release run of release 3.2
===============================

``make signoff THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_JOBS=2
SIGNOFF_THREADS=7`` ran on a clean clone of 80871b6, checked out beside the
locked limits so that the lock check reads them, with ``build`` a link to an
empty folder and ``HOME`` an empty folder. It rebuilt every stage from
synthesis to the routed database, the closing ECO, the GDS and the hand-off
views at 8 threads, ran the whole sign-off command for both grades with the
release bars side by side, then every own check and the hold estimate
report. It took 66 minutes (04:40 to 05:46 UTC). CI (``.ci/run``) passed on
another clean clone of 80871b6 with an empty home folder while it ran.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guimbard_drc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: SIGNOFF PASS guimbard_drc, SIGNOFF PASS guimbard_drc_fast; the command and every own check passed

The 30 checks in each configuration are those of run S18 and record, which
compared 16 items with ``runs/signoff.csv`` and passed. Faults caught 12 of
12 in each. ``signoff lock`` in the clone gave LOCK PASS (0 of 2 locked
files missing or changed).

Against run S18
---------------

Every layout stage ran at 8 threads, as in S18, and repeated exactly:
``6_routed.def``, ``6_final.def``, ``6_final.v``, the GDS and every hand-off
view (LEF, netlist, SPEF, the three SDC files, the SS and FF timing models,
the four activity files and the power reports) are byte for byte those of
the build that S18 judged, and so are the reports of ``clock_skew``,
``hold_buffers``, ``hold_estimate`` and the hand-off read-back. Of the 91
figures in each configuration's ``report.json``, 90 equal S18's; the one
that differs is ``rtl_simulation_s``, the bench's run time (18.5 s and
18.3 s here, 19.1 s and 19.2 s in S18). The figures and own checks of S18
therefore stand for this run: setup +181.8 ps at 1.0 GHz and +14.8 ps at
833 ps at SS, hold +5.4 ps at FF, register skew 24.3 ps at SS and 18.6 ps
at FF, 385 hold buffers, half load 54.0% and idle 7.3% of full load.

Not run
-------

- ``make equivalence_synth`` and ``make equivalence_final`` were not run;
  sign-off's equiv and rtl checks passed, and CI's equivalence of the
  stitched netlist gave EQUIVALENT.
- The drc check ran its deck on 166 of the die's 828 windows, as sign-off
  draws them; 110,176 markers in 13 rules that stock blocks break too are
  not judged by it (113,167 in S16).
