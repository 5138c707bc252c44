R2: placement density
=====================

The first placements of a 21,072-cell netlist at a target density of 0.60
missed setup by 17.3 ps, and global routing overflowed on 14 gcell edges.
Spreading the cells gives the wires room, so the density was lowered. One run
per setting:

.. list-table::
   :header-rows: 1

   * - density
     - WNS (ps)
     - overflowing edges
   * - 0.60
     - -17.3
     - 14
   * - 0.45
     - +23.4
     - 0
   * - 0.35
     - +3.2
     - not recorded

0.45 was kept. Where the overflow of the 0.60 run lay was not recorded. These
runs were on the working tree before 46ef3bf and have not been repeated on the
committed netlist, which places at +69 ps (R5).
