S1: first whole sign-off run
============================

The first whole run of the sign-off command judged the routed layout of R6,
with the configuration of a512d35 (the crossings of the resets, the
handshakes and the held data, and the lockup latch, listed with their
reasons). It took 28 minutes on 8 threads.

Every check that applies passed but one. ``record`` could not run, because
``runs/signoff.csv`` had no row for the design yet: the next run was made with
``--record`` to write it.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    8 of 8 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL guimbard_drc (not signed off): 28 passed; failed: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +65.9 / +167.2 / +219.0 ps
   * - hold slack, func, SS / TT / FF
     - +34.1 / +20.5 / +7.2 ps
   * - setup / hold slack, shift
     - +4.46 ns (SS) / +7.2 ps (FF)
   * - clock latency, skew, port skew, clock-pin slew
     - 321 ps, 29.5 ps, 19.0 ps, 31.5 ps
   * - placed cells, cell area, utilization
     - 24,188, 3,616 um2, 49.0%
   * - die
     - 294.192 x 184.680 um (54,331 um2)
   * - wire length, vias, router violations
     - 347,595 um, 278,626, 0
   * - DRC violations (markers of rules that stock blocks break)
     - 0 (77,765)
   * - power of the workload, TT (macros)
     - 32.7 mW (26.9 mW)
   * - static IR drop
     - 0.36% (2.54 mV)
   * - mutants, control mutants, lines, branches
     - 100%, 85%, 100%, 100%
   * - bench line cycles
     - 1,024

Notes printed by the run that limit what it says: paths that touch the SRAMs
rest on their typical-only timing view with a 10% derate, so they are
estimates; the power and IR figures of the SRAMs are only their Liberty power
plus the specified 2.0 mW each; the LVS traced metal and vias to the cells'
pins with the SRAMs as black boxes and extracted no devices; activity for
power comes from a run without cell delays, so glitch power is left out; the
``scan_out`` crossing of the ring chain is listed as static and not verified.
