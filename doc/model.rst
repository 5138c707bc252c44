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
     - writes all twelve cases under ``tests/cases/`` and prints one line a case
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
       the five class flags and the packing into 16-bit beat masks
   * - ``rules``
     - rule sets, class enables and band map, and their bits in the chain
   * - ``engine``
     - framing, swaths, drain, abort, core and ring reset, rule fetch, record
       fields, sequence numbers, the 16-entry queue, counters, the ring chain
       and status reads
   * - ``stimulus``
     - builders for the core and ring port streams
   * - ``images``, ``cases``
     - synthetic substrate images and the twelve cases

The engine steps through the core edges one at a time. The records of a beat
sampled at edge n are written at edge n + 11, and they are counted at that
edge whether they are queued or dropped. A pop and a push at the same edge
follow the queue rule of the specification, so the queue occupancy, the drops
and the sequence numbers are exact. A reset is in force at every edge that
sees ``rst_n`` low and at the two edges after it, so the first beat accepted
is the one at edge n + 2. The ring chain is modelled bit by bit at the ring
edges, with the same rule for ``ring_rst_n``.

Free timing
~~~~~~~~~~~

The specification leaves two moments free, and the model brackets both
instead of choosing one.

The rule fetch of a swath may copy the shadow at any moment in the 500 ns
after its TUSER. The engine reads the shadow at both ends of that window. If
the two differ, or a ring reset falls in it, the engine records a note, and
the generator refuses the case unless it allows that outcome and the records
and status are the same either way. For this reason every ``ring_update`` in
the cases is at least 500 ns away from every TUSER beat, except one in the
``ring`` case.

The counter snapshot may be taken at any core edge between ring edge j of
``ring_capture`` and ring edge j + 6. The low bound of each counter is its
value at ring edge j and the high bound its value at ring edge j + 6. The
chain is loaded by ring edge j + 9, and every case waits 10 ring cycles
before it shifts. A capture while the core is in reset is accepted only when
the core stays in reset past the first shift, and then it loads nothing.
Framing errors are counted at the edge where the error is seen, which the
brackets also cover.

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
- A core reset clears the queue at its first edge, and no record leaves at
  that edge. The cases hold ``m_rec_tready`` low at that edge, because the
  output flops still show the old record just before it.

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
     - 49,613
     - 4,749
     - 0
     - a swath of 25 lines and a flush swath of 16, back to back, every row
       with a record on the two-pixel line at column 40
   * - half
     - 48,593
     - 453
     - 0
     - the first 20 lines of the workload, each followed by 1,024 idle cycles
   * - idle
     - 27,633
     - 0
     - 0
     - 20,000 cycles without a valid beat
   * - drain
     - 56,883
     - 7,839
     - 169
     - two swaths of 16 lines back to back, 100 idle cycles, a flush swath
   * - framing_gap
     - 48,593
     - 1,030
     - 39
     - TUSER in line 2 of a draining swath, a one-cycle gap after beat 499,
       TLAST missing on beat 1,023, each followed by a good swath
   * - framing_short
     - 43,463
     - 567
     - 96
     - TLAST on beat 1,021 and on beat 1,022, each followed at once by TUSER
   * - core_reset
     - 44,073
     - 1,060
     - 69
     - a 6-cycle core reset in the line of row 0, TUSER beats at n and n + 1
       that are ignored, and a swath from n + 2 that follows the committed set
   * - reset_gap
     - 43,083
     - 626
     - 293
     - a full queue with drops, a 10-cycle reset in the gap, counters read as
       zero after it, sequence numbers from 0
   * - ring
     - 48,963
     - 650
     - 14
     - a ring reset mid-shift with shifts at n and n + 1 ignored, a capture in
       traffic, a capture during a core reset (fresh bit clear), and a
       ``ring_update`` that meets a fetch
   * - bands
     - 44,493
     - 2,173
     - 12
     - four different sets over the 16 bands, enables and band map switched
       between swaths
   * - overflow
     - 46,543
     - 6,977
     - 59,116
     - dense blobs with long stretches of ``m_rec_tready`` low, sequence
       numbers that wrap
   * - random
     - 47,053
     - 7,683
     - 3,625
     - random image, gaps, ``m_rec_tready`` and rule fields

The ``drain`` case is longer than 50,000 cycles because three swaths of at
least 16 lines, the ring load and the final read do not fit in fewer.

In the ``ring`` case the ``ring_update`` that meets a fetch changes only
rule set 3, which neither band map uses, so either outcome gives the same
records.

Swath edges
~~~~~~~~~~~

Rows outside a swath are never of the opposite polarity, so the distances
stay large in the first and last rows, but in the ridge window they count
as width 0. Almost every pixel in row 0 and in the last row of a swath is
therefore a ridge pixel, and dense traces crossing those rows give three or
four records a beat. The workload image keeps its motifs two rows away from
the edges of the checked swath, with six isolated traces crossing them, so
that no record is dropped at full load.
