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

A run prints the case sizes, the cycle at which each reset has acted, each
change of ``scan_mode``, the first edge of each scan shift, the number of records checked every 5,000 cycles and
each status read that matches. Its last line is ``BENCH PASS``. The first
failed check prints ``BENCH FAIL`` with the cycle and the reason, raises
``$error`` and ends the run. ``tb/run_bench`` keeps each log in
``build/tb/logs/`` and closes with a count of passed and failed runs. All
twelve runs take about 16 s in Verilator.

Checks
~~~~~~

The bench judges an output only once its reset has acted. A reset acts at an
edge when ``rst_n`` was low two edges before, because the two-flop synchronizer
delays assertion and release alike, so with ``rst_n`` low from time 0 it first
acts at the third edge. With ``scan_mode`` high at the edge the synchronizer is
bypassed, and the reset acts at every edge that sees ``rst_n`` low. A record on
the port with ``m_rec_tready`` high at the edge where the reset acts is taken
and checked like any other, because TVALID falls only after that edge. The ring
is treated in the same way with ``ring_rst_n``. An edge that sees ``scan_en``
high leaves the state of its side arbitrary: the bench judges that side's
outputs up to that edge, and again only once a reset has acted at an edge
with ``scan_en`` low. A record taken at the first shift edge is checked like
one taken at the edge where a reset acts.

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
       which ``m_rec_tvalid`` was high and ``m_rec_tready`` low, unless the
       reset acted at that edge
   * - record port in reset
     - ``m_rec_tvalid`` is high after an edge at which the reset acted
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
and ends with a counter snapshot that is read back over the ring. The records
of a row leave 18 lines after the row arrives, so most runs follow a checked
swath with another that drains it. The test case description (Runs, Sweeps)
lists what each case holds row by row. The counts below are those of the
case files. The power runs are shorter than 50,000 core cycles, and
``drain``, ``framing_gap``, ``framing_short``, ``core_reset`` and ``ring``
are longer.

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
     - core cycles
     - records
     - status reads
   * - ``workload``
     - sustained input, a swath of 22 lines with the checked shapes and a
       flush swath of 18 lines, every class enabled. It gives the throughput
       figure and the activity for power
     - 49,593
     - 1,456
     - 1
   * - ``full``
     - the first 20 lines of the workload image as one sustained swath, the
       full-load power run
     - 28,113
     - 42
     - 1
   * - ``half``
     - the lines of ``full``, each followed by a gap of one line, the
       half-load power run
     - 48,593
     - 42
     - 1
   * - ``idle``
     - clocks with no beats, the idle power run. It runs at gate level in the
       power step only, because the sign-off bench allows twelve runs
     - 30,163
     - 0
     - 1
   * - ``drain``
     - swaths of 16 and 16 lines, a gap and 19 lines of a third, so that the
       last rows of each swath are reported during the next one. Wide traces
       end at the bottom of the drained swaths above space in the next. The
       ring is held in reset from before the second TUSER to after the third,
       so the second swath's fetch ends after its row 0 and the second swath
       keeps the first set. The third swath's fetch waits for the second's
       and returns R0, so the third swath's row 0 must give no record
     - 59,953
     - 2,316
     - 1
   * - ``framing_gap``
     - TUSER on the third line of a draining swath, a gap after beat 499 and
       a missing TLAST, each followed by a good TUSER. Twice a line with
       TUSER then breaks after beat 1 and a swath of 20 lines follows, each
       time with a new set committed. The first swath starts three cycles
       after the broken line's TUSER, and its set is committed over 700 ns
       before that TUSER. The second starts about 60 ns after the broken
       line's TUSER, and its set is committed 40 to 50 ns after that TUSER.
       Rows 0 and 1 of each swath must show its own set
     - 89,683
     - 162
     - 1
   * - ``framing_short``
     - TLAST on beats 1,021 and 1,022, followed by TUSER at once or one or
       two cycles later. A swath of 18 lines with the first set is followed
       by one of exactly 16 lines with a second set, whose row 0 is tested
       at the start of a line with TUSER that breaks after beat 1. The next
       swath starts three cycles after that TUSER, and its row 0 must show
       the second set. TLAST comes on beat 1,022 of the line that carries
       that row 0. The last swath starts right after a line with TUSER on
       beats 0 and 1 while the ring is in reset, so its own fetch waits for
       the aborted line's and returns R0. TUSER comes on beat 700 of the
       line that carries its row 0
     - 84,113
     - 981
     - 1
   * - ``core_reset``
     - a six-cycle core reset in the line that carries row 0, and TUSER
       beats at the two edges before the core leaves reset and at the edge
       where it does. A second reset in ``scan_mode`` then cuts that swath's
       rule fetch, TUSER comes at the first edge with ``rst_n`` high, and the
       checked swath ends with a gap after beat 0. A 60-cycle reset then
       comes during a counter snapshot, after the core has taken it and
       before the ring side sees the acknowledge
     - 51,923
     - 322
     - 2
   * - ``reset_gap``
     - a ten-cycle core reset in a gap while the queue is full and TREADY is
       low, with counter reads before and after. After that reset, 64 core
       edges of scan shift in ``scan_mode`` with random inputs, then both
       resets and the rule fields loaded again. A second core reset comes in
       ``scan_mode`` with the queue full again
     - 54,613
     - 61 (52 dropped)
     - 3
   * - ``ring``
     - a ring reset in the middle of a shift, captures while the core is in
       reset, one of them followed by a paused shift, ``ring_update`` meeting
       a rule fetch, a read right after its capture, two captures in a row,
       and three ring resets while the core takes lines, the last in
       ``scan_mode``. A 4-cycle core reset comes during the last snapshot,
       at the same place as in ``core_reset``
     - 52,483
     - 810
     - 9
   * - ``bands``
     - four rule sets over the bands, a second set committed while the first
       swath runs, the model's shapes, the checked shapes and the two sweeps
       (tip shape and slots at every pixel of a beat)
     - 48,593
     - 3,283
     - 1
   * - ``overflow``
     - dense violations with TREADY held low for long stretches, so that
       whole beats of records are dropped, and two counter reads while the
       counters move in every cycle
     - 46,543
     - 6,750 (25,398 dropped)
     - 3
   * - ``random``
     - random rule fields, random gaps between lines and random TREADY. A
       ring reset acts at the ring edge after the one that answers the
       second swath's rule fetch, while the core still holds its load back.
       That swath never tests its row 0, so either outcome of the fetch
       gives the same records
     - 47,053
     - 3,622 (927 dropped)
     - 1

Resets
~~~~~~

Each reset is tested alone, in the middle of traffic, and with an access at
the first edge after it ends. "Alone" means that the other domain runs on and
is checked across the reset. The parentheses name the check, from the table
under Checks, that a design with the wrong behaviour fails first.

.. list-table::
   :header-rows: 1

   * - reset
     - alone
     - in mid-traffic
     - access at the first edge out of reset
   * - ``rst_n``
     - ``reset_gap``: the counter read after the reset gives cleared counters
       and the committed rule fields (status reads), and the next swath is
       checked with that set (record content). ``core_reset`` and ``ring``:
       a 60-cycle and a 4-cycle reset during a snapshot that the core has
       taken, where the read must give that snapshot with the fresh bit set
       (status reads)
     - ``core_reset``: in the line that carries row 0. ``reset_gap``: with
       the queue full, where the record at edge n + 2 must leave and none
       after it (record content, no extra record, record port in reset)
     - ``core_reset``: TUSER beats at n and n + 1 are ignored and the one at
       n + 2 starts the checked swath (record content, no missing record)
   * - ``rst_n`` in ``scan_mode``
     - ``core_reset``: the reset cuts a rule fetch, and the next swath is
       checked with the committed set (record content)
     - ``reset_gap``: with the queue full, where the record at edge n must
       leave and none after it (record port in reset, no missing record)
     - ``core_reset``: TUSER at the first edge that sees ``rst_n`` high starts
       the checked swath (record content, no missing record)
   * - ``ring_rst_n``
     - ``ring``: the reset in the middle of a shift and two more come while
       the core takes a swath, whose records keep the fetched set.
       ``drain`` and ``framing_short``: the ring held in reset across two
       TUSER beats, so that a fetch ends late or belongs to no swath, and
       the next swath's own fetch returns R0 (record content). ``random``:
       the reset acts right after the ring side answers a fetch (the
       handshake assertions in ``ring_regs``, because the ports show either
       outcome alike)
     - ``ring``: a reset in the middle of a shift, and shifts at n and n + 1
       that must not reach the chain (status reads, rule fields)
     - ``ring``: a capture at n + 1 loads nothing and one at n + 2 loads the
       counters (status reads, ``fresh bit is 1, expected 0`` and
       ``fresh bit is 0, expected 1``)
   * - ``ring_rst_n`` in ``scan_mode``
     - ``ring``: the core goes on taking the second swath across the reset
       (record content)
     - ``ring``: the reset comes while the core takes lines and the first
       swath's records leave (record content, status reads)
     - ``ring``: a capture at the first edge that sees ``ring_rst_n`` high
       loads the counters (status reads, ``fresh bit is 0, expected 1``)

Edge n is the first edge that sees the reset port at its new level. Each of
these tests was seen to fail on a modified copy of the design. The first four
modifications below pass the other ten runs, and also ``ring`` and
``reset_gap`` with these tests taken out. The last one already fails at the
first reset of ``reset_gap``. The messages are from the cases of 47fb126, and
the cycle numbers differ in today's cases, which were not run on these
copies.

.. list-table::
   :header-rows: 1

   * - modification
     - run
     - first failure
   * - ``ring_regs`` takes a capture while the ring is in reset
     - ``ring``
     - ``status read 5 ending at ring cycle 4394: fresh bit is 1, expected 0``
   * - one more flop after the ring reset synchronizer
     - ``ring``
     - ``status read 6 ending at ring cycle 4754: fresh bit is 0, expected 1``
   * - the ring reset synchronizer without its bypass in ``scan_mode``
     - ``ring``
     - ``status read 7 ending at ring cycle 5307: fresh bit is 0, expected 1``
   * - the bypass in ``scan_mode`` releases from the port but asserts
       through the synchronizer
     - ``reset_gap``
     - ``m_rec_tvalid is high at cycle 39931 after the reset acted``
   * - ``m_rec_tvalid`` cleared by the reset without a register
     - ``reset_gap``
     - ``record 30 at cycle 38489 is 0000000000010100, expected 001e640000c7030c``

A ``ring_update`` at the first edge out of reset is not tested, because the
chain and the shadow are both clear at that edge, so the update changes
nothing that the ports show.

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

Bank schedule proof
~~~~~~~~~~~~~~~~~~~

Each SRAM bank wrapper (``sram_256x256``) checks in RTL simulation that its
bank is never read and written in one cycle, at every edge out of reset. In
scan shift every clock gate is open, so the pipeline registers that make the
bank enables load at every edge. ``scripts/bank_schedule_proof`` (``make
bank_proof``, part of ``make ci``) proves that the twelve checks hold at
every edge after the first reset, with ``scan_en`` free:

- It takes ``pix_in``, which makes every bank's read and write enables, and
  the three bank groups ``line_store``, ``state_store`` and ``ridge_store``,
  joined by port name. Every other input of these units, ``rst`` and
  ``scan_en`` included, is free at every step, and so is each macro's read
  word (``tests/formal/fakeram7_256x256_free.sv``). The only constraint is a
  reset at the first rising edge.
- The clock gates take the bench's model of the kit's clock gate, so a
  gated register loads at the edges that its gate lets through, and at every
  edge while ``scan_en`` is high.
- The proof is unbounded (a PDR engine) and takes about a second. The
  script fails unless all twelve checks reach the prover and it proves them.
- ``-fault abort_guard`` runs the same proof with the framing error guard
  (``!abort_q``) taken out of the line bank write. The script then passes
  only if the proof fails on a bank check, and it fails at step 9. ``make
  bank_proof`` runs both.

The proof holds for the RTL, not for the netlist, where a shift edge moves
the scan chains and no bank check exists.

What the bench does not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Dropped records are seen only as gaps in the sequence numbers and in the
  overflow count, and the counters only within the bounds that the model gives
  for the snapshot window.
- ``ring_sout`` is compared only during status reads and while the ring is in
  reset.
- ``scan_en`` and ``scan_in`` are low but in the one stretch of scan shift
  in ``reset_gap``, across which the bench judges no output, ``scan_mode`` is
  high only around that stretch and around resets in ``core_reset``,
  ``reset_gap`` and ``ring``, and ``scan_out`` is not read.
- The cases are generated for a 1.0 ns core clock, and ``workload`` also for
  0.833 ns. Another ``+period_ns`` moves the ring edges against the core
  edges, and the expected records and counter bounds may no longer hold.
- Swaths longer than 22 lines are left to the long swath bench below.
- A record shows a width only through the limits of its band. A fault that
  moves one pixel's width by one at one distance, and leaves it a sized
  ridge, shows only where a case puts such a ridge at that pixel with a limit
  between the two widths. The sweeps in ``bands`` flag every copper ridge of
  their walls (min_width 31), so they show a changed ridge but not a changed
  width below 31. Two such mutants survive (Mutants and coverage).

Long swaths
~~~~~~~~~~~

``tb/long_swath_tb.sv`` is a second, self-checking bench outside the sign-off
list, for the limit of 65,536 lines to a swath. It drives the lines itself,
loads a rule set over the ring that enables class 0 at a minimum width of 4,
and draws a 2-pixel trace in a few rows near each end of the swath. ``make
long_swath`` (``tb/run_long_swath``) runs both scenarios side by side in the
four-state simulator, about 1.5 minutes, because Verilator would take about
21 minutes a scenario.

.. list-table::
   :header-rows: 1

   * - scenario
     - what it checks
   * - ``limit``
     - a swath of exactly 65,536 lines, drained by a swath of 16: the records
       of rows 65,530 to 65,533 carry those line numbers, no other record
       comes, and the framing error count reads 0
   * - ``over``
     - a swath of 65,537 lines with the trace into the extra line: the
       framing error count reads 1, the last 16 rows of the aborted swath are
       never reported, no record carries a wrapped line number, and the next
       two swaths are taken as usual

With the ``pix_in`` of the design before the limit, ``over`` fails: rows
65,530 to 65,535 are reported, a record carries line 0, and the framing error
count reads 0.

Reset paths
~~~~~~~~~~~

``scripts/reset_paths NETLIST`` traces both reset ports through a synthesized
or final netlist in the layout tool, with ``scan_mode`` and ``scan_en`` held at 0.
It fails unless each port reaches the data pin of its synchronizer's first
stage and nothing else but gate inputs that a constant blocks (the scan
bypass). A set or clear pin, a clock gate or any other register reached
straight from a port fails it. On the netlist of the design that asserted
its resets through set pins it fails on those pins. CI runs it on the
synthesized netlist, and ``make signoff`` on the final one.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs all twelve runs on each. A draw passes with 26 of the 30 and 14 of the 20
caught. The draw follows the seed, so a second seed finds other weak spots in
the cases. The table gives the draws that ``signoff run
signoff/guimbard_drc.toml --only design,bench,mutants,coverage`` made on the
cases of 4878885, without a seed and with ``--seed 2`` and ``--seed 3``. In
each of them the twelve runs reached all 742 lines and 173 branches that the
coverage check counts. On the mended rule fetch and its cases (``make bench``
on 4d143a0), the draw without a seed caught the same 28 of 30 and 16 of 20,
with the same six survivors, and the runs reached all 736 lines and 167
branches.

.. list-table::
   :header-rows: 1

   * - seed
     - all modules
     - control logic
     - survivors
   * - default
     - 28 of 30
     - 16 of 20
     - three in the line counter, three that change no output
   * - 2
     - 26 of 30 (23 on 09a4b60)
     - 19 of 20 (two proved equivalent and replaced)
     - two that change no output, two city comparisons, and
       ``rtl/pix_in.sv:144`` (``!error`` stuck at 1 in ``swath_start``)
   * - 3
     - 28 of 30
     - 15 of 20 (one proved equivalent and replaced)
     - not yet examined: ``rtl/line_store.sv:46`` (capture gate always
       enabled), ``rtl/row_combine.sv:120`` (one ``city_hit`` stuck at 1),
       ``rtl/rule_fetch.sv:60`` (``window_q`` reset to 4),
       ``rtl/state_store.sv:94``, ``rtl/pix_in.sv:187`` (two in
       ``swath_full``) and ``rtl/row_combine.sv:48``

On 09a4b60 the second seed also left a discarded rule fetch, a ring term of
the tip test and a term of the chessboard distance. ``framing_short`` and the
sweeps of ``bands`` (test case description, Sweeps) now catch all three.

Three of the survivors of the first draw lie in the line counter of
``pix_in`` that ends a swath after 65,536 lines: its clock gate enable stuck
at 0, bit 8 of its increment stuck at 0, and the gate enabled on every accepted
beat. Only a swath of 65,536 lines shows them, and one takes about 67 million
cycles, far beyond the 40 s that the sign-off runs may take together. ``make
long_swath`` fails on each of the three (run T1, S4).

The survivors below change nothing at the ports, so no run can catch them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the ports never show it
   * - ``rtl/state_store.sv:122``, the clock gate of the state write register
       enabled in every cycle (default seed)
     - The extra loads come only in cycles without a beat in stage 6. The bank
       write and the ridge window read the register only in the cycle after a
       stage 6 beat, and by then it holds that beat.
   * - ``rtl/pix_in.sv:134``, ``swath_start`` decoded without ``in_valid``
       (listed under the ``error = in_line`` branch, whose condition it
       shares, default seed)
     - ``swath_start`` acts on the framing state and the fetch only together
       with an accepted beat. The header registers load it without a beat
       only in reset, and the first beat 0 after the reset replaces it before
       any stage uses it.
   * - ``rtl/ridge_store.sv:83``, bank 0 of the ridge store read in every
       cycle (default seed), and ``rtl/line_store.sv:32``, bank 0 of the line
       store read on every accepted beat (seed 2)
     - The extra reads only change the read port of bank 0 in cycles whose
       word no stage captures. A captured word is always read in the cycle
       before, and an extra read that meets a write of the same bank becomes
       that write, which the bank does in any case.
   * - ``rtl/clock_gate.sv:10``, the clock of the gate of record slot 3
       inverted (seed 2)
     - The slot then loads at the falling edge before the rising edge at which
       it would load. Its enable and data come from registers alone, never
       from ``m_rec_tready``, so both already hold the values of that rising
       edge. The head slot is never written while it holds a record, so no
       read sees the half cycle early.

The two city comparisons of the second draw act at one pixel and one
distance. One ignores a vertical distance of 8 in pixel 14 of a beat when it
sets city < 12 for pixel 11, and the other takes distances 5 and 6 in pixel 13
as below the threshold city < 8 of pixel 10. No case puts a sized ridge at
such a pixel with its width decided by that column alone. A probe case showed
how to catch both: copper from the first row whose bottom edge steps up from
the last row to row 6 or row 8, with the step at every pixel of a beat, under
min_width 31. Both mutants fail on it at row 0. The cases do not hold it yet.

``rtl/pix_in.sv:144`` lets a TUSER start a swath in the cycle of a framing
error. It survives every run, ``framing_short``'s TUSER on beat 1 among them,
and the cases were not searched for a beat that shows it.

Scan shift, clock skew and hold buffers
---------------------------------------

Three scripts check the layout once the scan chains are stitched and the
clock tree is built. ``scripts/scan_shift_check`` shifts a pattern through
the eight chains of the final netlist, ``scripts/clock_skew`` measures the
insertion delay of both clocks and holds the skew of ``clk`` at the
registers to its limits, and ``scripts/hold_buffers`` counts the hold buffers
and holds the SRAM clock lead to its bounds. Run them from the project root.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``scripts/scan_shift_check build/guimbard_drc/6_final.v build/guimbard_drc/reports/4_scan_chains.txt``
     - traces and simulates the chains of the final netlist
   * - ``scripts/clock_skew -report build/guimbard_drc/reports/clock_skew.txt build/guimbard_drc/4_cts.def``
     - measures and judges the tree after clock tree synthesis at SS and FF
   * - ``scripts/clock_skew -report FILE build/guimbard_drc/6_final.def SPEF``
     - the same on the routed layout with extracted parasitics
       (``make clock_skew``)
   * - ``scripts/hold_buffers -def build/guimbard_drc/6_final.def -spef SPEF``
     - counts the hold buffers by class, at most 1,000, judges the SRAM
       clock lead at FF, and reports the bank gates' enable slack

Scan shift
~~~~~~~~~~

The chain file has one line per scan flop with its chain, its order, its
instance and its clock. Order 0 is the flop next to ``scan_in``, and chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. Lines that begin with ``#`` are
comments. Lockup latches and the buffers between flops are not listed. The
stitch writes ``reports/3_scan_chains.txt`` in its order by place, and the
clock tree stage orders the chains again by clock leaf and writes
``reports/4_scan_chains.txt``, which the final netlist follows.

The script first follows every link of the chain file through the netlist,
from the scan input of a flop back through buffers, inverters and lockup
latches to the flop before it. The expected length of a chain is the number
of flops that the file lists. Its expected polarity is taken from the same
walk: every ASAP7 scan flop shifts through its inverting output ``QN``, and
every inverter found on a link adds one more inversion.

It then simulates the netlist in shift mode in the four-state simulator. Both
clocks come from one 10 ns source, ``scan_en``, ``scan_mode`` and both resets
are held high, and the other inputs are low. Every ``scan_in`` bit gets its own
random sequence (``-seed N``, 1 by default) for 64 cycles more than the longest
chain. The cell models are the platform's, and ``fakeram7_256x256`` takes its
model from ``tb/models``. The script copies the cell models into its work folder
(``-work DIR``, ``build/scan_shift`` by default) for the R, L and SL flavours,
without their timing sections and with a delay of 10 ps on every flop and latch
output. The clock trees then run at zero delay, and no flop can take the value
that its neighbour loads at the same edge.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - chain count
     - the file does not hold chains 0 to 7
   * - links
     - a flop's scan input leads to another cell than the file gives, or the
       path passes anything but a buffer, inverter or latch
   * - clocks
     - a flop is clocked from another port than the file gives, a chain
       changes clock without a lockup latch, or enters ``ring_clk`` twice
   * - coverage
     - a scan flop of the netlist is in no chain, or in two
   * - balance
     - (longest - shortest) / longest exceeds 10%
   * - shift
     - a ``scan_out`` bit is known before its chain length in shifts, or
       differs from the pattern with the expected polarity after it
   * - run
     - a file is missing, or the simulation ends before its last cycle

A table gives each chain's listed and traced length, its lockup latches, its
polarity and the shift count after which the pattern really appeared, so a
chain one flop short shows up as, for example, ``583 inv`` against a length of
584. The last line is ``PASS`` or ``FAIL`` with every reason. A run takes about
25 s, and the simulator's log stays in ``simulate.log`` in the work folder.

Clock skew
~~~~~~~~~~

``scripts/clock_skew`` reads the DEF with the platform LEFs, the Liberty of one
corner and ``func.sdc`` with ``::clock_tree_built`` set to 1, so the clocks are
propagated. It runs the layout tool once for each corner (``-corners``, ``SS FF`` by
default). Parasitics come from the SPEF when you give one. Otherwise they are
estimated from the placement, with the clock wires on the layer that the tree
builder assumes (``clock_wire_layer`` in ``flow/settings.tcl``). The derates
of the SDC are removed, so that every sink has one nominal figure.

For each clock, corner and kind of sink it gives the following, in ps:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - count
     - register clock pins (flops and latches) or SRAM clock pins
   * - min, max, mean
     - late arrival of the rising edge at the pins, from the clock's edge at
       the port and with the port's driving cell included
   * - skew
     - max - min
   * - levels
     - fewest and most buffers and inverters between the port and a pin

The skew of ``clk`` at the registers is held to the limits of the
specification (Clock domains, Register tree) at SS and at FF. The script
reads them from ``flow/settings.tcl`` (``register_skew_max_ss`` and
``register_skew_max_ff``). ``ring_clk`` and the SRAM clock pins are reported
only.

The report file holds the same table, the limits with the skew and verdict
of each corner, the earliest and latest pin of each line, and the verdict
with every reason at the end. A log of each corner lies beside it. The
script exits with 1 and prints a line that begins with ``clock_skew FAIL:``
for each corner over its limit, with the skew, the limit and the latest and
earliest register, for example::

  clock_skew FAIL: clk register skew 55.1 ps at FF, over the limit of 20 ps, latest u_line_store.stage2_rows[216]$_DFF_P_/CLK at 219.9 ps, earliest scan_lockup_7/CLK at 164.8 ps

Both corners are judged whatever ``-corners`` asks for, so a corner that is
not measured fails, as does a row that does not parse or a setting that is
missing. The script also fails when a clock is ideal, reaches no register or
macro, or has a sink with no buffer or inverter above it, which means that
the tree was not built. Each corner takes about 5 s.

Hold buffers
~~~~~~~~~~~~

``scripts/hold_buffers`` (``make hold_buffers``, and an own check of ``make
signoff``) reads the routed DEF with the hand-off SPEF in the layout tool,
once at FF and once at SS, with ``scan_en`` free as in the layout stages. It
counts every buffer added for hold: the instances that the hold repair names
``hold<N>``, the buffers that the change files of the closing ECO add
(``-eco``, ``flow/close.eco`` from make), less any that a change removes,
other than those whose output is a clock net, which it lists apart as
clock tree buffers,
and every spare ``BUFx2``, or pair of spare ``INVx1``, whose output now
drives registers, SRAMs or ports. The report gives the count of each source
and the total, and sorts every buffer by what it protects: SRAM input pins,
flops fed by SRAM outputs, flop to flop (by end pin, data or scan input) and
ports. A buffer is traced through
buffers and inverters to the pins that it feeds and back to its start; where
logic stops the trace, the worst hold path through it at FF decides. It also
gives the nominal clock arrival at the registers and SRAM clock pins, the
lead of each SRAM clock pin over the earliest and the mean flop that drives
its inputs, and the setup slack of each bank clock gate's enable with the
constraints' derates.

It fails above 1,000 hold buffers in total (``-limit`` sets another count
for a reading), and when the lead of any bank clock pin at FF lies outside
``bank_clock_lead_min`` and ``bank_clock_lead_max`` of ``flow/settings.tcl``
(the bounds of the specification, Bank clock schedule). The
lead at SS is reported only. It also fails when a run of the layout tool
fails, a row does not parse, a corner is missing, or a bank's lead can't be
computed because the bank has no clock arrival or no launching flop. A
change file that is missing, empty or holds a line that does not parse fails
it, and so does a DEF that lacks a cell that a change file adds or keeps one
that it removes, because that DEF is not the layout after the ECO. Each
failure is printed on a line of its own that begins with ``hold_buffers
FAIL:``, and the report ends with the limits and the verdict. S18 gave 385
hold buffers, all from repair, with the closing ECO's nine leaf buffers
listed as clock tree buffers, and leads of +42.4 to +55.0 ps at FF on
release 3.2's layout. S17 gave 587 hold buffers (584 from repair, 3 from
the closing ECO and no spares) and leads of +44.0 to +59.0 ps at FF on
release 3.0's layout,
and S11 gave 178 and +42.2 to +46.6 ps on release 1.2's (run R9 has the table by
class against release 1.1, and R8 that of 1.1 against 1.0). The fault entries ``hold_buffers_over_limit``
and ``hold_buffers_bank_lead`` take the layout past each limit (Own checks
on bad inputs).

What these scripts do not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The shift runs at zero delay. Setup and hold on the chains are left to the
  timing of the ``shift`` mode.
- Capture, the test patterns and the coverage of faults are not checked.
- Two flops that exchange places in one chain give the same shift result. Only
  the link check of the chain file finds them.
- The skew figures are not compared with the tree builder's own report.
- ``hold_buffers`` knows a repair buffer by its name and an ECO buffer by
  its change file. A buffer that a repair put in under another name, or a
  delay in a cell that a repair sized up for hold, is not counted.

Power and design ratios
-----------------------

Two scripts hold the layout to the power targets of the specification.
``scripts/power_ratios`` measures the power of three runs of the bench on a
layout, each over a window of core cycles, and ``scripts/design_ratios``
counts the flops behind clock gates and the SLVT cells of a netlist. Each
fails when a limit is missed, and also when a file is missing, a tool fails or
a report line cannot be read.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - script
   * - standard-cell power of ``idle``
     - at most 15% of that of ``full`` (full load)
     - ``power_ratios``
   * - standard-cell power of ``half``
     - at most 60% of that of ``full``
     - ``power_ratios``
   * - length of ``full``, ``half`` and ``idle``
     - under 50,000 core cycles each, as ``count.hex`` gives it
     - ``power_ratios``
   * - flops whose clock pin is reached from the clock through a clock gate
     - at least 90% of the flops
     - ``design_ratios``
   * - SLVT cells
     - at most 32% of the standard cells
     - ``design_ratios``

Power runs
~~~~~~~~~~

The three power runs carry the same content. ``full`` sends the first 20
lines of the workload image as one swath, with the workload's rule set and
TREADY held high. ``half`` sends the same lines with a gap of one line (1,024
cycles) after each, and ``idle`` loads the same rule set and then sends no
beat while both clocks run. Each run also holds the resets, the rule load with
its fetch clearance, and the final counter read. These are the same in all
three and are left out: power is measured over a window of each run.

.. list-table::
   :header-rows: 1

   * - run
     - window
     - core cycles
   * - ``full``
     - from the first valid beat, the 20 lines
     - 4,044 to 24,523 (20,480)
   * - ``half``
     - from the first valid beat, the 20 lines and their gaps
     - 4,044 to 45,003 (40,960)
   * - ``idle``
     - from one line after the fetch clearance, inside the idle stretch
     - 5,068 to 25,547 (20,480)

The case generator writes each window into ``tests/cases/NAME/window.txt``,
and ``power_ratios`` takes it from there. A window must end before the last
cycle of its run. ``workload`` is not one of the three. It stays the
throughput run and the run whose activity the sign-off command's own power
check takes, over the whole run. The sign-off bench allows twelve runs, so
``idle`` runs only at gate level in the power step, where it must pass like
the other two.

With equal content, a unit whose power follows the gaps draws in ``half`` the
mean of its power in ``full`` and in ``idle``. ``power_ratios`` therefore
prints that mean, (100% + idle share) / 2, beside the half-load share, and the
difference in points.

Running the scripts
~~~~~~~~~~~~~~~~~~~

Run both from the project root.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``scripts/power_ratios``
     - measures the placed layout ``build/guimbard_drc/3_place.def`` and
       writes into ``build/guimbard_drc/power/``
   * - ``scripts/power_ratios -def build/guimbard_drc/6_final.def -netlist build/guimbard_drc/6_final.v -spef FILE``
     - measures the routed layout with its extracted parasitics
   * - ``scripts/power_ratios -activity DIR``
     - takes the window files ``full.saif``, ``half.saif`` and ``idle.saif``
       from ``DIR`` instead of simulating, for example to price the hand-off
       activity with new parasitics. Each file must span exactly its window
   * - ``scripts/power_ratios -step measure``
     - writes the activity and the reports, and judges nothing
   * - ``scripts/power_ratios -step judge -out DIR``
     - judges the reports that an earlier run left in ``DIR`` and runs no tool
   * - ``scripts/design_ratios FILE``
     - counts the flops and cells of a netlist (``.v``, synthesized or final)
       or of a layout (``.def``)

``power_ratios`` also takes ``-out DIR``, ``-threads N`` (the simulations run
at a time and the layout tool's threads) and ``-clocks ideal`` or ``-clocks
propagated``. Clocks are propagated when a SPEF is given and ideal otherwise,
so give ``-clocks propagated`` for a layout with a clock tree but no SPEF. A
run on the routed layout with ``-threads 8`` takes about 4 minutes: 5 s to
build the bench, 3 minutes to simulate, half a minute to cut the windows and
10 s to compute power. ``design_ratios`` takes about 6 s and keeps its log in
``build/guimbard_drc/ratios/``.

``make handoff`` measures the routed layout once into
``build/guimbard_drc/power/`` and copies the three activity files and the
reports into ``build/guimbard_drc/handoff/power/``. The measurement runs again
only when the content of the layout, the netlist, the SPEF, the scripts, the
harness, the bench or the three cases changes. ``make power_ratios``, which
``make signoff`` runs, judges these reports and simulates nothing.

How power is measured
~~~~~~~~~~~~~~~~~~~~~

The activity comes from a simulation of the netlist itself, so the clock pins
of the flops and the outputs of the clock gates toggle exactly as the gates let
them, which activity taken from the RTL could only estimate. The script writes
a Verilog netlist from the layout, or takes the one you give, and the
two-state simulator runs the bench on it through the harness ``tests/power/guimbard_drc_power.sv``. The
harness instantiates ``guimbard_drc_tb`` and writes a SAIF file of every net
and cell pin, so the bench itself writes no file. Each run starts from random
register contents with a fixed seed.

The combinational cells use the platform's Verilog models, renamed for LVT and
SLVT. The sequential cells use ``tests/power/asap7_sequential.sv`` instead of
the kit's models, which update a register through a table primitive at once.
At zero delay a flop behind a clock gate would then sample data that a flop on
the ungated clock had already changed in the same time step, and the bench
fails. Nets that share their name with an instance are renamed in the
simulation netlist, because the two-state simulator refuses such a pair. The activity is
annotated on instance pins, so the renaming does not affect power.

The simulator writes the SAIF file only at ``$finish`` and counts the time in each
state from time 0, whatever ``$dumpoff`` or a later ``$dumpvars`` asks. A
window is therefore taken as the difference of two runs of the same
simulation. ``+stop_cycle=N`` ends a run a quarter period before core edge N,
where no clock or input changes, and each case runs three times: stopped at
the start of its window, stopped at its end, and to its end, where it must
print ``BENCH PASS``. The two stopped runs start from the same register
contents, and the first is exactly the beginning of the second.
``scripts/saif_window`` subtracts their toggle counts and state times (TC, T0,
T1, TX, TZ, TB) net by net under ``bench/dut`` and writes the difference with
the window's duration. It fails when the two files differ in anything but
these numbers, when a number falls, or when the state times of a net do not
add up to the window. Power from a SAIF file is linear in these counts and
times, so the window's power is exact and not an estimate.

The layout tool then reads the layout, the TT Liberty, the ``func`` constraints and
the parasitics (the SPEF, or an estimate from placement) and reports the power
of each window. Standard-cell power is the sum of the sequential,
combinational and clock groups, leakage included. The SRAM macros are
reported apart, as an estimate, and left out of the ratios. Every cell pin
must take its activity from the SAIF file.

The script also sums the power of each instance by group. Registers, clock
gates and macros carry the name of their unit (``u_pix_in`` and so on), but
the synthesized logic has numbered names. Each logic cell therefore joins the
unit of the nearest register or macro that it feeds. The clock tree buffers
(``clkbuf``), the hold buffers (``hold``) and the repair buffers keep groups
of their own, and the macros of each unit form one more group. A second table
sums, for each clock gate, the gate, the tree buffers below it and the
registers and macros that it clocks. Each row gives its power in ``full``,
``half`` and ``idle`` and its excess, the half-load power less the mean of the
other two. A row whose power follows the gaps has an excess near zero.

.. list-table::
   :header-rows: 1

   * - file in the output folder
     - contents
   * - ``activity/NAME.saif``
     - activity of the window of the run, a hand-off item
   * - ``reports/NAME.power.rpt``
     - total power, standard-cell power split into clock network, registers,
       combinational logic and leakage, and SRAM power, with the window, the
       corner, the voltage and the clock periods, a hand-off item
   * - ``reports/groups.rpt``
     - power by group and by clock gate in the three runs, a hand-off item
   * - ``reports/NAME.sta.rpt``
     - annotation count and power report of the window
   * - ``reports/NAME.groups.txt``
     - instance power summed by group and by clock gate
   * - ``activity/runs/``
     - the SAIF files of the three simulations of each run
   * - ``netlist/guimbard_drc.v``
     - the simulated netlist
   * - ``inputs/``
     - copies of the layout files, taken before the first step so that a
       flow run beside the script cannot change them midway
   * - ``logs/``
     - the log of each step and each simulation

Results
~~~~~~~

These figures come from release 3.0's release run S16 (b05e7aa), whose
``make handoff`` measured the routed layout with its SPEF; its power reports
are byte for byte those of run S15 (3bfd1f3). Release 2.0 (S12)
gave 8.508, 4.667 and 0.785 mW of standard-cell power, 54.9% and 9.2%,
release 1.2 (S11) 8.534, 4.652 and 0.724 mW, 54.5% and 8.5%, release 1.1
(S10) 8.744, 4.750 and 0.706 mW, 54.3% and 8.1%, and release 1.0 (S7)
8.904, 4.835 and 0.717 mW, 54.3% and 8.1%. The first run of the method (P1),
with OpenROAD and Verilator, gave standard-cell power 1% and SRAM power 7%
lower than S7 and the same ratios. Power is at TT, 0.7 V and 25 C, with clk
at 1.0 ns and propagated clocks.

.. list-table::
   :header-rows: 1

   * - run
     - standard cells (mW)
     - of full load
     - SRAM macros, estimate (mW)
     - total (mW)
   * - ``full``
     - 12.767
     - 100%
     - 19.745
     - 32.512
   * - ``half``
     - 6.926
     - 54.3%
     - 10.649
     - 17.575
   * - ``idle``
     - 1.003
     - 7.9%
     - 1.547
     - 2.550
   * - ``full`` at 833 ps (``full_fast``)
     - 15.319
     - 
     - 23.394
     - 38.713

The mean of full load and idle is 53.9%, and the half-load run lies 0.3
points above it. In the table by group no unit has an excess above 0.008 mW
(``u_ridge_decide``), and all groups together come to 0.044 mW. Every unit
follows the gaps. In ``idle`` the clock tree draws 0.53 mW, and the trunk's
delay stages, the leaf trims and the bank branch (the group ``other``)
0.25 mW, four fifths of the standard-cell power. The hold buffers draw
0.093 mW at full load. The fast grade's run prices the ``full`` window
with every time scaled to 833 ps (``scripts/saif_scale``): the engine is
synchronous, so each net toggles as often in a cycle at either period, and
the standard cells draw 1.200 times their power at 1.0 GHz.

What the ratios leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- At placement the clocks are ideal, and the tree above the clock gates, which
  keeps toggling when the engine is idle, is missing. The idle ratio is then
  optimistic, and the script says so.
- Without a SPEF the wire loads are estimates.
- The simulation has no delays, so glitches are not counted.
- Full load is measured on 20 lines of one image with one rule set. Another
  image or rule set gives another figure.
- The SRAM macros are left out of the ratios. Their Liberty has a typical view
  only, with a fixed energy for each clock edge, so their figures are
  estimates.
- ``design_ratios`` passes buffers and inverters on the way up from a clock
  pin and counts the flop as gated when the first other cell is a clock gate
  (a Liberty cell with ``clock_gating_integrated_cell``). Macros are not
  counted as flops. Tie cells count as standard cells, and taps, fillers and
  other cells without signal pins do not.

Own checks on bad inputs
------------------------

Each of the project's own checks has been seen to fail on a bad input. The bad
inputs are ``[[fault]]`` entries of the sign-off configuration, so the faults
check of the sign-off command plants them again whenever it runs. For each
entry it copies the project with its build, runs a script of
``tests/cases/faults`` that damages one file of the copy in place, and then
runs the own check on the copy. The check must pass on a clean copy, and on
the damaged one it must exit with an error and print the entry's ``says``
text. ``tests/cases/faults/README.rst`` describes the scripts and how you try
a fault by hand.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - message printed
     - ``[[fault]]``
   * - ``check_floorplan`` on ``6_final.def``
     - ``s_pix_tdata[3]`` moved from the west edge to the east edge
     - ``check_floorplan: FAIL pins: s_pix_tdata[3] on east, planned west``
     - ``floorplan_final_pin``
   * - ``check_floorplan`` on ``3_stitch.def``, as CI runs it
     - ``scan_out[5]`` moved from the south edge to the north edge
     - ``check_floorplan: FAIL pins: scan_out[5] on north, planned south``
     - ``floorplan_stitch_pin``
   * - ``scan_shift_check``
     - In ``6_final.v`` the flop at order 301 of chain 3 takes its scan input
       from the net that fed the flop at order 300, so the chain shifts
       through 586 flops where the chain file lists 587.
     - ``scan_shift_check: FAIL chain 3: 38 wrong bits after 587 shifts, a
       known bit before them, pattern seen after 586``, after the link check's
       ``FAIL chain 3: link 301 ends at flop u_rec_build.snapshot[207]$_DFF_P_``
       (release 1.0; with the order by clock leaf of 1.1 the flop and the
       count of wrong bits differ)
     - ``scan_chain_short``
   * - ``xprop_check``
     - The ``core_reset`` case with ``rst_n`` held high in every core cycle.
       The ring is still reset, so the bench judges ``ring_sout``, which is
       unknown from the first bits of the status read.
     - ``xprop_check FAIL: BENCH FAIL core_reset: ring_sout is unknown at
       ring cycle 4067``
     - ``xprop_no_core_reset``
   * - ``reset_paths``
     - In ``6_final.v`` the second stage of the core reset synchronizer is a
       ``DFFASRHQNx1`` flop with ``SETN`` on ``rst_n``, as in the design
       before its resets were asserted through the synchronizers.
     - ``reset_paths: rst_n also reaches
       u_core_reset.u_sync.sync_stage2_q$_DFF_P_/SETN
       (DFFASRHQNx1_ASAP7_75t_L/SETN)``, then ``reset_paths FAIL: 1 reset
       paths outside the synchronizers``
     - ``reset_port_set_pin``
   * - ``design_ratios``, gated flops
     - In ``6_final.v`` the 352 flops behind ``u_state_store.u_write_gate``
       and the 308 behind ``u_ridge.u_window_gate`` are clocked from the
       clock input of their gate.
     - ``design_ratios FAIL: only 84.0% of flops are behind clock gates``
     - ``ratios_ungated_flops``
   * - ``design_ratios``, SLVT share
     - In ``6_final.v`` 8,304 RVT cells are swapped for their SLVT twins, which
       makes 40.0% of the 23,498 cells SLVT.
     - ``design_ratios FAIL: SLVT is 40.0% of cells``
     - ``ratios_slvt_share``
   * - ``power_ratios -activity``
     - ``idle.saif`` in ``build/guimbard_drc/power/activity`` replaced by a
       copy of ``full.saif``, whose window is as long
     - ``power_ratios FAIL: idle is 100.0% of full load, over 15%``
     - ``power_busy_idle``
   * - view check of ``make handoff`` (``make check_views``)
     - the ``VDD`` pin left out of the abstract LEF
     - ``handoff: the LEF supply pins differ from the layout: VDD is no pin``
     - ``abstract_without_vdd``
   * - ``hold_buffers``
     - In ``6_final.def`` a buffer named ``hold90000`` to ``hold91000`` is
       put before the data pin of each of the first 1,001 flops by name, which
       makes 1,569 hold buffers with the layout's 568.
     - ``hold_buffers FAIL: 1569 hold buffers, over the limit of 1000``
     - ``hold_buffers_over_limit``
   * - ``hold_buffers``, bank clock lead
     - In ``6_final.def`` a chain of 16 ``BUFx2_ASAP7_75t_R`` is put before
       the ``CLK`` pin of ``u_state_store.gen_bank[2].u_bank.u_bank_gate.u_icg``,
       which delays the bank's clock pin by 169 ps at FF.
     - ``hold_buffers FAIL: bank clock lead -129.6 ps at FF, under the limit
       of 35 ps, at u_state_store.gen_bank[2].u_bank.u_ram/clk``
     - ``hold_buffers_bank_lead``
   * - ``clock_skew``
     - In ``6_final.def`` a chain of 16 ``BUFx2_ASAP7_75t_R`` is put before
       the ``CLK`` pin of ``u_core_reset.u_sync.sync_stage1_q$_DFF_P_``,
       which makes that flop the latest register by far.
     - ``clock_skew FAIL: clk register skew 197.2 ps at FF, over the limit of
       20 ps, latest u_core_reset.u_sync.sync_stage1_q$_DFF_P_/CLK at 362.0
       ps, earliest scan_lockup_7/CLK at 164.8 ps``, after the same line for
       SS with 389.0 ps
     - ``clock_skew_late_register``

The two clock entries use ``tests/cases/faults/delay_clock_pin``. The new
nets have no parasitics in the SPEF, so the chain delays the pin by its
cells alone. That is far more than either limit, whatever the tree holds.

The power entry needs the activity files of the power step in
``build/guimbard_drc/power/activity``, so the faults check fails that entry
when they have not been built. ``make handoff`` builds them.

How the entries were tried
~~~~~~~~~~~~~~~~~~~~~~~~~~

The release sign-offs of 1.1 (runs S8 and S10) planted all ten entries and
caught each of them, as S7 had the first nine. The hold buffer entry was first
tried by hand on a copy of the routed DEF of 4b23231 with its SPEF, with 300
planted buffers: the clean copy passed with 740 hold buffers and the planted
one failed with 1,040, each in about 9 s. On the layout of 6fb4689 those 300
left 868 buffers, under the limit, and S9 found the entry uncaught; it now
plants 1,001, and by hand the copy failed with 1,569 (6fb4689). The other nine faults were first tried by hand on copies of the
build of 6752f3c (routed DEF, final netlist, chain file, stitched DEF and
hand-off SPEF), and each check passed on the clean copy. The messages of the
table are from those runs.

The change-file inputs of ``hold_buffers`` were tried by hand with the
script of 2353a26 on the working build of release 3.0's layout, with the
report written outside the build. The clean layout
passed with 587 buffers, and each bad input failed: ``-limit 586`` (``587
hold buffers, over the limit of 586``), a change file with a line cut short
(``line 37 of ... does not parse``), a missing and an empty change file,
a second change file that adds a cell the DEF lacks, and the routed DEF from
before the closing ECO (``flow/close.eco line 11 adds eco_hold_scan_in_6,
which 6_routed.def lacks``). A copy of the final DEF with a spare buffer and
a spare inverter pair wired in front of flop data pins counted 589, and a
spare buffer in front of a gate input was listed as used for another fix.

The two clock entries were tried by hand on copies of the routed DEF and
hand-off SPEF of release 1.1 (797a7ab). ``hold_buffers`` passed on the clean
copy with leads of +37.1 to +59.7 ps at FF and failed on the planted one.
``clock_skew`` failed on the planted copy with 389.0 ps at SS and 197.2 ps at
FF, but it fails on the clean copy as well, because the layout's own skew
(63.4 ps at SS, 55.1 ps at FF) is over both limits. The faults check of the
sign-off command then caught ``hold_buffers_bank_lead`` with the other ten
entries (82 s for all twelve), and reported ``clock_skew_late_register`` as an
error, because its command fails without the fault. On the layout of 1.2,
which meets the skew limits, ``make signoff`` on e81e18d and the release
sign-off S11 planted all twelve entries and caught each,
``clock_skew_late_register`` among them.

.. list-table::
   :header-rows: 1

   * - check
     - clean
     - faulty
   * - ``check_floorplan`` on ``6_final.def``
     - pass, 38 s
     - fail, 48 s
   * - ``check_floorplan`` on ``3_stitch.def``
     - pass, 2 s
     - fail, 3 s
   * - ``scan_shift_check``
     - pass, 17 s
     - fail, 23 s
   * - ``xprop_check``
     - pass, 2 s
     - fail, 1 s
   * - ``reset_paths``
     - pass, 20 s
     - fail, 22 s
   * - ``design_ratios``, gated flops
     - pass, 33 s
     - fail, 35 s
   * - ``design_ratios``, SLVT share
     - pass, 33 s
     - fail, 32 s
   * - ``power_ratios -activity``
     - pass, 250 s
     - fail, 252 s
   * - view check
     - pass, 5 s
     - fail, 5 s
   * - ``hold_buffers`` (4b23231)
     - pass, 9 s
     - fail, 9 s
   * - ``hold_buffers``, bank clock lead (797a7ab)
     - pass, 10 s
     - fail, 10 s
   * - ``clock_skew`` (797a7ab)
     - fail on the layout's own skew, 9 s
     - fail, 8 s

The activity for the power entry came from a ``power_ratios`` run on the same
netlist and SPEF. ``signoff run signoff/guimbard_drc.toml --only faults``
then planted the seven other entries in copies of the project and caught each
of them (87 s), and the power entry was caught in the same way in a copy of
the project whose build held that activity (459 s). These hand runs read the
layout with OpenROAD and built the gate-level bench with Verilator, before the
own checks moved to the layout tool and the two-state simulator of the tool
layer, which took the power entry's price from about 4 minutes to seconds.

Each check is shown failing on one bad input for each limit. The other items
of ``check_floorplan`` (utilization, aspect, blockages, macros, layers and
chains) and the other failure kinds of ``scan_shift_check`` have no entry.
``design_ratios`` and ``reset_paths`` are planted on the final netlist only,
not on the synthesized one that CI checks.

ECO stages
----------

The closing ECO of ``make route`` applies ``flow/close.eco`` to
``6_routed.odb`` and writes ``6_final.odb``, from which every view and
every check of the layout start, so sign-off, the own checks and ``make
equivalence_final`` judge the layout after the ECO. The stage stops on any
instance, net or pin of the change file that the routed database does not
hold. Names that the flow generated (a letter prefix and a number, such as
``_08654_`` or ``clkbuf_leaf_5__08654_``) mean the intended objects only on
the database that the file was written for, so the file ties each one by
expect lines: ``expect net NET INST PIN`` (the net is on that pin),
``expect cell INST MASTER``, ``expect link INST PIN INST2 PIN2`` (both pins
on one net) and ``expect fanin NET PORT CELLS`` (the input port reaches the
net through at most that many combinational cells). The stage checks them
all on the start database before any edit, and stops on one that fails or on
a generated name that no expect line ties. Release 3.2's
``flow/close.eco`` ties the two gated clock nets, the leaf nets and the
leaf buffers that it changes with 38 expect lines. Release 3.0's version
was run by hand on copies of it with a name pointing at the wrong net, with
a wrong input port and with some expect lines left out, and the stage
stopped on each (run S16); no such copy of release 3.2's file was run. No
committed test of the stage exists. ``scripts/eco_patch`` writes an ``expect net`` line for
each generated old net that it connects and an ``expect cell`` line for each
generated cell that it removes; that change was not run, since no functional
ECO is made on release 3.0's layout. Its report (``reports/eco.rpt``) gives the cells added, removed and
moved, the nets rerouted, the router's markers and the slack of both modes
at SS and FF before and after. ``make eco ECO_CHANGE=FILE`` runs the same
stage on ``6_final.odb`` into ``build/guimbard_drc/eco``, with the start's
DEF and netlist kept under ``frozen/`` for a configuration that compares
them. No such configuration is in the tree, and no change file besides the
closing one has been run on release 3.0's layout by this stage. It cannot
rewire a spare cell or its tie net, which the placement marks so that repair
never touches them, so a metal-only change on the spares needs a stage that
clears the mark for its edits and routes only the touched nets (run R13 ran
a draft of one, not kept).

Release 2.1's ECO, its copy of the project, its patches and its two
configurations stay in f224e19, with this guide's section on them.

Known weaknesses
----------------

These were found while the block was built and checked. None fails a check
today. Each is a place where a later change could fail one. The figures of
release 3.2's layout come from run S18 (the layout of run R14), those of
release 3.0's from run S15, which S16 and S17 repeated.

- The power ratios rest on 20 lines of one image with one rule set (half load
  54.0% and idle 7.3% of full load in S18). Half load lies 0.3 points above
  the mean of full load and idle. A clock
  enable that stayed high in the gaps would show as an excess in
  ``groups.rpt``, but no limit is set on that excess.
- Hold slack at FF is +5.4 ps in both modes at sign-off (S18), on
  ``scan_in[5]`` into the scan input of
  ``u_rec_build.gen_slot[13].entry_q[43]``. Hold repair brings each end to
  the flow's 10 ps margin on its estimate at global route and pads none
  that meet it. On release 3.2's layout that estimate was at least 8.9 ps
  more optimistic than sign-off at that end (``make hold_estimate``, S18),
  and on release 3.0's up to 13.0 ps, more than the margin, where three scan
  inputs of functional registers came out at -2.3 to +0.8 ps and needed
  buffers from that release's closing ECO (runs R12 and S15). A flow change
  that moves the estimate further from sign-off can turn hold at FF
  negative again. The closing change file names instances of the routed
  database at 8 threads, and its expect lines stop the stage if those names
  come to mean other objects.
- The layout holds 385 hold buffers, 1.13% of the 34,086 placed cells and
  taps (``make hold_buffers``, run S18; 587 in release 3.0 and 119 in
  release 2.0), all from hold repair, 293 between flops and 92 at ports. No
  spare cell is used. The count must stay at 1,000 or less.
- The bank branch hangs on copies of the register tree's trunk buffers, the
  loads of the root buffer, and delay stages under each trunk buffer give
  the lead (specification, The bank branch). The bank leads at SS are about
  twice the FF leads. At 833 ps the bank gates' enables keep +51.4 ps of
  setup slack at SS at the least (S18; +86.7 ps in release 3.0, S15), less
  than the +93.6 ps of release 2.0 on which the specification derived the
  upper bound of the lead (60 ps at FF). The flow stops when the clock
  port drives more than the root buffer or the root drives anything but
  buffers. Between registers under different trunk buffers, the delay
  stages lie outside the common clock path, where the derates cost a setup
  or hold path about 6 ps at SS (run R9).
- Clock skew at the registers is 24.3 ps at SS and 18.6 ps at FF (S18),
  against limits of 30 and 20 ps (``make clock_skew``). The routed tree of
  release 3.2 gave 22.6 ps at FF, and the closing ECO gives nine leaf
  buffers another size to bring it within the limit (run R14). The tree
  builder leaves ungated leaves early, and the flow trims them at the clock
  tree stage; without the trim the skew was 34.3 and 26.5 ps there (run
  R9). Routing moves the leaves again, and a buffer in front of a leaf
  costs about twice as much at SS as at FF, so a routed leaf that is early
  at FF alone takes a weaker leaf buffer. The clock slew at TT then keeps
  0.6 ps to its limit of 60 ps (S18).
- The lead of the bank clock pins (35 to 60 ps nominal at FF, specification,
  Bank clock schedule) is checked by the flow before hold repair and by
  ``make hold_buffers`` on the routed layout (+42.4 to +55.0 ps at FF in
  S18; +44.0 to +59.0 ps in release 3.0, S15). The sign-off command itself
  does not check it, nor the register skew.
- At the fast grade's 833 ps the least setup slack at SS is +14.8 ps, on
  ``m_rec_tready`` into the queue pointer ``stored_q[1]``, which the pop of
  the output stage needs in the same cycle (S18; +9.0 ps in release 3.0 and
  +8.5 ps in release 2.0, runs S15 and R10). On release 3.0's first routed
  layout this path missed by 16.9 ps through a hold buffer, which that
  release's closing ECO took out (run R12). A longer TREADY wire at the
  top, or a larger budget outside, would miss first there.
- The register check of sign-off reads each row of the unpacked
  ``window_polarity [ROWS][P]`` of ``u_ridge`` as one word whose bit k is
  pixel 15 - k, while synthesis names each flop by its element. Paired by
  name, every netlist flop of the window then meets the mirrored pixel, and
  the check reports those 48 registers and the 166 that read them
  (``west_polarity``, ``west_far_polarity``, the written bits of
  ``u_ridge_store`` and two east level bits of ``u_ridge_decide``) as
  different from the RTL. Replaying the check's own counterexample in
  simulation gave the same next state on the RTL and the final netlist once
  the pixels were matched by element. The ``[[retimed]]`` entry of both
  configurations therefore lists ``u_ridge.window_polarity*`` alone, which
  the check pairs by behaviour, and it then proves all 5,560 registers with
  no random runs (run S17). ``window_width`` is read the same way, but its
  names never match the netlist's, so the check pairs it by behaviour
  unasked. A new unpacked array whose names do match would be reported in
  the same way.
- At 833 ps the timer finds no common period of ``clk`` and ``ring_clk``
  (STA-1010). Every path between the two clocks has a bound of its own
  (``constraints/func.sdc``), so no check rests on how their edges line up.
- The full-load power at 1.2 GHz prices the 1.0 GHz activity with every time
  scaled to 833 ps, ``ring_clk`` included, whose domain draws a few uW. Of
  the bench runs only ``workload`` runs at 833 ps, on the final netlist in
  the fast grade's sign-off power check. The power that the output stage draws while the DMA
  stalls with a record waiting is not measured, because the power runs keep
  TREADY high.
- ``idle`` is not in the sign-off bench's list, which holds twelve runs at
  most. It runs on the routed netlist in the power step only, where it must
  pass like the other two power runs, and not on the RTL.
- ``rule_fetch`` assigns an ``apply`` that comes within 31 cycles of a fetch
  start to the swath before that start. This holds because the pipeline puts
  ``apply`` about 7 cycles after the start of the next swath when a swath has
  exactly 16 lines. A change of the pipeline depth by more than 24 cycles
  would break it. The ``drain`` run covers 16-line swaths.
- The snapshot register in ``rec_build`` and the hold register in
  ``ring_regs`` have no reset, and neither has the acknowledge beside each.
  Each register loads only when its side raises the acknowledge, so a reset
  of that side leaves it alone, and after power-up it holds no defined word
  until the first handshake. Four-state simulation resolves the
  acknowledges only once the other side's reset has reached the request.
- The handshake rules are checked by assertions in ``ring_regs`` and
  ``rec_build``, which run in every RTL simulation, in the functional mode
  and in scan shift, but not at gate level. A change that a register makes
  at an edge with ``scan_en`` high is not judged, because the clock gate's
  test enable clocks it there whatever the handshake. The changes at the
  edges after a shift are judged, and ``reset_gap`` runs them through a
  shift with a word held on each side, in both simulators.
  Pasted into release 3.0's RTL, the assertions fire at any reset of the
  answering side with a word held, not only at the races that the
  ``core_reset``, ``ring`` and ``random`` cases aim at. The ring reset right
  after a fetch is answered (``random``) shows only through them, because
  the ports give either set alike. The ``ring_update`` 40 to 50 ns after an
  aborted TUSER in ``framing_gap`` passes on release 3.0's RTL too, which
  had dropped the aborted swath's request by then, so it guards the waiting
  fetch only.
- The span from a TUSER to the shadow copy in the specification comes from
  the RTL's cycle counts. ``scripts/fetch_span`` simulates the design without
  delays, swept over the ring clock's phase and the gap between two TUSER
  beats, and gave 22.05 to 31.95 ns for a fetch alone and at most 93.95 ns
  for a waiting one at 1.0 GHz, and 21.73 to 31.63 ns and at most 89.13 ns at
  1.2 GHz (run R14). A synchronizer flop that resolves late, which
  simulation does not show, accounts for the rest of the bounds.
- The SRAMs are abstract in the GDS and black boxes in LVS: the platform has no
  layout for ``fakeram7_256x256``. Their timing view is typical only, so every
  path through them is an estimate with a 10% derate.
- The scan shift simulation has no delays. Shift timing rests on the
  ``shift`` mode of static timing alone.
- The crossing from the ring chain's last flop to ``scan_out`` is listed as
  static and is not verified by the crossings check.
- Junctions are found where lines up to about 5 pixels wide meet, but not
  where wider lines cross or are bridged, because their arms widen toward the
  branch point and fall, and the ring of radius 2 sees no level pixel there
  (review R4-6). Of the 49 crossings of lines 2 to 10 wide, 12 give a
  junction, none in release 2.1. Right-angle bends of lines 13 and 16 pixels
  wide give 4 junction pixels each, and a slot end 12 rows below the first
  row of a swath gives 2 in that row (review R4-3), as does the same slot end
  12 rows above the last row. Every bend gives one end point, at the tip of
  its outer corner. ``test_wide_bend_has_no_junction``,
  ``test_slot_end_near_the_first_row_has_no_junction`` and
  ``test_slot_end_near_the_last_row_has_no_junction`` are strict expected
  failures, as is ``test_slot_end_near_an_edge_column_has_no_junction``
  for the same slot end 12 columns from the line's first or last column
  (review R5-4). No metal-only fix was found for them (run R13). The slot
  end's ring bits match those of a stem that meets a bar along the edge
  rows, which is a true junction, and a bound on the edge row's width loses
  the junction of a tee of wide lines at the edge and adds junctions on
  slanted lines whose edge-row widths straddle the bound (review R5-1 and
  R5-2). The bend's third run needs widths that the ridge banks do not
  hold. A plane with a notch in its top edge gives 6 junction pixels where
  the notch's bisectors meet its plateau, 16 and 17 rows below the top
  (review R5-3); the workload image holds one in its last two rows.
- The spare groups nearest the ridge unit's level logic stand 27 to 45 um
  from it. In the trials of run R13, a spare gate a pixel on the level path
  cost 72 to 180 ps at SS, and the best mapping met 1,000 ps with +72.3 ps
  but missed 833 ps by 94.7 ps, where release 3.0 has 64 to 143 ps of slack
  at those registers. A metal-only fix on such a path at 833 ps needs spares
  nearer than these. A line 3 pixels wide
  through the first row with a branch 3 wide along rows 0 to 2 gives no
  junction, because the branch, repeated above the swath, is a bar 6 rows
  high (review R4-6).
- The across test keeps the width calls at the base of a spur or notch one
  or two rows deep, which release 2.1 lost (review R3-1), and so also keeps
  some at corners that are narrow across their rows: 16 class-0 pixels at
  the square ends of a 45 degree line 12 pixels wide (10 in release 2.1, 28
  in release 2.0, review R3-3), and 5 to 11 at each square end of traces 7
  to 12 wide at 15 to 75 degrees (review R4-4).
  ``test_acute_corner_has_no_width_calls`` and
  ``test_slanted_line_end_has_no_width_calls`` are strict expected failures.
- The long swath bench runs only in CI and ``make long_swath``, not in the
  sign-off command's bench list, which holds twelve runs at most.
- Static IR drop is computed with ideal supplies at every M9 pin shape of each
  rail. A chip grid's own drop adds to it.
