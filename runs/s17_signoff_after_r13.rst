S17: sign-off of release 3.0's layout after run R13
====================================================

The tree after release 3.0 changes no RTL, constraint or layout script of
release 3.0. It changes how ``make signoff`` reports
its verdicts (5ed1897), what ``make hold_buffers`` counts (2353a26), the
``[[retimed]]`` entry of both configurations (3e03fa9), the model's tests
and the documents. This run checks that the tree still signs off release
3.0's layout with the release bars, and a second run shows the new last line
of ``make signoff`` with a pending row.

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran on a clean clone of
3e03fa9 beside the locked limits, with ``build`` a link to an empty folder
and ``HOME`` an empty folder. It rebuilt every stage from synthesis, ran
both configurations one after the other and then every own check and the
hold estimate report. It took 87 minutes (16:19 to 17:46 UTC), while the
second run used 6 threads beside it.

Verdicts
--------

.. code-block:: text

   signoff/guimbard_drc.toml --release
   PASS  rtl          6 of 6 items passed, 900 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 111 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff/guimbard_drc_fast.toml --release
   PASS  rtl          6 of 6 items passed, 745 s
   PASS  faults       12 of 12 items passed, 96 s
   SIGNOFF PASS guimbard_drc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   signoff: signoff_main: SIGNOFF PASS guimbard_drc: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: signoff_fast: SIGNOFF PASS guimbard_drc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: SIGNOFF PASS guimbard_drc, SIGNOFF PASS guimbard_drc_fast; the command and every own check passed

The 30 checks that passed in each configuration are those of S16. The
register check, with only ``u_ridge.window_polarity*`` listed, proved 5,560
of 5,560 registers at each grade, with no random runs.

Against run S16
---------------

The layout repeated exactly: ``6_routed.def``, ``6_final.def``,
``6_final.v``, the GDS, the synthesized netlist and every hand-off view,
activity file and power report are byte for byte those of S16. Of the 91
figures in each ``report.json``, 90 equal S16's, and ``rtl_simulation_s``
differs (17.5 s and 13.4 s here, 14.8 s and 15.3 s in S16). The reports of
``clock_skew``, ``hold_estimate``, the hand-off views and timing, the
spares, the bank clocks and the final timing are byte for byte S16's. The
``hold_buffers`` report has the new count by source:

.. code-block:: text

   source                               buffers
   hold repair (hold<N>)                    584
   closing ECO                                3
   spares used as hold buffers                0
   total                                    587

   hold_buffers: 587 hold buffers, at most 1000, and every bank leads by 35 to 60 ps at FF

The other own checks gave S16's figures: 8 chains that shift in exactly
their length, clock skew of ``clk`` within 30 ps at SS and 20 ps at FF, SLVT
5.2% synthesized and 6.9% routed, idle 7.9% and half load 54.3% of full
load, and a largest hold optimism of +23.1 ps.

A run with a pending row
------------------------

``make signoff THREADS=8 SIGNOFF_JOBS=2 SIGNOFF_THREADS=3`` ran without the
release bars on a clone of 5ed1897 whose build was a copy of the working
build of release 3.0's layout. For this run only, and never committed, the
1.0 GHz configuration had a goal of at most 79,000 um2 of die area, and
``signoff/pending`` held a row for it. It took 91 minutes (16:08 to 17:39
UTC). The goals check was open, every other check passed, and the last
lines read:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 79677 (at most 79000) [open: demonstration of make signoff with a pending row: the goal of 79,000 um2 is below the layout die of 79,677 um2]
   signoff: signoff_main: SIGNOFF OPEN guimbard_drc (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels
   signoff: signoff_fast: SIGNOFF PASS guimbard_drc_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff: SIGNOFF OPEN guimbard_drc (not signed off), SIGNOFF PASS guimbard_drc_fast; not signed off: signoff_main; every own check passed

Before 5ed1897 the same run would have ended with "the command and every own
check passed". The recipe's branches for a failed run and a missing verdict
line were tried on verdict files written by hand, not on a sign-off run.

Not run
-------

``make equivalence_final`` was not run; the netlist is byte for byte that
of S16. No ECO layout was built, because run R13 found no fix to make.
