S5: make signoff from a clean checkout
======================================

``make signoff THREADS=8`` ran in a fresh clone of 2105657 with an empty
build folder. It synthesized the RTL, rebuilt every stage to GDS and the
hand-off views, ran the whole sign-off command against the record of S4, and
then every own check. It took 42 minutes 22 seconds. The final DEF equals the
one of S4 byte for byte.

.. code-block:: text

   PASS  goals        1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS guimbard_drc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check PASS: no control output unknown after reset in case core_reset
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   design_ratios PASS: gated flops and SLVT share within their limits
   power_ratios: idle is 10.6% of full load, within 15%
   power_ratios: half is 59.3% of full load, within 60%
   power_ratios PASS: idle and half-load power within their limits
   signoff: the command and every own check passed

With the command at SIGNOFF PASS and every own check passing, the block is
signed off at the specification's targets after the second review's changes.
The weaknesses that remain inside those targets are listed in the
verification guide under Known weaknesses.
