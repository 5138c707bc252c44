S4: sign-off after the second review's fixes
============================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on the layout of R7 at
a414f3f, with only documents changed in the work tree. It took about 45
minutes. The figures moved from those of S2 (the reset synchronizers, the
swath line counter and a new placement), so the run renewed
``runs/signoff.csv`` and its record check was not applicable.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guimbard_drc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check_floorplan: all checks passed
   scan_shift_check: PASS: 8 chains shift their pattern through in exactly their length
   xprop_check FAIL: the case never held the core in reset, so nothing was checked
   reset_paths PASS: each reset port reaches only its synchronizer's first stage
   design_ratios PASS: gated flops and SLVT share within their limits
   power_ratios: idle is 10.6% of full load, within 15%
   power_ratios: half is 59.3% of full load, within 60%

The four-state reset check failed on its own pattern, not on the design: it
looked for the bench's old message "core reset has acted", which the bench
now prints as "core reset acts at cycle N". With the pattern changed
(7f9af7e), ``make xprop`` passes on the same bench and case. S5 repeats the
whole run from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - S2
     - S4
   * - setup slack, SS / TT / FF (ps)
     - +65.9 / +167.2 / +219.0
     - +65.4 / +177.1 / +227.0
   * - hold slack, SS / TT / FF (ps)
     - +34.1 / +20.5 / +7.2
     - +25.7 / +15.5 / +9.2
   * - shift mode, setup / hold
     - +4.46 ns / +7.2 ps
     - +4.45 ns / +9.2 ps
   * - synthesized cells
     - 18,216
     - 18,323
   * - cell area (um2)
     - 3,616
     - 3,575
   * - wire length (um)
     - 347,595
     - 358,459
   * - clock skew, port skew (ps)
     - 29.5, 19.0
     - 27.2, 12.0
   * - static IR drop
     - 0.36%
     - 0.27%
   * - mutants, all / control
     - 100% / 85%
     - 93.3% / 80%
   * - idle, half load (own check)
     - 11.0%, 59.4%
     - 10.6%, 59.3%

Six mutants survive. Three are those of S2 (verification guide, Mutants and
coverage). The three new ones lie in the swath line counter of ``pix_in``
(its clock gate enable stuck at 0, bit 8 of its increment stuck at 0, and the
gate enabled on every accepted beat), which only a swath of 65,536 lines
shows. ``make long_swath`` fails on each of them in the ``over`` scenario
(``record 000403ffeabc00c0 reports row 65530 of the aborted swath``), but a
swath that long does not fit the sign-off bench's 40 s.
