guimbard-drc interface
======================

This page gives what you see at the ports and in the ring, and the outcome
wherever two requests meet on one address or resource. The function behind it
is in the guimbard-drc specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     -
     - core clock, 1.0 GHz, or 1.2 GHz in the fast grade
   * - ``rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``s_pix_tdata``
     - in
     - 16
     - west
     - clk
     - pixels of one beat, bit i is column 16c + i, 1 is copper
   * - ``s_pix_tvalid``
     - in
     - 1
     - west
     - clk
     - beat valid; there is no TREADY
   * - ``s_pix_tuser``
     - in
     - 1
     - west
     - clk
     - first beat of a swath
   * - ``s_pix_tlast``
     - in
     - 1
     - west
     - clk
     - last beat of a line
   * - ``m_rec_tdata``
     - out
     - 64
     - east
     - clk
     - bits 47:0 record, bits 63:48 sequence number
   * - ``m_rec_tvalid``
     - out
     - 1
     - east
     - clk
     - record valid
   * - ``m_rec_tready``
     - in
     - 1
     - east
     - clk
     - DMA ready
   * - ``ring_clk``
     - in
     - 1
     - north
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - async
     - ring reset, active low
   * - ``ring_sin``
     - in
     - 1
     - north
     - ring_clk
     - serial chain input
   * - ``ring_sout``
     - out
     - 1
     - north
     - ring_clk
     - serial chain output, straight from the last chain flop
   * - ``ring_shift``
     - in
     - 1
     - north
     - ring_clk
     - shift the chain by one bit
   * - ``ring_capture``
     - in
     - 1
     - north
     - ring_clk
     - start a counter snapshot
   * - ``ring_update``
     - in
     - 1
     - north
     - ring_clk
     - copy the chain's rule fields into the shadow
   * - ``scan_en``
     - in
     - 1
     - south
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     -
     - static test mode
   * - ``scan_in``
     - in
     - 8
     - south
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - clk
     - scan chain outputs, low until the chains are stitched

Every input is sampled at the rising edge of its clock. ``m_rec_tdata``,
``m_rec_tvalid`` and ``ring_sout`` come straight from flops.
``m_rec_tready`` drives nothing but the output stage's load enables.

Pixel input
-----------

A beat is accepted at a rising edge of ``clk`` with ``s_pix_tvalid`` high,
outside reset. The framing rules, and what a framing error does, are in the
specification. Beats sampled while the core is in reset, or while it waits for
TUSER, are ignored.

Record output
-------------

The master follows AXI4-Stream. A record moves at an edge with
``m_rec_tvalid`` and ``m_rec_tready`` both high. While ``m_rec_tvalid`` is
high and ``m_rec_tready`` low, ``m_rec_tdata`` holds. Records leave in the
order of their sequence numbers.

.. list-table:: Record, ``m_rec_tdata``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:48
     - seq
     - sequence number of the record, counting every generated record
   * - 47
     - parity
     - swath parity of the record's row
   * - 46:45
     - rule_set
     - rule set applied to the beat (from the band map)
   * - 44:42
     - class
     - 0 to 4, as in the specification
   * - 41:26
     - line
     - row number in its swath
   * - 25:16
     - beat
     - beat index in the line, 0 to 1,023
   * - 15:0
     - mask
     - flagged pixels, bit i is column 16 * beat + i

Ring
----

The chain is 342 flops, bit 341 first out. With ``ring_shift`` high at a ring
edge, every bit moves up by one, bit 0 takes ``ring_sin``, and ``ring_sout``
shows the new bit 341. You shift the chain's new contents in, most significant
bit first, while you read the old ones out. Four engines are daisy-chained,
so the source shifts 1,368 bits for all four.

.. list-table:: Chain fields
   :header-rows: 1

   * - bits
     - field
     - access
   * - 341
     - fresh
     - read; set by a snapshot load, cleared by ``ring_capture``
   * - 340:309
     - framing error count
     - read
   * - 308:277
     - overflow count
     - read
   * - 276:117
     - class counts, class k at 117 + 32k
     - read
   * - 116:85
     - band map, band b at 85 + 2b (2 bits, the rule set index)
     - rule field
   * - 84:80
     - class enables, class k at 80 + k
     - rule field
   * - 79:0
     - rule sets, set s at 20s
     - rule field

Within a rule set, bits 4:0 are min_width, 9:5 nominal, 14:10 nick_tol and
19:15 min_space. Status fields change only by shifting and by a snapshot load.
``ring_update`` copies bits 116:0 into the shadow. A ring reset clears the
chain and the shadow, and leaves the hold register alone.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bank read and write-back in one group
     - never in one bank in one cycle: the group reads bank c mod 4 and writes
       another; after a broken line the abort cancels the writes in flight
   * - ``ring_update`` in the ring cycle in which the hold register copies the
       shadow for a rule fetch
     - the hold register takes the old shadow, so the swath gets the old set;
       the update applies from the next swath's fetch
   * - ``ring_update`` while a fetch is in progress
     - free: the swath gets the whole old set or the whole new one, never a mix
   * - snapshot meeting counter increments
     - the snapshot holds the counters as they were before that edge's
       increments; those increments appear in the next snapshot
   * - ``ring_capture`` while a snapshot handshake is in progress
     - clears the fresh bit and starts nothing
   * - ``ring_shift`` before the snapshot acknowledge
     - the snapshot loads nothing and the fresh bit stays clear
   * - ``ring_shift``, ``ring_capture`` and ``ring_update`` in one ring cycle
     - each acts on the chain as it was before the edge: the update copies the
       unshifted rule fields, and a capture in the same cycle as a shift loads
       nothing
   * - queue push meeting a pop when full
     - the pop does not make room at that edge; the pushed records are dropped
       and counted
   * - more records in one beat than free entries
     - the lowest classes are queued, the rest dropped
   * - beat at the edge where the core leaves reset
     - accepted when the core is out of reset at that edge, that is from edge
       n + 2 after the first edge n that sees ``rst_n`` high
   * - beat at an edge during reset
     - ignored
   * - beat or record transfer at edges n and n + 1, where n is the first
       edge that sees ``rst_n`` low
     - taken as usual, because the core enters reset at edge n + 2
   * - record on the port at edge n + 2 with TREADY high
     - taken, because TVALID falls only after that edge; the records still
       queued are lost
   * - the same with ``scan_mode`` high
     - the synchronizer is bypassed, so n takes the place of n + 2 in the three
       rows above: a beat is accepted from edge n, and a record on the port at
       edge n with TREADY high is taken
   * - ``ring_capture`` at edges n and n + 1, where n is the first ring edge
       that sees ``ring_rst_n`` high
     - ignored, because the ring leaves reset at edge n + 2, where a capture
       is taken. With ``scan_mode`` high a capture is taken from edge n
   * - TUSER meeting a drain
     - a TUSER before the current swath has 16 lines is a framing error: the
       beat is discarded, starts no swath and does not toggle the parity, and
       the current swath is aborted with every drain still running; from 16
       lines on it starts a new swath, and the next 18 lines drain the old one's last 18
       rows, which reach into the swath after the new one when the new one has
       16 or 17 lines
   * - TUSER while a rule fetch is still running
     - the new swath's own fetch starts when the running one has ended; the
       running fetch applies to no swath
   * - rule fetch finishing after the swath's first checked row
     - discarded; the swath keeps the set in force
   * - ring reset during a rule fetch
     - a fetch that the ring side has answered completes with the set that it
       copied, even while the ring is in reset; one not yet answered is
       answered at the first ring edge out of reset and returns R0
   * - core reset during either handshake
     - the core drops its fetch request, and the ring side completes its half
       of the fetch when it sees the request low, with no data moved; a
       snapshot that the core has answered completes with the counters that
       it took, and one not yet answered is answered when the core leaves
       reset
