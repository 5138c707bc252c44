R15: handshake assertions in scan shift
=======================================

Commits 8d36aa3 (RTL) and 408b9ba (bench, model and ``reset_gap``), on
top of release 3.2 (80871b6, documents at ea376e4).

The fault
---------

The six handshake assertions of release 3.2 in ``ring_regs`` and
``rec_build`` judged every edge. At an edge with ``scan_en`` high the clock
gates' test enable clocks the hold register and the snapshot register
whatever the handshake, so a simulation of the RTL in scan shift stopped at
the second shift edge. 8d36aa3 leaves out of each assertion a change made at
an edge with ``scan_en`` high (``!$past(scan_en)`` in its antecedent).

Probe
-----

A probe bench outside the tree drove the input of the fault: ``scan_mode``
high from the start, both clocks at 100 MHz with their rising edges
together, both resets low for 8 edges, then ``scan_en`` high, set 3 ns before
each rising edge, with ``ring_shift``, ``ring_sin``, ``s_pix_tvalid``,
``s_pix_tdata``, ``m_rec_tready`` and ``scan_in`` random at each edge (mode
0). Mode 1 switched ``scan_en`` in and out of shift every 50 edges with
random flips, and added random TUSER, TLAST, ``ring_capture`` and
``ring_update``; mode 2 also pulsed both resets low for 3 of every 97 edges.

.. list-table::
   :header-rows: 1

   * - RTL
     - two-state simulator
     - four-state simulator
   * - release 3.2 (ea376e4)
     - stops at 115 ns on ``rec_build: snapshot register changed without
       answering a request``. Run on past the errors, modes 0 to 2 over
       5,000 edges and seeds 1 to 3 gave 2,258 to 4,997 such errors and
       2,322 to 4,996 of ``ring_regs: hold register changed without
       answering a request``, and no other assertion
     - the same two assertions fire in modes 0 to 2 over 3,000 edges
   * - 8d36aa3
     - modes 0 to 2, seeds 1 to 5, 20,000 edges each: no assertion fires,
       the run ends, ``scan_out`` is 0
     - modes 0 to 2 over 3,000 edges: no assertion fires

The bank schedule check of ``sram_256x256`` (read and write in one cycle)
fired in none of these runs, on either RTL.

Bank schedule proof
-------------------

That the bank schedule check did not fire in the probe shows no more than
those inputs. 38fc6a1 adds ``scripts/bank_schedule_proof`` (``make
bank_proof``, in ``make ci``), which proves the twelve bank checks with
``pix_in`` and the three bank groups joined, every other input free
(``scan_en`` and ``rst`` included) and the clock gates modelled as the bench
models them (verification guide, Bank schedule proof).

- On 38fc6a1's RTL: 12 checks given to the prover, all proved by the PDR
  engine in about a second (``BANK PROOF PASS``).
- With ``!abort_q`` taken out of ``stage2_line_write`` (``-fault
  abort_guard``): the proof fails on a bank check of ``sram_256x256`` at
  step 9, so the script passes its fault run.
- A first trial fault, which gave the line banks' write the bank of stage 1
  in place of stage 2's, ran for 15 minutes in the prover without an answer
  and was stopped. That change may make no collision at all, since stage
  1's beat mostly trails the beat being read, so it was not kept as the
  fault.

Synthesis
---------

``make synth THREADS=8`` on a copy of the tree with 8d36aa3's RTL wrote a
netlist byte for byte equal to the one of the build that runs S18 and S19
judged (release 3.2), 22,426 instances with the 12 macros. The layout of
release 3.2 therefore stands, and no ECO was made.

Bench
-----

``reset_gap`` gains 64 core edges of scan shift in ``scan_mode`` after its
first reset (cycles 27,058 to 27,121, ring edges 2,706 to 2,711), with random
TDATA, TVALID, TREADY, ``ring_shift``, ``ring_sin`` and ``scan_in``, while
the snapshot register holds the first read's counts and the hold register
the fetched set. Both resets follow at once, then the rule fields are loaded
again. The case grows from 47,653 to 54,613 core cycles; its records and
status reads are unchanged.

- On release 3.2's RTL, ``reset_gap`` stops in the two-state simulator at
  cycle 27,059 on the snapshot assertion. Run on past the errors, it gives
  64 snapshot and 4 hold register errors and ends ``BENCH PASS``; the
  four-state simulator gives the same 64 and 4 errors and exits with 1, which
  ``tb/run_bench`` takes as a failure.
- On 408b9ba, ``tb/run_bench`` passes all twelve runs (12.3 s), ``tb/run_bench
  -four_state reset_gap`` passes, and ``scripts/xprop_check -case
  reset_gap`` passes.
- With one bit of the last expected record changed in a copy of the case
  (the record leaves at cycle 50,990, after the shift and the reset), the
  bench fails: ``record 60 at cycle 50990 is 0035280003f007ff, expected
  0035280003f107ff``. The record port is therefore judged again after the
  shift.
- Model tests: 268 passed, 8 expected failures. The new ones check that a
  shift edge acts as a reset in the engine, at core and ring edges, and that
  the generator refuses a shift without both resets after it, and one
  outside ``scan_mode``.
- ``make bench THREADS=8`` on 408b9ba: lock, design and bench passed (16 of
  16), coverage 736 of 736 lines and 167 of 167 branches, mutants 28 of 30
  and 16 of 20 caught, with the same six survivors as release 3.2's draw.

Not run
-------

- The probe bench is not in the tree.
- ``reset_gap`` was not run at a core period other than 1.0 ns.
