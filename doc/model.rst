Reference model
===============

The Python package ``model`` is a bit-exact model of guimbard-drc at its
ports. Given the core and ring stimulus of a case, it gives every record that
leaves on ``m_rec_tdata`` in order, the records that are dropped, the seven
counters at every core edge and the result of every status read. It follows
the guimbard-drc specification and the guimbard-drc interface description,
and it writes the test cases that the testbench runs.

Running it
----------

You need Python 3.11 with NumPy, and pytest for the tests. Run everything
from the repository root.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``python3 -m model.cases``
     - writes all thirteen cases under ``tests/cases/`` and prints one line a case
   * - ``python3 -m model.cases --only ring --out build/model/cases``
     - writes one case into another folder (``--only`` can be repeated)
   * - ``python3 -m pytest tests/model``
     - runs the model tests, which include a byte-for-byte check that the
       committed cases match what the generator writes now

The generator uses fixed seeds and takes about 20 seconds. The tests take
about 25 seconds, most of it in the regeneration check. When you change the
model or a case, regenerate the cases and commit them with the change.

What it models
--------------

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``distance``
     - up, down and vertical distance, city-block and chessboard distance and
       the width, on whole swaths as NumPy arrays, for any D from 11 to 15
       (the thermometer form of the RTL is kept for comparison)
   * - ``ridge``
     - the 3x3 window, the ridge test, the continuation and crossing counts,
       the five class flags and the packing into 16-bit beat masks; in
       release 2.1, patched by ``eco/``, also the slope test that the width
       classes skip
   * - ``rules``
     - rule sets, class enables and band map, and their bits in the chain
   * - ``engine``
     - framing, swaths, drain, abort, core and ring reset, rule fetch, record
       fields, sequence numbers, the 16-entry queue, counters, the ring chain
       and status reads
   * - ``stimulus``
     - builders for the core and ring port streams
   * - ``images``, ``cases``
     - synthetic substrate images and the thirteen cases

The engine steps through the core edges one at a time. The records of a beat
sampled at edge n are written at edge n + 12, and they are counted at that
edge whether they are queued or dropped. A pop and a push at the same edge
follow the queue rule of the specification, so the queue occupancy, the drops
and the sequence numbers are exact. A reset is in force at an edge when the
edge two before it saw ``rst_n`` low, because the synchronizer delays
assertion and release alike, so the first beat accepted after a reset is the
one at edge n + 2. With ``scan_mode`` high at an edge the synchronizer is
bypassed, and an edge is in reset when it sees ``rst_n`` low itself. A swath
ends in a framing error at a line past 65,536 (``max_swath_lines`` of the
engine, lower in the model tests). The ring
chain is modelled bit by bit at the ring edges, with the same rules for
``ring_rst_n`` and the ``scan_mode`` level in force at each ring edge. An edge
that sees ``scan_en`` high leaves the design's state arbitrary, so the engine
takes it as a reset of its side, at a ring edge from the ``scan_en`` level in
force there. A case follows each shift at once with both resets, and the
bench judges a side again only once one has acted.

Free timing
~~~~~~~~~~~

The specification bounds the timing of both handshakes, and the model
brackets each more widely instead of choosing one moment.

The rule fetch of a swath may copy the shadow at any moment in the 500 ns
after its TUSER. A swath that starts before the window of the running fetch
has ended fetches too, and its window runs from its own TUSER to 500 ns after
the end of the running one's. The engine reads the shadow at both ends of
the window. If the two differ, or a ring reset falls in it, the engine
records a note, and the generator refuses the case unless it allows that
outcome and the records and status are the same either way. For this reason
every ``ring_update`` in the cases is at least 500 ns away from every TUSER
beat, except one in the ``ring`` case and one in the ``framing_gap`` case.

When the ring is in reset at the ring edges on both sides of the TUSER, the
ring side can answer only after it leaves reset. The window then starts at the
first ring edge out of reset, and the fetch returns R0 unless an update falls
in it. A fetch whose window ends before the first beat of its swath's row 0
applies there, also when that beat comes after a later TUSER. A fetch whose
window starts after the records of that beat are written is dropped. Where a
window overlaps either moment, the engine records a note. A core reset ends
the core's side of a fetch, so the first swath after it fetches again.

The snapshot request crosses a two-flop synchronizer, so the core takes the
snapshot at one of the first four core edges after ring edge j of
``ring_capture``. That allows one edge for metastability. The low bound of each
counter is its value before the first of these edges and the high bound its
value after the third, which a snapshot that is still reloaded a few cycles
later misses under dense traffic. The acknowledge crosses back in the same
way, so the chain is loaded at ring edge j + 2, j + 3 or j + 4, and the
handshake is idle again from ring edge j + 8.

A shift at ring edge j + 1 comes before any acknowledge, so it loads nothing
and the fresh bit stays clear. A second capture at j + 1 starts nothing and
leaves the load alone. A shift from j + 2 to j + 4, and a capture from j + 2
until the handshake is idle, give a note. Every other read in the cases starts
10 ring cycles after its capture. A capture while the core is in reset is
accepted only when the core stays in reset past the first shift, and then it
loads nothing. A core that is out of reset at all four edges that may take the
snapshot has answered, and a core reset after them leaves the load and its
bounds alone. Framing errors are counted at the edge where the error is seen,
which the brackets also cover.

Choices where the specification is silent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- When TUSER arrives on beat 0 of a line too early (e = 0), beat 1,023 of the
  line before is complete and its records are kept.
- A TUSER beat that is faulty (TLAST also high, or TUSER within the first 16
  lines) is discarded and starts no swath, so the lines after it are ignored
  until the next TUSER. It does not toggle the parity.
- A beat with both TUSER and TLAST while the engine waits for TUSER counts as
  one framing error and is discarded.
- The nick test compares w + nick_tol with nominal without wrapping.
- Parity toggles on every accepted TUSER, including those after an abort.
- A core reset clears the queue at its first edge, after the record on the
  port has left if ``m_rec_tready`` is high there, as the specification now
  says.
- In ``scan_mode`` the core leaves reset at the first edge that sees ``rst_n``
  high, because the bypass takes the reset straight from the port. The same
  holds for the ring. The cases change ``scan_mode`` only while both resets
  have settled.
- A second capture while a handshake runs leaves the load of the first alone,
  because the load waits only for a shift since the capture that started it.
- After a core reset in the middle of a fetch, the next swath fetches the
  committed set, as the reset table of the specification says. Its window
  covers the time the ring side takes to drop the old acknowledge.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has no banks, no pipeline registers and no clock gates. It
computes each swath from its own lines, which is what the bank schedule must
give. It does not model scan or power, and it does not check the bank
collision assertion. It only reports the handshake timing through the notes
and brackets described above. The cases use D = 15.

Test cases
----------

Every case starts with both resets low for 8 cycles of their clocks, shifts
the rule fields into the chain and commits them. The first TUSER comes at
core edge 4,044. Every case ends with a capture, 9 idle ring cycles, a full
342-bit status read and enough cycles with ``m_rec_tready`` high to drain
the queue. The core file always covers the last ring edge. In
``status.hex`` each counter is given as its low bound followed by its high
bound, in the order class 0 to 4, overflow, framing errors.

.. list-table::
   :header-rows: 1

   * - case
     - core cycles
     - records
     - dropped
     - what it checks
   * - workload
     - 49,593
     - 1,456
     - 0
     - a swath of 22 lines with the checked shapes and a flush swath of 18,
       back to back, every class enabled
   * - full
     - 28,113
     - 42
     - 0
     - the first 20 lines of the workload as one swath, with a power window
       over the 20 lines
   * - half
     - 48,593
     - 42
     - 0
     - the lines of ``full``, each followed by 1,024 idle cycles, with a power
       window over the lines and their gaps
   * - idle
     - 30,163
     - 0
     - 0
     - 22,528 cycles without a valid beat, with a power window of 20,480
       cycles inside them
   * - drain
     - 59,953
     - 2,316
     - 0
     - two swaths of 16 lines back to back, 100 idle cycles, a swath of 19
       lines, a wide trace through each of the first two swaths, and the ring
       held in reset from before the second TUSER to after the third, so the
       third swath's own fetch returns R0
   * - framing_gap
     - 89,683
     - 162
     - 0
     - TUSER in line 2 of a draining swath, a one-cycle gap after beat 499,
       TLAST missing on beat 1,023, and twice a line with TUSER that breaks
       after beat 1 followed by a swath that must get the set committed
       before its TUSER
   * - framing_short
     - 84,113
     - 981
     - 0
     - TLAST on beat 1,021 followed by TUSER at once and one cycle later, on
       beat 1,022 two cycles later and at once, a 16-line swath whose set
       must survive the aborted line and the swath that start during its
       apply, and TUSER on beat 700 of the line that carries row 0
   * - core_reset
     - 51,923
     - 322
     - 0
     - a 6-cycle core reset in the line of row 0, TUSER beats at n and n + 1
       that are ignored, a swath from n + 2 whose fetch a reset in
       ``scan_mode`` cuts, and a swath from that reset's edge n with a gap
       after beat 0 in its line 18, then a
       60-cycle reset after the core has taken a snapshot
   * - reset_gap
     - 54,613
     - 61
     - 52
     - a full queue with drops, a 10-cycle reset in the gap, 64 edges of scan
       shift with random inputs followed by both resets and the rule fields
       loaded again, counters read as zero after it, sequence numbers from 0,
       then a full queue and a 10-cycle reset in ``scan_mode``
   * - ring
     - 52,483
     - 810
     - 0
     - a ring reset mid-shift with shifts at n and n + 1 ignored, a capture in
       traffic, a capture during a core reset (fresh bit clear), a
       ``ring_update`` that meets a fetch, a shift right after a capture, two
       captures in a row, captures at the last edge in a ring reset and at the
       first edge out of it, a ring reset in ``scan_mode``, and a
       4-cycle core reset after the core has taken a snapshot
   * - bands
     - 48,593
     - 3,283
     - 0
     - four different sets over the 16 bands, enables and band map switched
       between swaths
   * - overflow
     - 46,543
     - 6,750
     - 25,398
     - dense blobs with long stretches of ``m_rec_tready`` low, sequence
       numbers that wrap, and two counter reads while records flow, the second
       with two captures in a row
   * - random
     - 47,053
     - 3,622
     - 927
     - random image, gaps, ``m_rec_tready`` and rule fields, and a ring reset
       right after the ring side answers a fetch

The ``drain``, ``framing_gap``, ``framing_short``, ``core_reset`` and
``ring`` cases are longer than 50,000 cycles, because their swaths of at
least 16 lines, the sets committed between them and the reads after them do
not fit in fewer. The 50,000-cycle limit of the specification binds the power
runs only.

In the ``ring`` case the ``ring_update`` that meets a fetch changes only
rule set 3, which neither band map uses, so either outcome gives the same
records. The reads before the shift right after a capture leave marked
counters in the chain, so a load that should not happen shows up as zeros.

In the ``drain`` case a copper trace 28 pixels wide runs through every row of
the first swath at column 6,000 and of the second at column 9,000, with space
around it and below it in the next swath. The rows below a swath are outside,
so the trace has no end and gives no record. From row 6 the first row of the
next swath lies 10 rows down, and from row 7 its second row, so a down
distance that looks past the edge of the swath there adds end points.

Swath edges
~~~~~~~~~~~

Rows outside a swath are never of the opposite polarity, so the distances
stay large in the first and last rows, larger than in the rows next to them.
In the ridge window an outside row repeats the center, so a pixel of row 0 or
of the last row is a ridge pixel wherever it is wider than its inside
neighbor. About a quarter of those rows is ridge in the substrate images,
against 4% inside, and dense traces crossing them give three or four records
a beat. In release 2.1 the slope test removes the width calls at the corners
where a trace meets these rows, because an outside neighbor counts as
narrower beside a wider neighbor along the edge. The workload image keeps its motifs two rows away from
the edges of the checked swath, with six isolated traces crossing them, so
that no record is dropped at full load.
