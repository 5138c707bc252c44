guimbard-drc specification
==========================

guimbard-drc is the design-rule check engine of one TDI camera in the substrate
AOI image processor. It takes one binarized camera line of 16,384 pixels every
1,024 cycles of a 1.0 GHz clock, computes each pixel's distance to the opposite
polarity, finds the ridges of copper and space, checks their widths against a
rule set chosen by column band, and streams one 48-bit record per beat and
violation class to the result DMA. The block is hardened flat on ASAP7 as one
level, ``guimbard_drc``, with twelve 256x256 single-port SRAM macros.

This document is the function, the microarchitecture and the physical plan.
The ports, the ring fields, the record and the outcome of every collision are
in the guimbard-drc interface description, and the Python reference
model in ``model/`` follows both exactly.

Terms and sizes
---------------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - D
     - 15
     - saturation of every distance (the RTL parameter ``D``; 11 to 15 are legal)
   * - line
     - 16,384 pixels
     - one camera row, sent as 1,024 beats of 16 pixels
   * - beat
     - 16 pixels
     - bit i of beat c is column 16c + i; 1 is copper, 0 is space
   * - swath
     - 16 to 65,536 lines
     - the lines between two beats that carry TUSER
   * - band
     - 1,024 columns
     - column x is in band x div 1024 (16 bands, 64 beats each)
   * - S
     - 3
     - skew in beats between a word's history and its run state
   * - K
     - 4
     - cycles between the line read and the state read of one word

Normal operation
----------------

You send a swath as consecutive lines. The 1,024 beats of a line must come on
consecutive cycles: beat 0 carries TLAST low, beat 1,023 carries TLAST high.
Beat 0 of the first line of a swath carries TUSER. A swath has at least 16 and
at most 65,536 lines, so that every row has its own number in the record's
16-bit line field. Gaps of any length are allowed between lines. The engine has
no TREADY on its input and never stalls.

While input row y arrives, the engine evaluates the distances of center row
r = y - 15, the ridge test of row T = y - 16 and the classes of row D = y - 18.
The records of row D therefore leave during input line D + 18. The rows are
counted in the order of the accepted lines, across swath boundaries. Because
the engine learns that a swath has ended only from the next TUSER, the first 18
lines after a swath finish its last 18 rows (the drain). A swath of 16 or 17
lines lets the drain of the swath before it run into the swath after it. To
finish the last swath of a scan, you send 18 more lines of any content, for
example a swath of 18 lines. After a core reset or a framing error there is no
previous swath, and the first 18 lines of the next swath report nothing.
These row offsets, and the record latency of 12 cycles (see Records), are the
same for every legal D from 11 to 15.

Rows and columns outside
~~~~~~~~~~~~~~~~~~~~~~~~

For row r of a swath of N lines, a row y is inside when 0 <= y < N. During the
drain, the rows of the new swath are outside the old one. A column x is inside
when 0 <= x < 16384. An outside pixel is never of the opposite polarity of
anything, and in the ridge window it repeats the center.

Vertical distance
~~~~~~~~~~~~~~~~~

For pixel p(r, x) of polarity q:

- down(r, x) is the least j in 1 to D for which row r + j is inside and
  p(r + j, x) differs from q, or D if there is none.
- up(r, x) is D in row 0. In a later row it is 1 if p(r - 1, x) differs from q,
  else min(up(r - 1, x) + 1, D).
- v(r, x) = min(up(r, x), down(r, x)), from 1 to D.

up is the run state. It is kept per pixel from one row to the next in the
state banks.

City-block and chessboard distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For pixel (r, x) of polarity q and each inside column x' = x + dx with
\|dx\| <= D - 1, let u(x') be 0 if p(r, x') differs from q, else v(r, x').
Then

- city(r, x) = min(D, min over dx of \|dx\| + u(x + dx))
- chess(r, x) = min(D, min over dx of max(\|dx\|, u(x + dx)))
- width w(r, x) = city(r, x) + chess(r, x), from 2 to 2D, bit-exact against
  the model. It is carried in 5 bits.

The RTL evaluates both as thermometer codes. city < k holds when some inside
neighbor with \|dx\| < k has u < k - \|dx\|, and chess < k when some inside
neighbor with \|dx\| < k has u < k. city is the number of k in 1 to D for which
city < k is false, and the same holds for chess.

Ridge and rule check
~~~~~~~~~~~~~~~~~~~~

The ridge unit works in two steps. The ridge test of row T looks at the 3x3
window of width and polarity and at two more pixels along the row. Its results
are kept for four rows, and the classes of row D = T - 2 are decided from the
ridge results of rows D - 2 to D + 2.

The ridge test looks at the 3x3 window of width and polarity around pixel
(R, x) on rows R - 1 to R + 1. An inside neighbor n is present when it has the
polarity q of the center c, and its window width nw(n) is then w(n). An inside
neighbor of the other polarity is not present and has nw(n) = 0. An outside
neighbor counts as present with the center's width, nw(n) = w(c). The window
thus repeats the center across the edges of the swath and the line, so that
these edges make no ridge by themselves.

The center is a ridge pixel when, for at least one of the four axes (west and
east, north and south, north-west and south-east, north-east and south-west)
with neighbors a and b, w(c) >= nw(a), w(c) >= nw(b), and w(c) is greater than
at least one of them.

A ridge pixel falls toward an end when some inside neighbor n of its polarity
is wider, nw(n) > w(c), and each of the three neighbors opposite n (the
neighbor four steps round the ring from n and the two beside that one) is
outside, of the other polarity, or narrower, nw < w(c). Such pixels lie on the
bisector of a convex corner and at the end of a line, where the width is
counted to the nearby end edge and says nothing about the width across the
line. The width classes 0, 1 and 2 skip them. Along a line, and at a neck, some
neighbor opposite a wider one is of equal or greater width, so the test leaves
them alone. An outside neighbor is never wider. It counts as narrower only
when the wider neighbor runs along its edge, east or west of a row outside
the swath, or north or south of a column outside the line, so that a line
that crosses the first or last row of a swath gets no width calls at its
corners there while a neck in that row keeps them. Release 2.0 has no such
test and flags these pixels. Release 2.1 adds it as a functional ECO on the
release 2.0 layout.

A ridge pixel is narrow across when, along its row or along its column, its
two neighbors are narrower, or one neighbor is narrower and the other is of
equal width with a narrower pixel beyond it. Narrower means inside and either of
the other polarity or of smaller width. An outside pixel repeats the center and
is never narrower. Along the row the test reads columns x - 2 to x + 2, along
the column rows T - 2 to T + 2. The base of a spur or notch one or two rows
deep falls toward its free end but is narrow across, so it keeps its width
calls. The bisector of a convex corner has a plateau of three or more equal
pixels along both its row and its column, so it stays skipped. A ridge pixel is
sized when it does not fall toward an end or is narrow across. The width
classes 0, 1 and 2 apply to sized pixels only.

End points and junctions are decided on the copper ridge pixels of rows
D - 2 to D + 2. A pixel is level when it is a copper ridge pixel that does not
fall toward an end.

A copper ridge pixel passes the tip test when its continuation neighbors, the
present neighbors with nw(n) >= w(c), outside ones included, are at most three
and lie in one run round the ring north, north-east, east, south-east, south,
south-west, west, north-west. It is an end point when it passes the tip test
and at most three of its eight neighbors are copper ridge pixels, in one run
round the ring. No neighbors pass both tests, so a copper ridge pixel with no
continuation neighbor passes the tip test, and an isolated copper ridge pixel
is an end point. An outside neighbor counts as a copper ridge pixel here, so
that a line that crosses an edge of the swath or the line ends nowhere there.
The tip test keeps out the single ridge pixels that the steps of a slanted
edge leave, and the neighbor test keeps out the pixels along a bisector and
round a branch point, whose ridge neighbors lie on two sides.

A copper ridge pixel is a junction when the 16 pixels at distance 2 round it
(the ring of the 5x5 block) hold at least three runs of level pixels, once
every unset ring pixel between two set ones is taken as set. Outside the swath
or the line, this ring repeats the nearest inside pixel of its column or row.
The ring of radius 2 lets a ridge two pixels wide count as one branch, and
the closed gaps let two parallel ridges two pixels apart, such as the edges of
the saturated plateau of a line wider than 2D, count as one. The level pixels
leave out the bisectors that run into the corners of a line end, which would
otherwise make a junction where they meet the line's ridge.

A ridge pixel is flagged in these classes:

.. list-table::
   :header-rows: 1

   * - class
     - name
     - condition on a ridge pixel
   * - 0
     - copper below minimum width
     - q = 1, sized, w < min_width
   * - 1
     - copper nick
     - q = 1, sized, w + nick_tol < nominal
   * - 2
     - space below minimum spacing
     - q = 0, sized, w < min_space
   * - 3
     - open candidate (skeleton end point)
     - end point
   * - 4
     - short candidate (skeleton junction)
     - junction

The four limits come from the rule set that the band map gives the beat's band,
in the rule fields that were in force when the row's ridge test ran. A pixel can
be in several classes. A class whose enable is clear is never reported.

The table gives what these tests find on common shapes with min_width = 6,
nominal = 10, nick_tol = 1 and min_space = 6, away from the edges of the swath
and the line unless the shape says otherwise.

.. list-table::
   :header-rows: 1

   * - shape
     - widths across
     - what is flagged
   * - line 3 pixels wide
     - 2, 4, 2
     - the middle column is a ridge and is sized, so the width classes apply
       to it, and no end point or junction
   * - line 4 pixels wide
     - 2, 4, 4, 2
     - both middle columns are sized ridges, and no end point or junction
   * - end of a line 3 to 20 pixels wide
     - 2 across the last row
     - one end point at each corner of the last row, and no junction. The
       bisectors fall toward the corners and have plateaus along their rows
       and columns, so they get no width class. The ridge between them keeps
       the classes of the line up to the end, so a line 6 to 8 pixels wide,
       where w + nick_tol < nominal, keeps class 1 there
   * - end of a slot 10 pixels wide in a plane
     - as for the line, in space
     - no class 2
   * - end of a line 4 pixels wide
     - 2, 4, 4, 2 behind the end row
     - class 0 in every row but the end row, whose pixels fall toward the
       row behind it
   * - spur 3 pixels wide and 2 long off a line 10 pixels wide
     - 2, 4, 2 across the spur's middle row
     - class 0 on the spur's middle row, which falls toward the free end but
       is narrow across
   * - notch 4 pixels wide and 2 deep in a plane's edge
     - 2, 4, 4, 2 across the notch
     - class 2 in the notch
   * - neck 4 pixels wide in a line 10 pixels wide
     - 2, 4, 4, 2 at the neck
     - class 0 at the neck, whose neighbors along the line are wider on both
       sides
   * - tee of lines 3 pixels wide, crossing of lines 3 pixels wide, tee of
       lines 4 pixels wide
     -
     - junctions at the branch point and no end point round it
   * - line that crosses the first or last row of a swath
     -
     - no end point or junction at the edge
   * - plane
     - rising by 2 a row to 30, 15 pixels inside its edge
     - no ridge where the width is 30, except in the first row that reaches
       it; along the bisector of each convex corner every pixel is a ridge
       that falls toward the corner, so no width class applies to it, and the
       tip is the one end point
   * - 45 degree line 12 pixels wide with square ends
     -
     - class 0 at the tips of the acute corners, which are narrow across
       their rows and columns

Records
~~~~~~~

For each beat of row R and each enabled class with at least one flagged pixel,
the engine generates one record. The records of a beat are generated in class
order. Each generated record takes the next 16-bit sequence number, whether it
is queued or dropped, so the DMA sees a gap where records were lost. Each is
counted in the counter of its class.

The records of the beat sampled at clock edge n are written into the queue at
edge n + 12, and the class counters, the overflow counter and the sequence
number step at that edge, whether the records are queued or dropped. The queue
holds 16 records, the one on ``m_rec_tdata`` included. A record written into
an empty queue at edge n + 12 is on ``m_rec_tdata``, with ``m_rec_tvalid``
high, right after that edge.
At each edge, with m records offered and o records held before the edge, the
first min(m, 16 - o) records are queued and the rest are dropped whole and
counted as overflow. A pop at the same edge does not make room for them.

Rule sets
~~~~~~~~~

The ring carries four rule sets (min_width, nominal, nick_tol and min_space,
5 bits each), five class enables and a band map of 2 bits per band. Together
they are the rule fields. The reset set R0 is all zero, so it enables no class.
A row is checked with the rule fields in force when its ridge test ran, which
is two lines before its records are made.

Every swath start fetches the committed rule fields through a handshake (see
Clock domains). The fetched fields apply from the first beat of the ridge test
of the swath's row 0. A swath whose fetch has not finished by then keeps the
set in force. A fetch applies only to the swath that started it. When a swath
starts while an earlier fetch is still running, its own fetch starts as soon
as that one has ended, and the earlier fetch then applies to no swath.

The core raises its request two core cycles after the TUSER beat, and the
ring side copies the shadow 2 to 4 ring cycles later. The fourth allows for a
synchronizer flop that resolves late. The copy is therefore made 22 to 42 ns
after the TUSER beat when no other fetch runs. A fetch that waits for a
running one, or for the acknowledge of an earlier handshake to fall, copies
the shadow at most 12 ring cycles and 10 core cycles after its TUSER beat,
which is 130 ns at either grade. A copy that falls while the ring is in
reset is made at the first ring edge out of reset, and returns R0. A set
committed by a ``ring_update`` before a swath's TUSER beat is the set that
its fetch returns, unless a ring reset comes between. One committed after
the copy applies from the next swath, and one committed in between gives
either the whole old set or the whole new one.

Status
~~~~~~

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - counts
   * - class count 0 to 4
     - 32
     - generated records of the class, queued or dropped
   * - overflow count
     - 32
     - dropped records
   * - framing error count
     - 32
     - framing errors

Counters wrap. A core reset clears them. The class and overflow counters step
at the edge where the records are queued or dropped (see Records), and the
framing error count at the edge given under Framing errors. A snapshot holds
the counters as they were before the edge at which the core takes it.

Framing errors
~~~~~~~~~~~~~~

A framing error is any of these:

- TVALID low in a cycle after beat b of a line, for b below 1,023
- TLAST high on a beat other than 1,023, or low on beat 1,023
- TUSER high on a beat other than 0
- TUSER high on beat 0 of a line while the current swath has fewer than 16
  complete lines
- TUSER low on beat 0 of a line while the current swath has 65,536 complete
  lines

Let beat e be the first missing or faulty beat of the broken line. The faulty
beat is discarded. A faulty TUSER beat (TUSER with TLAST, or TUSER before 16
complete lines) therefore starts no swath and does not toggle the parity,
and the current swath is aborted with every drain still running. The records
of beats 0 to e - 3 of the row that the broken line decides (row y - 18) are
reported as usual. Those of beats e - 2 and e - 1 are cancelled, because the
junction test of beat e - 2 reads widths that need beat e, and so are the bank
writes still in flight. A cancelled record takes no sequence number and is
counted nowhere. When e is 0 the line before was complete, and only the
faulty beat is lost. The error is counted at edge n + 2, where n is the edge
that samples the faulty beat or the first missing one.
The aborted swath is never drained, and an abort also ends every drain still
running, of the swath before it and of the one before that. The engine then ignores beats up to the next beat with
TUSER, which starts a new swath with no previous one.

While the engine waits for TUSER after a reset or an abort, a beat without
TUSER is ignored and is not an error.

Swath parity and line numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted TUSER starts a swath and toggles the swath parity. The first
swath after a core reset has parity 0. A record carries the parity of the
swath that its row belongs to, the row's number in that swath (16 bits, 0 to
65,535) and the index of its beat. During the drain, records carry the old
swath's parity, line numbers and rule set.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - what it runs
   * - ``clk``
     - 1.000 ns in ``func``, 0.833 ns in ``func`` of the fast grade, 10 ns
       in ``shift``
     - the pipeline, the banks, the record queue, the counters
   * - ``ring_clk``
     - 10 ns
     - the serial chain, the rule shadow and the hold register

The block has two speed grades from one layout. The specification's grade
runs ``clk`` at 1.0 GHz. The fast grade runs it at 1.2 GHz, which raises the
line rate by the same factor, because a line still takes 1,024 cycles. Every
other limit is the same in both grades, the port budgets among them, which
are absolute times (see Budgets). The functional constraints take the core
period from ``CLK_PERIOD`` in ps, 1,000 by default. The layout is built at
833 ps and signed off at both periods.

The two clocks are asynchronous in ``func``. Two handshakes cross between
them, each with a four-phase request and acknowledge through two-flop
synchronizers. The synchronizer flops have no reset, so that a side that
leaves reset sees the other side's true level, and a side raises a request
only while it sees the acknowledge low.

Rule fetch
  At every accepted TUSER the core raises its request, or, when the last
  handshake is still running, once it has ended and the core sees its
  acknowledge low. The ring side copies the shadow into
  the hold register at the ring edge at which it sees the request, and raises
  the acknowledge. The core copies the hold register into its pending set when
  it sees the acknowledge, once no apply of the swath before is owed, and
  drops the request. The acknowledge falls when the ring side sees the
  request low.

Counter snapshot
  ``ring_capture`` clears the fresh bit and, when the snapshot handshake is
  idle, raises the ring side's request. The core copies all seven counters into
  its snapshot register in the cycle that it sees the request outside reset,
  and raises the acknowledge. When the ring side sees the acknowledge before any
  ``ring_shift`` since the capture, it loads the status fields of the chain from
  the snapshot register and sets the fresh bit. After a ``ring_shift`` the
  acknowledge still completes the handshake but loads nothing. You wait at
  least 8 ring cycles between ``ring_capture`` and the first ``ring_shift``.

In both handshakes the side that answers changes its held word (the hold
register, the snapshot register) only in the cycle in which it raises the
acknowledge. Its own reset neither changes the word nor raises the
acknowledge, and the acknowledge falls only after the request has fallen. The
requesting side loads the word only while its request is up and it sees the
acknowledge, so the word is stable whenever it can be loaded, and a side that
leaves reset never answers one request twice.

Bank clock schedule
~~~~~~~~~~~~~~~~~~~

Each bank's clock pin sees the edge earlier than the flops that drive its
inputs (``wd_in``, ``addr_in``, ``ce_in`` and ``we_in``). The lead is counted
from the earliest of those flops to the bank's clock pin, with nominal delays
at FF, and is 35 to 60 ps. Its bounds follow from these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - bank setup and hold on every input
     - 50 ps and 50 ps, at every corner
     - Liberty of ``fakeram7_256x256``
   * - bank clock to output
     - 218 ps, 240 ps with the 10% late derate
     - Liberty of ``fakeram7_256x256``
   * - launching flops' clock to QN at FF, early
     - 47 ps at the least (``SDFHx1``, light load)
     - hold paths into the banks, release 1.0 (S7)
   * - hold uncertainty, hold repair margin
     - 8 ps, 10 ps
     - the functional constraints, the flow
   * - register-to-bank setup slack at SS, at 833 ps
     - 128.5 ps at the least, with a lead of 97.6 ps at SS
     - release 2.0 (R10)
   * - bank-to-register setup slack at SS, at 833 ps
     - over 150 ps
     - release 2.0 (R10)
   * - bank gate enable setup slack at SS, at 833 ps
     - 93.6 ps at the least, with a lead of 94.0 ps at SS
     - release 2.0 (R10)
   * - lead at SS over lead at FF
     - 1.9 to 2.3
     - release 2.0 (R10)

Hold at a bank input, at FF. A flop that launches at *t_L* reaches the pin
after its clock to QN and the wire, at least *t_L* + 47 ps. The bank takes the
edge at *t_B* and holds for 50 ps, plus 8 ps of uncertainty and the flow's
10 ps of margin. Without a buffer the pin therefore needs *t_L* - *t_B* of at
least 50 + 8 + 10 - 47 = 21 ps. The 5% early and late derates take about 6 ps
from each side's tree below their common point, so the nominal lead must be
at least 33 ps. The lower bound is 35 ps. At SS the flops' clock to QN is over
100 ps, and the lead is never short.

Setup into a bank, at SS and at the fast grade's 833 ps. Each ps of lead
comes off the register-to-bank setup slack and off the setup slack of the
bank gates' enables, which the framing logic computes from the registered
TVALID. Without the lead the enables would have 93.6 + 94.0 = 187.6 ps and
the bank inputs 128.5 + 97.6 = 226 ps. To leave the enables at least 50 ps,
the lead at SS must stay under 137 ps, which is 60 ps at FF with the largest
ratio of 2.3 between the corners. The upper bound is 60 ps. At 1.0 GHz the
enables have 167 ps more, and the bound of 80 ps that release 1.2 held left
them 50 ps there. The bank-to-register paths gain the lead, and nothing
depends on that gain.

Bank-to-register hold, at SS. A bank's read data leaves its clock pin after
at least 196 ps (218 ps with the 10% early derate) and reaches the capture
registers through one or two cells. The lead comes off this margin, and at
SS a lead is about twice its FF value. The 5% derates count over the parts
of the bank's branch and of the registers' branches that the two do not
share, about 30 ps at SS where they share nothing but the clock port. Leads
of about 100 ps at SS then leave the read paths little hold slack once the
repair step has sized their cells for setup. The flow therefore aims at the
lower end of the bounds, 38 to 50 ps at FF, and starts the bank branch
from the register tree's trunk, so that the branch shares the root and the
first trunk net with the registers.

Hold repair margin. The flow repairs hold to 10 ps of slack on its own
estimate at global route. ``make hold_estimate`` sets that estimate against
the sign-off timer on the worst hold ends: the flow read at most 9.0 ps more
than sign-off at FF and 8.9 ps more at SS (run R10), so the margin covers
the difference, with about 1 ps to spare.

The bank branch
~~~~~~~~~~~~~~~

The eight bank clock gates are not part of the register tree. Before the
tree is built they are taken off the clock net and placed beside their
macros' clock pins, on the channel side, as ``ICGx8DC`` cells, so that each
drives its macro's clock pin with a sharp edge. Once the register tree
stands, the branch is built from ``BUFx12`` cells:

* Trunk tap. The trunk is every load of the root buffer that the ``clk``
  port drives: the tree builder's second level, and any leaf buffer that it
  hangs on the root. Release 2.x had one buffer in each quarter of the die's
  width. On release 3.0's outline the tree builder puts a single buffer
  under the root, and all three stores tap it. The
  flow finds them from the tree, and stops if the port drives more than
  the root or the root drives anything but buffers. Each store takes the
  trunk buffer whose x lies nearest the middle of its bank gates, and gets
  a copy of it beside it, on the root's net. The copy sees the edge when
  the trunk buffer does.
* Column. The copy drives one buffer half way from it to the top of the
  core and one half way to the bottom, each driving the two gates at its end
  of the store's column.

The edge then reaches each bank clock pin through three cells, against six
or seven to a register, but over column wires of up to 95 um, and the
branch alone gave leads of only 9 to 13 ps at FF (run R9, at the clock
tree stage). To reach the lead, the
flow puts delay stages under every trunk buffer, between it and its loads:
the first a copy of the trunk buffer, driving the loads that it drove, each
later one in front of the last and of the same size under every trunk
buffer. Because the stages sit under every load of the root, every register
gets them, also one whose clock gate the tree builder hangs on the root
(the state store's write gate at the fast grade's period, run R10). A later stage is the clock buffer (``BUFx12``, ``BUFx8`` or
``BUFx4``) with the least delay that brings every bank to a lead of at
least 38 ps at FF. Every register below the trunk gets the same stages, so
the skew stays as the register tree had it; the registers' insertion
delay grows by the stages' delay. Where a bank then leads by more than
50 ps, a stage of the same kind goes in front of its gate. The flow checks
the bounds before hold repair, keeps the branch, the stages and the gates
from later repair, and ``make hold_buffers`` fails when a routed lead at
FF lies outside the bounds of the bank clock schedule.

Register tree
~~~~~~~~~~~~~

The tree builder builds the register tree of ``clk`` without the banks. Its
skew at the registers, nominal, must be at most 30 ps at SS and 20 ps at FF
on the routed layout with extracted parasitics, the balance that release 1.0
had with the banks in the tree (26.9 ps and 16.6 ps, run S7). ``make
clock_skew`` holds these limits. The tree builder leaves some ungated leaves
early, because the gated leaves carry their clock gate's delay: before the
trim the skew was 34.3 ps at SS and 26.5 ps at FF (run R9, at the clock tree
stage). Each
leaf whose latest register sees the clock more than 5 ps before the median
register at FF therefore gets a buffer in front of its leaf buffer, of the
size that brings the leaf closest to the median at both corners, or, where
every buffer overshoots, a weaker leaf buffer. The distance at SS is divided
by the ratio of the median register's arrival at SS to that at FF (about
1.9), so that a ps at SS weighs as much of the tree as a ps at FF does. A
size that makes the leaf end after the latest register at either corner
would widen the skew that the trim narrows, and is not taken.

Resets
------

Each reset port is asynchronous and enters a two-flop synchronizer in its own
domain, which both asserts and releases the domain's reset at a clock edge. The
port drives no clear pin. All other flops use a synchronous reset or none,
because ASAP7's scan flops have no asynchronous reset. Every clock gate is
forced open while its domain's synchronized reset is asserted, so that a reset
reaches flops behind closed gates. Because the reset reaches every flop and
clock gate from one register, a reset that falls between two edges cannot
open the record port's data gate one edge ahead of the flop that holds TVALID.
The clock must run while a reset is low, and a reset must last at least 4
cycles of its clock. In ``scan_mode`` the synchronizers are bypassed from the
reset port, and a reset acts at every edge that sees it low.

If rst_n is first seen low at edge n of ``clk``, the core is in reset from edge
n + 2. The beats sampled at edges n and n + 1 are taken as usual, and a record
can still leave at those edges. A record on the port at edge n + 2 also leaves
when TREADY is high, because TVALID falls only after that edge. If rst_n is first seen high at edge n, the core
leaves reset at edge n + 2, and the first beat that it can accept is the one
sampled at edge n + 2. The synchronizer thus delays assertion and release
alike, and the core stays in reset for as many cycles as rst_n is low. The same
holds for ``ring_rst_n`` and the ring controls at the edges of ``ring_clk``.

In ``scan_mode`` the bypass removes both delays. If rst_n is first seen low at
edge n, the core is in reset from edge n, and a record on the port at edge n
still leaves when TREADY is high. If rst_n is first seen high at edge n, the
first beat that the core can accept is the one sampled at edge n. The ring
controls follow ``ring_rst_n`` in the same way.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves alone
   * - core (``rst_n``)
     - the pipeline, the record queue, the counters, the sequence number, the
       swath parity and framing state, the pending set, and the active set
       (to R0); the engine then waits for TUSER
     - the ring domain, the snapshot register and the snapshot acknowledge;
       the next swath fetches the committed set as usual
   * - ring (``ring_rst_n``)
     - the chain and the shadow; ``ring_sout`` is low
     - the hold register and the fetch acknowledge, and the core's active set,
       counters and traffic; a fetch that the ring side answers after the
       reset returns R0

Both handshakes survive a reset of either side alone. A reset of the
requesting side drops its request, and a falling request never transfers
data. A reset of the answering side leaves its acknowledge and held word
alone, so a handshake that it has answered completes with the word that it
holds. A capture while the core is in reset is answered only when the core
leaves reset, so when you shift after the usual 8 ring cycles the fresh bit
stays clear.

Microarchitecture
-----------------

The engine is a fixed-latency pipeline. Each stage carries a valid bit, and
each stage's data registers load only on that bit through a clock gate whose
enable is registered one cycle ahead in the unit that uses it.

.. list-table::
   :header-rows: 1

   * - unit
     - what it does
   * - ``pix_in``
     - registers the beat at the west edge, checks framing, counts beats and
       lines, and makes the stage valids, the abort and the gate enables
   * - ``line_store``
     - reads word c of line bank c mod 4, captures it, and writes back rows
       y - 15 to y two cycles after the read
   * - ``col_dist``
     - down distance and the polarity of the center and the row above, per pixel
   * - ``state_store``
     - reads the run state and the width history, and writes both back within
       three cycles
   * - ``run_state``
     - up distance from the run state, v = min(up, down), the new run state
   * - ``row_combine``
     - city-block and chessboard distance over 2D - 1 columns around each pixel,
       across three beats, and the width sum
   * - ``ridge``
     - the 3x3 window, the ridge, slope, across and tip tests and the width
       candidates by band for row T
   * - ``ridge_decide``
     - end points, junctions and width flags of row D, the class masks and
       the record fields
   * - ``ridge_store``
     - reads the ridge results of the four rows before row T, and writes them
       back with row T's within three cycles
   * - ``rec_build``
     - records, the 16-entry queue, the AXI4-Stream master, the counters and the
       snapshot register
   * - ``ring_regs``
     - the ring domain: chain, shadow, hold register and the ring side of both
       handshakes
   * - ``rule_fetch``
     - the core side of the rule fetch: pending and active sets

Memories and their schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank is one ``fakeram7_256x256`` behind the wrapper ``sram_256x256``,
which has its own clock gate enabled only in the cycles that the bank is read
or written. The three groups interleave on the two low bits of the beat index:
word c lives in bank c mod 4 at address c div 4. This is the multi-bank row memory
of the PCLF spatiotemporal filter for dynamic vision sensors (section III.A,
Memory Organization), applied to beats. A bank is read again four beats
later, so every word is written back within three cycles of its read.

.. list-table::
   :header-rows: 1

   * - group
     - banks
     - word c holds
   * - line
     - LB0 to LB3
     - rows y - 16 to y - 1 of beat c, 16 pixels each (row y - 16 in bits 15:0)
   * - state
     - SB0 to SB3
     - per pixel 16 bits: the history of beat c (width and polarity of the two
       previous rows, 12 bits) and the run state of beat c + S (4 bits)
   * - ridge
     - RB0 to RB3
     - per pixel 16 bits of the ridge results of beat c (below)

The state word is full, so the ridge results that the classes of row D need
from the rows before row T are kept in a third group. As the ridge test of row T
reads it, a pixel's field holds:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 6
     - copper ridge and level bits of rows T - 1, T - 2 and T - 3
   * - 1
     - level bit of row T - 4
   * - 2
     - tip bits of rows T - 1 and T - 2
   * - 4
     - row T - 1's sized and pending bits and its two width candidates
   * - 2
     - row T - 2's two width flags
   * - 1
     - whether the pixel two rows north of row T is narrower than row T's

The ridge test of a row knows the across test along its row and the column's
rows T - 2 to T + 1, except for the one case of a narrower north neighbor and
an equal south neighbor. Such a pixel is pending, and the next row decides it
from the pixel two rows south. The width candidates are the class limits
compared with row T's rule fields: for copper, w < min_width and
w + nick_tol < nominal, for space, w < min_space, each with its class enable.
The width flags are a candidate of a sized pixel. Every row's field moves one
row older at each write-back, and row D's flags, tip, copper ridge and level
bits then reach the decision two lines after its ridge test. The band map
and the enables of classes 3 and 4 in force at a row's ridge test go with
the row through three line registers of 34 bits, one for each of rows T - 1,
T - 2 and D, so that the decision and the record of row D use row D's rule
fields when the active set has changed since. The third is needed because the
active set can change a few cycles before the last beats of the row before it
are decided. The enables of classes 0 to 2 are already in the candidates.

The width of beat c needs v of beat c + 1, whose run state is read one beat
later. The run state is therefore skewed by S = 3 beats, and the run states of
beats 0 to 2 of every line are held in edge registers (192 flops). The state
group reads word c four cycles after the line group.

For the beat sampled at edge t:

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - t + 1
     - line bank read of word c
   * - t + 2
     - line word captured
   * - t + 3
     - line write-back of word c; down distance of beat c registered
   * - t + 5
     - state bank read of word c
   * - t + 6
     - state word captured; combine of beat c registered
   * - t + 7
     - width sum of beat c and new run state of beat c + 3 in the write
       register; ridge bank read of word c
   * - t + 8
     - state write-back of word c; ridge word and band limits of beat c
       captured
   * - t + 9
     - ridge, slope, across and tip results and width candidates of row T in
       the ridge write register
   * - t + 10
     - ridge write-back of word c
   * - t + 11
     - row D decided from beats c - 1 to c + 1, class masks and record
       fields of beat c registered
   * - t + 12
     - records written into the queue

In every cycle the line group reads bank c mod 4 and writes bank (c - 2) mod 4,
and the state and ridge groups read bank c mod 4 and write bank (c + 1) mod 4. No bank
access crosses a line boundary, so for whole lines gaps of any length are safe.
A broken line is handled by the abort, which cancels the writes still in
flight. The wrapper holds an assertion that a bank never sees a read and a
write in one cycle.

After reset the banks hold arbitrary data. Row y - 16 is never used for row 0,
and neither the history nor the ridge results are used for rows before the
swath, so no unwritten word reaches an output. The simulation model of ``fakeram7_256x256`` is the
project's own: a write replaces the word, a read returns the stored word, and
the output is undefined after a cycle with a write.

Clock gating
~~~~~~~~~~~~

Every data register group loads through a clock gate (``clock_gate``, an
``ICGx*`` cell with SE on ``scan_en``) whose enable is its stage valid. The
SRAM clocks are gated by their own accesses. The record output register's
gate opens in every cycle in which a record waits, and TREADY selects at the
flops whether they load. A gate's enable must settle ahead of the gate's
clock, which comes about 120 ps before the registers' clock, and TREADY,
550 ps into the cycle, cannot meet that at 833 ps. While the DMA stalls with
a record waiting, the 64 output flops are therefore clocked in every cycle
and hold their value. With clocks running and no beats,
only the trunk above the gates, the valid and framing registers and leakage
remain.

Scan
~~~~

Full scan in eight chains whose lengths are within 10% of each other is added
after synthesis. A chain enters the ring domain at most once, through a lockup
latch, and ends on no synchronizer's first stage. ``scan_out`` is tied low in
the RTL until the chains are stitched. The stitch orders each chain by place;
once the clock trees stand, each chain is ordered again by clock leaf, so that
consecutive flops share a leaf buffer or clock gate wherever they can. A
leaf is the net at the flops' clock pins. Each clock domain's leaves are
taken by their mean x and cut into the chains' shares, so that each chain's
leaves lie in one strip of the die. The chain takes its leaves in order of
decreasing clock arrival (nominal, at FF), so that at a change of leaf the
capturing flop sees the clock no later than the launching one, and the
flops of a leaf by nearest neighbour from where the last leaf ended. A
synchronizer's second stage follows its first. Each chain keeps its length
within one flop, its clock-domain order with its lockup latch, and its scan
pins, and the buffers that fed only the old order are removed.

Physical plan
-------------

The outline is a rectangle, width 1.6 times height, at 48% utilization (cells,
taps and macros over the core), with no keep-out regions. Macro halos are the
only blockages.

The twelve banks sit in six columns of two, flush with the north and south
edges, in data-flow order from the west: the two line columns, the two state
columns, the two ridge columns, then the east region. Within each group the two columns face each
other across a vertical channel. The west column is mirrored (FN north, S
south) so that its pins face east, and the east column is N north and FS
south. Facing macros then have each data pin at the same height, and the read
data of all four macros of a group lie toward the horizontal gap between the
rows.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west end of the gap
     - pixel pins and ``pix_in``
   * - line channel
     - line capture and write registers, ``col_dist``
   * - state channel
     - state capture and write registers, ``run_state``, ``row_combine``
   * - ridge channel
     - ridge capture and write registers, the window and the ridge test of
       ``ridge``
   * - east region
     - the class decision of ``ridge``, ``rec_build``, the record pins and output stage on the east
       edge, ``ring_regs`` under the ring pins on the north edge

Pins: pixels west, records east, ring north, clocks, resets and scan south.
Signals use M1 to M7 and may cross the macros on M5 to M7. Supply straps run on
M8 and M9 over lower straps that cross the macros' M4 supply pins. The grid is
sized for about 4.8 mW a macro (its Liberty power plus the specified 2.0 mW).

Size and outline
~~~~~~~~~~~~~~~~

Synthesis at D = 15 gives 22,384 standard cells: 5,548 flops, 69 clock gates,
4,483 inverters, 8 buffers and 12,276 logic cells, with 3,268.2 um2, and the
twelve macros. That is well under the estimate of 50,000 placed cells. D stays
at 15, the top of its range. Nothing is added to reach a size.

The outline follows from the netlist. The scan flops add 404.4 um2 and repair
is allowed 5%, so the cells take (3,268.2 + 404.4) x 1.05 = 3,856.3 um2 at
placement. The spare cells add 21.8 um2 and the macros 12 x 2,793 = 33,516.0
um2, and the taps take 0.31% of the core, as in release 2.x. At 48%:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core area
     - (3,856.3 + 21.8 + 33,516.0) / (0.48 - 0.0031) = 78,411 um2
   * - core height
     - sqrt(78,411 / 1.6) = 221.37 um, taken as 820 rows of 0.270 um
       (221.400 um), which keeps the north macros' M4 pins on their tracks
   * - core width
     - 1.6 x 221.400 = 354.240 um
   * - core, die
     - 354.240 x 221.400 um (78,428.7 um2) inside a die of 356.400 x 223.560
       um (79,677 um2)

The gap between the macro rows is 53.4 um, the channels 30 um and the east
region 56.0 um wide. Release 2.x had eight macros in a core of 292.032 x
182.520 um (die 54,331 um2), with a gap of 14.5 um and an east region 94.7 um
wide. The outline is fixed at RTL freeze.

Spare cells
~~~~~~~~~~~

The layout carries spare gates so that a later fix can be made in the metal
layers alone. Such a fix rewires the logic of one unit and adds a few gates,
rarely more than about 30: an inverted or swapped condition, a missing term,
a gate in front of a register or an output. A group therefore holds 16 gates
of the drives that the netlist uses most, with a tie cell for their inputs:

.. list-table::
   :header-rows: 1

   * - cells
     - use
   * - 4 ``INVx1``, 2 ``BUFx2``
     - inversions, buffering
   * - 2 ``NAND2x1``, 2 ``NOR2x1``
     - simple terms
   * - one each of ``AO22x1``, ``OA22x2``, ``AOI22x1``, ``OAI22x1``
     - muxes and two-level terms
   * - ``XOR2x1``, ``XNOR2x1``
     - compares and parity
   * - ``TIELOx1``, ``TIEHIx1``
     - every input of the group tied low; an open constant one for a fix

A fix of up to 30 gates draws on two neighbouring groups, so every region
gets at least two, and the regions with the most logic more. The groups
stand among the placed cells of the units that a fix would touch, by the
data flow:

.. list-table::
   :header-rows: 1

   * - region
     - units
     - groups
   * - west end of the gap
     - ``pix_in``
     - 2
   * - line channel
     - ``line_store``, ``col_dist``
     - 2
   * - state channel
     - ``state_store``, ``run_state``, ``row_combine``
     - 3
   * - ridge channel
     - ``ridge_store``, ``ridge``
     - 2
   * - east region
     - ``ridge_decide``, ``rec_build``
     - 4

That is 13 groups, 208 gates and 26 tie cells, 234 cells of 21.8 um2. Spares
hold no flops, because an unclocked flop is an unconstrained endpoint and a
clocked one would load the tree. The stage after global placement finds each
region from the macros and the units' placed cells, cuts those cells by y
into one slice per group and puts a group at each slice's median point. Every
spare cell and its tie net is marked so that repair, resizing and buffering
never touch it. The outputs stay open. The flow reports the count in the
placement log and in ``reports/3_spares.rpt``, and ``scripts/design_ratios``
prints it. The spares hold no flop, so the gated-flop share and the scan
chains do not see them. They are RVT cells and count among the cells of the
SLVT share, which they lower by about 0.1 points.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - stage
     - about 600 ps of logic and wire between RVT scan flops at SS at 833 ps
       (760 ps at 1.0 GHz), after 30 ps of uncertainty, flop delay, setup and
       5% derate
   * - SRAM read
     - 218 ps typical, 240 ps with 10% derate
   * - pixel input
     - 400 ps outside, registered at the pin
   * - record output and TREADY
     - 550 ps outside, registered at the pin, TREADY into load enables only
   * - ring ports
     - 4.5 ns of 10 ns

The stage budget at the fast grade's 833 ps: 803 ps remain after the 30 ps
of setup uncertainty. ``SDFHx1_ASAP7_75t_R`` at SS takes 93 ps from clock to
QN, 98 ps with the 5% late derate, and about 34 ps of setup, which leaves
671 ps. The derate on about 150 ps of tree below the common point costs
15 ps and the register skew up to 20 ps, which leaves 636 ps of late-derated
logic and wire, about 600 ps nominal. LVT and SLVT launch flops give about
40 ps more. The same steps from 1,000 ps give the 760 ps of the first
release.
