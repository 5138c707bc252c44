Runs
====

Each run that decided something has a record beside this page. Runs marked
"working tree" were made while the files named were being written, before
the commit given, which holds the result. Timing is setup at the SS corner
with 5% derates and 30 ps uncertainty, from placement parasitics unless the
stage says otherwise. Hold before the clock tree is with ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow (edges)
     - DRC
     - cells
     - area (um2)
   * - `R1 <r01_trial_synthesis.rst>`_
     - working tree, before 3fbf29c
     - synthesis
     - \+9 (estimate)
     -
     -
     -
     -
     - 21,117
     - 3,008 cells, 25,023 total
   * - `R2 <r02_placement_density.rst>`_
     - working tree, before 46ef3bf
     - placement, global route
     - -17.3 to +23.4
     -
     -
     - 14 to 0
     -
     - 21,072 (netlist)
     -
   * - `R3 <r03_grid_pitch.rst>`_
     - working tree, before 46ef3bf
     - placement, drop estimate
     -
     -
     -
     -
     -
     - 21,072 (netlist)
     -
   * - `R4 <r04_scan_enable_at_placement.rst>`_
     - working tree, before 47782e6
     - placement
     - -97 to -6.9
     - -16,000 to -6.9
     -
     -
     -
     - 18,232 (netlist)
     -
   * - `R5 <r05_first_committed_placement.rst>`_
     - 4ea159d
     - placement, global route
     - +69.0 (placement), +67.8 (global route)
     - 0
     - -5.1
     - 4
     -
     - 18,218 synthesized, 20,007 placed with taps
     - 3,389 cells and taps, core 53,302
   * - `R6 <r06_first_routed_layout.rst>`_
     - c237e2a
     - detailed route, GDS
     - +65.9 (sign-off, SS)
     - 0
     - +7.2 (sign-off, FF)
     - 0 (28 edges over the adjusted capacity)
     - 0 router violations, DRC and LVS pass
     - 24,188 placed (sign-off's count)
     - 3,616 (sign-off), utilization 49.0%
   * - `S1 <s01_first_full_signoff.rst>`_
     - a512d35
     - whole sign-off of R6
     - +65.9
     - 0
     - +7.2
     - 0
     - 0 violations (77,765 stock markers)
     - 24,188 placed
     - 3,616, die 54,331
   * - `O1 <o01_own_checks.rst>`_
     - d9c91e7
     - own checks of R6
     -
     -
     -
     -
     -
     - 24,188 placed
     -
   * - `S2 <s02_recorded_signoff.rst>`_
     - b8489ae
     - whole sign-off of R6, recorded
     - +65.9
     - 0
     - +7.2
     - 0
     - 0 violations
     - 24,188 placed
     - 3,616, die 54,331
   * - `S3 <s03_make_signoff.rst>`_
     - b8489ae
     - make signoff from a clean checkout
     - +65.9
     - 0
     - +7.2
     - 0
     - 0 violations
     - 24,188 placed
     - 3,616, die 54,331
   * - `R7 <r07_review_fixes.rst>`_
     - e34971b
     - detailed route, GDS, after the second review's RTL changes
     - +57.9 (flow, extracted)
     - 0
     - +10.6 (flow, FF)
     - 0 (37 edges over the adjusted capacity)
     - 0 router violations
     - 18,323 synthesized, 29,224 with taps and fill
     - 3,742 cells and taps, utilization 48.94%
   * - `T1 <t01_review_cases.rst>`_
     - working tree, before ed1184e
     - tests of the second review's cases, and the designs they fail on
     -
     -
     -
     -
     -
     -
     -
   * - `S4 <s04_review_fixes_signoff.rst>`_
     - a414f3f
     - make signoff of R7, recorded
     - +65.4
     - 0
     - +9.2
     - 0
     - 0 violations (78,365 stock markers)
     - 23,498 placed
     - 3,575, die 54,331
   * - `S5 <s05_clean_checkout_signoff.rst>`_
     - 2105657
     - make signoff from a clean checkout
     - +65.4
     - 0
     - +9.2
     - 0
     - 0 violations
     - 23,498 placed
     - 3,575, die 54,331
   * - `P1 <p01_power_equal_content.rst>`_
     - working tree, before 35ce6c2
     - power of full, half and idle load on equal content, over windows
     -
     -
     -
     -
     -
     - 23,498 placed
     -
   * - `S6 <s06_release_signoff.rst>`_
     - 47fb126
     - make signoff with the release bars from a clean checkout, before the own checks moved to the tool layer
     - +65.4
     - 0
     - +9.2
     - 0
     - 0 violations
     - 23,498 placed
     - 3,575, die 54,331
   * - `S7 <s07_release_signoff.rst>`_
     - 8d7f569
     - make signoff with the release bars from a clean checkout (release 1.0)
     - +65.4
     - 0
     - +9.2
     - 0
     - 0 violations
     - 23,498 placed
     - 3,575, die 54,331
   * - `R8 <r08_hold_buffer_recovery.rst>`_
     - working tree, before 4b23231
     - scan order by clock leaf and bank clocks scheduled early, against
       release 1.0 and eight other attempts; hold buffers 2,879 to 568
     - +66.5 (sign-off, SS)
     - 0
     - +10.6 (sign-off, FF)
     - 0
     - 0 violations
     - 21,116 placed
     - 3,404, die 54,331
   * - `R9 <r09_bank_branch.rst>`_
     - working tree, before e896293 and bab0247
     - bank clocks on a branch of their own and hold repair without padding,
       against release 1.1 and thirteen other attempts; hold buffers 568 to
       178, clk skew 63.4 and 55.1 ps to 24.2 and 16.0 ps (SS, FF)
     - +64.2 (sign-off, SS)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0 violations
     - 20,561 placed
     - 3,350, die 54,331
   * - `R10 <r10_fast_grade.rst>`_
     - working tree, before 6434274, f4be4fe and 2c20d7e
     - the fast grade at 833 ps: trial of release 1.2's RTL by path class,
       the trunk from the root buffer's loads, and TREADY off the output
       gate's enable; 1.2's layout at 833 ps -102.9 (sign-off, SS)
     - +8.5 at 833 ps, +175.5 at 1,000 ps (sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - 0
     - 0 violations
     - 20,512 placed
     - 3,360, die 54,331
   * - `R11 <r11_ridge_slope_eco.rst>`_
     - working tree, before 8e56b66 and 4a011bb
     - the ridge slope ECO of release 2.1 on release 2.0's routed layout:
       the first stage -503 at 833 ps (flow, SS) with the reused nets
       unbuffered, then both ECO configurations at SIGNOFF PASS
     - +8.5 at 833 ps, +175.5 at 1,000 ps (sign-off, SS)
     - 0
     - +4.4 (sign-off, FF)
     - 0
     - 0 violations
     - 21,232 placed (736 added, 16 removed, 0 moved)
     - 3,416, die 54,331
   * - `R12 <r12_ridge_rows.rst>`_
     - working tree, before b065ba2, 8560c76, 8506bfd and 3bfd1f3
     - release 3.0: rule and model, the ridge rows in four new banks, the
       twelve-bank floorplan with spare cells, routed at 833 ps; the first
       routed layout -16.9 at 833 ps and -2.3 hold at FF (sign-off), then
       the closing ECO
     - +9.0 at 833 ps, +176.0 at 1,000 ps (sign-off, SS)
     - 0
     - +5.1 (sign-off, shift at FF)
     - 10 (global route after repair; detailed route cleared them)
     - 0 violations
     - 26,081 placed (234 spare)
     - 4,096, die 79,677
   * - `R13 <r13_edge_junctions.rst>`_
     - working tree, before the commit that holds the record
     - model only: candidate rules for a metal-only fix of release 3.0's
       listed misses, and a trial layout of one on the spares; none
       qualifies, so no ECO was made
     -
     -
     -
     -
     -
     -
     -
   * - `R14 <r14_rule_fetch_mend.rst>`_
     - a9b1f0b to ee43539
     - the rule fetch and handshake mend: bench cases that fail before it,
       the layout rebuilt from synthesis and a closing ECO of nine clock
       leaf buffers for the register skew at FF
     - +14.8 at 833 ps, +181.8 at 1,000 ps (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 11
     - 0 violations
     - 25,727 placed
     - 4,040, die 79,677
   * - `R15 <r15_scan_shift_assertions.rst>`_
     - 8d36aa3 and 408b9ba
     - the handshake assertions leave out changes at scan shift edges:
       a probe in shift, ``reset_gap`` with a stretch of shift that fails
       before the change, synthesis byte for byte release 3.2's netlist, no
       layout run
     - as R14
     -
     -
     -
     -
     - 22,426 instances with the macros, as release 3.2
     -
   * - `S8 <s08_release_signoff.rst>`_
     - a962743
     - make signoff with the release bars from a clean checkout, before the
       scan order took its leaves latest clock first
     - +72.9
     - 0
     - +10.7
     - 0
     - 0 violations
     - 21,299 placed
     - 3,417, die 54,331
   * - `S9 <s09_release_signoff.rst>`_
     - af02eb9
     - make signoff with the release bars from a clean checkout; the faults
       check missed the hold buffer fault, whose 300 buffers no longer
       reached the limit
     - +66.5
     - 0
     - +10.6
     - 0
     - 0 violations
     - 21,116 placed
     - 3,404, die 54,331
   * - `S10 <s10_release_signoff.rst>`_
     - 797a7ab
     - make signoff with the release bars from a clean checkout (release 1.1)
     - +66.5
     - 0
     - +10.6
     - 0
     - 0 violations
     - 21,116 placed
     - 3,404, die 54,331
   * - `S11 <s11_release_signoff.rst>`_
     - e81e18d
     - make signoff with the release bars from a clean checkout (release 1.2)
     - +64.2
     - 0
     - +5.3
     - 0
     - 0 violations
     - 20,561 placed
     - 3,350, die 54,331
   * - `S12 <s12_release_signoff.rst>`_
     - e03e818
     - make signoff with the release bars from a clean checkout (release
       2.0), both grades
     - +8.5 at 833 ps, +175.5 at 1,000 ps
     - 0
     - +4.2
     - 0
     - 0 violations
     - 20,512 placed
     - 3,360, die 54,331
   * - `S13 <s13_release_signoff.rst>`_
     - 4a011bb
     - make signoff with the release bars from a clean checkout (release
       2.1): all four configurations PASS, then the recipe stopped before
       the own checks (``ls`` of no verdict file under pipefail)
     - +8.5 at 833 ps, +175.5 at 1,000 ps, on both layouts
     - 0
     - +4.2 (release 2.0's layout), +4.4 (the ECO's)
     - 0
     - 0 violations
     - 20,512 and 21,232 placed
     - 3,360 and 3,416, die 54,331
   * - `S14 <s14_release_signoff.rst>`_
     - f224e19
     - make signoff with the release bars from a clean checkout (release
       2.1): release 2.0's layout and the ECO's, both grades, every own
       check
     - +8.5 at 833 ps, +175.5 at 1,000 ps, on both layouts
     - 0
     - +4.2 (release 2.0's layout), +4.4 (the ECO's)
     - 0
     - 0 violations
     - 20,512 and 21,232 placed
     - 3,360 and 3,416, die 54,331
   * - `S15 <s15_signoff.rst>`_
     - 3bfd1f3, working tree with document changes
     - make signoff with --record on release 3.0's layout, both grades,
       every own check: SIGNOFF OPEN on the pending die-area goal alone
     - +9.0 at 833 ps, +176.0 at 1,000 ps
     - 0
     - +5.1
     - 10, the layout of R12
     - 0 violations
     - 26,081 placed
     - 4,096, die 79,677
   * - `S16 <s16_release_signoff.rst>`_
     - b05e7aa
     - make signoff with the release bars from a clean checkout (release
       3.0), both grades, every own check: SIGNOFF PASS for both, the
       layout and views of S15 byte for byte
     - +9.0 at 833 ps, +176.0 at 1,000 ps
     - 0
     - +5.1
     - 10, the layout of R12
     - 0 violations
     - 26,081 placed
     - 4,096, die 79,677
   * - `S17 <s17_signoff_after_r13.rst>`_
     - 3e03fa9
     - make signoff with the release bars from a clean checkout after run
       R13, both grades, every own check: SIGNOFF PASS for both, the layout
       and views of S16 byte for byte, 587 hold buffers counted by source;
       and a run with a pending row that ends SIGNOFF OPEN
     - +9.0 at 833 ps, +176.0 at 1,000 ps
     - 0
     - +5.1
     - 10, the layout of R12
     - 0 violations
     - 26,081 placed
     - 4,096, die 79,677
   * - `S18 <s18_record_signoff.rst>`_
     - working build of ee43539
     - make signoff with --record on the layout of R14, both grades, every
       own check: SIGNOFF PASS for both, figures written to signoff.csv
       (80871b6)
     - +14.8 at 833 ps, +181.8 at 1,000 ps
     - 0
     - +5.4
     - 11, the layout of R14
     - 0 violations
     - 25,727 placed
     - 4,040, die 79,677
   * - `S19 <s19_release_signoff.rst>`_
     - 80871b6
     - make signoff with the release bars from a clean checkout (release
       3.2), both grades, every own check: SIGNOFF PASS for both, the
       layout and views of S18 byte for byte
     - +14.8 at 833 ps, +181.8 at 1,000 ps
     - 0
     - +5.4
     - 11, the layout of R14
     - 0 violations
     - 25,727 placed
     - 4,040, die 79,677
   * - `S20 <s20_release_signoff.rst>`_
     - 408b9ba
     - make signoff with the release bars from a clean checkout after run
       R15, both grades, every own check: SIGNOFF PASS for both; every stage
       and view byte for byte a rebuild of release 3.2 (80871b6)
     - +14.8 at 833 ps, +181.8 at 1,000 ps
     - 0
     - +5.4
     - 11, the layout of R14
     - 0 violations
     - 25,727 placed
     - 4,040, die 79,677
   * - `S21 <s21_release_signoff.rst>`_
     - 38fc6a1
     - make signoff with the release bars from a clean checkout (release
       3.3), both grades, every own check: SIGNOFF PASS for both, the
       layout and views of S20 byte for byte
     - +14.8 at 833 ps, +181.8 at 1,000 ps
     - 0
     - +5.4
     - 11, the layout of R14
     - 0 violations
     - 25,727 placed
     - 4,040, die 79,677
