Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below was shown with a failing case and the plan was changed. The last
column names the bench run (``+test=NAME``, see the verification page) or the
run that covers it (runs/). Every bench run named here passes on the RTL, on
the synthesized netlist and on the final netlist (sign-off run S4).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A swath of 2,000 lines, then the next swath. Rows 1,984 to 1,999 need
       lines that never come, so the last 16 rows of every swath are never
       checked.
     - high
     - The first 16 lines of a swath finish the previous one, with the new rows
       outside it and the old parity, line numbers and rule set. The last swath
       of a scan is finished by a flush swath of 16 lines.
     - ``drain``: two swaths back to back, a gap, a flush swath; the last 16
       rows of each swath are compared with the model.
   * - DR-2
     - Beat 499, TVALID low for one cycle, beat 500. The combine of beat 499
       takes the wrong right neighbors and word 499 pairs the run state of
       beat 502 with another beat's down distance.
     - medium
     - The 1,024 beats of a line come on consecutive cycles. A gap inside a
       line is a framing error and aborts the swath.
     - ``framing_gap``: gap after beat 499, missing TLAST, early TUSER; the
       error count and the next swath are checked.
   * - DR-3
     - TLAST on beat 1,021 and the next swath's beat 0 on the next cycle put a
       read and a write-back on LB0 in one cycle.
     - medium
     - A framing error cancels the broken line's bank writes and ridge outputs
       still in flight.
     - ``framing_short``: TLAST on beats 1,021 and 1,022, each followed at once
       by TUSER; the assertion in ``sram_256x256`` fails on a read and a write
       in one bank in one cycle. ``make bank_proof`` proves that assertion
       for every input sequence after a reset, scan shift included, and
       fails when the abort no longer cancels the line bank write.
   * - DR-4
     - The ring commits rule set R, the core copies it, then a core reset alone
       clears the copy, and every later swath runs with the reset set.
     - medium
     - The core fetches the ring's shadow through its own handshake at every
       TUSER. R0 enables no class. A swath whose fetch is late keeps the set in
       force.
     - ``core_reset``: commit R, core reset in mid-traffic, TUSER in the first
       cycle after the reset; the records follow R.
   * - DR-5
     - ``ring_capture`` at ring edge T and ``ring_shift`` from T + 1. The core
       freezes the counters about 3 ns later and the acknowledge comes back
       after T + 20 ns, so the chain loads either stale or overwritten bits.
     - medium
     - The chain loads the status fields on the synchronized acknowledge and
       sets a fresh bit. The source waits 8 ring cycles before shifting. A
       capture during a core reset leaves the fresh bit clear.
     - ``ring``: a capture in mid-traffic checked against the model's bounds,
       and a capture during a core reset.
   * - DR-6
     - TREADY low through a gap with a full queue and the gates of
       ``rec_build`` closed. A 10-cycle core reset clears only flops that get a
       clock edge, and old records leave after it.
     - medium
     - Every clock gate is forced open while its domain's synchronized reset is
       asserted. A reset lasts at least 4 cycles.
     - ``reset_gap``: full queue, TREADY low, a 10-cycle reset; no old record
       leaves and every counter reads zero.
   * - DR-7
     - SDFHx1 at SS has 93 ps clock to QN and about 34 ps setup. With 30 ps
       uncertainty, 5% derate and tree skew, about 765 ps are left, not 850.
     - medium
     - The stage budget is about 760 ps of logic and wire between RVT scan
       flops.
     - Placed timing at SS with scan flops, clock gates, derates and
       uncertainty: +69.0 ps (R5). Sign-off setup at SS on the routed
       layout: +65.9 ps (S1), +65.4 ps after the second review's changes
       (S4).
   * - DR-8
     - A count of the plan gives about 30,000 cells and 4,300 to 5,700 um2,
       so the core is about 298 x 186 um and the gap between the macro rows
       is 18 um, not 32.
     - medium
     - The outline follows trial synthesis and the placed cell area. The logic
       sits in the vertical channels and the east region. Nothing is padded.
     - Trial synthesis count (R1) and placement at the computed outline,
       with a 14.5 um gap and its congestion map (R5).
   * - DR-9
     - The fakeram7_256x256 Liberty gives 1.345 pJ a clock edge and 129 uW of
       leakage, 2.8 mW a macro at 1 GHz. With the specified 2.0 mW the grid
       carries 4.8 mW a macro, not 2.0.
     - medium
     - The grid is sized for about 4.8 mW a macro, and each SRAM clock is
       gated by its access.
     - Sign-off static IR drop on the routed layout, with 2.0 mW added to
       each macro: 0.36% (S1), 0.27% (S4).

Second review
-------------

A second review of the plan, after the first sign-off, worked four more cases
through it. Each held for the plan as it was written. The table gives what was
done with each, and the run or test that now shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-10
     - A vertical copper line 4 pixels wide at a minimum width of 6 has widths
       2, 4, 4, 2. A strict maximum finds no ridge, and with ties both middle
       columns are ridges, whose end-point and junction tests would need each
       neighbor's own window, two rows more than the state word holds.
     - high
     - Already settled by the specification's ridge and class equations, which
       use only the 3x3 window: a tie on one side of an axis counts, a
       saturated plane is no ridge, and end points and junctions follow from
       the neighbors at least as wide as the center. Both middle columns are
       flagged below minimum width and no junction is reported. The same check
       by hand shows that a crossing, a tee of even lines and the bisector of
       a convex corner are misclassified. That stays open (Known weaknesses
       of the verification plan).
     - ``bands``: the hand-checked shapes in band 1, compared with the model
       bit for bit. Model tests of the shapes, three of them listed expected
       failures, and since release 2.0 a fourth for the end of a wide line.
   * - DR-11
     - ``ring_capture`` while the core is in reset, shifting 8 ring cycles
       later, and the core leaves reset and acknowledges in mid-shift. A load
       at the acknowledge would put counter values into the bits in transit,
       and ``ring_update`` would commit them.
     - high
     - Already in the specification and the RTL: the first ``ring_shift``
       after a capture cancels its load, and a later acknowledge only
       completes the handshake.
     - ``ring``: a capture in a core reset, 150 shifts, a pause in which the
       core leaves reset and answers, 192 more shifts, and the chain read back
       later. The run fails when a shift no longer cancels the load.
   * - DR-12
     - One swath of 65,600 lines. Rows 0 and 65,536 give records with the same
       parity, line and beat.
     - medium
     - A swath has at most 65,536 lines, and TUSER low on beat 0 after 65,536
       complete lines is a framing error, so line numbers never wrap. The
       first-16-lines state comes from its own count, which stops at 17 and
       so cannot recur.
     - ``make long_swath``: swaths of 65,536 and 65,537 lines at full size.
       Model tests of the rule with a lower limit.
   * - DR-13
     - A record is held with TVALID high and TREADY low when ``rst_n`` falls
       just before a clock edge. Asserted through the synchronizer's set pins,
       the reset can open the TDATA clock gate in time for that edge and reach
       the TVALID flop only at the next, so TDATA changes under a high TVALID.
     - high
     - Both resets are asserted and released through the two-flop
       synchronizer, whose first stage takes the port at its data pin. The
       domain enters reset two edges after the port falls, and every flop and
       clock gate sees it from one register on a timed path.
     - ``reset_gap``: TREADY rises one edge after ``rst_n`` falls and the held
       record leaves whole. ``scripts/reset_paths`` on the synthesized and
       final netlists: each reset port reaches only its synchronizer's data
       pin.

Release 2.0 review
------------------

Release 2.0 changed the record output stage so that the block closes at the
fast grade's 833 ps. The change had one reviewer, who had the interface
description, the specification and the RTL, and who ran the old and the new
``rec_build`` side by side.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - At 833 ps, ``m_rec_tready`` into the enable of the output register's
       clock gate misses setup at SS by 51.9 ps at the clock tree stage. The
       gate's clock comes about 120 ps before the mean register clock from
       which the 550 ps port budget counts, and the gate wants about 80 ps
       of enable setup.
     - high
     - The gate opens whenever a record waits, and TREADY selects at the 64
       flops whether they load the next entry or hold. The port behaviour is
       unchanged. A stall with a record waiting clocks those flops in every
       cycle (about 0.05 to 0.1 mW by the reviewer's estimate from the
       Liberty, not measured, because the power runs keep TREADY high).
     - Review: ``rec_build`` before and after, side by side on random
       traffic, stalls and resets over five seeds of 100,000 to 200,000
       cycles, gave the same outputs in every cycle with ``scan_en`` low,
       and 8,087 mismatches with the hold branch removed. With ``scan_en``
       high the new stage holds TDATA where the old one reloaded it.
       The locked bench passes on the RTL (``make bench``), and the sign-off
       slack at 833 ps on these loads is in run R10.

Release 2.1 review
------------------

Release 2.1 adds the slope test to the ridge unit as a functional ECO
(specification, Ridge and rule check). One reviewer, who had no part in the
rule, had the specification's ridge section, the rule and the patched model,
and worked the shapes of the specification's table and their own through it
against release 2.0's model: line ends 2 to 20 pixels wide, planes, slots,
chamfered and rounded corners, bends, narrow lines, necks, tapers, specks,
spurs, nicks, spacing gaps, slanted and 45 degree lines, lines across the
swath and line edges, the band boundaries, and random images. Limits were
min_width 6, nominal 10, nick_tol 1 and min_space 6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - A spur or notch one or two rows deep loses every call. A spur 3
       pixels wide and 2 long off the edge of a line 10 pixels wide (pixel
       (21, 24), width 4) is flagged in class 0 by release 2.0 and not at
       all by 2.1, because the line beside it is wider and its free end
       narrower, as at a line end. A notch 4 wide and 2 deep in a plane's
       edge loses its class 2 calls the same way. A spur 2 wide and 2 long
       keeps 4 calls, and a spur 2 wide and 10 long keeps 20.
     - high
     - None within the 3x3 window, which cannot tell a spur's base from
       the body of a wide line. Testing the diagonal neighbors alone keeps
       the spurs but brings back 8 class-0 calls at each end of a line 10
       pixels wide. Listed as a known weakness in the verification plan.
     - Strict expected failure ``test_short_spur_is_flagged`` in the
       patched model's shape tests.
   * - R3-2
     - A neck 4 pixels wide and one row long in the first or last row of a
       swath, or in the first or last column of a line across a horizontal
       line, loses its class 0 calls, [20, 34, 14, 12, 0] in release 2.0
       against [0, 0, 6, 12, 0] by class in the first form of the rule,
       because every outside neighbor counted as narrower.
     - medium
     - An outside neighbor counts as narrower only for a wider neighbor
       that runs along its edge, east or west of a row outside the swath,
       north or south of a column outside the line. The neck keeps 2
       class-0 pixels. Lines across the edges, line ends, planes and slots
       are unchanged, and a 45 degree line 10 or 12 pixels wide across a
       corner of the image gets one call back.
     - ``test_neck_in_the_edge_row_is_flagged`` and
       ``test_neck_in_the_edge_column_is_flagged`` in the patched model,
       ``test_outside_neighbor_across_the_edge_stops_the_fall`` and
       ``test_outside_corner_neighbor_stops_the_fall`` in its ridge tests,
       and the locked bench on the patched RTL.
   * - R3-3
     - The acute convex corners where a 45 degree line meets a square end
       keep some width calls. A 45 degree line 12 pixels wide along the row
       with square ends keeps 10 class-0 pixels (28 in release 2.0), and a
       45 degree trace 10 wide across a bar 6 high keeps 10 class-2 pixels
       in the acute space wedges (44 in release 2.0). The tip is a chain of
       width-2 pixels with no wider neighbor, and further in the widths
       along the bisector repeat, so an equal neighbor stops the fall.
     - low
     - None within the 3x3 window. Listed as a known weakness.
     - Strict expected failure ``test_acute_corner_has_no_width_calls`` in
       the patched model's shape tests.

Every other case passed: no line end, plane corner or slot end kept a width
call, classes 3 and 4 never changed, and release 2.1 only removes calls that
2.0 makes. On random images no region narrower than the limit everywhere
lost all its calls (0 of 296). The reviewer ran the model's plane and record
steps, not the whole engine with its rule fetch and queue, which the locked
bench covers on the RTL.

Release 3.0 review
------------------

Release 3.0 moves the slope test into the RTL, adds the across test and
decides end points and junctions from the ridge results of five rows, kept in
a third bank group (specification, Ridge and rule check, Memories and their
schedule). One reviewer, who had no part in the plan, had the requirements,
the changed sections of the specification and the model, and worked through
them the shapes of the specification's table and their own (spurs, notches,
line and slot ends in four orientations and near the swath edges, bends,
tees, crossings and bridges of lines 2 to 12 wide, slanted traces from 10 to
80 degrees, lines up to 31 pixels wide), the bank schedule of all three
groups with line gaps of 0 to 5 cycles, aborts, drains across swaths of 16
lines, the record queue on the workload and overflow cases, the outline with
twelve macros, and trial syntheses of the new logic at 833 ps. Limits were
min_width 6, nominal 10, nick_tol 1 and min_space 6.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - Twelve macros of 2,793 um2 fill 33,516 um2, so at 48% utilization
       and width 1.6 times height the die grows to about 78,200 to 79,500
       um2, 44% to 46% over the die-area goal of 54,332 um2 that release 2.x
       fixed at RTL freeze. Keeping that outline gives 69.3% utilization.
       The requirements name eight macros, and over 4,000 data wires become
       about 5,900.
     - high
     - None within eight banks. The ridge results that the classes need
       take 16 bits a pixel, and the state word is full. The outline is
       derived again from 48% (specification, Size and outline), and the
       die-area goal was listed as pending with the new figure until it
       was agreed. The locked limits now carry 79,677 um2, and the pending
       row is gone.
     - Sign-off's goals check (``die_area_um2``, 79,677 um2 of at most
       79,677, release run S16), ``scripts/check_floorplan`` on the new
       outline.
   * - R4-2
     - Slanted traces give end points along their whole length: a trace 10
       wide at 30 degrees gives 240 end-point pixels where release 2.1
       gives none, 1,711 over traces 6, 8 and 10 wide at 10 to 80 degrees.
       A field of traces 8 wide at 30 degrees on a 16-pixel pitch gives
       1.48 records a beat and drops 11,760 of 36,350. The steps of the
       edges leave single ridge pixels with no ridge neighbor.
     - high
     - End points must also pass release 2.0's tip test on the
       continuation neighbors. The traces give none, and every shape of
       the specification's table keeps its result.
     - ``test_slanted_trace_has_no_end_point_or_junction`` (24 traces),
       ``test_end_point_needs_the_tip_test``.
   * - R4-3
     - A line 31 pixels wide (2D + 1) gives two junction pixels in every
       row, because the two ridges at the edges of its saturated plateau
       make three runs on the ring of radius 2. Right-angle bends of lines
       11 and 13 to 20 wide give 4 to 14 junction pixels, 98 over widths 2
       to 20, and a slot end 12 rows below the first row of a swath gives
       2 in row 0.
     - medium
     - Every unset pixel between two set ones on the ring is set before the
       runs are counted. The line 31 wide gives none, and bends give 8
       pixels over widths 2 to 20, at widths 13 and 16. The slot end near
       the first row keeps its 2. Fewer crossings keep a junction: of the 49
       crossings of lines 2 to 10 wide, 12 keep one (a line 2 or 3 wide
       across one 2 to 5 wide, or 4 or 5 wide across one 2 or 3 wide)
       against 31 before the change and none in release 2.1. The same
       slot end 12 rows above the last row gives 2 in the last row. Run
       R13 looked for a metal-only fix and found none. The rules that act
       on the ring bits alone also drop the junction of a stem into a bar
       along the edge rows, whose ring bits are the same, and the rule that
       clears edge-row ridges at least 16 wide failed its review (R5-1 to
       R5-3).
     - ``test_line_wider_than_the_saturated_width_has_no_junction``,
       ``test_parallel_ridges_two_apart_count_once``,
       ``test_bend_gives_one_end_point_and_no_junction``,
       ``test_slot_end_in_the_first_rows_has_no_junction``,
       ``test_stem_into_a_bar_in_the_edge_rows_is_a_junction``,
       ``test_tee_of_wide_lines_at_the_edge_is_a_junction``,
       ``test_diagonal_line_through_both_edges_has_no_junction``,
       ``test_line_end_in_the_edge_rows_is_an_end_point``; strict expected
       failures ``test_wide_bend_has_no_junction``,
       ``test_slot_end_near_the_first_row_has_no_junction`` and
       ``test_slot_end_near_the_last_row_has_no_junction``.
   * - R4-4
     - The across test brings back width calls at the square ends of lines
       that are not aligned with the rows: traces 7 to 12 wide at 15 to 75
       degrees keep 5 to 11 class-0 pixels at each end where release 2.1
       keeps 0 to 2, and an end with a one-row step keeps 2 to 4.
     - medium
     - None found that keeps the short spur and notch. Limiting the test to
       pixels that fall along a row or column loses the notch. Listed as a
       known weakness with the acute corner of R3-3. Run R13 tried two more
       rules, no across term at a tip and none where a diagonal neighbor is
       wider. Neither clears a corner, and they lose the spur and the notch
       of R3-1.
     - Strict expected failures ``test_slanted_line_end_has_no_width_calls``
       and ``test_acute_corner_has_no_width_calls``.
   * - R4-5
     - The decision of row D needs the class enables and band map of row
       D's ridge test, but the plan kept only its width candidates. In the
       bands case the rows whose ridge test ran under the first fields and
       whose decision runs under the second would lose 8 class-3 records,
       gain class 4 and carry the wrong rule set index.
     - medium
     - Line registers keep the enables of classes 3 and 4 and the band map
       of each row's ridge test for its decision and record. As built in
       b065ba2 they are three registers of 34 bits, for rows T - 1, T - 2
       and D, since the active set can change a few cycles before the last
       beats of the row before are decided (specification, Memories and
       their schedule).
     - The ``bands`` and ``random`` runs of the testbench.
   * - R4-6
     - Junctions are missed where lines wider than 4 cross or are bridged:
       crossings of lines 5 to 12 wide and bars 1 to 6 rows high between
       lines 8 and 10 wide give none, because the arms widen toward the
       branch point and fall. Every right-angle bend gives one end point
       at its outer corner.
     - medium
     - None in this release. Release 2.1 gives no junction at any of these
       crossings either. Listed as a known weakness; the bend's end point
       is the corner's tip, as for a plane corner.
     - ``test_bend_gives_one_end_point_and_no_junction``.
   * - R4-7
     - The workload case sends 25 lines and a flush of 16, shorter than the
       drain of 18, so its records stop at row 22 and rows 23 and 24, where
       the narrow column meets the swath's last row, go unchecked.
     - low
     - The case flushes with at least 18 lines.
     - The ``workload`` run of the testbench.
   * - R4-8
     - The specification's opening and its size and outline still describe
       eight macros and release 2.x's outline.
     - low
     - Rewritten with the new outline.
     - This document set.

Release 3.1 review
------------------

Release 3.1 was to fix one listed miss in the metal layers, from release
3.0's spare cells. The candidate rule of run R13 was that a copper ridge
pixel of a swath's first or last row at least 16 wide is not level, so that
it takes no part in junctions. One reviewer, who had no part in the rule,
had the specification's ridge section with the rule written in, the rule and
the model, and worked through them the hand-checked shapes near the swath
edges and their own: tees, crossings and forks of lines up to 40 wide near
either edge, bars of 1 to 16 rows along an edge with stems 3 to 30 wide,
slots 4 to 20 wide in planes with sides of 8 to 40 ending 0 to 21 rows from
either edge, lines 2 to 65 wide ending near an edge, 45 degree and other
slanted lines 10 to 33 wide through both edges, and the same shapes at the
line's first and last columns, each against the shape drawn whole. The first
three findings reject the rule, and release 3.1 was not made. Three variants
that the review tried (keeping wide edge-row pixels that are ridges along
their row, clearing them only inside a run of the edge row's ridge, and
clearing them only at the ring positions outside the swath) each gave back
R5-1, and each added false junctions on slanted lines 17 to 32 wide.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - A tee of a trunk 16 wide through both edges and a branch 14 thick,
       cut by the edge after 7 rows, loses its junction pixels 2 rows inside
       the edge. The trunk's edge-row ridge is 16 wide, and clearing it takes
       the trunk out of the ring of radius 2. Drawn whole, the tee has its
       junction at the same columns, so the call is true. Branches 16 and 20
       thick, and a trunk and branch 30 wide, lose theirs too.
     - high
     - None found. The rule is dropped.
     - ``test_tee_of_wide_lines_at_the_edge_is_a_junction``, which release
       3.0 passes and the rule fails.
   * - R5-2
     - A 45 degree line 20 wide through both edges gains 4 junction pixels,
       2 at each edge. Its edge-row ridge holds pixels 16 and 15 wide, and
       clearing only the 16 splits one branch into two runs.
     - high
     - None found. The rule is dropped.
     - ``test_diagonal_line_through_both_edges_has_no_junction`` (lines 10
       to 32 wide, both slopes), which release 3.0 passes and the rule fails
       at width 20.
   * - R5-3
     - The rule removed 6 junction pixels from the workload image's last
       two rows, where the notch of a plane's top edge sends its bisectors
       into the plateau that the plane reaches in row 20. Drawn 24 rows high,
       the plane keeps 4 of them, and 26 rows or more, all 6, because rows
       20 and 21 are then no edge rows. The rule hid them only at one swath
       height, so the workload's 50 to 46 junction records were no fix.
     - medium
     - The plane's test was not kept. The notch's plateau junctions are
       listed with those of the wide bends of R4-3.
     - No test, since the rule is dropped. Known weaknesses name the
       notch's plateau junctions.
   * - R5-4
     - The slot end of R4-3 turned on its side, a slot 10 rows high ending
       12 columns from the line's first or last column, gives 2 junction
       pixels in that column, in release 3.0 and with the rule alike.
     - low
     - None in this release. Listed as a known weakness.
     - Strict expected failure
       ``test_slot_end_near_an_edge_column_has_no_junction``.
