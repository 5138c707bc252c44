guimbard-drc verification
=========================

Testbench
---------

The top-level testbench, ``guimbard_drc_tb`` in ``tb/guimbard_drc_tb.sv``, is
written from the specification and the interface description alone. It
instantiates ``guimbard_drc`` once as ``dut`` with its default parameters, drives
every input from a case that the reference model generated, and compares what
leaves the ports with what the model expects. It never looks inside the design,
uses no DPI and writes no files, so the same source runs in Verilator and in the
four-state simulator.

A run is selected with ``+test=NAME`` and reads ``tests/cases/NAME/`` relative to
the project root, in the format and with the clock timing of the test case
description (Test cases, Timing and Files). ``+period_ns=P`` sets the core clock
period (1.0 ns when it is absent). The ring clock always runs at 10 ns.

Running the bench
~~~~~~~~~~~~~~~~~

Run every command from the project root.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make bench``
     - builds the bench in Verilator and runs all twelve runs through sign-off
   * - ``tb/run_bench``
     - builds the bench in Verilator under ``build/tb/`` and runs all twelve
       runs, with the result and time of each
   * - ``tb/run_bench ring bands``
     - the same for the named runs only
   * - ``tb/run_bench -four_state``
     - runs the named runs, or all, in the four-state simulator (see
       ``tools/``)
   * - ``build/tb/verilator/bench +test=ring +period_ns=1``
     - one run by hand, once ``tb/run_bench`` has built the bench
   * - ``scripts/xprop_check``
     - the four-state reset check described below

A run prints the case sizes, the cycle at which each reset has acted, the number
of records checked every 5,000 cycles and each status read that matches. Its
last line is ``BENCH PASS``. The first failed check prints ``BENCH FAIL`` with
the cycle and the reason, raises ``$error`` and ends the run. ``tb/run_bench``
keeps each log in ``build/tb/logs/`` and closes with a count of passed and
failed runs. All twelve runs take about 10 s in Verilator.

Checks
~~~~~~

The bench judges an output only once its reset has acted, that is after the
reset has been seen low at two consecutive edges of its clock. It takes the
core as held in reset at an edge when ``rst_n`` was low at that edge or at one
of the two edges before it, because the release passes a two-flop
synchronizer. The ring is treated in the same way with ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - record content and order
     - a record taken at a core edge with ``m_rec_tvalid`` and ``m_rec_tready``
       high differs in any of its 64 bits from the next line of
       ``records.hex``
   * - no extra record
     - a record is taken after every expected record has arrived
   * - no missing record
     - fewer records than expected have arrived when the case ends
   * - record hold
     - ``m_rec_tvalid`` falls, or ``m_rec_tdata`` changes, after an edge at
       which ``m_rec_tvalid`` was high and ``m_rec_tready`` low, outside reset
   * - record port in reset
     - ``m_rec_tvalid`` is high after an edge at which the core was in reset
   * - status reads
     - a chain assembled from ``ring_sout`` has a fresh bit or rule fields
       other than expected, or a counter outside its bounds
   * - ring output in reset
     - ``ring_sout`` is high after a ring edge at which the ring was in reset
   * - unknown outputs
     - ``m_rec_tvalid`` or ``ring_sout`` is unknown, or ``m_rec_tdata`` is
       unknown while ``m_rec_tvalid`` is high
   * - case files
     - a file is missing, or holds fewer or more lines than ``count.hex`` gives
   * - watchdog
     - the run goes on 2,000 core cycles past the end of its case

Runs
~~~~

Every case starts with both resets, loads and commits a rule set over the ring,
and ends with a counter snapshot that is read back over the ring.

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - sustained input, a swath of 25 lines and a flush swath of 16 lines with
       every class enabled; gives the throughput figure and the activity for
       power
   * - ``half``
     - the workload image with each line followed by an equal gap
   * - ``idle``
     - clocks running with no beats
   * - ``drain``
     - two swaths back to back, a gap and a flush swath, so that the last 16
       rows of each swath are reported during the next one
   * - ``framing_gap``
     - TUSER on the third line of a draining swath, a gap after beat 499 and a
       missing TLAST, each followed by a good swath
   * - ``framing_short``
     - TLAST on beats 1,021 and 1,022, each followed at once by TUSER
   * - ``core_reset``
     - a six-cycle core reset in the line that carries row 0, and TUSER beats
       at the two edges before the core leaves reset and at the edge where it
       does
   * - ``reset_gap``
     - a ten-cycle core reset in a gap while the queue is full and TREADY is
       low, with counter reads before and after
   * - ``ring``
     - a ring reset in the middle of a shift, a capture while records leave, a
       capture while the core is in reset, and ``ring_update`` meeting a rule
       fetch
   * - ``bands``
     - four rule sets spread over the bands, and a second set committed while
       the first swath runs
   * - ``overflow``
     - dense violations with TREADY held low for long stretches, so that whole
       beats of records are dropped
   * - ``random``
     - random rule fields, random gaps between lines and random TREADY

Throughput figure
~~~~~~~~~~~~~~~~~

The ``workload`` run prints ``FIGURE line_cycles N``, the mean number of core
cycles between the starts of consecutive rows on the record port, rounded up.
A row starts when the first record with a new parity and line number is
taken. Its cycle is moved back by the record's beat index, so the figure does
not depend on where the first violation of a row lies. A row without records
counts as a longer interval. The sign-off goal is at most 1,024.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/xprop_check`` runs the bench on the ``core_reset`` case in the
four-state simulator, where every register and memory without a reset starts
unknown. It fails when the run does not pass, and therefore when
``m_rec_tvalid``, ``ring_sout`` or ``m_rec_tdata`` with ``m_rec_tvalid`` high is
unknown after the reset has acted. It also fails when the case never held the
core or the ring in reset, because the check would then see nothing.
``-case NAME`` selects another case, and ``-files LIST`` replaces the source list
that ``design.json`` gives, for example with a modified copy of the design.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Dropped records are seen only as gaps in the sequence numbers and in the
  overflow count, and the counters only within the bounds that the model gives
  for the snapshot window.
- ``ring_sout`` is compared only during status reads and while the ring is in
  reset.
- ``scan_en``, ``scan_mode`` and ``scan_in`` stay low, and ``scan_out`` is not
  read.
- The cases are generated for a 1.0 ns core clock. Another ``+period_ns``
  moves the ring edges against the core edges, and the expected records and
  counter bounds may no longer hold.
- Whether a record shown at the edge where ``rst_n`` is first seen low counts as
  taken is left open by the interface. The bench counts it, and the cases hold
  ``m_rec_tready`` low at that edge.
