R4: scan enable during placement
================================

Placement reads the functional constraints. With ``scan_en`` and
``scan_mode`` both left free at 1 GHz, every scan-enable fan-out and every
shift path was timed at 1 ns, and the placer spent its effort on paths that
only run at 100 MHz:

.. list-table::
   :header-rows: 1

   * - setting at placement
     - WNS (ps)
     - TNS (ps)
   * - both free, 1 GHz
     - -97
     - -16,000
   * - ``scan_mode`` held at 0, ``scan_en`` free at 1 GHz
     - -52
     - -1,770
   * - ``scan_mode`` held at 0, ``scan_en`` bounded at 10 ns
     - -6.9
     - -6.9

The third setting was kept: ``scan_en`` stays free, so shift paths still get
hold repair, but its paths are bounded at the shift period. Sign-off's modes
hold both by case analysis. The reason is written beside the exception in
the functional constraints. These runs were on the working tree before
47782e6.
