guimbard-drc release 1.0
========================

Release 1.0 of ``guimbard_drc`` is commit 8d7f569. It is the design-rule
check engine of one TDI camera, hardened flat on ASAP7 at 1.0 GHz with eight
256x256 SRAM macros, and it is signed off: ``make signoff`` with the release
bars (``SIGNOFF_ARGS=--release``), run from a clean checkout of that commit
with an empty build folder, gave SIGNOFF PASS, and every own check passed
(run S7 in the run records). Only documents changed after that run.

Hand-off views
--------------

You build every view with ``make handoff`` into ``build/guimbard_drc/handoff``.
``make signoff`` builds them too and then judges the layout that they come
from. The integration notes (Hand-off views) say how each view is made.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - how it was checked in S7
   * - GDS, ``guimbard_drc.gds``
     - ``make gds``, copied by ``make handoff``
     - sign-off DRC and LVS pass (the SRAMs are abstract)
   * - netlist, ``guimbard_drc.v``
     - ``make route``, copied by ``make handoff``
     - sign-off equivalence and gate-level bench pass, scan shift through all
       eight chains, reset paths and design ratios pass
   * - abstract LEF, ``guimbard_drc.lef``
     - ``make handoff``
     - the view check: signal pins equal the Liberty pins, and ``VDD`` and
       ``VSS`` equal the 27 M9 straps of each net
   * - parasitics, ``guimbard_drc.spef``
     - ``make handoff``
     - the timing read-back annotates every driver with loads
   * - constraints, ``guimbard_drc_func.sdc`` and ``guimbard_drc_shift.sdc``
     - ``make handoff``
     - the timing read-back gives the slack of both modes at SS and FF
   * - timing models, ``guimbard_drc_SS.lib`` and ``guimbard_drc_FF.lib``
     - ``make handoff``
     - the view check reads both and times a few ports through them
   * - activity files, ``power/full.saif``, ``power/half.saif`` and
       ``power/idle.saif``
     - ``make handoff``
     - every cell pin annotated, each file spans its window, and the bench
       passes each run on the netlist
   * - power reports, ``power/*.power.rpt`` and ``power/groups.rpt``
     - ``make handoff``
     - ``make power_ratios`` holds idle and half load to their limits

Figures
-------

All figures come from run S7. Power is at TT, 0.7 V and 25 C with the
extracted parasitics, over the window of each power run. SRAM figures rest on
the typical-only Liberty of ``fakeram7_256x256`` and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0
   * - setup slack at SS, TT and FF
     - at least 0
     - +65.4 ps, +177.1 ps, +227.0 ps
   * - hold slack at SS and FF
     - at least 0
     - +25.7 ps, +9.2 ps
   * - throughput
     - one line per 1,024 cycles
     - 1,024 cycles
   * - die area
     - at most 54,332 um2
     - 54,331.4 um2 (294.192 x 184.680 um)
   * - cells
     - planned 20,000
     - 18,323 synthesized, 23,498 placed
   * - static IR drop
     - 3% per rail
     - 0.27%
   * - full-load power
     - reported
     - 8.90 mW standard cells, 12.75 mW SRAMs, 21.65 mW total
   * - half-load power
     - 60% of full load (standard cells)
     - 54.3% (4.83 mW), with SRAMs 11.73 mW
   * - idle power
     - 15% of full load (standard cells)
     - 8.1% (0.72 mW), with SRAMs 1.75 mW
   * - flops behind clock gates
     - at least 90%
     - 98.0%
   * - SLVT share
     - at most 32%
     - 2.5% synthesized, 4.7% routed
   * - coverage, mutants
     - 90%, 85% and 70% (control)
     - 100% of lines and branches, 93.3% and 80%

Half load lies 0.3 points above the mean of full load and idle (54.0%), so
every unit's power follows the gaps.

Tools
-----

The versions of the synthesis, place-and-route, simulation and equivalence
tools, and the step that each of them runs, are in ``tools/README.rst``. The
own checks that read a layout, and the power step, run in the layout tool, and
the gate-level bench of the power step in the two-state front end of the
simulator. The sign-off command was version 1.6d and runs its own tools.
OpenROAD draws the layout pictures, and KLayout's Python module merges the
GDS.

What was run
------------

- ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` from a clean checkout
  of 8d7f569 with an empty build folder (S7, 36 minutes): synthesis, the
  flow to GDS, every hand-off view, the sign-off command with its 30 checks
  and nine planted faults, and the own checks ``check_floorplan``,
  ``scan_shift_check``, ``xprop_check``, ``reset_paths``, ``clock_skew``,
  ``design_ratios`` and ``power_ratios``. All passed.
- ``make hold_buffers`` on the same build, for the hold buffers by class and
  the SRAM clock arrival (S7).
- ``.ci/run`` from a clean checkout of 8d7f569 with an empty home folder
  (12 minutes, passed):
  the model tests, the sign-off bench with mutants and coverage, the long
  swath bench, synthesis to scan stitching, the floorplan and scan check, the
  early sign-off run, equivalence of the stitched netlist, and the reset path
  and ratio checks of the synthesized netlist.
- The power method on equal content, and the decision that no RTL change was
  needed for half load (P1).
- The same release run on 47fb126 (S6), which passed too, before the own
  checks and the power step moved from OpenROAD and Verilator to the tool
  layer.

What was not run
----------------

- No flat timing across a hierarchy: the block is one level.
- The SRAMs have no layout and a typical-only Liberty, so their timing,
  their power and their LVS rest on the abstract and the typical view.
- No simulation with delays: the bench, the scan shift check and the power
  step run without timing, so glitch power and shift timing by simulation
  are not covered.
- No chip grid: the block's supply pins were checked against its own straps,
  and the drop of a chip grid down to them was not computed.
- The long swath bench (``make long_swath``) runs in CI and not in the
  sign-off command's bench.

Known weaknesses
----------------

The verification guide lists the weaknesses under Known weaknesses. The main
ones are:

- Hold repair left 2,879 buffers, 9.9% of the placed cells: 804 at SRAM
  input pins (the macro's 50 ps hold time) and 1,943 between flops, 1,711 of
  them on scan inputs. The SRAM clock arrives about 5 ps before the mean
  register at SS and FF. These figures decide the next job.
- Hold slack at FF is +9.2 ps, the least of any corner.
- The end-point and junction classes misclassify three shapes checked by
  hand, and the fix needs a change of the memory plan.
- The power ratios rest on 20 lines of one image with one rule set, and
  ``idle`` runs at gate level only, because the sign-off bench allows twelve
  runs.
- A ring reset in ``scan_mode`` in the middle of traffic is not tested.
- Three mutants of the swath line counter survive the sign-off bench, and
  only the long swath bench catches them.

What stays open
---------------

Nothing is pending: the sign-off configuration lists no open item, and no
limit was found to misstate the requirements. These stay open as known
weaknesses, with no limit missed:

- the misclassified ridge-class shapes
- the SRAMs' layout, LVS and corner views, which the platform does not have
- the hold buffer count, for the next release
