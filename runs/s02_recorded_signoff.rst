S2: recorded sign-off run
=========================

The second whole run of the sign-off command judged the same routed layout
as S1, with ``--record``, and wrote the main figures to
``runs/signoff.csv``. Its verdict is SIGNOFF PASS.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  crossings    8 of 8 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guimbard_drc: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

The figures equal those of S1 (setup +65.9 ps at SS, hold +7.2 ps at FF, 32.7
mW, 24,188 placed cells).

The outline was then frozen in the flow's settings (7a6316e) at the size that
the netlist gave. A rebuild of every stage from a clean checkout of that
commit gave a final DEF byte for byte equal to the one judged here, so S2
stands for the frozen outline.

Checks not applicable, with the command's reasons: ``frozen`` (no ECO, so
nothing is frozen), ``antenna`` (ASAP7 has no antenna rules), ``rebuilt`` (no
committed view), ``levels`` (a flat block), ``faults`` (no project-special
fault is listed), ``record`` (written by this run).
