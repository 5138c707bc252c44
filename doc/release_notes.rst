guimbard-drc release notes
==========================

Release 3.3
-----------

Release 3.3 of ``guimbard_drc`` is commit 38fc6a1. It changes release 3.2's
handshake assertions so that a simulation of the RTL in scan shift runs
through (408b9ba, run R15), and adds a proof of the one other assertion.
``make signoff THREADS=8 SIGNOFF_ARGS=--release``, run from a clean checkout
of 38fc6a1 with an empty build folder, an empty home folder and the lock
present, rebuilt the layout from the RTL and gave SIGNOFF PASS for both
configurations, with every own check passed (run S21); run S20 gave the same
on 408b9ba. Release 3.2 stays buildable from 80871b6.

What changed
~~~~~~~~~~~~

- Assertions. The six handshake assertions in ``ring_regs`` and
  ``rec_build`` leave out a change that the hold or snapshot register makes
  at an edge with ``scan_en`` high, where the clock gate's test enable
  clocks it whatever the handshake. In release 3.2 a simulation of the RTL
  in scan shift stopped at the second shift edge. The changes at the edges
  after a shift are judged as before.
- Netlist and layout. The assertions are not synthesized. Synthesis gives a
  netlist byte for byte equal to release 3.2's, and the release runs rebuilt
  release 3.2's layout and hand-off views byte for byte (S20 against a
  rebuild of 80871b6, and S21), so no ECO was made and release 3.2's figures
  stand.
- Bench. ``core.hex`` drives ``scan_en`` and ``scan_in``. ``reset_gap``
  shifts for 64 core edges in ``scan_mode`` with random inputs while both
  held registers hold a word, then resets both sides and loads the rule
  fields again. It fails on release 3.2's RTL and passes on this one. The
  bench judges a side's outputs again after a shift only once a reset has
  acted, and the model takes a shift edge as a reset.
- Proof. The bank schedule check of ``sram_256x256``, the other assertion
  in the RTL, judges shift edges too, as before. ``make bank_proof``, which
  CI runs, proves that it holds at every edge after the first reset with
  ``scan_en`` and every other input free (verification guide, Bank schedule
  proof). With the framing error guard of the line bank write taken out,
  the proof fails, as it should.

Figures
~~~~~~~

Every figure of the layout, timing, power and hand-off views is release
3.2's (run S19; runs S20 and S21 repeated them). The bench's ``reset_gap`` has 54,613
core cycles in place of 47,653. Coverage (736 lines, 167 branches, all
reached) and the mutant draw (28 of 30 and 16 of 20, the same six survivors)
are those of release 3.2.

Known weaknesses
~~~~~~~~~~~~~~~~

Those of release 3.2 stay.

Release 3.2
-----------

Release 3.2 of ``guimbard_drc`` is commit 80871b6. It mends the rule fetch
and the two handshakes of release 3.0, whose faults the bench now shows (run
R14). ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, run from a clean
checkout of 80871b6 with an empty build folder, an empty home folder and the
lock present, rebuilt the layout from the RTL and gave SIGNOFF PASS for both
configurations, with every own check passed (run S19). Release 3.0 stays
buildable from b05e7aa.

What changed
~~~~~~~~~~~~

- Rule fetch. Every swath gets a fetch of its own. A swath that starts
  while an earlier fetch runs, or while the acknowledge of an earlier
  handshake is still high, fetches once they have ended, so it gets the set
  committed before its TUSER. Before, it kept the set in force, which could
  be older than the committed one. A swath of exactly 16 lines followed by
  a line that breaks at beat 2 and a new TUSER within 6 cycles no longer
  loses its set (specification, Rule sets; interface, Where requests meet).
- Fetch span. The specification now bounds the copy of the shadow: 22 to
  42 ns after the TUSER beat for a fetch alone, at most 130 ns for one that
  waits, and at the first ring edge out of reset when the ring is in reset.
  A set committed before a swath's TUSER beat applies to that swath.
- Handshakes. The answering side's acknowledge keeps its level through its
  own reset and falls only with the request, and the hold register and the
  snapshot register change only when it rises outside reset. A ring reset
  no longer clears the hold register, and a core reset no longer reloads
  the snapshot register or answers one snapshot request twice
  (specification, Clock domains and Resets). Assertions in ``ring_regs``
  and ``rec_build`` check these rules in every RTL simulation, and the two
  crossing reasons in ``signoff/block.toml`` say what the design does.
- Bench. ``framing_short``, ``framing_gap``, ``drain``, ``core_reset``,
  ``ring`` and ``random`` carry the four faults' cases. Five of them fail
  on release 3.0's RTL at the ports. The model gives every swath its own
  fetch, and ``scripts/fetch_span`` sweeps the fetch span in simulation.
- Layout. Synthesis, placement, the clock tree and routing ran again on the
  new RTL with the same flow. The closing ECO (``flow/close.eco``) now
  gives nine clock leaf buffers another size, which brings the register
  skew at FF from 22.6 to 18.6 ps. ``make hold_buffers`` reports a change
  file's buffer on a clock net as a clock tree buffer.
- Documents. Nine places in the specification, the interface description
  and the model description that left a reader guessing now give the
  answer: a faulty TUSER beat, an isolated ridge pixel, cancelled records,
  the edges at which records and framing errors are counted, the offsets
  for every D, a record written into an empty queue, line ends 6 to 8 wide
  and the model's record edge.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 from S16, release 3.2 from S19.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.2
   * - setup WNS at SS, 1,000 ps and 833 ps
     - +176.0 ps, +9.0 ps
     - +181.8 ps, +14.8 ps
   * - hold WNS, SS and FF
     - +7.5 ps, +5.1 ps
     - +15.7 ps, +5.4 ps
   * - synthesized and placed cells
     - 22,384, 26,081 (234 spare)
     - 22,414, 25,727 (234 spare)
   * - SLVT share, routed
     - 6.9%
     - 6.5%
   * - hold buffers
     - 584, and 3 of the closing ECO
     - 385, none of the closing ECO
   * - closing ECO
     - 3 hold buffers added, 1 removed
     - 9 clock leaf buffers for 9 removed
   * - clock skew at the registers, SS and FF
     - 22.7 ps, 19.9 ps
     - 24.3 ps, 18.6 ps
   * - bank lead at FF
     - +44.0 to +59.0 ps
     - +42.4 to +55.0 ps
   * - full-load standard-cell power, 1.0 GHz and 1.2 GHz
     - 12.767 mW, 15.319 mW
     - 12.433 mW, 14.919 mW
   * - half load and idle, of full load
     - 54.3%, 7.9%
     - 54.0%, 7.3%
   * - static IR drop, 1.0 GHz and 1.2 GHz workload
     - 0.31%, 0.37%
     - 0.44%, 0.52%
   * - wire length
     - 546,499 um
     - 546,797 um
   * - coverage, lines and branches
     - 742 and 173, all reached
     - 736 and 167, all reached
   * - records of classes 0 to 4 on the workload image (model)
     - 318, 418, 168, 502, 50 (1,456)
     - the same

Known weaknesses
~~~~~~~~~~~~~~~~

Those of release 3.0 stay, and the verification guide lists them all. New
with this release:

- The handshake assertions run in RTL simulation only. Two of the bench's
  new cases, the ring reset right after a fetch is answered and the set
  committed 40 to 50 ns after an aborted TUSER, do not fail at the ports on
  release 3.0's RTL.
- The fetch span's bounds come from the RTL's cycle counts; simulation
  without delays confirms the cases in which no synchronizer flop resolves
  late.
- The register skew at FF keeps 1.4 ps to its limit after the closing ECO,
  and the clock slew at TT 0.6 ps.

No release 3.1 was made
-----------------------

A fix in the metal layers alone, built from release 3.0's spare cells, was
looked for among the listed misses that a failing test names (run R13), and
none qualifies. The slot end near a swath edge gives the same ring bits as a
stem that meets a bar along the edge rows, which is a true junction. The one
rule that told them apart, that a ridge of the first or last row at least 16
wide is not level, lost the junction of a tee of wide lines at the edge and
added junctions on a 45 degree line 20 wide (design review, R5-1 and R5-2).
The bends' third run needs widths that the ridge banks do not hold, and two
rules for the width calls at slanted ends and acute corners cleared neither
and lost the calls of review R3-1. A trial layout of the edge rule on the
spares met 1.0 GHz but missed 833 ps by 94.7 ps, because the spare groups
stand 27 to 45 um from the ridge unit's level logic. Release 3.0 stays as
released at b05e7aa, and its spare cells stay unused.

Until release 3.2, the tree after release 3.0 changed no RTL, constraint or
layout script:

- ``make signoff`` ends with each configuration's verdict as the command
  printed it, and says that everything passed only when both are SIGNOFF
  PASS and every own check passed. A run with an open goal now ends with
  "not signed off" (run S17).
- ``make hold_buffers`` counts the buffers that the closing ECO adds, and
  any spare used as a hold buffer, beside repair's: 587 in all, 584 from
  repair and 3 from the ECO.
- The ``[[retimed]]`` entry of both configurations lists only
  ``u_ridge.window_polarity*``, with its cause. The register check reads
  each row of that unpacked array as one word in mirrored pixel order, so by
  name it paired every flop with the wrong pixel. With the narrower entry it
  proves all 5,560 registers.
- The model's tests hold the junctions and end points at the swath edges
  that a later fix must keep, among them the tee of wide lines and the 45
  degree lines of the review. The slot end 12 rows above the last row, and
  the slot ends 12 columns from the line's first and last columns, are new
  strict expected failures beside the one near the first row.

Run S17, ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on a clean
checkout of 3e03fa9, rebuilt release 3.0's layout and hand-off views byte
for byte and gave SIGNOFF PASS for both configurations, 30 checks each, with
every own check passed.

Release 3.0
-----------

Release 3.0 of ``guimbard_drc`` is commit b05e7aa. ``make signoff THREADS=8
SIGNOFF_ARGS=--release``, run from a clean checkout of b05e7aa with an empty
build folder, an empty home folder and the lock present, rebuilt the layout
from the RTL and gave SIGNOFF PASS for both configurations:
``signoff/guimbard_drc.toml`` at 1.0 GHz and ``signoff/guimbard_drc_fast.toml``
at 1.2 GHz, 30 checks passed in each with the release bars, faults 12 of 12.
Every own check and the hold estimate report passed (run S16). The run
rebuilt the layout of run S15 (commit 3bfd1f3) byte for byte, and its
figures equal S15's: the RTL differs from the freeze at b065ba2 by one
comment, the closing ECO's change file gained expect lines, and the limits
carry the die-area goal of 79,677 um2 that release 3.0's outline gives. The
hand-off views of both grades are those that the run wrote (integration
notes, Hand-off views). Releases 2.1 and 2.0 stay buildable from f224e19.

What changed
~~~~~~~~~~~~

- Function. A falling ridge pixel keeps its width calls when it is narrow
  across its row or column, so a spur or notch one or two rows deep is
  flagged again (review R3-1) while a line end, a plane corner and a slot
  end keep none. End points need the tip test and at most three copper
  ridge neighbors in one run, and junctions need three runs of non-falling
  copper ridge pixels on the ring of radius 2 (specification, Ridge and rule
  check). The slope test of release 2.1 is part of the RTL, the model and
  the tests, and ``eco/`` left the tree.
- Records. The classes are decided for row y - 18, so records of row D
  leave during input line D + 18, a beat's records enter the queue at edge
  n + 12 instead of n + 11, and a scan ends with a flush of 18 lines. A
  broken line cancels the records of beats e - 2 and e - 1, and an abort
  ends every drain still running (interface, integration notes).
- Memories. Four more ``fakeram7_256x256`` banks (``ridge_store``) hold 16
  bits a pixel of ridge results of earlier rows, word c in bank c mod 4,
  read at t + 7 and written back at t + 10 (specification, Memories and
  their schedule). ``ridge_decide`` is a new unit, and the bank branch
  clocks twelve banks.
- Floorplan. Twelve banks in six columns of two, in data-flow order, and a
  core of 354.240 x 221.400 um derived again from 48% utilization and width
  1.6 times height. RTL freeze at b065ba2, outline freeze at 8560c76.
- Spare cells. 234 cells in 13 groups of 16 gates and 2 tie cells among the
  units' cells (``flow/spares.tcl``, specification, Spare cells), untouched
  by repair, reported by the flow and the floorplan check.
- Flow. ``make route`` writes ``6_routed.odb`` and ends with the closing ECO
  stage, which applies ``flow/close.eco`` to make ``6_final.odb``; ``make
  eco ECO_CHANGE=FILE`` runs the same stage with another change file on the
  final database. The copy, patches and configurations that served release
  2.1's ECO left the tree.
- Sign-off. ``[[retimed]]`` in both configurations lists the ridge
  registers that the register check does not pair on this netlist. The
  locked limits carry the die-area goal of 79,677 um2 for release 3.0's
  outline (54,332 um2 in release 2.x), and the pending list is empty and
  gone.
- Closing ECO. ``flow/close.eco`` ties each name that the flow generated
  (``net2570``, ``net2568``, ``net2572``, ``_17744_``, ``hold3676``) by
  expect lines to a pin, a cell or an input port, and the stage stops when
  one does not hold on the routed database (verification guide, ECO
  stages). The layout is unchanged.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 from S14, release 3.0 from S16 (equal to S15). Run R12 holds
the model's figures on shapes, the memory plan's cost and the failed
attempts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 3.0
   * - setup WNS at SS, 1,000 ps and 833 ps
     - +175.5 ps, +8.5 ps
     - +176.0 ps, +9.0 ps
   * - hold WNS, SS and FF
     - +13.9 ps, +4.4 ps
     - +7.5 ps, +5.1 ps
   * - synthesized and placed cells
     - 18,546, 21,232
     - 22,384, 26,081 (234 spare)
   * - macros, die
     - 8, 294.192 x 184.680 um (54,331 um2)
     - 12, 356.400 x 223.560 um (79,677 um2)
   * - SLVT share, routed
     - 9.9%
     - 6.9%
   * - hold buffers
     - 119
     - 584, and 3 of the closing ECO
   * - clock skew at the registers, SS and FF
     - 19.7 ps, 15.1 ps
     - 22.7 ps, 19.9 ps
   * - bank lead at FF
     - +39.6 to +51.3 ps
     - +44.0 to +59.0 ps
   * - full-load standard-cell power, 1.0 GHz and 1.2 GHz
     - 8.686 mW, 10.420 mW
     - 12.767 mW, 15.319 mW
   * - half load and idle, of full load
     - 54.8%, 9.1%
     - 54.3%, 7.9%
   * - static IR drop, 1.0 GHz and 1.2 GHz workload
     - 0.33%, 0.37%
     - 0.31%, 0.37%
   * - wire length
     - 339,768 um
     - 546,499 um
   * - records of classes 0 to 4 on release 3.0's workload image (model)
     - 314, 397, 155, 1,939, 12 (2,817)
     - 318, 418, 168, 502, 50 (1,456)
   * - records of classes 0 to 4 on release 2.1's workload image (model)
     - 107, 303, 131, 1,900, 16 (2,457)
     - 110, 312, 137, 461, 52 (1,072)

Known weaknesses
~~~~~~~~~~~~~~~~

The verification guide lists them all under Known weaknesses. Those that
stay from this release:

- Slanted line ends keep some width calls at their square ends: 5 to 11
  class-0 pixels at each end of traces 7 to 12 wide at 15 to 75 degrees
  (review R4-4), a strict expected failure in the model's tests.
- Junctions are not found where lines wider than about 5 pixels cross or
  are bridged (review R4-6); wide right-angle bends give junction pixels
  (review R4-3). Both are strict expected failures.
- The register check does not pair some ridge registers; they are listed
  under ``[[retimed]]`` in both configurations, and the equivalence check
  proves the final netlist equal to the RTL. The cause was not found.
- ``make hold_buffers`` counts repair's hold buffers by name (584) and does
  not see the three buffers of the closing ECO.
- The register skew at FF (19.9 ps of 20) and the line banks' lead (up to
  59.0 ps of 60) lie close to their limits.

Release 2.1
-----------

Release 2.1 of ``guimbard_drc`` is commit f224e19. It stops the width
classes from flagging the ends of lines and the convex corners of copper
and space, which release 2.0 flags whatever the line's width, and it does so
as a functional ECO on release 2.0's routed layout. The ports, the record
format, the clocks, the pins, the outline and the port timing are those of
2.0. ``make signoff`` with the release bars, run from a clean checkout of
f224e19 with an empty build folder, rebuilt release 2.0's layout, applied
the ECO and gave SIGNOFF PASS for all four configurations: release 2.0's
layout at 1.0 and 1.2 GHz, and the ECO's layout at 1.0 and 1.2 GHz. Every
own check passed on both layouts (run S14). Release 2.0 stays buildable from
its own commit, e03e818, and from this one, whose RTL and scripts it keeps.

What changed
~~~~~~~~~~~~

- Function. A ridge pixel that falls toward an end, with a wider neighbor of
  its polarity and the three neighbors opposite that one narrower, of the
  other polarity or outside along its edge, is no longer flagged in classes
  0, 1 and 2 (specification, Ridge and rule check). Classes 3 and 4 do not
  change, and 2.1 only removes calls that 2.0 makes. On the workload image
  the records of classes 0, 1 and 2 fall from 1,004, 1,384 and 419 to 107,
  303 and 131 (run R11).
- ECO. The RTL, model and test changes are the patches in ``eco/``, applied
  to a copy of the project (``make eco_copy``). ``scripts/eco_patch`` derives
  the netlist change from release 2.0's final netlist and the patched
  synthesis, and ``flow/eco.tcl`` places the new cells in fill beside the
  ridge unit, moves no other cell, reroutes the touched nets and repairs
  setup on its own cells. The ECO adds 736 cells, removes 16 and reroutes
  1,390 nets, and changes no register, scan chain, clock gate or clock tree.
- Sign-off. ``signoff/guimbard_drc_eco.toml`` and
  ``signoff/guimbard_drc_eco_fast.toml`` include the same locked limits as
  release 2.0's two configurations, with a ``[frozen]`` table whose start is
  release 2.0's routed layout and the ECO's goals (no cell moved, at most 736
  cells added and 1,453 nets rerouted, as the change's plan gave before the
  stage ran). They run from the copy's root (``make eco_signoff``).
  ``make signoff`` runs all four configurations, ``SIGNOFF_JOBS`` at a time,
  and the own checks on both layouts. The ridge unit's ``[[retimed]]`` entry
  moved from the shared settings into release 2.0's configurations, and the
  ECO's entry names only the registers that the check reports on its netlist.
- Hand-off. The views of release 2.1 are those of the copy,
  ``build/eco/src/build/guimbard_drc/handoff/``, made from the ECO's layout
  by the same scripts as release 2.0's.
- CI runs the patched model's tests and the ECO configuration's design and
  bench groups beside release 2.0's.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 from S12, release 2.1 from S14. Run R11 holds the model's
figures on shapes and the failed attempts of the ECO stage.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - setup WNS at SS, 1,000 ps and 833 ps
     - +175.5 ps, +8.5 ps
     - +175.5 ps, +8.5 ps
   * - setup at SS on the flag registers, 1,000 ps and 833 ps
     - +338.2 ps, +171.2 ps
     - +198.4 ps, +31.4 ps
   * - hold WNS, SS and FF
     - +14.2 ps, +4.2 ps
     - +13.9 ps, +4.4 ps
   * - placed cells, standard-cell area
     - 20,512, 3,360.4 um2
     - 21,232, 3,416.0 um2
   * - SLVT share, routed
     - 10.2%
     - 9.9%
   * - hold buffers
     - 119
     - 119
   * - clock skew at the registers, SS and FF
     - 17.4 ps, 15.0 ps
     - 19.7 ps, 15.1 ps
   * - bank lead at FF
     - +39.5 to +51.2 ps
     - +39.6 to +51.3 ps
   * - full-load standard-cell power, 1.0 GHz and 1.2 GHz
     - 8.508 mW, 10.206 mW
     - 8.686 mW, 10.420 mW
   * - half load and idle, of full load
     - 54.9%, 9.2%
     - 54.8%, 9.1%
   * - wire length
     - 333,252 um
     - 339,768 um
   * - records of classes 0, 1, 2 on the workload
     - 1,004, 1,384, 419
     - 107, 303, 131

What stays open
~~~~~~~~~~~~~~~

Nothing is pending. The rule's review left two findings without a fix in
the 3x3 window: a spur or notch one or two rows deep loses its calls (R3-1),
and the tip of an acute corner keeps some (R3-3). Both are strict expected
failures in the patched model's tests and known weaknesses in the
verification guide. The register check still does not pair 115 ridge
registers on the ECO's netlist, whose equivalence with the patched RTL
the equivalence check proves; the cause was not found.

Release 2.0
-----------

Release 2.0 of ``guimbard_drc`` is commit e03e818. It adds a fast speed grade
with ``clk`` at 1.2 GHz (833 ps) to the same block and one layout, which is
now built at 833 ps and signed off both at the specification's 1,000 ps and
at the fast grade's period. Every other limit is that of release 1.2, the
port budgets in absolute time among them. ``make signoff`` with the release
bars, run from a clean checkout of e03e818 with an empty build folder, gave
SIGNOFF PASS for both configurations, and every own check passed (run S12).
Release 1.2 stays buildable from its own commit, e81e18d.

What changed
~~~~~~~~~~~~

- Speed grades. ``signoff/guimbard_drc_fast.toml`` judges the layout with
  the fast grade's locked limits, and reads the functional constraints with
  ``CLK_PERIOD`` set to 833 ps. ``signoff/guimbard_drc.toml`` stays at
  1.0 GHz, and the settings that both share moved to
  ``signoff/block.toml``. The hand-off carries ``guimbard_drc_func_fast.sdc``
  beside ``guimbard_drc_func.sdc``.
- Constraints. The functional SDC takes the core period from ``CLK_PERIOD``
  (1,000 ps by default) for the clock, the one-period bounds of the
  crossings and the scan port budgets of 40%. A chain that ends in the ring
  domain now has the bound of one core period to ``scan_out``, since at
  833 ps the edges of the two clocks fall a few ps apart.
- RTL. The record output register's clock gate opens whenever a record
  waits, and TREADY selects at the flops whether they load (f4be4fe), so
  that TREADY reaches no clock gate's enable. The port behaviour is
  unchanged (review R2-1). A stall with a record waiting now clocks the 64
  output flops.
- Clock tree. The flow finds the trunk from the tree, as every load of the
  root buffer, and no longer by the tree builder's names. The leaf trim's
  weight between the corners is the measured ratio of the median register's
  arrivals, and a trim may not end a leaf after the latest register.
- Bank clock schedule. The upper bound of the lead is 60 ps at FF, derived
  from the bank gates' enable slack at 833 ps (specification, Bank clock
  schedule). ``make hold_buffers`` holds it.
- Reports. ``make hold_estimate`` sets the flow's hold slack against the
  sign-off timer on the worst hold ends, and the power step prices the
  full-load window also at 833 ps (``full_fast.power.rpt``).
- Model. The specification's table of shapes lists the class-0 pixels at
  the end of a line wider than the minimum width, and a strict expected
  failure in the model's shape tests holds the weakness. The function is
  unchanged.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 from S11, timed at 833 ps by sign-off with 2.0's constraints;
release 2.0 from S12. Run R10 holds the whole table, the trial's failing
paths by class and the attempts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - setup WNS at SS, 1,000 ps and 833 ps
     - +64.2 ps, -102.9 ps (TNS -6,113 ps)
     - +175.5 ps, +8.5 ps (TNS 0)
   * - hold WNS, SS and FF
     - +28.2 ps, +5.3 ps
     - +14.2 ps, +4.2 ps
   * - SLVT share, routed
     - 5.2%
     - 10.2%
   * - hold buffers
     - 178: flop to flop 84, ports 94
     - 119: flop to flop 25, ports 94
   * - clock skew at the registers, SS and FF
     - 24.2 ps, 16.0 ps
     - 17.4 ps, 15.0 ps
   * - bank lead at FF
     - +42.2 to +46.6 ps
     - +39.5 to +51.2 ps
   * - full-load standard-cell power, 1.0 GHz and 1.2 GHz
     - 8.534 mW, 10.240 mW
     - 8.508 mW, 10.206 mW
   * - half load and idle, of full load
     - 54.5%, 8.5%
     - 54.9%, 9.2%
   * - standard-cell area, wire length
     - 3,349.8 um2, 353,880 um
     - 3,360.4 um2, 333,252 um
   * - static IR drop, 1.0 GHz and 1.2 GHz workload
     - 0.29%, not run
     - 0.33%, 0.37%

What stays open
~~~~~~~~~~~~~~~

Nothing is pending. The register check of sign-off does not pair the ridge
unit's window polarity registers, and the flags and masks that read them, on
the netlist synthesized at 833 ps, though it passed on release 1.2's; they
are listed under ``[[retimed]]`` in ``signoff/block.toml``, and the
equivalence check proves the final netlist equal to the RTL. The cause was
not found. The least setup slack at 833 ps is +8.5 ps, on TREADY into the
queue pointers. The known weaknesses are in the verification guide.

Release 1.2
-----------

Release 1.2 of ``guimbard_drc`` is commit e81e18d. It gives the bank clocks
a branch of their own and brings the register tree back to the balance of
release 1.0, through the flow alone: the RTL, the constraints and the
testbench are those of 1.1, and so are the hold uncertainty (8 ps), the port
budgets and the hold repair margin (10 ps). It is signed off: ``make
signoff`` with the release bars, run from a clean checkout of e81e18d with an
empty build folder, gave SIGNOFF PASS, and every own check passed (run S11).
Only documents and the bank branch picture's script changed after that run.
Release 1.1 stays buildable from its own commit, 797a7ab.

What changed
~~~~~~~~~~~~

- Bank branch. The bank clock gates leave the clock net before the tree is
  built, so the tree builder balances the registers alone. Each store's
  gates then hang on a copy of the trunk buffer nearest its column, and two
  delay stages under every trunk buffer give the lead of 35 to 80 ps at FF
  (the specification's clocking section, The bank branch). The gates are
  ``ICGx8DC`` cells beside their macros' clock pins.
- Register tree. Ungated leaves that the tree builder left early get a trim
  buffer or a weaker leaf buffer (the specification, Register tree). Skew at
  the registers is 24.2 ps at SS and 16.0 ps at FF, against 63.4 and 55.1
  ps in 1.1.
- Hold repair. The flow no longer lets the router pad ends that already meet
  the 10 ps hold margin. Hold buffers fell from 568 to 178.
- Own checks. ``make clock_skew`` fails when the ``clk`` skew at the
  registers is over 30 ps at SS or 20 ps at FF, and ``make hold_buffers``
  when a bank clock pin's lead at FF lies outside 35 to 80 ps. Both run in
  ``make signoff`` and each has a fault entry (``clock_skew_late_register``,
  ``hold_buffers_bank_lead``).
- Scripts. ``flow/bank_clocks.tcl`` and ``flow/scan_order.tcl`` keep a
  title line and the procs for repeated work; the chain order by clock leaf
  is a plain command sequence (``flow/chain_order.tcl``), and the method of
  both is in the specification's clocking and scan sections. ``make route``
  also draws the bank branch over the routed layout
  (``reports/bank_branch.png``; ``doc/bank_branch.png``).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 from S10, release 1.2 from S11 and the build of e81e18d. Run R9
holds the whole table, the causes of each figure that is worse, and the
attempts that were dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - hold buffers
     - 568: flop to flop 337 (35 on scan inputs), ports 231
     - 178: flop to flop 84 (16 on scan inputs), ports 94
   * - placed cells and taps
     - 26,842
     - 26,287
   * - standard-cell area
     - 3,403.6 um2
     - 3,349.8 um2
   * - full-load standard-cell power, TT
     - 8.744 mW (clock network 2.076, registers 3.488, combinational 3.165)
     - 8.534 mW (clock network 1.925, registers 3.449, combinational 3.143)
   * - half load and idle, of full load
     - 54.3%, 8.1%
     - 54.5%, 8.5%
   * - clock skew at the registers, SS and FF
     - 63.4 ps, 55.1 ps
     - 24.2 ps, 16.0 ps
   * - register clock arrival, mean, SS and FF
     - 334.6 ps, 180.1 ps
     - 374.9 ps, 203.9 ps
   * - bank lead over the earliest flop that drives it, FF
     - +37.1 to +59.7 ps
     - +42.2 to +46.6 ps
   * - bank gate enable setup slack, SS
     - +163.2 ps at the least
     - +144.8 ps at the least
   * - total wire length
     - 354,775 um
     - 353,880 um
   * - setup WNS at SS (func)
     - +66.5 ps
     - +64.2 ps
   * - hold WNS at SS and FF (func)
     - +21.6 ps, +10.6 ps
     - +28.2 ps, +5.3 ps
   * - static IR drop
     - 0.31%
     - 0.29%
   * - router violations
     - 0
     - 0

What was run
~~~~~~~~~~~~

- ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
  e81e18d with an empty build folder and an empty home folder (S11): the
  flow to GDS, every hand-off view, the sign-off command with its twelve
  planted faults, and the own checks, ``clock_skew`` and ``hold_buffers``
  among them.
- ``make signoff THREADS=8`` on the build of e81e18d in the working tree,
  which passed as well and gave the figures of run R9.
- The equivalence check of the final netlist against the RTL (``make
  equivalence_final``) on the same build: equivalent.
- ``.ci/run`` from a clean checkout with an empty home folder (S11 names the
  commit and time).

What was not run
~~~~~~~~~~~~~~~~

- The sign-off record was not renewed: its 16 figures held on the layout of
  1.2.
- The items of release 1.0 that were not run stay so: no flat timing across a
  hierarchy, the SRAMs' abstract and typical-only views, no simulation with
  delays, no chip grid, and the long swath bench in CI only.

Known weaknesses
~~~~~~~~~~~~~~~~

The verification guide lists them under Known weaknesses. New in 1.2: hold
slack at FF is +5.3 ps at sign-off, against +10.6 ps in 1.1, because hold
repair no longer pads ends that meet its margin; the registers see the clock
about 40 ps later at SS, through the delay stages that give the bank lead;
the bank leads at SS are about 100 ps; and the SLVT share of the routed
cells rose from 3.9% to 5.2%, through the setup repair at the clock tree
stage (run R9). The clock skew at the registers is within its limits again.

Release 1.1
-----------

Release 1.1 of ``guimbard_drc`` is commit 797a7ab. It recovers most of the
hold buffers of release 1.0 through the flow alone: the RTL, the testbench and
the constraints are those of 1.0, and so are the hold uncertainty (8 ps), the
port budgets and the hold repair margin (10 ps). It is signed off: ``make
signoff`` with the release bars, run from a clean checkout of 797a7ab with an
empty build folder, gave SIGNOFF PASS, and every own check passed (run S10).
Only documents changed after that run. An earlier release run on a962743
(S8) passed too, before the scan order took each chain's leaves latest clock
first, and one on af02eb9 (S9) failed on the faults check: the hold buffer
fault planted 300 buffers, which no longer took the layout's 568 over the
limit, and now plants 1,001. Release 1.0 stays buildable from its own commit, 8d7f569: a rebuild of
it in a separate build folder gave the layout and the 2,879 hold buffers of
S7 again.

What changed
~~~~~~~~~~~~

- Scan order by clock leaf. After clock tree synthesis and before hold
  repair, the flow orders each scan chain again so that consecutive flops
  share a leaf buffer or clock gate wherever they can
  (``flow/scan_order.tcl``). Each chain's leaves lie in one strip of the die,
  and the chain takes them in order of decreasing clock arrival, so that at a
  change of leaf the capturing flop sees the clock no later than the
  launching one. The chains keep their lengths (587 to 588 flops), their
  clock-domain order with the lockup latch, and their scan pins. Leaf
  changes along the chains fell from 3,338 to 386, and buffered scan inputs
  from 1,417 to 29. The chain file that the scan shift check reads is now
  ``reports/4_scan_chains.txt``, written by the clock tree stage.
- Bank clocks scheduled early. The specification's clocking section (Bank
  clock schedule) derives a lead of 35 to 80 ps, nominal at FF, of each bank
  clock pin over the earliest flop that drives the bank's inputs. The flow
  moves each bank's branch up the register tree until the lead is reached
  (``flow/bank_clocks.tcl``) and checks both bounds before hold repair.
- ``make hold_buffers`` fails above 1,000 hold buffers, reports the lead of
  each bank and the setup slack of each bank gate's enable, runs in ``make
  signoff``, and has a fault entry (``hold_buffers_over_limit``, 300 planted
  buffers).

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 from S7 and a rebuild of 8d7f569, release 1.1 from S10. Run R8
holds the whole table and the attempts that were dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers
     - 2,879: SRAM inputs 804, flop to flop 1,943 (1,711 on scan inputs),
       ports 132
     - 568: SRAM inputs 0, flop to flop 337 (35 on scan inputs), ports 231
   * - placed cells and taps
     - 29,224
     - 26,842
   * - standard-cell area
     - 3,575.1 um2
     - 3,403.6 um2
   * - full-load standard-cell power, TT
     - 8.904 mW (clock network 2.073, registers 3.441, combinational 3.374)
     - 8.744 mW (clock network 2.076, registers 3.488, combinational 3.165)
   * - half load and idle, of full load
     - 54.3%, 8.1%
     - 54.3%, 8.1%
   * - bank lead over the earliest flop that drives it, FF
     - -6.8 to +5.3 ps
     - +37.1 to +59.7 ps
   * - bank gate enable setup slack, SS
     - +209.6 ps at the least
     - +163.2 ps at the least
   * - clock skew at the registers, SS
     - 26.9 ps
     - 63.4 ps
   * - total wire length
     - 358,459 um
     - 354,775 um
   * - setup WNS at SS (func)
     - +65.4 ps
     - +66.5 ps
   * - hold WNS at SS and FF (func and shift alike)
     - +25.7 ps, +9.2 ps
     - +21.6 ps, +10.6 ps
   * - static IR drop
     - 0.27%
     - 0.31%
   * - router violations
     - 0
     - 0

What was run
~~~~~~~~~~~~

- ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout of
  797a7ab with an empty build folder and an empty home folder (S10): the flow
  to GDS, every hand-off view, the sign-off command with its ten planted
  faults, and the own checks, ``hold_buffers`` among them. The same on
  a962743 (S8), which passed as well, and on af02eb9 (S9), which missed the
  hold buffer fault.
- The sign-off record was renewed on the layout of each of these commits
  (``signoff run --only
  placement,routing,power,slack,size,constrained,exceptions --record``),
  since cell area had moved by more than 2% against 1.0.
- The equivalence check of the final netlist against the RTL
  (``make equivalence_final``): equivalent, on the layouts of 4b23231 and
  6fb4689, which S8 and S10 rebuilt byte for byte.
- ``.ci/run`` from a clean checkout of 797a7ab with an empty home folder
  (10 minutes 43 seconds, passed), and of af02eb9 (10 minutes 17 seconds) and a962743 (11
  minutes 30 seconds), which passed as well.

What was not run
~~~~~~~~~~~~~~~~

- No sign-off check holds the bank clock lead; the flow checks it before hold
  repair and ``make hold_buffers`` reports it after routing.
- The items of release 1.0 that were not run stay so: no flat timing across a
  hierarchy, the SRAMs' abstract and typical-only views, no simulation with
  delays, no chip grid, and the long swath bench in CI only.

Known weaknesses
~~~~~~~~~~~~~~~~

The verification guide lists them under Known weaknesses. New in 1.1: the
clock skew at the registers more than doubled, because the bank branches
load the register tree, and the flop-to-flop and port hold buffers that
remain come from that skew. The other weaknesses of 1.0 stand, except the
hold buffer count, which is now 568 of at most 1,000.

Release 1.0
-----------


Release 1.0 of ``guimbard_drc`` is commit 8d7f569. It is the design-rule
check engine of one TDI camera, hardened flat on ASAP7 at 1.0 GHz with eight
256x256 SRAM macros, and it is signed off: ``make signoff`` with the release
bars (``SIGNOFF_ARGS=--release``), run from a clean checkout of that commit
with an empty build folder, gave SIGNOFF PASS, and every own check passed
(run S7 in the run records). Only documents changed after that run.

Hand-off views
~~~~~~~~~~~~~~

You build every view with ``make handoff`` into ``build/guimbard_drc/handoff``.
``make signoff`` builds them too and then judges the layout that they come
from. The integration notes (Hand-off views) say how each view is made.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - how it was checked in S7
   * - GDS, ``guimbard_drc.gds``
     - ``make gds``, copied by ``make handoff``
     - sign-off DRC and LVS pass (the SRAMs are abstract)
   * - netlist, ``guimbard_drc.v``
     - ``make route``, copied by ``make handoff``
     - sign-off equivalence and gate-level bench pass, scan shift through all
       eight chains, reset paths and design ratios pass
   * - abstract LEF, ``guimbard_drc.lef``
     - ``make handoff``
     - the view check: signal pins equal the Liberty pins, and ``VDD`` and
       ``VSS`` equal the 27 M9 straps of each net
   * - parasitics, ``guimbard_drc.spef``
     - ``make handoff``
     - the timing read-back annotates every driver with loads
   * - constraints, ``guimbard_drc_func.sdc`` and ``guimbard_drc_shift.sdc``
     - ``make handoff``
     - the timing read-back gives the slack of both modes at SS and FF
   * - timing models, ``guimbard_drc_SS.lib`` and ``guimbard_drc_FF.lib``
     - ``make handoff``
     - the view check reads both and times a few ports through them
   * - activity files, ``power/full.saif``, ``power/half.saif`` and
       ``power/idle.saif``
     - ``make handoff``
     - every cell pin annotated, each file spans its window, and the bench
       passes each run on the netlist
   * - power reports, ``power/*.power.rpt`` and ``power/groups.rpt``
     - ``make handoff``
     - ``make power_ratios`` holds idle and half load to their limits

Figures
~~~~~~~

All figures come from run S7. Power is at TT, 0.7 V and 25 C with the
extracted parasitics, over the window of each power run. SRAM figures rest on
the typical-only Liberty of ``fakeram7_256x256`` and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup slack at SS, TT and FF
     - at least 0
     - +65.4 ps, +177.1 ps, +227.0 ps
   * - hold slack at SS and FF
     - at least 0
     - +25.7 ps, +9.2 ps
   * - throughput
     - one line per 1,024 cycles
     - 1,024 cycles
   * - die area
     - at most 54,332 um2
     - 54,331.4 um2 (294.192 x 184.680 um)
   * - cells
     - planned 20,000
     - 18,323 synthesized, 23,498 placed
   * - static IR drop
     - 3% per rail
     - 0.27%
   * - full-load power
     - reported
     - 8.90 mW standard cells, 12.75 mW SRAMs, 21.65 mW total
   * - half-load power
     - 60% of full load (standard cells)
     - 54.3% (4.83 mW), with SRAMs 11.73 mW
   * - idle power
     - 15% of full load (standard cells)
     - 8.1% (0.72 mW), with SRAMs 1.75 mW
   * - flops behind clock gates
     - at least 90%
     - 98.0%
   * - SLVT share
     - at most 32%
     - 2.5% synthesized, 4.7% routed
   * - coverage, mutants
     - 90%, 85% and 70% (control)
     - 100% of lines and branches, 93.3% and 80%

Half load lies 0.3 points above the mean of full load and idle (54.0%), so
every unit's power follows the gaps.

Tools
~~~~~

The versions of the synthesis, place-and-route, simulation and equivalence
tools, and the step that each of them runs, are in ``tools/README.rst``. The
own checks that read a layout, and the power step, run in the layout tool, and
the gate-level bench of the power step in the two-state front end of the
simulator. The sign-off command was version 1.6d and runs its own tools.
OpenROAD draws the layout pictures, and KLayout's Python module merges the
GDS.

What was run
~~~~~~~~~~~~

- ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout
  of 8d7f569 with an empty build folder (S7, 36 minutes): synthesis, the
  flow to GDS, every hand-off view, the sign-off command with its 30 checks
  and nine planted faults, and the own checks ``check_floorplan``,
  ``scan_shift_check``, ``xprop_check``, ``reset_paths``, ``clock_skew``,
  ``design_ratios`` and ``power_ratios``. All passed.
- ``make hold_buffers`` on the same build, for the hold buffers by class and
  the SRAM clock arrival (S7).
- ``.ci/run`` from a clean checkout of 8d7f569 with an empty home folder
  (12 minutes, passed):
  the model tests, the sign-off bench with mutants and coverage, the long
  swath bench, synthesis to scan stitching, the floorplan and scan check, the
  early sign-off run, equivalence of the stitched netlist, and the reset path
  and ratio checks of the synthesized netlist.
- The power method on equal content, and the decision that no RTL change was
  needed for half load (P1).
- The same release run on 47fb126 (S6), which passed too, before the own
  checks and the power step moved from OpenROAD and Verilator to the tool
  layer.

What was not run
~~~~~~~~~~~~~~~~

- No flat timing across a hierarchy: the block is one level.
- The SRAMs have no layout and a typical-only Liberty, so their timing,
  their power and their LVS rest on the abstract and the typical view.
- No simulation with delays: the bench, the scan shift check and the power
  step run without timing, so glitch power and shift timing by simulation
  are not covered.
- No chip grid: the block's supply pins were checked against its own straps,
  and the drop of a chip grid down to them was not computed.
- The long swath bench (``make long_swath``) runs in CI and not in the
  sign-off command's bench.

Known weaknesses
~~~~~~~~~~~~~~~~

The verification guide lists the weaknesses under Known weaknesses. The main
ones are:

- Hold repair left 2,879 buffers, 9.9% of the placed cells: 804 at SRAM
  input pins (the macro's 50 ps hold time) and 1,943 between flops, 1,711 of
  them on scan inputs. The SRAM clock arrives about 5 ps before the mean
  register at SS and FF. These figures decide the next job.
- Hold slack at FF is +9.2 ps, the least of any corner.
- The end-point and junction classes misclassify three shapes checked by
  hand, and the fix needs a change of the memory plan.
- The power ratios rest on 20 lines of one image with one rule set, and
  ``idle`` runs at gate level only, because the sign-off bench allows twelve
  runs.
- A ring reset in ``scan_mode`` in the middle of traffic is not tested.
- Three mutants of the swath line counter survive the sign-off bench, and
  only the long swath bench catches them.

What stays open
~~~~~~~~~~~~~~~

Nothing is pending: the sign-off configuration lists no open item, and no
limit was found to misstate the requirements. These stay open as known
weaknesses, with no limit missed:

- the misclassified ridge-class shapes
- the SRAMs' layout, LVS and corner views, which the platform does not have
- the hold buffer count, for the next release
