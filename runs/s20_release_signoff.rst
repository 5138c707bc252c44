S20: release run of the assertion change
========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release SIGNOFF_JOBS=2
SIGNOFF_THREADS=7`` ran on a clean clone of 408b9ba (the assertion change of
run R15 and its bench case), checked out beside the locked limits so that
the lock check reads them, with ``build`` a link to an empty folder and
``HOME`` an empty folder. It rebuilt every stage from synthesis to the
routed database, the closing ECO, the GDS and the hand-off views at 8
threads, ran the whole sign-off command for both grades with the release
bars side by side, then every own check and the hold estimate report. It
took 28 minutes (14:42 to 15:10 UTC).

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

Against release 3.2
-------------------

The build of run S19 no longer exists, so release 3.2 was built again
beside this run: ``make gds handoff THREADS=8`` on a clean clone of 80871b6
with an empty build folder. Its synthesized netlist, ``2_floorplan.def``,
``3_place.def``, ``3_stitch.def``, ``4_cts.def``, ``6_routed.def``,
``6_final.def``, ``6_final.v``, ``6_final.gds``, the scan chain order and
every hand-off view (GDS, netlist, LEF, SPEF, the three SDC files, the SS
and FF timing models, the four activity files and the power reports) are
byte for byte those of S20, and so are the reports of the hand-off
read-back. The ECO report differs only in its step times. ``make route`` in
S20's clone then drew ``6_final.png`` and ``bank_branch.png`` byte for byte
equal to ``doc/layout.png`` and ``doc/bank_branch.png``, which were drawn
from release 3.2's layout.

The figures of ``report.json`` that the README's table gives are those of
S19: setup +181.8 ps at 1.0 GHz and +14.8 ps at 833 ps at SS, hold +5.4 ps
at FF and +15.7 ps at SS, scan shift setup +4.24 ns, IR drop 0.44%, 22,414
synthesized and 25,727 placed cells, utilization 48.20%, die 79,677 um2.

Own checks
----------

- check_floorplan: every check passed; 234 spare cells, 208 gates all
  unused and tied; 8 chains of 693 to 694 flops.
- scan_shift: 8 chains shift their pattern through in exactly their length.
- xprop: no control output unknown after reset in ``core_reset``.
- reset_paths: each reset port reaches only its synchronizer's first stage.
- clock_skew: clk at the registers 24.3 ps at SS and 18.6 ps at FF, ring_clk
  5.3 ps at SS.
- hold_buffers: 385, and every bank leads by 35 to 60 ps at FF.
- design_ratios: SLVT 5.1% synthesized and 6.5% routed.
- power_ratios: half load 54.0% and idle 7.3% of full load.
- hold_estimate: largest optimism +4.1 ps at FF on the final database.

Not run
-------

- ``make equivalence_synth`` and ``make equivalence_final`` were not run;
  sign-off's equiv and rtl checks passed.
- The drc check ran its deck on 166 of the die's 828 windows, as sign-off
  draws them; 110,176 markers in 13 rules that stock blocks break too are
  not judged by it, as in S19.
