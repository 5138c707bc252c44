R14: the rule fetch and handshake mend
======================================

Release 3.0 had four faults in the rule fetch and the two handshakes. A
swath of exactly 16 lines followed by a line that breaks at beat 2 and a new
TUSER within 6 cycles lost the set that the 16-line swath had fetched,
because the second start reopened the apply window and cleared the readiness
that the first start had kept for it. A swath that started while an earlier
fetch ran started none of its own and kept an older set than the committed
one. A ring reset cleared the hold register, and a core reset reloaded the
snapshot register, while the other side could still load them on an
acknowledge that its synchronizer had not yet shown falling. A 4-cycle core
reset could also answer the same snapshot request twice.

Fix
---

``rule_fetch`` gives every swath start a fetch of its own. A start that
finds a fetch running, or the acknowledge of an earlier handshake high,
waits and raises its request once both have ended, and the running fetch
then applies to no swath. A start inside the window of an earlier one keeps
the apply still owed before it, and an apply is matched by the window alone,
also in the cycle of a start. In ``ring_regs`` and ``rec_build`` the
acknowledge keeps its level through its own side's reset and falls only
with the request, and the hold and snapshot registers load only when the
acknowledge rises outside reset. Assertions in both modules check these
rules in every RTL simulation (a9b1f0b). The specification derives the span
from a TUSER beat to the shadow copy, 22 to 42 ns alone and at most 130 ns
behind a running fetch (specification, Rule sets).

Bench
-----

The new stimulus went into existing runs, because the sign-off bench allows
twelve (4d143a0). Each case was run on the RTL of 7892cce, before the mend,
and on a9b1f0b.

.. list-table::
   :header-rows: 1

   * - case
     - run
     - RTL of 7892cce, first failure
     - a9b1f0b
   * - 16-line swath, aborted line, new TUSER 3 cycles later
     - ``framing_short``
     - record 846 carries the first set's index, class 1
     - pass
   * - aborted line, new TUSER 3 cycles later, set committed 700 ns before
     - ``framing_gap``
     - record 43 carries the old set
     - pass
   * - set committed 40 to 50 ns after an aborted TUSER, next TUSER 20 to
       30 ns later
     - ``framing_gap``
     - passes, because that RTL has dropped the request by then
     - pass
   * - ring in reset across two TUSER beats, third swath of 19 lines
     - ``drain``
     - extra record after all 2,316 expected: the third swath kept the set
     - pass
   * - 60-cycle core reset after the core took a snapshot
     - ``core_reset``
     - status read 0: class 0 count is 0, expected 57
     - pass
   * - 4-cycle core reset after the core took a snapshot
     - ``ring``
     - status read 7: class 0 count is 0, expected 80
     - pass
   * - ring reset right after the ring side answered a fetch
     - ``random``
     - passes at the ports; with the new assertions pasted into that RTL:
       ``ring_regs: fetch acknowledge fell while the request was up``
     - pass

All twelve runs passed in 15.8 s with ``tb/run_bench``, and in 40.2 s in
four-state simulation. ``make bench`` on 4d143a0 passed the bench, 100% of
736 lines and 167 branches, and 28 of 30 and 16 of 20 mutants, with the same
six survivors as release 3.0's draw. ``make xprop`` first failed on the
assertions, which met the unknown start of the snapshot register before
either reset had reached it, so they now skip unknown past values.

``scripts/fetch_span`` swept the ring phase over 100 points and the gap
between two TUSER beats over 15 values at each core period. A fetch alone
copied the shadow 22.05 to 31.95 ns after its TUSER at 1.0 GHz and 21.73 to
31.63 ns at 1.2 GHz, and a waiting one at most 93.95 and 89.13 ns.

Layout
------

The layout was rebuilt from synthesis with ``make route handoff THREADS=8``,
22,414 cells synthesized against release 3.0's 22,384, and 25,727 placed
with the 234 spare cells (26,081 in release 3.0). Global route after repair
left 11 tracks of overflow on 11 gcell edges, and detailed routing ended
with 0 rule markers and 0 antenna violations. The flow's own timing after
detailed routing gave setup +14.5 ps at SS and 833 ps, and hold +17.0 ps at
SS and +6.5 ps at FF. Release 3.0's closing change file named
objects that the new database does not have, so the stage stopped at its
first expect line. With an empty change file, sign-off's timing
(``--only timing``) passed at both grades:

.. code-block:: text

   guimbard_drc       setup_slack_ns=0.18212  hold_slack_ns=0.005437
   guimbard_drc_fast  setup_slack_ns=0.015117 hold_slack_ns=0.005437

Sign-off without the bench groups (``--only`` lock, design, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, rebuilt, levels, goals) passed 15 checks at each grade
on that layout; goals could not judge the line-cycle figure without the
bench. ``make clock_skew`` failed:

.. code-block:: text

   clk       SS         25.0       30  pass
   clk       FF         22.6       20  FAIL
   clock_skew FAIL: clk register skew 22.6 ps at FF, over the limit of 20 ps, latest
   u_pix_in.stage10_line[8]$_DFF_P_/CLK at 247.7 ps, earliest u_ridge_store.written[9][12]$_DFF_P_/CLK at 225.2 ps

The earliest registers sat on three leaves under the ridge store's write
gate, 12 to 16 ps before the median of 241.6 ps at FF, and the latest on the
input stage's line number gate, whose clock passes a BUFx4 with no other
load, and on the five leaves of the first record slot's gate. At SS the
write gate's leaves were only 7 to 11 ps early, so a fix had to move them
more at FF than at SS. The closing change file (``flow/close.eco``) was
judged by ``make route handoff clock_skew`` after each try:

.. list-table::
   :header-rows: 1

   * - closing change
     - skew at SS (ps)
     - skew at FF (ps)
   * - none
     - 25.0
     - 22.6
   * - a BUFx4 in front of each of the three early leaf buffers
     - 45.1
     - 20.1
   * - a BUFx4 as each of those leaf buffers instead
     - 25.3
     - 20.5
   * - and the line number gate's BUFx4 taken out, and the five slot leaves
       as BUFx8
     - 41.1 (the gate 40 ps early)
     - 19.2
   * - and the line number gate's BUFx4 as a BUFx12 instead
     - 25.3
     - 18.7
   * - and the BUFx12 leaf of the write gate as a BUFx8 instead of a BUFx4
     - 24.5
     - 20.2
   * - and as a BUFx5
     - 24.3
     - 18.6

Sign-off's timing on the fifth layout failed the clock slew at TT: behind
the BUFx4 that had taken the BUFx12's place, the 25 flops of that leaf saw
60.9 ps against 60. A BUFx8 there left that leaf early again, and a BUFx5
meets both. The last row is the closing ECO: 9 cells added and 9 removed,
all clock leaf buffers, 12 nets touched, no other cell moved.
``make hold_buffers`` counted the nine as hold buffers, so the script now
reports a change file's buffer on a clock net as a clock tree buffer
(2124faa). It gives 385 hold buffers, all from repair, against 587 in
release 3.0, and every bank leads by 35 to 60 ps at FF.

Sign-off
--------

Run S18 signed off this layout at both grades with every own check passed,
and wrote its figures to ``runs/signoff.csv``. Run S19 rebuilt it from a
clean checkout of 80871b6 byte for byte (``6_routed.def``, ``6_final.def``,
``6_final.v`` and the GDS) and applied the release bars. The register skew
at FF keeps 1.4 ps to its limit, and the clock slew at TT 0.6 ps.

Not run
-------

- The project's own equivalence targets (``make equivalence_synth`` and
  ``make equivalence_final``) were not run on the new netlists. Sign-off's
  equiv and rtl checks passed in S18.
- The closing stage was not run on bad copies of the new change file; the
  expect lines work as for release 3.0's file (run S16).
- Case 4 of the mend (the ring reset right after an answered fetch) and the
  update 40 to 50 ns after an aborted TUSER do not fail at the ports on the
  RTL before the mend; the first shows through the assertions.
