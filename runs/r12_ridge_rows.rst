R12: ridge rows, a third bank group and spare cells for release 3.0
===================================================================

Release 2.1 removed the width calls at line ends and convex corners with the
slope test, but its review left a spur 3 pixels wide and 2 long, and a notch
4 wide and 2 deep, with no call at all (R3-1). The end-point and junction
classes also misclassified the crossing of 3-pixel lines, the tee of
4-pixel lines and every convex corner, because the 3x3 window cannot tell
whether a neighbor is itself a ridge pixel. Release 3.0 moves the slope test
into the RTL and model, adds the tests that need two more rows, and builds a
new base layout with spare cells. The model's figures below come from
``model/ridge.py`` at the commit that holds this record, against release
2.1's model (the patch of f224e19 applied to its model). The layout figures
are those of run S15.

Rule
----

A falling ridge pixel keeps its width calls when it is narrow across its row
or column: its two neighbors along that line are narrower, or one is
narrower and the other equal with a narrower pixel beyond it. End points
need release 2.0's tip test and at most three copper ridge neighbors in one
run. Junctions need three runs of non-falling copper ridge pixels on the
ring of radius 2, with gaps of one pixel closed. These tests read rows T - 2
to T + 2 of the ridge test's row T, so the classes are decided for row
D = T - 2 and the records come from row y - 18 instead of y - 16
(specification, Ridge and rule check).

The first form of the rule, reviewed before any RTL, counted end points on
the ridge neighbors alone and junctions on the ring without closed gaps. The
review (design review, Release 3.0 review) showed 1,711 false end points on
slanted traces (R4-2) and junctions in every row of a line 31 pixels wide
(R4-3). Two other forms were tried on the same shapes and dropped: leaving
out only the diagonal falls from the junction ring brought junctions back at
every line end, and limiting the across test to falls along a row or column
lost the notch of R3-1.

Model figures
-------------

Flags per class 0 to 4 with min_width 6, nominal 10, nick_tol 1 and
min_space 6, in a window round each shape.

.. list-table::
   :header-rows: 1

   * - shape
     - release 2.1
     - release 3.0
   * - end of a line 10 pixels wide (rows above the swath's last)
     - 0, 0, 0, 10, 0
     - 0, 0, 0, 2, 0
   * - end of a line 3 pixels wide
     - 28, 28, 0, 3, 0
     - 28, 28, 0, 2, 0
   * - spur 3 wide and 2 long off a line 10 wide
     - 0, 0, 0, 7, 0
     - 2, 4, 0, 2, 0
   * - notch 4 wide and 2 deep in a plane's edge
     - 0, 0, 0, 4, 0
     - 0, 0, 4, 2, 0
   * - crossing of 3-pixel lines
     - 23, 24, 0, 5, 0
     - 27, 28, 0, 0, 5
   * - tee of 4-pixel lines
     - 42, 42, 0, 2, 0
     - 42, 42, 0, 0, 4
   * - convex corner of a plane
     - 0, 0, 0, 15, 0
     - 0, 0, 0, 1, 0
   * - trace 10 wide at 30 degrees
     - 0, 0, 0, 0, 0
     - 0, 0, 0, 0, 0

Records per class on the workload image's checked rows, with the workload's
rule fields. Release 3.0's workload image holds the hand-checked shapes in
band 9, so both images are given.

.. list-table::
   :header-rows: 1

   * - image
     - release 2.1
     - release 3.0
   * - release 2.1's workload image, 25 rows
     - 107, 303, 131, 1,900, 16 (2,457)
     - 110, 312, 137, 461, 52 (1,072)
   * - release 3.0's workload image, 22 rows
     - 314, 397, 155, 1,939, 12 (2,817)
     - 318, 418, 168, 502, 50 (1,456)

The bench's ``workload`` run gives the 1,456 records of the second row.

Memory plan and its cost
------------------------

The ridge results that the decision needs take 16 bits a pixel: copper
ridge and level bits of three rows, a level bit of a fourth, tip bits of
two rows, the width state and candidates of row T - 1, the width flags of
row T - 2 and one north-north comparison. The state word is full, so four
more ``fakeram7_256x256`` banks hold them, word c in bank c mod 4, read at
t + 7 and written back at t + 10 (specification, Memories and their
schedule).

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (patched synthesis, ECO layout)
     - release 3.0
   * - synthesized cells
     - 18,546
     - 22,384
   * - flops
     - 4,697
     - 5,548
   * - standard-cell area at synthesis
     - about 2,717 um2 (release 2.0)
     - 3,268.2 um2
   * - macros
     - 8 (22,344 um2)
     - 12 (33,516 um2)
   * - die
     - 294.192 x 184.680 um, 54,331 um2
     - 356.400 x 223.560 um, 79,677 um2
   * - spare cells
     - none
     - 234 (208 gates, 26 ties), 21.8 um2

The die grows by 47%, so the die-area goal stays pending
(``signoff/pending``) until it is agreed again.

Layout and closing ECO
----------------------

The flow placed the six bank columns by query, the spare groups after global
placement, and routed the design at 833 ps. Global route after repair left
10 tracks of overflow on 10 gcell edges (11.2% of the resources used, the
tightest area at 102%, at (138, 120) um in the gap), and detailed routing
ended with 0 router markers. The first
routed layout missed the fast grade's setup by 16.9 ps on ``m_rec_tready``
into ``u_rec_build.stored_q[1]`` and hold at FF by 2.3 ps on ``scan_in[6]``
into the scan input of ``u_rec_build.gen_slot[11].entry_q[55]``, both in
sign-off's timer, after global-route repair had left the setup path at
-20.5 ps on its own estimate. The setup path ran through a hold buffer of
28 ps in front of the D pin, whose hold slack at FF was 22 ps, and the
pointer register's clock leaf sees the edge 68 ps before the slot register
that the port budget is counted from. The closing ECO (``flow/close.eco``,
run by the route target) takes that hold buffer out and puts one in front of
the scan input. The flow's figures went from -14.4 to +10.7 ps setup at SS
and from +1.1 to +2.0 ps hold at FF, with 1 cell added, 1 removed, none moved
and 3 nets rerouted. Sign-off then gave hold at FF of +0.1 and +0.8 ps on
two more scan inputs, ``scan_in[5]`` into
``u_ridge_decide.next_final_b[9]`` and ``scan_in[7]`` into
``u_rec_build.gen_slot[11].entry_q[36]``, which the flow's timer had at
+2.0 ps or more (run S15, Before this run). The change file of 3bfd1f3 buffers both as well:
3 cells added, 1 removed, none moved, 7 nets rerouted, and the flow's hold at
FF +8.5 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed layout
     - after the closing ECO (S15)
   * - setup at SS, 833 ps
     - -16.9 ps
     - +9.0 ps
   * - setup at SS, 1,000 ps
     - +150.5 ps
     - +176.0 ps
   * - hold at FF
     - -2.3 ps
     - +6.2 ps (functional), +5.1 ps (shift)

What was not run
----------------

The spares' leakage is in the power figures but not reported on its own.
The ECO stage was run only with the closing change file; no spare-cell fix
has been made yet.
