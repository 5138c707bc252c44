R8: hold buffers recovered by scan order and bank clock schedule
=================================================================

Release 1.0 (8d7f569, S7) left 2,879 hold buffers, 9.85% of the placed cells
and taps. Release 1.1 recovers them through the flow alone: the RTL and the
testbench are unchanged. Each idea was judged at the clock tree stage, where
the count and the timing are known, and routed only once it was near the
target of 1,000. The runs were made in the working tree before 4b23231 and
6fb4689, which hold the chosen flow. The figures of 1.1 below come from the
build of 6fb4689, whose final DEF and GDS the release run S10 rebuilt byte
for byte from a clean checkout of 797a7ab. The figures of 1.0 come from S7 and
from a rebuild of 8d7f569 in a separate build folder, whose layout and hold
buffer count equalled S7's.

Causes in release 1.0
---------------------

Read on the layout of 1.0 (hold paths and clock arrivals at FF with the
extracted parasitics):

* Scan inputs (1,711 buffers). 1,417 scan inputs were buffered, and every one
  of them joined two flops on different clock leaves. Of the 1,351 pairs that
  shared a leaf, none was buffered. The stitch orders each chain by place,
  before the trees exist, and 3,338 of the 4,689 consecutive pairs changed
  leaf.
* SRAM inputs (804 buffers, 778 on ``wd_in``). The tree builder balanced each
  bank's clock gate with the registers: the bank clock pins led the earliest
  flop that drives their inputs by -6.8 to +5.3 ps at FF. The SRAM asks for
  50 ps of hold, and the flops' clock to QN is 47 ps at the least, so nearly
  every input needed buffers.

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - attempt
     - stage judged
     - hold buffers
     - result
   * - scan chains ordered by clock leaf after the tree, each chain's leaves
       latest clock first; bank branches moved up the tree (through the leaf
       buffer, then the gate straight on the net) until each bank leads by
       35 ps at FF
     - clock tree, then routed
     - 200 at the tree stage, 568 routed
     - kept (6fb4689)
   * - as above, but each chain's leaves by place, up the west half and
       down the east half of its strip
     - clock tree, then routed
     - 298 at the tree stage, 740 routed (219 on scan inputs)
     - released first (4b23231, run S8), then replaced: at 161 changes of
       leaf the capturing flop saw the clock later than the launching one
   * - as the kept flow, but from each leaf to the nearest leaf that sees
       the clock no more than 2 or 5 ps later
     - routed
     - 606 and 641 (108 and 145 on scan inputs)
     - dropped: wire length as with the order by place, but three to four
       times the scan-input buffers of the kept order
   * - the tree builder sets the bank lead itself: ``set_clock_latency`` of
       -90 and -120 ps on the SRAM clock pins and ``clock_tree_synthesis
       -latency_as_skew``, with the scan order by place
     - routed
     - 1,437 and 1,849
     - dropped: the builder delays the rest of the tree instead (register
       latency up to 400 and 439 ps at SS, against 354), and skew rises to
       103 and 129 ps
   * - bank gates taken off the clock net before the tree, then a branch of
       their own: one buffer beside the driver of the lowest tree net that
       gives the lead
     - clock tree
     - not routed
     - dropped: no net reaches the lead for the far banks; from the clock
       port itself a buffer reached ``u_line_store`` bank 0 47 ps after its
       flops at FF, since one buffer drives the whole way across the die
   * - bank gates taken off the clock net before the tree, then each gate
       straight on the lowest tree net above the nearest flop that drives
       its bank that gives the lead
     - routed
     - 1,209 at the tree stage, 3,198 routed
     - dropped: all eight gates climbed to the clock port, two leads went
       over 80 ps, and their enables missed setup before repair
   * - one buffer per bank column on the root net, and from the clock port
     - clock tree
     - not routed
     - dropped: leads of 14 to 26 ps at FF from the root net; from the port
       the register mean moved by 50 ps
   * - each bank gate on a copy of a tree buffer, one level up at a time:
       the copy sits beside the buffer, takes its input and drives the gate
       alone, so the tree's nets keep their loads
     - routed
     - 1,689 (flop to flop 1,465, ports 178, flops fed by SRAM outputs 46)
     - dropped: register skew stayed at 26 ps at FF, but three banks climbed
       to copies of the root buffer on the clock port's net, the registers'
       mean arrival rose by 7 ps at FF, and line bank 1's enable kept 27 ps
       of setup slack at SS before repair; the same copies on a tree built
       without the banks reached leads of -26 to +14 ps at FF only
   * - the order by place, plus the clock gate and leaf buffers of the
       registers that the pixel ports feed moved up the tree until their
       mean arrival is no later than the mean register
     - routed
     - 787 (ports 89, flop to flop 695)
     - dropped: the port buffers move to the next stage, whose flops now
       see the clock later than the input registers

Chosen flow
-----------

Scan order (``flow/scan_order.tcl``): after the clock trees and before hold
repair, each domain's flops are cut into the chains' shares by leaf, the
leaves taken by x, so that each chain's leaves lie in one strip of the die.
In its strip the chain takes its leaves in order of decreasing clock arrival
(nominal at FF), and the flops of a leaf by nearest neighbour. At a change of
leaf the capturing flop then sees the clock no later than the launching one.
The chains keep their lengths (587 to 588 flops), the ring domain at the tail
of chain 7 behind its lockup latch, each synchronizer's second stage behind
its first, and their scan pins. Eleven buffers and inverters of the old order
were left without a load and removed. The hops between leaves are longer than
in the order by place: the routed wire grew by 0.8% against the layout of
4b23231.

Bank clocks (``flow/bank_clocks.tcl``): each bank's branch moves up the
register tree until its clock pin leads by 35 ps at FF. All eight ended with
the gate straight on a net one or two levels above its old leaf buffer, which
was removed. The check against 80 ps passed.

.. code-block:: text

   Bank clocks: u_line_store.gen_bank[0]   straight on clknet_2_0__f_clk
   Bank clocks: u_line_store.gen_bank[1]   straight on clknet_2_0__f_clk
   Bank clocks: u_line_store.gen_bank[2]   straight on clknet_3_2__f_clk
   Bank clocks: u_line_store.gen_bank[3]   straight on clknet_4_3__f_clk
   Bank clocks: u_state_store.gen_bank[0]  straight on clknet_2_2__f_clk
   Bank clocks: u_state_store.gen_bank[1]  straight on clknet_3_1_0_clk
   Bank clocks: u_state_store.gen_bank[2]  straight on clknet_2_2__f_clk
   Bank clocks: u_state_store.gen_bank[3]  straight on clknet_3_1_0_clk

Leaf changes and buffered scan inputs by chain (routed, FF; the change into
the ring domain of chain 7 counts as one):

.. code-block:: text

   chain                          0    1    2    3    4    5    6    7   all
   leaf changes, 1.0            379  345  378  348  413  485  519  471  3338
   leaf changes, 1.1             38   46   37   30   46   62   75   52   386
   buffered scan inputs, 1.0    119  145  181  214  145  228  294   91  1417
   buffered scan inputs, 1.1      3    4    7    3    2    4    3    3    29

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (8d7f569)
     - release 1.1 (797a7ab)
   * - hold buffers, SRAM input pins
     - 804 (778 on ``wd_in``)
     - 0
   * - hold buffers, flops fed by SRAM outputs
     - 0
     - 0
   * - hold buffers, flop to flop
     - 1,943: 1,711 on scan inputs, 232 on data pins
     - 337: 35 on scan inputs, 302 on data pins
   * - hold buffers, ports
     - 132 (97 on ``s_pix_tdata``)
     - 231 (176 on ``s_pix_tdata``)
   * - hold buffers, total
     - 2,879, 9.85% of placed cells
     - 568, 2.12% of placed cells
   * - placed cells and taps
     - 29,224
     - 26,842
   * - standard-cell area (sign-off)
     - 3,575.1 um2
     - 3,403.6 um2
   * - full-load standard-cell power, TT
     - 8.904 mW: clock network 2.073, registers 3.441, combinational
       3.374, leakage 0.017
     - 8.744 mW: clock network 2.076, registers 3.488, combinational
       3.165, leakage 0.015
   * - full-load power of the hold buffers, and of the other repair
       buffers, TT
     - 0.460 mW, 1.383 mW
     - 0.044 mW, 1.530 mW
   * - half load and idle, of full load
     - 54.3%, 8.1%
     - 54.3%, 8.1%
   * - register clock arrival, min / mean / max, SS
     - 313.1 / 326.1 / 340.0 ps
     - 311.4 / 334.6 / 374.7 ps
   * - register clock arrival, min / mean / max, FF
     - 165.1 / 174.8 / 181.8 ps
     - 164.8 / 180.1 / 219.9 ps
   * - bank clock arrival, min / mean / max, SS
     - 317.5 / 321.1 / 323.7 ps
     - 225.8 / 259.4 / 316.1 ps
   * - bank clock arrival, min / mean / max, FF
     - 161.8 / 169.6 / 179.3 ps
     - 128.3 / 145.3 / 170.4 ps
   * - bank lead over the earliest flop that drives it, FF
     - -6.8 to +5.3 ps
     - +37.1 to +59.7 ps
   * - bank lead over the earliest flop that drives it, SS
     - -10.1 to +1.4 ps
     - +41.3 to +114.0 ps
   * - bank gate enable setup slack, SS
     - +209.6 to +331.4 ps
     - +163.2 to +258.5 ps
   * - clock skew at the registers, clk, SS and FF
     - 26.9 ps, 16.6 ps
     - 63.4 ps, 55.1 ps
   * - clock skew at the registers, ring_clk, SS
     - 7.3 ps
     - 9.3 ps
   * - total wire length (sign-off)
     - 358,459 um
     - 354,775 um
   * - setup WNS at SS, func and shift
     - +65.4 ps, +4,450.9 ps
     - +66.5 ps, +4,432.0 ps
   * - hold WNS at SS, func and shift
     - +25.7 ps, +25.7 ps
     - +21.6 ps, +21.6 ps
   * - hold WNS at FF, func and shift
     - +9.2 ps, +9.2 ps
     - +10.6 ps, +10.6 ps
   * - router violations
     - 0
     - 0
   * - leaf changes along the scan chains
     - 3,338
     - 386

Hold buffers, clock arrivals, leads and enable slacks are from ``make
hold_buffers`` (nominal arrivals, derates off; the enable slack with the
constraints' derates), skew from ``scripts/clock_skew``, power from the power
step at TT over each run's window, and slacks, area and wire length from the
sign-off command. The 1.0 column is S7, and for the figures that S7 did not
print (leads, enable slacks, slacks of the shift mode), the rebuild of 8d7f569
read with the same scripts and ``signoff run --only slack``. The bank
arrivals and leads are nominal; SS leads differ from FF leads because the
tree's delay does not scale alike on every branch.

Clock skew at the registers more than doubled. The bank branches hang on the
register tree and load it: the branches of line banks 0 and 1 add two long
wires to ``clknet_2_0__f_clk``, so the registers below it, among them
``u_line_store.stage2_rows`` and the pixel input registers, see the clock
about 40 ps later at FF, and those of state banks 0 and 2 load
``clknet_2_2__f_clk`` in the same way. ``repair_clock_tree`` on the tree with
the branches changed 315 clock cells and left the skew as it was. No limit is
set on skew, the tree builder's aim of 30 ps included, and hold and setup
close with slack like that of 1.0.

What is left
------------

The 568 hold buffers were read path by path (the worst hold path through the
first buffer of each chain, at FF with derates):

* Flop to flop, on data pins (302). Every buffered path has 15 to 80 ps of
  skew from launch to capture, over a path of 24 to 85 ps: skew causes them.
  The largest groups run from ``u_row_combine`` into ``u_state_store``'s
  write registers (154) and from ``u_state_store`` into ``u_ridge`` (85), whose
  capturing flops hang under the nets that carry bank branches. The flow
  reaches this only by another bank branch, and the ones tried above were
  slower or moved the skew elsewhere.
* Scan inputs (35). All sit at changes of leaf: 29 of the 386 changes have
  a buffered scan input. Their nominal skew after routing lies between -4.9
  and +8.4 ps at FF; with the 5% derates on the two leaves' own branches and
  the repair margin of 10 ps, the flop's clock to QN no longer covers the
  hold there.
* Ports (231, 176 on ``s_pix_tdata``). The pixel inputs are registered at
  the pin, with a path of 1 to 2 ps, against a minimum input delay of 0 at
  the mean register arrival (the port budget). The input registers see the
  clock about 30 ps after that mean at FF, nominal, for the same reason as
  ``stage2_rows``: this skew causes the buffers, and a true short path by
  design leaves nothing to absorb it. Moving the input registers' clock up
  the tree took 149 buffers off the ports and put 188 onto the next stage
  (last attempt above, on the order by place).

The hold uncertainty (8 ps), the port budgets and the hold repair margin
(10 ps) are as in 1.0.
