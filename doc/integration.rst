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
     - 1.0 GHz, or 1.2 GHz in the fast grade, driven like a BUFx4; setup
       uncertainty 30 ps, hold 8 ps
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk`` in functional mode, in phase with it in
       scan shift
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous, low for at least 4 cycles of their own clock, which must
       run meanwhile; each is asserted and released inside the block through a
       two-flop synchronizer, two edges after the block sees it

One layout serves both speed grades. It was built at the fast grade's
833 ps and judged by sign-off at 833 ps and at 1,000 ps (release 2.x signed
off at both, as are releases 3.0 and 3.2, runs S16 and S19), so you can run it at either clock
or anywhere between, with the same port budgets. At 1.2 GHz a line of 1,024
beats takes 853 ns instead of 1,024 ns, and the binarizer and the
result DMA must keep up with that rate. Time the block with
``guimbard_drc_func_fast.sdc`` when you clock it at 1.2 GHz and with
``guimbard_drc_func.sdc`` otherwise.

Either reset may be applied alone. A core reset loses the records in flight
and the counters but keeps the ring's committed rule set, which the next swath
fetches. A ring reset returns the committed set to R0 and leaves traffic
alone. A rule fetch or counter snapshot that the resetting side has already
answered completes with the word that it held.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers.
Every data port is registered at the pin inside the block.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - ``s_pix_*``
     - 400 ps (the binarizer is adjacent), of the 1.0 ns or 0.833 ns cycle
   * - ``m_rec_*`` (outputs and ``m_rec_tready``)
     - 550 ps (the result DMA is across the die)
   * - ``ring_*``
     - 4.5 ns of the 10 ns ring cycle
   * - ``scan_*`` in functional mode, every port in scan shift
     - 40% of the clock period

Using the block
---------------

1. Shift the rule fields into the ring (342 bits per engine, most significant
   first) and pulse ``ring_update``. The set applies to every swath whose
   TUSER beat comes after the pulse. A pulse up to 130 ns after a TUSER beat
   can give that swath either set, never a mix.
2. Send swaths of 16 to 65,536 lines. Every line is 1,024 consecutive beats.
   Split a longer scan into swaths, because a line past 65,536 is a framing
   error.
3. After the last swath of a scan, send a flush swath of 18 lines of any
   content, so that the last 18 rows are checked.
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
``fakeram7_256x256`` at 1 GHz plus the specified 2.0 mW. At 1.2 GHz the
macros' clock energy grows with the clock, and the standard cells' full-load
power is 1.2 times that at 1.0 GHz (``power/full_fast.power.rpt``).

Supply pins
~~~~~~~~~~~

The supply mesh of the block ends in vertical straps on M9, and these straps
are the ``VDD`` and ``VSS`` pins of the abstract LEF (``USE POWER`` and
``USE GROUND``, ``DIRECTION INOUT``). Each strap is one pin shape and runs over
the full height of the core. The LEF blocks M1 to M9 over the whole die, so
your grid must reach the pins from above, through V9, for example from
horizontal straps on Pad that cross the block.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a net
     - first ``VSS`` strap
     - first ``VDD`` strap
     - straps a net
     - extent
   * - M9 (pins)
     - vertical
     - 1.6 um
     - 10.8 um
     - x = 3.78 um
     - x = 6.38 um
     - 33
     - y = 1.071 to 222.489 um
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - y = 3.78 um
     - y = 6.38 um
     - 21
     - x = 2.98 to 350.18 um (``VSS``), 4.18 to 352.78 um (``VDD``)

Positions are strap centers from the lower-left corner of the die, which is
the origin of the LEF. The core starts 1.08 um inside the die, and the first
strap of each layer lies a quarter pitch (2.7 um) from the core edge. The
``VDD`` strap follows its ``VSS`` strap at 2.6 um, which leaves 1.0 um of
space between them. M8 is covered by the obstructions of the LEF and is given
for your model of the grid only.

The specification allows a static IR drop of 3% per rail, shared between the
levels of the hierarchy. The block's own drop in release 3.2 is 0.44% of the
supply on the worse rail (3.08 mV, ``VDD``) with the workload at 1.0 GHz, and
0.52% (3.61 mV) at 1.2 GHz, with the specified 2.0 mW added to each SRAM
(run S18; 0.31% and 0.37% in release 3.0, run S16). Your grid may therefore
drop at most 2.48% of the supply up to the block's M9 pins at the fast
grade, and 2.56% at 1.0 GHz.

Note that sign-off feeds each rail with an ideal supply over all of its M9 pin
shapes, that is over the whole length of each strap (verification guide,
Known weaknesses). The drop along the M9 straps, from your vias to the block's
M8 straps, is not in the block's figure and comes out of the chip's share. Connect
every M9 strap of both nets at several points along its length to keep that
drop small.

Release 3.3
-----------

Release 3.3 changes only assertions in the RTL, which synthesis leaves out.
Its netlist, layout and hand-off views are release 3.2's, byte for byte
(runs S20 and S21), and so is everything below. If you simulate the block's RTL in
scan shift, the handshake assertions no longer stop the simulation there.

Release 3.2
-----------

Release 3.2 keeps release 3.0's ports, record format, ring fields, outline,
port budgets and hand-off views' names. What you see at the ports changes
only where a rule fetch or a handshake meets an abort or a reset.

- Rule sets. Every swath fetches the committed set. A swath that starts
  while an earlier fetch runs, or right after a line that breaks just after
  its TUSER, is checked with the set committed before its TUSER, where
  release 3.0 could keep an older one. The fetch copies the shadow 22 to
  42 ns after the TUSER beat, at most 130 ns when it waits for another
  (specification, Rule sets), so keep each ``ring_update`` out of that span
  after a TUSER when you need to know which set a swath gets.
- Resets during a handshake. A ring reset no longer clears a rule set that
  the ring side has already handed to the core, and a core reset no longer
  reloads the counter snapshot that the ring side is about to load, so a
  read after either gets a whole snapshot or none (interface, Where
  requests meet).
- Layout. The layout was built again from the changed RTL, so the pins
  moved along their edges (table below), the die and the straps stay, and
  the hand-off views replace release 3.0's. At full load the standard cells
  draw 12.43 mW at 1.0 GHz and 14.92 mW at 1.2 GHz, and the macros 19.90 mW
  and 23.58 mW by their Liberty power (estimates, run S18).

  .. list-table::
     :header-rows: 1

     * - pins
       - edge
       - release 3.2
       - release 3.0
     * - ``s_pix_*`` (19)
       - west
       - y = 124.428 to 130.476 um
       - y = 96.108 to 102.156 um
     * - ``m_rec_*`` (66)
       - east
       - y = 102.732 to 128.172 um
       - y = 95.628 to 122.412 um
     * - ``ring_*`` (7)
       - north
       - x = 301.548 to 302.124 um
       - x = 301.548 to 302.124 um
     * - ``clk``
       - south
       - x = 155.820 um
       - x = 155.820 um
     * - ``rst_n``
       - south
       - x = 163.020 um
       - x = 163.020 um
     * - ``scan_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[7:0]``
       - south
       - x = 301.452 to 318.732 um
       - x = 301.452 to 303.372 um
     * - ``scan_in[7:5]``
       - south
       - x = 355.020 to 355.212 um
       - x = 355.020 to 355.212 um

``make handoff`` wrote release 3.2's views at both grades from the final
layout of the release run (run S19): the GDS, the abstract LEF, the netlist,
the SPEF, the SDC of ``func``, ``func_fast`` and ``shift``, the SS and FF
timing models, each written in a session of its own from constraints
without driving cells, and the activity files of ``idle``, ``half``,
``full`` and ``full_fast`` with their power reports.

Release 3.0
-----------

Release 3.0 changes which pixels the classes report, when the records
leave, and the block's outline.

- Records per class. A short spur or notch keeps its width calls (release
  2.1 lost them), and end points and junctions are decided from which
  neighbors are ridge pixels, so class 3 falls and class 4 rises
  (specification, Ridge and rule check). On the workload image of release
  3.0 the model gives 318, 418, 168, 502 and 50 records of classes 0 to 4,
  1,456 in all, where release 2.1 gives 314, 397, 155, 1,939 and 12, 2,817
  in all. On release 2.1's workload image the figures are 110, 312, 137, 461
  and 52 (1,072) against 107, 303, 131, 1,900 and 16 (2,457) (run R12).
  The class counters of the ring chain follow the generated records.
- Order and latency. The records of a beat still leave in class order and
  the records of a row in beat order. They come from input row y - 18
  instead of y - 16, so the records of row D leave during input line D + 18,
  and a beat's records enter the queue at edge n + 12 instead of n + 11.
  The flush at the end of a scan is now 18 lines of any content, and the
  first 18 lines after a reset or an abort report nothing.
- Broken lines. When beat e of a line is the first missing or faulty one,
  the records of beats e - 2 and e - 1 of the row that it decides are
  cancelled (only e - 1 in release 2.x), and an abort ends every drain still
  running, of the swath before it and of the one before that.
- Outline and macros. The block holds twelve ``fakeram7_256x256`` banks in
  six columns of two and measures 356.400 x 223.560 um (79,677 um2) instead
  of 294.192 x 184.680 um (54,331 um2), within the die-area goal of 79,677
  um2 that the limits now carry. The supply straps keep their widths and
  pitch, with the counts and extents of the table under Supply pins.
- Macro power for the grid budget. Twelve macros instead of eight. The grid
  is sized for 4.8 mW a macro, that is 57.6 mW for the twelve where release
  2.x needed 38.4 mW. At full load the macros draw 19.75 mW by their
  Liberty power at 1.0 GHz and 23.39 mW at 1.2 GHz (estimates; 12.71 mW for
  eight in release 2.0, run S12), and the standard cells 12.77 mW and
  15.32 mW (8.69 mW and 10.42 mW in release 2.1). The static IR drop
  includes the specified 2.0 mW on each macro (run S16).
- Pin positions. The pins stay on the same edges, but the larger outline
  and the new placement moved them, and the order within a group may
  differ. The table gives each group's span along its
  edge, from the lower-left corner of the die, in release 3.0's final
  layout and in release 2.1's (the placement of f224e19's layout at 8
  threads).

  .. list-table::
     :header-rows: 1

     * - pins
       - edge
       - release 3.0
       - release 2.1
     * - ``s_pix_*`` (19)
       - west
       - y = 96.108 to 102.156 um
       - y = 90.636 to 97.356 um
     * - ``m_rec_*`` (66)
       - east
       - y = 95.628 to 122.412 um
       - y = 84.876 to 112.332 um
     * - ``ring_*`` (7)
       - north
       - x = 301.548 to 302.124 um
       - x = 200.652 to 202.956 um
     * - ``clk``
       - south
       - x = 155.820 um
       - x = 143.628 um
     * - ``rst_n``
       - south
       - x = 163.020 um
       - x = 163.020 um
     * - ``scan_mode``, ``scan_en``, ``scan_in[4:0]``, ``scan_out[7:0]``
       - south
       - x = 301.452 to 303.372 um
       - x = 200.652 to 251.148 um
     * - ``scan_in[7:5]``
       - south
       - x = 355.020 to 355.212 um, at the south-east corner
       - with the other scan inputs

- Spare cells. 234 spare cells in 13 groups lie among the units' cells
  (specification, Spare cells). They change no port, draw only leakage,
  and serve later fixes in the metal layers. None is used. The groups
  nearest the ridge unit's level logic stand 27 to 45 um from it, so a
  spare gate on that path costs 72 to 180 ps at SS (run R13).

The ports, the record format, the ring fields, the clocks and resets, the
port budgets and the hand-off views' names are those of release 2.x.
``make handoff`` wrote release 3.0's views at both grades from the final
layout of its release run (run S16): the GDS, the abstract LEF, the netlist,
the SPEF, the SDC of ``func``, ``func_fast`` and ``shift``, the SS and FF
timing models, each written in a session of its own from constraints
without driving cells, and the activity files of ``idle``, ``half``,
``full`` and ``full_fast`` with their power reports.

Release 2.1
-----------

Release 2.1 changes only which pixels the width classes report. A ridge that
falls toward the end of a line or a convex corner of copper or space no
longer gives a class 0, 1 or 2 call (specification, Ridge and rule check), so
the result DMA receives fewer records of those classes for the same panel and
rule sets. On the workload case's image the model gives 107 records of class
0 where release 2.0 gives 1,004, 303 of class 1 where it gives 1,384, and 131
of class 2 where it gives 419, and the same 1,900 of class 3 and 16 of class
4, so 2,457 records in all against 4,723. A panel with many pads, trace ends
and slot ends gains most. The class counts in the ring chain count the
generated records, queued or dropped, so they fall with them, and a panel
that overflowed the queue in 2.0 may no longer do so. Every call of 2.1 is also a
call of 2.0.

The ports, the record format, the ring fields, the clocks and resets, the
pin places, the outline, the supply pins and the port budgets are those of
release 2.0, and both speed grades are signed off on the ECO's layout with
the same limits (run S14). The hand-off views of 2.1 come from the ECO's
layout, under ``build/eco/src/build/guimbard_drc/handoff/`` after ``make
eco`` in the tree of f224e19, with the same names as 2.0's. The abstract's pins and the timing
models' arcs are unchanged, and their figures move by a few ps, because the
ECO added 736 cells beside the ridge unit and rerouted 1,390 nets inside the
block.

Hand-off views
--------------

``make handoff`` writes every view into ``build/guimbard_drc/handoff`` from the
routed database ``6_final.odb`` and reads each one back. ``make signoff`` then
judges the layout that the views come from. The table gives how each view is
made and what checks it.

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - checked by
   * - ``guimbard_drc.gds``
     - a copy of ``6_final.gds``, the routed DEF merged with the kit's cell
       layouts (the SRAMs stay abstract)
     - ``cmp`` against the source, and sign-off's DRC and LVS on
       ``6_final.gds``
   * - ``guimbard_drc.v``
     - a copy of ``6_final.v``, the routed netlist with scan chains, clock
       trees and repair buffers
     - ``cmp`` against the source, sign-off's equivalence and netlist
       simulation, and the scan shift, reset path and design ratio checks
   * - ``guimbard_drc.lef``
     - the abstract of the routed block, every layer in use blocked over the
       die, with ``VDD`` and ``VSS`` on the M9 straps
     - the view check, which compares its signal pins with the Liberty pins
       and its supply pins with the routed straps (Supply pins)
   * - ``guimbard_drc.spef``
     - extraction of the routed wires with the kit's rules
     - the timing read-back, which stops on a driver with loads but no
       parasitics, and gives the slack of both modes at SS and FF
   * - ``guimbard_drc_func.sdc``, ``guimbard_drc_func_fast.sdc``,
       ``guimbard_drc_shift.sdc``
     - the constraints of each mode as the timer applied them, with port
       budgets named after the nearest register, the functional mode at
       1,000 ps and at the fast grade's 833 ps
     - the timing read-back, with the netlist and the SPEF (the first and
       the last), and both sign-off configurations, which time the layout
       from the project's own constraints
   * - ``guimbard_drc_SS.lib``, ``guimbard_drc_FF.lib``
     - a timing model of the ``func`` mode, one corner a session
     - the view check, which reads both, compares their pins with the LEF and
       times a few ports through them
   * - ``power/full.saif``, ``power/half.saif``, ``power/idle.saif``,
       ``power/full_fast.saif``
     - activity of the routed netlist over each power window, taken as the
       difference of two gate-level runs of the bench (verification guide,
       Power and design ratios)
     - the power step, which needs every cell pin annotated and each file to
       span exactly its window, and the bench, which must pass each run on
       the netlist. ``full_fast.saif`` is the full-load window with every
       time scaled to 833 ps
   * - ``power/full.power.rpt``, ``power/half.power.rpt``,
       ``power/idle.power.rpt``, ``power/full_fast.power.rpt``
     - power of each window at TT with the SPEF: total, standard cells split
       into clock network, registers, combinational logic and leakage, and
       the SRAMs as an estimate
     - ``make power_ratios``, which holds idle and half load to 15% and 60%
       of full load
   * - ``power/groups.rpt``
     - power of each unit and of each clock gate's group in the three runs
     - none, because it has no limit

The SRAM power in the reports rests on the typical-only Liberty of
``fakeram7_256x256``, which gives one energy for each clock edge, so it is an
estimate. The README's table gives the figures of the last sign-off run.

The supply pins of the LEF are the M9 straps given under Supply pins. The
step that reads the views back compares them with the straps of the routed
layout by net, use, direction, layer and box, and stops when a pin is missing
or any of them differs.
