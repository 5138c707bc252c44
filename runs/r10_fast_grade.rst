R10: the fast grade at 833 ps
=============================

Release 2.0 closes the same block and one layout with ``clk`` at 833 ps
(1.2 GHz) in the functional mode, and signs it off at 833 ps and at the
specification's 1,000 ps. Every other limit stays as it was, the port budgets
in absolute time among them. The layout flow now synthesizes and builds at
833 ps. The figures of 2.0 below come from ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on the working-tree build of 2c20d7e, whose DEF the
release run S12 rebuilt byte for byte from a clean checkout, and the IR drop
from S12, after the workload case changed (a7f6cfb).

Trial at 833 ps
---------------

The RTL of release 1.2 was synthesized and placed at 833 ps, with scan
flops, clock gates, the 5% derates and 30 ps of uncertainty, in the working
tree before 6434274 (``make cts BUILD_DIR=build/t833 CLK_PERIOD=833``). At
placement only one end missed, ``m_rec_tready`` into
``u_rec_build.stored_q[3]`` by 5.6 ps. Once the chains were stitched, the
flow read -154.4 ps, all of it on one end. The failing and nearest ends by
class, with ideal clocks on the stitched layout (slack at SS, ps):

.. code-block:: text

   -120.8  ring_clk register (chain 7's last flop)  -> scan_out[7]
    +12.5  m_rec_tready -> u_rec_build.stored_q[3]
    +23.9  row combine / run state, u_run_state.stage4_vertical[13]
    +25.8  ridge, u_ridge.flag_end_point[10]
    +43.0  m_rec_tready -> u_rec_build.head_q[1]

The clock tree stage of release 1.2's flow stopped: six delay stages under
the trunk left the line banks' lead under 11 ps at FF. At 833 ps the tree
builder hung the state store's write gate on the root through a leaf buffer,
beside the four second-level trunk buffers that the flow found by name, so
the stages never delayed the registers that launch into the state banks.
With the trunk taken as every load of the root buffer (item 5 of the
release), the tree stage read these classes (flow, SS, ps):

.. code-block:: text

   -51.9   m_rec_tready -> u_rec_build.u_out_gate.u_icg/ENA (gating check)
   -31.3   ring_clk register -> scan_out[7] (setup), -36.5 (hold)
   +11.6   m_rec_tready -> u_rec_build.stored_q[0]
   +17.3   m_rec_tready -> u_rec_build.head_q[2]
   +30.8   u_pix_in.gen_stage[9].stage_beat[6] -> u_ridge.rec_mask[27]

The layout of release 1.2 itself, timed by sign-off at 833 ps with 2.0's
functional constraints, misses by 102.9 ps (195 of 11,585 ends, -6,113 ps in
all). By class, the ends that miss (SS):

.. list-table::
   :header-rows: 1

   * - class
     - ends
     - worst (ps)
     - total (ps)
   * - class and overflow counters (``rec_mask`` to ``class_count_q``)
     - 69
     - -102.8
     - -3,339.7
   * - TREADY to the output gate's enable
     - 1
     - -96.4
     - -96.4
   * - TREADY to the queue pointers and output flops
     - 8
     - -86.5
     - -437.4
   * - ridge
     - 35
     - -85.5
     - -1,115.4
   * - record queue slots and tail pointer
     - 34
     - -69.7
     - -597.2
   * - row combine (``west_inside`` to ``chess_q`` and the like)
     - 33
     - -33.2
     - -319.2
   * - queue slot gates' enables
     - 14
     - -28.9
     - -196.5
   * - bank gates' enables
     - 1
     - -11.4
     - -11.4

Decision by class. The counters, the ridge, the queue slots, the row combine
and the clock gates' enables were all mapped for 1,000 ps. Synthesis at
833 ps, with the Vt mix and the router's sizing, closed them without an RTL
change: the routed layout keeps +64.2 ps on the counters and +86.5 ps on the
row combine at 833 ps. The chain end in the ring domain is a crossing that
nothing reads in this mode, and now has the bound of one core period like
the other crossings (``constraints/func.sdc``). TREADY into a clock gate's
enable cannot be closed by sizing: the gate's clock comes about 120 ps before
the mean register clock from which the 550 ps budget counts, and the gate
wants about 80 ps of enable setup. The output stage was changed (f4be4fe,
review R2-1 in the design review): the gate opens whenever a record waits,
and TREADY selects at the flops whether they load. The bank gates' enables
keep +93.6 ps at 833 ps with the lead, and the upper bound of the lead was
derived again from them (specification, Bank clock schedule).

What was tried
--------------

.. list-table::
   :header-rows: 1

   * - attempt
     - stage judged
     - figures
     - result
   * - release 1.2's flow at 833 ps
     - clock tree
     - stopped: bank leads 2.1 to 10.3 ps at FF before the stages, 6.7 ps
       after six
     - dropped; the trunk is now found from the root buffer's loads
   * - trunk from the root's loads, release 1.2's RTL
     - clock tree
     - -51.9 ps (TREADY to the output gate), scan_out[7] -31.3 ps; all else
       +11.6 ps or more (flow)
     - the two failing classes fixed below
   * - TREADY into the output flops' load select, the gate on "a record
       waits", and the scan_out bound
     - clock tree
     - -50.2 ps, -2,873 ps in all, on the 64 ``out_entry_q`` flops
       (flow): synthesis merged TREADY into the middle of the next-entry
       logic, four gates before the flops
     - dropped for the next
   * - the same with the next entry kept as a net (``(* keep *)``)
     - clock tree, routed
     - tree +13.3 ps, global route +2.5 ps, routed +9.5 ps (flow); sign-off
       at 833 ps +8.5 ps at SS, at 1,000 ps +175.5 ps
     - kept (f4be4fe)

No target needed a second or third attempt, and none is pending. The least
setup slack at 833 ps is on the paths from ``m_rec_tready`` into the queue
pointers ``head_q`` and ``stored_q`` (+8.5 to +28.7 ps at SS), which the
pop of the output stage needs in the same cycle. The output flops follow
(+34.6 ps), then the ridge (+49.6 ps) and the counters (+64.2 ps).

Hold repair margin
------------------

``make hold_estimate`` sets the flow's hold slack on the worst hold ends of
``func`` against the sign-off timer at 833 ps. At global route, where hold
repair acts, the flow read at most 9.0 ps more than sign-off at FF and
8.9 ps at SS. On the extracted final layout it read at most 2.5 and 3.1 ps
more. The 10 ps margin covers the difference at global route, and sign-off
reads +4.2 ps at FF and +14.2 ps at SS.

Release 1.2 against 2.0
-----------------------

Release 1.2 from S11 and its build of e81e18d, timed at 833 ps by sign-off
with 2.0's functional constraints. Release 2.0 from the record run of
2c20d7e.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (e81e18d)
     - release 2.0
   * - setup WNS / TNS at SS, 1,000 ps
     - +64.2 ps / 0
     - +175.5 ps / 0
   * - setup WNS / TNS at SS, 833 ps
     - -102.9 ps / -6,113 ps (195 ends)
     - +8.5 ps / 0
   * - hold WNS, func, SS and FF
     - +28.2 ps, +5.3 ps
     - +14.2 ps, +4.2 ps
   * - hold WNS, shift, SS and FF
     - +15.6 ps, +5.3 ps
     - +14.2 ps, +4.2 ps
   * - SLVT share, synthesized and routed
     - 2.5%, 5.2%
     - 4.9%, 10.2%
   * - synthesized cells, placed cells
     - 18,323, 20,561
     - 18,266, 20,512
   * - standard-cell area (sign-off)
     - 3,349.8 um2
     - 3,360.4 um2
   * - hold buffers: SRAM inputs, flops fed by SRAMs, flop to flop, ports
     - 0, 0, 84, 94 (178)
     - 0, 0, 25, 94 (119)
   * - clock skew at the registers, clk, SS and FF
     - 24.2 ps, 16.0 ps
     - 17.4 ps, 15.0 ps
   * - bank lead over the earliest launching flop, FF (SS)
     - +42.2 to +46.6 ps (+95.7 to +101.0 ps)
     - +39.5 to +51.2 ps (+76.8 to +98.8 ps)
   * - full-load standard-cell power, TT, 1.0 GHz
     - 8.534 mW: clock network 1.925, registers 3.449, combinational 3.143
     - 8.508 mW: clock network 1.969, registers 3.486, combinational 3.024
   * - full-load standard-cell power, TT, 1.2 GHz
     - 10.240 mW: clock network 2.310, registers 4.141, combinational 3.773
     - 10.206 mW: clock network 2.363, registers 4.185, combinational 3.630
   * - half load and idle, of full load (1.0 GHz activity)
     - 54.5%, 8.5%
     - 54.9%, 9.2%
   * - total wire length (sign-off)
     - 353,880 um
     - 333,252 um
   * - router violations
     - 0
     - 0
   * - static IR drop, worse rail
     - 0.29%
     - 0.33% (``VDD``, S12), 0.37% with the workload at 1.2 GHz

Where 2.0 is worse. Hold at FF fell from +5.3 to +4.2 ps: the worst end is
still a scan input, and the margin now rests on the measured difference
above. The SLVT share doubled, because setup repair at 833 ps swaps more
cells. Idle power rose from 8.5% to 9.2% of full load: the delay stages
now sit under every load of the root buffer, the state store's write gate
among them, and the idle clock network draws 0.644 mW against 0.598 mW. The
IR drop rose from 0.29% to 0.33% with the cells that setup repair upsized.
Full-load power at 1.2 GHz of 1.2's layout comes from its own activity
scaled to 833 ps, as the power step now does for 2.0.

Not run here: the power step's full, half and idle runs at 1.2 GHz from a
simulation at that period, since the power step scales the 1.0 GHz activity
(verification guide, Power and design ratios), and the stall power that the
new output stage costs, because the power runs keep TREADY high. The fast
grade's sign-off runs the ``workload`` bench at 0.833 ns on the final
netlist for its power check. That first failed with no record at all: the
core reached its first TUSER about 180 ns before the ring committed the
rule fields. The workload case now waits 1.5 us after the commit (a7f6cfb).
