..
   ===========================================================================
   R02_floorplan_and_placement.rst
   Macro rows, bank orientation and the first placement
   ===========================================================================

=====================================
R02 Floorplan and first placement
=====================================

The first placements decided how the bank rows face the logic. Each figure
below is from a global placement and trial global route of the flow as it
stood, at the slow corner with ideal clocks.

With four engines and a constraint file of clocks alone, banks whose read
data faced the die edge gave a WNS of -42 ps and 106 overflowing global-route
edges. Turning the banks so that read data faces the central band gave
-22 ps and 56 edges, because the 257-bit read buses no longer crossed a bank.

At two engines a full-width row of three banks and three side macros left the
write and read buses of the middle bank crossing its neighbours. Splitting
each engine's row across the AHB gap (two banks west, one bank and the side
columns east), with the bank pins facing the gap, cut M6 use from 46% to 30%
and the overflow from 33 edges to none. The calendar was stacked over the
single side macro, since at 42 um it would have closed half of the band.

The run that stands is the flow of commit ``e5f1bb4`` (``make place``).

=============================  ===============
Figure                         Value
=============================  ===============
Die                            244.6 x 244.6 um
Starting utilization           0.660
Placed utilization             0.675
Cells (taps and buffers too)   110,389
Cell area                      17,360 um2
Setup WNS, SS                  0 ps (worst +20.5 ps)
Hold WNS, SS, ideal clocks     -0.3 ps
Global-route overflow          0 edges
Scan chains                    40, longest 665 flops
=============================  ===============

Hold was not repaired at this stage. The outline follows the measured area
and is larger than the plan's 214 um square.
