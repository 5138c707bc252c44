T1: tests of the second review's cases
======================================

Each case of the second review got a test or a check that is seen to fail on
the design it guards against. The failing designs were built in scratch
copies and are not kept.

.. list-table::
   :header-rows: 1

   * - case
     - test
     - design it fails on
     - result there
     - result on e34971b
   * - DR-10
     - model tests of whole shapes (``tests/model/test_shapes.py``), and the
       shapes in band 1 of ``bands``
     - (the classification itself)
     - 5 pass, 3 expected failures: a crossing, a tee of even lines and a
       convex corner
     - ``bands`` passes on the RTL, records equal to the model's
   * - DR-11
     - ``ring``, capture in a core reset and a shift paused around the
       acknowledge
     - ``ring_regs`` of 001e29d with the shift no longer cancelling the
       load
     - ``BENCH FAIL ring: status read 3 ending at ring cycle 3644: framing
       error count is 0, expected 191561735``
     - passes
   * - DR-12
     - ``make long_swath``, scenario ``over``
     - ``pix_in`` of 001e29d
     - fails in 36 s: rows 65,530 to 65,535 of the aborted swath reported, a
       record with line 0, framing error count 0 (expected 1)
     - ``limit`` and ``over`` pass, about 1.5 minutes side by side
   * - DR-13
     - ``reset_gap``, TREADY rising one edge after ``rst_n`` falls
     - ``reset_sync`` of 001e29d
     - ``m_rec_tvalid fell at cycle 21883 without a transfer``, in both
       simulators; of the twelve runs only ``reset_gap`` catches it
     - passes, 516 records
   * - DR-13
     - ``scripts/reset_paths`` on the synthesized netlist
     - synthesis of 001e29d
     - ``rst_n also reaches u_core_reset.rst_stage1_q$_DFF_PN1_/SETN`` and
       five more such pins, FAIL
     - PASS on the synthesized and routed netlists

The DR-11 test was first written with a pause after 12 shifts, and the
mutant passed it: a load that early writes only bits that the rest of the
shift pushes out of the chain. The pause now comes after 150 shifts, when new
bits already lie in the status fields.

The bench with its new reset rule passes all twelve runs in Verilator (9 s)
and in the four-state simulator (31 s), and sign-off's ``design`` and
``bench`` checks pass on it.
