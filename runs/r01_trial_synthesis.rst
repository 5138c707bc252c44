R1: trial synthesis and the planned size
========================================

The first synthesis of the complete RTL at D = 15, on the ASAP7 SS libraries
with registers kept, gave 21,117 cells and 3,008 um2 of standard cells
(4,675 flops, 59 clock gates, 12,825 logic cells, 3,513 inverters). Synthesis
estimated 1 GHz met with 9 ps to spare.

Two changes to the RTL followed before the first commit. The column-inside
flags of ``row_combine`` and ``ridge`` are registered a stage early, because
a 10-bit beat compare fanned out to 310 loads. The opposite-polarity test of
``row_combine`` uses the polarity changes between adjacent columns instead of
a compare per pixel and column, which removed about 2,400 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - first synthesis
     - at 46ef3bf
   * - cells
     - 21,117
     - 18,218
   * - standard-cell area (um2)
     - 3,008
     - 2,717
   * - flops
     - 4,675
     - 4,680
   * - SLVT share
     - 2.2%
     - 2.1%

The count stays far under the 50,000 placed cells of the requirements'
estimate, so D stays at 15, the top of its range, and the specification's
planned size was corrected. Nothing was added to reach a size.
