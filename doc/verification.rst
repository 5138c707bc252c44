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
change of ``scan_mode``, the number of records checked every 5,000 cycles and
each status read that matches. Its last line is ``BENCH PASS``. The first
failed check prints ``BENCH FAIL`` with the cycle and the reason, raises
``$error`` and ends the run. ``tb/run_bench`` keeps each log in
``build/tb/logs/`` and closes with a count of passed and failed runs. All
twelve runs take about 10 s in Verilator.

Checks
~~~~~~

The bench judges an output only once its reset has acted. A reset acts at an
edge when ``rst_n`` was low two edges before, because the two-flop synchronizer
delays assertion and release alike, so with ``rst_n`` low from time 0 it first
acts at the third edge. With ``scan_mode`` high at the edge the synchronizer is
bypassed, and the reset acts at every edge that sees ``rst_n`` low. A record on
the port with ``m_rec_tready`` high at the edge where the reset acts is taken
and checked like any other, because TVALID falls only after that edge. The ring
is treated in the same way with ``ring_rst_n``.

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
       rows of each swath are reported during the next one. A wide trace ends
       at the bottom of each drained swath above space in the next, and the
       ring is held in reset across the second and third TUSER, so the second
       swath's fetch ends too late and the third starts none
   * - ``framing_gap``
     - TUSER on the third line of a draining swath, a gap after beat 499 and a
       missing TLAST, each followed by a good swath
   * - ``framing_short``
     - TLAST on beats 1,021 and 1,022, followed by TUSER at once or one or two
       cycles later, and TUSER on beat 700 of the line that carries row 0
   * - ``core_reset``
     - a six-cycle core reset in the line that carries row 0, and TUSER beats
       at the two edges before the core leaves reset and at the edge where it
       does. A second reset in ``scan_mode`` then cuts that swath's rule fetch,
       TUSER comes at the first edge with ``rst_n`` high, and the line that
       carries row 2 has a gap after beat 499
   * - ``reset_gap``
     - a ten-cycle core reset in a gap while the queue is full and TREADY is
       low, with counter reads before and after. TREADY rises one edge after
       ``rst_n`` falls, so the held record and the next one leave at the two
       edges before the reset acts and at the edge where it acts
   * - ``ring``
     - a ring reset in the middle of a shift, a capture while records leave, a
       capture while the core is in reset, a capture in a core reset followed
       by 150 shifts, a pause in which the core leaves reset and answers, and
       192 more shifts, ``ring_update`` meeting a rule fetch, a read that
       starts right after its capture, and two captures in a row
   * - ``bands``
     - four rule sets spread over the bands, a second set committed while
       the first swath runs, and in band 1 lines of odd and even width, a line
       end, two tees, a crossing and a plane (the shapes of the model's
       ``shapes``)
   * - ``overflow``
     - dense violations with TREADY held low for long stretches, so that whole
       beats of records are dropped, and two counter reads while the counters
       move in every cycle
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
- ``scan_en`` and ``scan_in`` stay low, ``scan_mode`` is high only in part of
  the ``core_reset`` run, and ``scan_out`` is not read.
- The cases are generated for a 1.0 ns core clock. Another ``+period_ns``
  moves the ring edges against the core edges, and the expected records and
  counter bounds may no longer hold.
- No case has a record on the port with TREADY high at the edge where a reset
  in ``scan_mode`` acts. The bench handles it as at any other reset edge.
- Swaths longer than 16 to 36 lines are left to the long swath bench below.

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
or final netlist in OpenROAD, with ``scan_mode`` and ``scan_en`` held at 0.
It fails unless each port reaches the data pin of its synchronizer's first
stage and nothing else but gate inputs that a constant blocks (the scan
bypass). A set or clear pin, a clock gate or any other register reached
straight from a port fails it. On the netlist of the design that asserted
its resets through set pins it fails on those pins. CI runs it on the
synthesized netlist, and ``make signoff`` on the final one.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
runs all twelve runs on each. In S4 the runs catch 28 of the first draw and
16 of the 20 control mutants, and they reach every line and branch of the
RTL.

Three of the survivors lie in the line counter of ``pix_in`` that ends a
swath after 65,536 lines: its clock gate enable stuck at 0, bit 8 of its
increment stuck at 0, and the gate enabled on every accepted beat. Only a
swath of 65,536 lines shows them, and one takes about 67 million cycles, far
beyond the 40 s that the sign-off runs may take together. ``make long_swath``
fails on each of the three (run T1, S4).

The other three control mutants that survive change nothing at the ports, so
no run can catch them.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the ports never show it
   * - ``rtl/state_store.sv:122``, the clock gate of the state write register
       enabled in every cycle
     - The extra loads come only in cycles without a beat in stage 6. The bank
       write and the ridge window read the register only in the cycle after a
       stage 6 beat, and by then it holds that beat.
   * - ``rtl/pix_in.sv:114``, ``swath_start`` decoded without ``in_valid``
       (listed under the ``error = in_line`` branch, whose condition it
       shares)
     - ``swath_start`` acts on the framing state and the fetch only together
       with an accepted beat. The header registers load it without a beat
       only in reset, and the first beat 0 after the reset replaces it before
       any stage uses it.
   * - ``rtl/pix_in.sv:363``, state bank writes without the valid and cancel
       bits of stage 7
     - After an abort or a core reset, the idle cycles write the held word of
       the last beat back, and a write can take the place of one of the first
       reads of the next line. That line is row 0 of a new swath, whose history
       and run state are never used, and its own write-back replaces the word
       before it is read again. The bank assertion in ``sram_256x256`` catches
       this mutant in every run of the bench itself, but the sign-off mutant
       runs leave assertions out. ``framing_short`` has the collision that the
       assertion looks for (TLAST on beat 1,021, one idle cycle, then TUSER).

Scan shift and clock skew
-------------------------

Two scripts check the layout once the scan chains are stitched and the clock
tree is built. ``scripts/scan_shift_check`` shifts a pattern through the eight
chains of the final netlist, and ``scripts/clock_skew`` measures the insertion
delay of both clocks. Run both from the project root.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``scripts/scan_shift_check build/guimbard_drc/6_final.v build/guimbard_drc/reports/scan_chains.txt``
     - traces and simulates the chains of the final netlist
   * - ``scripts/clock_skew -report build/guimbard_drc/reports/clock_skew.txt build/guimbard_drc/4_cts.def``
     - measures the tree after clock tree synthesis at SS and FF
   * - ``scripts/clock_skew -report FILE build/guimbard_drc/6_final.def SPEF``
     - the same on the routed layout with extracted parasitics

Scan shift
~~~~~~~~~~

The chain file has one line per scan flop with its chain, its order, its
instance and its clock. Order 0 is the flop next to ``scan_in``, and chain k
runs from ``scan_in[k]`` to ``scan_out[k]``. Lines that begin with ``#`` are
comments. Lockup latches and the buffers between flops are not listed.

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
propagated. It runs OpenROAD once for each corner (``-corners``, ``SS FF`` by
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

The report file holds the same table and the earliest and latest pin of each
line, and a log of each corner lies beside it. The figures are a measurement
without limits of their own. The script fails when a clock is ideal, reaches
no register or macro, or has a sink with no buffer or inverter above it, which
means that the tree was not built. Each corner takes about a minute.

What these scripts do not check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The shift runs at zero delay. Setup and hold on the chains are left to the
  timing of the ``shift`` mode.
- Capture, the test patterns and the coverage of faults are not checked.
- Two flops that exchange places in one chain give the same shift result. Only
  the link check of the chain file finds them.
- The skew figures are not compared with the tree builder's own report.

Power and design ratios
-----------------------

Two scripts hold the layout to the power targets of the specification.
``scripts/power_ratios`` measures the standard-cell power of the three power
runs of the bench on a layout, and ``scripts/design_ratios`` counts the flops
behind clock gates and the SLVT cells of a netlist. Each fails when a limit is
missed, and also when a file is missing, a tool fails or a report line cannot
be read.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - script
   * - standard-cell power of ``idle``
     - at most 15% of that of ``workload`` (full load)
     - ``power_ratios``
   * - standard-cell power of ``half``
     - at most 60% of that of ``workload``
     - ``power_ratios``
   * - length of ``workload``, ``half`` and ``idle``
     - under 50,000 core cycles each, as ``count.hex`` gives it
     - ``power_ratios``
   * - flops whose clock pin is reached from the clock through a clock gate
     - at least 90% of the flops
     - ``design_ratios``
   * - SLVT cells
     - at most 32% of the standard cells
     - ``design_ratios``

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
     - takes ``workload.saif``, ``half.saif`` and ``idle.saif`` from ``DIR``
       instead of simulating, for example to price the same netlist with new
       parasitics
   * - ``scripts/design_ratios FILE``
     - counts the flops and cells of a netlist (``.v``, synthesized or final)
       or of a layout (``.def``)

``power_ratios`` also takes ``-out DIR``, ``-threads N`` and ``-clocks ideal``
or ``-clocks propagated``. Clocks are propagated when a SPEF is given and
ideal otherwise, so give ``-clocks propagated`` for a layout with a clock tree
but no SPEF. A run takes about 9 minutes: 3 to build the bench, 1 to simulate
and 4 to compute power. ``design_ratios`` takes about 40 s and keeps its log in
``build/guimbard_drc/ratios/``.

How power is measured
~~~~~~~~~~~~~~~~~~~~~

The activity comes from a simulation of the netlist itself, so the clock pins
of the flops and the outputs of the clock gates toggle exactly as the gates let
them, which activity taken from the RTL could only estimate. The script writes
a Verilog netlist from the layout, or takes the one you give, and Verilator runs
the bench on it through the harness ``tests/power/guimbard_drc_power.sv``. The
harness instantiates ``guimbard_drc_tb`` and writes a SAIF file of every net
and cell pin, so the bench itself writes no file. Each run starts from random
register contents with a fixed seed and must end with ``BENCH PASS``.

The combinational cells use the platform's Verilog models, renamed for LVT and
SLVT. The sequential cells use ``tests/power/asap7_sequential.sv`` instead of
the kit's models, which update a register through a table primitive at once.
At zero delay a flop behind a clock gate would then sample data that a flop on
the ungated clock had already changed in the same time step, and the bench
fails. Nets that share their name with an instance are renamed in the
simulation netlist, because Verilator refuses such a pair. The activity is
annotated on instance pins, so the renaming does not affect power.

OpenROAD then reads the layout, the TT Liberty, the ``func`` constraints and
the parasitics (the SPEF, or an estimate from placement) and reports the power
of each run. Standard-cell power is the sum of the sequential, combinational
and clock groups. The macros are reported apart and left out of the ratios.
Every cell pin must take its activity from the SAIF file.

.. list-table::
   :header-rows: 1

   * - file in the output folder
     - contents
   * - ``activity/NAME.saif``
     - activity of the run over its whole length, a hand-off item
   * - ``reports/NAME.power.rpt``
     - annotation count and power report of the run
   * - ``netlist/guimbard_drc.v``
     - the simulated netlist
   * - ``inputs/``
     - copies of the layout files, taken before the first step so that a
       flow run beside the script cannot change them midway
   * - ``logs/``
     - the log of each step

What the ratios leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- At placement the clocks are ideal, and the tree above the clock gates, which
  keeps toggling when the engine is idle, is missing. The idle ratio is then
  optimistic, and the script says so.
- Without a SPEF the wire loads are estimates.
- The simulation has no delays, so glitches are not counted.
- Power is averaged over each whole run, reset, rule load and final counter
  read included. These take about 7,600 cycles in each of the three runs.
- The SRAM macros are left out. Their Liberty has a typical view only.
- ``design_ratios`` passes buffers and inverters on the way up from a clock
  pin and counts the flop as gated when the first other cell is a clock gate
  (a Liberty cell with ``clock_gating_integrated_cell``). Macros are not
  counted as flops. Tie cells count as standard cells, and taps, fillers and
  other cells without signal pins do not.

Known weaknesses
----------------

These were found while the block was built and checked. None of them fails a
check today, but each is a place where a later change could.

- The half-load ratio is met with 0.7 points to spare (59.3% of full load,
  run S4). The full-load run's average includes a 16-line flush swath of
  lighter content than the 20 lines of the half-load run, so the ratio reads
  high, but no run has yet measured both on equal content.
- Hold slack at FF is +9.2 ps at sign-off (S4), the least of any corner.
- ``rule_fetch`` assigns an ``apply`` that comes within 31 cycles of a fetch
  start to the swath before that start. This holds because the pipeline puts
  ``apply`` about 7 cycles after the start of the next swath when a swath has
  exactly 16 lines. A change of the pipeline depth by more than 24 cycles
  would break it. The ``drain`` run covers 16-line swaths.
- The snapshot register in ``rec_build`` has no reset of its own. It is loaded
  from the cleared counters while its clock gate is forced open during reset,
  which takes two cycles of the four that a reset must last.
- The SRAMs are abstract in the GDS and black boxes in LVS: the platform has no
  layout for ``fakeram7_256x256``. Their timing view is typical only, so every
  path through them is an estimate with a 10% derate.
- The scan shift simulation has no delays. Shift timing rests on the
  ``shift`` mode of static timing alone.
- The crossing from the ring chain's last flop to ``scan_out`` is listed as
  static and is not verified by the crossings check.
- The end-point and junction classes misclassify three of the shapes checked
  by hand (the specification's table of shapes, and the expected failures in
  ``tests/model/test_shapes.py``). A crossing of 3-pixel lines and a tee of
  4-pixel lines give end points around the branch point and no junction, and
  every pixel on the bisector of a convex corner is an end point until the
  width reaches 2D. A test that tells whether a neighbor is itself a ridge
  pixel needs the widths of two more rows than the state word holds, so this
  is a change of the memory plan, not of the ridge unit.
- The long swath bench runs only in CI and ``make long_swath``, not in the
  sign-off command's bench list, which holds twelve runs at most.
- Static IR drop is computed with ideal supplies at every M9 pin shape of each
  rail. A chip grid's own drop adds to it.
