Integration notes
=================

guimbard-drc is delivered as one flat hard block, ``guimbard_drc``, for one of
the four camera engines of the substrate AOI image processor. This page is for
the chip integrator. The function is in the specification and the port list in
the interface description.

Placement in the chip
---------------------

The pixel pins are on the west edge, near the gap between the two macro rows,
so the binarizer should sit west of the block. The record pins and the output
stage are on the east edge, toward the result DMA. The ring pins are on the
north edge above the east region, so that the four engines can be
daisy-chained along their north sides. Clocks, resets and scan pins are on the
south edge.

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh. You can
route over it only on layers above M9.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 1.0 GHz, driven like a BUFx4; setup uncertainty 30 ps, hold 8 ps
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk`` in functional mode, in phase with it in
       scan shift
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, low for at least 4 cycles of their own clock, which must
       run meanwhile; each is asserted and released inside the block through a
       two-flop synchronizer, two edges after the block sees it

Either reset may be applied alone. A core reset loses the records in flight
and the counters but keeps the ring's committed rule set, which the next swath
fetches. A ring reset returns the ring to R0 and leaves traffic alone.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers.
Every data port is registered at the pin inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``s_pix_*``
     - 400 ps of the 1.0 ns cycle (the binarizer is adjacent)
   * - ``m_rec_*`` (outputs and ``m_rec_tready``)
     - 550 ps (the result DMA is across the die)
   * - ``ring_*``
     - 4.5 ns of the 10 ns ring cycle
   * - ``scan_*`` in functional mode, every port in scan shift
     - 40% of the clock period

Using the block
---------------

1. Shift the rule fields into the ring (342 bits per engine, most significant
   first) and pulse ``ring_update``.
2. Send swaths of 16 to 65,536 lines. Every line is 1,024 consecutive beats.
   Split a longer scan into swaths, because a line past 65,536 is a framing
   error.
3. After the last swath of a scan, send a flush swath of 16 lines of any
   content, so that the last 16 rows are checked.
4. Keep ``m_rec_tready`` high as much as you can. Records that do not fit in
   the 16-entry queue are dropped, counted, and show as a gap in the sequence
   numbers.
5. To read the counters, pulse ``ring_capture``, wait at least 8 ring cycles,
   and shift the chain out. Bit 341, the fresh bit, tells you that the
   snapshot was loaded.

Power
-----

The SRAM clocks and every register group are gated, so that an idle engine
between swaths draws little beyond its clock trunk and leakage. The supply
grid is sized for 4.8 mW a macro, that is the Liberty power of
``fakeram7_256x256`` at 1 GHz plus the specified 2.0 mW. The static IR drop of
the block counts against the chip's budget on top of the chip grid's own drop.

Hand-off views
--------------

``make handoff`` writes the GDS, the abstract LEF, the netlist, the SPEF, the
SDC of each mode and the SS and FF Liberty timing models into
``build/guimbard_drc/handoff``. The README's table says which of them have
been built and checked so far.
