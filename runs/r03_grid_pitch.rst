R3: supply strap pitch
======================

The first grid had M5 and M6 straps every 10.8 um and M7 to M9 straps every
21.6 um. The drop estimate at the typical corner, with each bank at 4.8 mW
and the logic at an input activity of 0.2, read 4.06% on VDD, over the 3%
limit, in the logic between the state-bank columns.

Halving the pitches (M5 and M6 every 5.4 um, M7 to M9 every 10.8 um) brought
the estimate to 1.13%, and to 0.65% (VDD) and 0.57% (VSS) once the cells were
spread at density 0.45 (R2).

This is the flow's own estimate without a clock tree and with a uniform
activity. The sign-off static IR check on a routed layout has not been run
yet.
