R13: candidates for a metal-only fix of release 3.0
====================================================

Release 3.0 carries 234 spare cells in 13 groups so that a functional miss
can be fixed in the metal layers alone (specification, Spare cells). Such a
fix must be combinational, add no flop, memory, pipeline stage, port or
record field, fit in about 30 gates of the masters that the groups hold, and
call no true feature less. This run looked for one among the listed misses
that a failing test names. None qualifies, so release 3.1 was not made and
release 3.0 stays as signed off at b05e7aa. The closest candidate, rule G for
the slot end near a swath edge, passed the study below but failed its review
(design review, Release 3.1 review), and a trial of its layout on the spares
closed setup at 1.0 GHz but missed it by 94.7 ps at 833 ps.

The figures come from ``scripts/edge_junction_study`` at the commit that
holds this record. It computes the junctions, or the width calls, of each
candidate rule beside those of the release 3.0 rule, on the hand-checked
shapes and on 24 random images of 60 rows (``substrate`` with ``blobs``,
seeds 0 to 23, the first 4,096 columns). Each image is cut into swaths of
rows 4 to 21, 22 to 39 and 40 to 55. A junction in the three rows at each
swath edge counts as true when the whole image, with no edge there, has one
within 2 pixels.

Candidates
----------

.. list-table::
   :header-rows: 1
   :widths: 18 34 30 18

   * - miss
     - cause
     - change and gate estimate
     - outcome
   * - Slot end 12 rows below the first row: 2 junction pixels in row 0
       (review R4-3)
     - The ridge test ties a first-row pixel with the row outside, so the
       first row is a ridge wherever the width falls toward the slot. The
       ring of radius 2 repeats that row outside the swath, and the slope
       pixels beside the crossing plateau edge split it, so three runs are
       seen.
     - Rules A to D and G below, 17 to about 72 gates.
     - A to D also drop the junction of a stem into a bar along the edge
       rows. G drops that of a tee of wide lines at the edge and adds
       junctions on a 45 degree line 20 wide. Not a fix.
   * - The same slot end 12 rows above the last row: 2 pixels in the last
       row (found in this run)
     - As above, mirrored.
     - As above.
     - Listed as a strict expected failure.
   * - The same slot end turned on its side, 12 columns from the line's
       first or last column (review R5-4)
     - As above, with the column outside the line.
     - Not studied further.
     - Listed as a strict expected failure.
   * - Right-angle bends of lines 13 and 16 wide: 4 junction pixels each
       (review R4-3)
     - The plateau edge running to the inner corner is level, so the ring
       holds three runs: both arms and that edge. Its bits match those of a
       true tee.
     - Telling the edge apart needs the widths or slopes of pixels two steps
       out, which the ridge banks do not hold. New bank bits, not spares.
     - Not a fix.
   * - Square ends of slanted traces (review R4-4) and acute corners (review
       R3-3): width calls at the corners
     - The corner pixels fall, but they are narrow across their row or
       column, so the across test keeps their calls.
     - Rule E drops the across term at a tip, 16 to 32 gates in ``ridge``.
       Rule F drops it where a diagonal neighbor is wider and the three
       opposite fall, which needs the four diagonal terms of the slope test
       apart, more than 60 gates.
     - Neither clears a corner, and each loses a call that review R3-1
       added. Not a fix.

Slot end near a swath edge
--------------------------

At the slot end's junction pixel (row 0, column 5 of the test image), the
ring bits are set at positions 1, 4 to 6 and 11. Position 1 is the plateau
edge at column 4, repeated above the swath, position 11 is the same edge two
rows down, and positions 4 to 6 are the first row's own ridge east of the
center. A stem 5 pixels wide that meets a bar 2 rows high along the first
row gives the same bits, with the stem in place of the plateau edge and the
bar's ridge in place of the first row's. The whole image has a junction
where such a stem meets a plane beyond the edge, so that call is true, while
the slot end's is not. The level and copper ridge bits that the decision
reads cannot tell the two apart. The widths can in these two shapes, 24 to
30 along the plane beside the slot and 2 to 8 along the bar, so rule G acts
where the level bit is made, in ``ridge``, which still has the width.

The rules tried, each in the junction test alone:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - rule
     - change
     - cost in the RTL
   * - A
     - Slope pixels of the first and last rows count as level.
     - One NAND2 of the row's two inside flags and one AO22 or OA22 a pixel
       on ``stage8_new_level`` in ``ridge``, 17 gates.
   * - B
     - For a center in an edge row, the outside ring position in its own
       column counts as set.
     - ``ridge_decide`` holds no flag for the decided row's edge at the
       beat being decided. The stage-9 flags run one beat ahead and can
       belong to the next row at a row's last beat. Needs a new flop, and
       32 OR gates.
   * - C
     - For a center in an edge row, the ring row two rows outside is empty.
     - Ring rows 0 and 4 and their two east lead bits gated by the far and
       near inside flags, 36 AND gates and 2 shared, about 50 with the
       masters that the groups hold.
   * - C1
     - As C, in the first row only.
     - 18 AND gates and 1 shared.
   * - D
     - Every outside row of the ring is empty.
     - Ring rows 0, 1, 3 and 4, about 72 AND gates.
   * - G
     - A ridge pixel of the first or last row at least 16 wide is not level.
     - One AO22 or OA22 a pixel on ``stage8_new_level`` in ``ridge``, with
       the level bit, the row's two inside flags and the width's top bit,
       and one shared gate for the flags, 17 gates.

``scripts/edge_junction_study``, hand-checked shapes (junction pixels, with
"wrong" where they are not the right ones). The last three shapes come from
the review of rule G:

.. code-block:: text

   slot end at row 0: release 3.0 0, A 0, B 0, C 0, C1 0, D 0, G 0
   slot end at row 1: release 3.0 0, A 0, B 0, C 0, C1 0, D 0, G 0
   slot end at row 2: release 3.0 0, A 0, B 0, C 0, C1 0, D 0, G 0
   slot end at row 12: release 3.0 2 (wrong), A 0, B 0, C 0, C1 0, D 0, G 0
   slot end 12 rows above the last row: release 3.0 2 (wrong), A 0, B 0, C 0, C1 2 (wrong), D 0, G 0
   stem into a bar in the first two rows: release 3.0 2, A 0 (wrong), B 0 (wrong), C 0 (wrong), C1 0 (wrong), D 0 (wrong), G 2
   stem into a bar in the last two rows: release 3.0 2, A 0 (wrong), B 0 (wrong), C 0 (wrong), C1 2, D 0 (wrong), G 2
   tee of a trunk 16 wide and a branch cut by the first row: release 3.0 2, A 0 (wrong), B 2, C 2, C1 2, D 2, G 0 (wrong)
   tee of a trunk 16 wide and a branch cut by the last row: release 3.0 2, A 0 (wrong), B 2, C 2, C1 2, D 2, G 0 (wrong)
   45 degree line 20 wide through both edges: release 3.0 0, A 0, B 0, C 0, C1 0, D 0, G 4 (wrong)

Random images, junctions in the three rows at each swath edge, against the
315 junction pixels that the whole images have in those rows:

.. list-table::
   :header-rows: 1

   * - rule
     - swath calls
     - with no whole-image call near
     - whole-image calls found
     - lost against release 3.0
     - gained
   * - release 3.0
     - 105
     - 25
     - 85
     - 0
     - 0
   * - A
     - 76
     - 15
     - 65
     - 20
     - 0
   * - B
     - 85
     - 14
     - 79
     - 6
     - 0
   * - C
     - 111
     - 23
     - 103
     - 7
     - 25
   * - C1
     - 115
     - 24
     - 105
     - 3
     - 23
   * - D
     - 137
     - 38
     - 123
     - 11
     - 49
   * - G
     - 105
     - 25
     - 85
     - 0
     - 0

Rules A to D lose true calls that release 3.0 makes. C and C1 find more of
the whole image's junctions than release 3.0 does, because an empty row
outside lets a branch along the edge count as its own run, but they lose the
stem into a bar in the first row. With rule A in the model, both slot-end
expected failures pass, both stem tests fail, and the committed cases of four
bench runs (``framing_gap``, ``overflow``, ``random`` and ``ring``) no longer
match the generator.

Rule G and its review
---------------------

Rule G gave release 3.0's calls at every edge of the random images, where no
ridge along an edge row reaches 16, and dropped both slot ends' pixels while
keeping the stems'. It was written into the specification and the model as
a patch, with the RTL's one line, and every model test passed with the two
slot-end expected failures turned into passing tests. The workload image
then gave 318, 418, 168, 502 and 46 records of classes 0 to 4 (50 junction
records before). A bench case with such a slot in the second swath of
``bands`` passed on the patched RTL, and release 3.0's RTL failed it at the
first of its two extra junction records (class 4, row 0, beat 833). The bench passed 16 of 16 on the patched RTL with the
regenerated cases.

The review found the rule wrong (design review, R5-1 to R5-3). A tee of a
trunk 16 wide and a branch cut by the edge loses its true junction, because
clearing the trunk's edge-row ridge takes the trunk out of the ring. A 45
degree line 20 wide gains four junction pixels, because its edge-row ridge
holds pixels 16 and 15 wide and clearing only the 16 splits it. The four
junction records that the workload lost came from a plane's notch whose
plateau junctions lie in rows 20 and 21 at any height of the swath, so the
rule hid them only because those rows were the edge rows. Every width bound
splits the edge-row ridges of slanted lines whose widths straddle it, and a
bound of 30 still loses the tee of lines 30 wide. The review's three
variants failed as well. The patch was not kept.

Layout trial
------------

While the review ran, a draft of a metal-only layout stage, not kept in the
tree, applied rule G's netlist change to copies of release 3.0's final
database. It moved no cell, used only spares as new drivers, routed new wire
on M1 to M5 alone with no violation, and kept hold at +5.4 ps at SS and
+8.5 ps at FF. Each pixel whose level net lost all its loads had that net's
old wire removed, which for pixel 0 took wire off V5 to M7. Three mappings
were tried, each timed with extracted parasitics at SS:

.. list-table::
   :header-rows: 1

   * - mapping
     - spares
     - nets rerouted
     - worst setup, 1,000 ps
     - worst setup, 833 ps
   * - release 3.0, no change
     -
     -
     - +176.0
     - +9.0
   * - the nearest group a pixel, an AO22x1 or OA22x2, or an AOI22x1 or
       OAI22x1 with an INVx1, after the level gate
     - 28 in 5 groups
     - 66
     - -38.7 (``written[6][1]``)
     - -200.9 (``written[6][1]``)
   * - the gate on the level gate's input with the most slack where that
       input had 14 ps or more to spare, the width bit from its least loaded
       inverted net, pixel 0 in the ridge-channel group beside its flop and
       the rest in the three state-channel groups, and an OA22x2 alone for
       each group's most critical pixel, with BUFx2 repeaters for the rest
     - 38 in 4 groups
     - 75
     - +72.3 (``east_level[4][0]``)
     - -94.7 (``east_level[4][0]``)
   * - as the second, with the OA22x2 given to another pixel
     - 38 in 4 groups
     - 75
     - +72.3
     - -94.7

The groups nearest the level gates stand 27 to 45 um from them and from the
width nets, and the round trip costs 72 to 180 ps at SS, where release 3.0
has 64 to 143 ps of slack at the ``written`` data pins at 833 ps. Part of
the cost falls on the old level logic itself, since the width bit's net
lies on that path and the spare's input loads it. Only the level gate's own
inputs can be gated, because every net one level deeper has other loads.
A fix on this path could close at 1.0 GHz but not at 833 ps without spares
placed nearer, which a metal-only change cannot move.

A draft spare mode of ``scripts/eco_patch``, also not kept, derived the same
change from the patched RTL's synthesis and mapped it onto 16 spares, an
AO22x1 or OA22x2 each from the nearest group with one free, with 58 nets to
reroute. Its simulation check passed on all 8,944 points, and the
equivalence check proved the change, applied to release 3.0's final
netlist, equal to the patched RTL. Chosen by distance alone, some of its
spares stood 120 to 142 um away, and the layout stage's estimate at 833 ps
gave -331.7 ps. The closing ECO's stage, ``flow/eco.tcl``, refuses to
rewire the spares and their tie nets, which the placement marks so that
repair never touches them; the draft stage cleared the mark for the edit
and set it again.

Tests added
-----------

The model tests now hold the shapes that a fix at the swath edges must keep:
a slot end at rows 0, 1 and 2 with no junction, a stem into a bar along the
first and along the last two rows with its two junction pixels, the tee of a
trunk 16 wide and a cut branch at either edge with its two junction pixels,
45 degree lines 10 to 32 wide through both edges with no junction, and a
line end 2 rows high along each edge with its end point. The slot end 12
rows above the last row and the slot ends near the first and last columns
are strict expected failures beside the one at the first row. Rule A makes
both stem tests fail, rule G makes the two tee tests and the line 20 wide
fail, and a line 3 rows high makes the end-point test fail.

A line 3 pixels wide through the first row with a branch 3 wide along rows
0 to 2 gives no junction. Repeated above the swath, the branch is a bar 6
rows high, so this is the miss of review R4-6 at an edge.

Not run
-------

The random images stand in for real substrate content at swath edges, and a
call counts as true by the whole image's result within 2 pixels, which is
the model's own rule and not an independent truth. Rules A to F were not
written into the RTL. No ECO layout was signed off, and the trial layouts
were timed by the stage's own timer with extracted parasitics, not by the
sign-off command.
