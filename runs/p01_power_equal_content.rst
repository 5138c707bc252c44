P1: half load against full load on equal content
=================================================

Until this run the half-load ratio compared unequal content. The full-load
run ``workload`` carried a 25-line swath and a lighter 16-line flush swath, the
half-load run only the first 20 of those lines, and both were averaged over
their whole length, reset, rule load and final counter read included. S4
gave 59.3% with that method, 0.7 points under the limit.

The new run ``full`` sends exactly the 20 lines of ``half`` without the gaps,
and power is now taken over a window of each run: the 20 lines in ``full``,
the 20 lines and their gaps in ``half``, and 20,480 cycles of the idle
stretch in ``idle``. The verification guide (Power and design ratios)
describes how a window's activity is cut from two gate-level runs. The
layout is that of S4 and S5, rebuilt from 6752f3c, with the SPEF of
``make handoff``, at TT. The run was made in the working tree before
35ce6c2, and ``make handoff`` at that commit gave the same figures.

.. code-block:: text

   workload    first   cycles   cells mW    macros mW   of full load
   full         4044    20480      8.827       11.919         100.0%
   half         4044    40960      4.797        6.476          54.3%
   idle         5068    20480      0.719        1.031           8.1%

   power_ratios: half is 54.3% of full load, the mean of full and idle is 54.1%, +0.3 points

If every gap draws idle power, half load lies at the mean of full load and
idle. It lies 0.3 points above it, well inside the 2 points that would call
for a search. The report by group shows no unit that keeps drawing power in
the gaps:

.. code-block:: text

   name                   cells      full      half      idle    excess
   u_pix_in                 630    0.4254    0.2557    0.0746    0.0057
   u_ridge                 3119    1.2819    0.6495    0.0071    0.0050
   u_line_store             889    0.7148    0.3650    0.0063    0.0044
   u_state_store           2141    1.4363    0.7281    0.0119    0.0040
   clock tree               453    1.7057    1.1175    0.5289    0.0002
   u_rec_build             4623    0.1405    0.0958    0.0513   -0.0001
   total                 131698   20.7463   11.2733    1.7505    0.0249

The largest excess is 5.7 uW in ``u_pix_in``, 0.06% of full load, and its
cause was not traced. No RTL change follows from this run.

.. list-table::
   :header-rows: 1

   * - figure
     - S4 (whole runs, unequal content)
     - P1 (windows, equal content)
   * - idle, of full load
     - 10.6%
     - 8.1%
   * - half load, of full load
     - 59.3%
     - 54.3%
   * - mean of full load and idle
     - 55.3%
     - 54.1%

The idle ratio fell because the full-load window no longer holds the reset,
rule load and counter read, which draw little more than idle power. Not
checked here: other images and rule sets, glitch power (the simulation has no
delays), and the SRAM power beyond the typical Liberty's estimate.

The release run S7 repeated the measurement with the tool layer's layout tool
and two-state simulator in place of OpenROAD and Verilator: full load
8.904 mW, half load 54.3%, idle 8.1%, half 0.3 points above the mean.
