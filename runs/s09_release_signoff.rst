S9: release run of af02eb9, one fault not caught
================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` ran in a fresh clone of
af02eb9 with an empty build folder and an empty home folder (30 minutes 55
seconds). It rebuilt the layout of 6fb4689, in which each scan chain takes
its leaves latest clock first, byte for byte, and every own check passed, but
the sign-off command failed on its faults check:

.. code-block:: text

   FAIL  faults       9 of 10 items passed, 61 s
           fail hold_buffers_over_limit: the command exited with 0 and did not print 'over the limit of 1000'
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL guimbard_drc (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
   hold_buffers: 568 hold buffers, at most 1000
   design_ratios: SLVT 3.9% of 21116 cells, at most 32%
   power_ratios: half is 54.3% of full load, the mean of full and idle is 54.0%, +0.3 points

The fault entry planted 300 hold buffers, which the layout of 4b23231 (740
buffers) took over the limit, but the layout of 6fb4689 (568) did not: 868
stayed under 1,000, and the check rightly passed. The entry now plants 1,001
buffers (797a7ab), which exceed the limit whatever the layout holds. By hand
on a copy of this layout the check then failed with 1,569 hold buffers, and
run S10 repeated the release run.
