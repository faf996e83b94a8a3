..
   ===========================================================================
   R09_clock_insertion.rst
   Clock insertion by segment, root mux and taps
   ===========================================================================

=====================================
R09 Clock insertion by segment
=====================================

The core clock's insertion delay was 368.8 ps in R07 against the
specification's 380 ps, and it had risen by 19.7 ps between R07's two
layouts, which differ only in the column pitch of the M6 to M9 via stacks
(0.34 um in the first, 0.29 um in the second). The first layout was rebuilt
from its flow with the old pitch, and it repeated its 349.1 ps exactly. The
clock check's extraction of each final layout was then read segment by
segment along the latest register's clock path and at each tap.

Segments
========

The table gives the rising clock arrival at the slow corner, midway between
early and late, as the clock check takes it. The mux figure is its own
delay, from its input to its output.

==============================  ==============  ==============  ==============  ==============
Point                           R07, 0.34 um    R07, 0.29 um    Mux SLVT        Mux and taps
==============================  ==============  ==============  ==============  ==============
Port buffer output              35.6            35.6            35.6            35.6
Test clock mux, own delay       55.0            54.8            33.5            33.5
Trunk buffer output             117.2           117.1           94.6            94.5
Tap of engine 0, output         163.9           185.5           140.0           163.1
Tap of engine 1, output         163.1           159.5           152.5           152.6
Mean at the registers           336.2           359.9           337.7           332.7
Latest register                 349.1           368.8           349.4           342.8
Unscheduled skew                20.2            16.6            19.2            18.3
==============================  ==============  ==============  ==============  ==============

Port buffer, mux and trunk were equal to 0.1 ps in both R07 layouts. The
change lay below the taps. In the second layout the tree builder put a root
buffer of its own on engine 1's tap net, 46 um from the tap at the centre of
that engine's sinks, which added one level and a long wire, and it then
delayed engine 0 to match with a buffer on the trunk ahead of tap 0 (21.6 ps
more at that tap's output). The via pitch had moved the placement a little,
and the tree builder's clustering followed it. With the mux alone changed,
the same root level appeared below engine 0's tap instead, 46 um away at
(174, 100). The taps stood 10 um from the die centre toward their engine's
sink centroid, 35 um and 28 um short of it.

The mux took 55 ps against its 40 ps budget. Synthesis maps it at RVT, and
the tree stage keeps it as placed, so no repair ever resized it.

Fix
===

- The root mux takes the SLVT flavor of its cell (OA222x2), with the same
  footprint: 33.5 ps.
- Each tap stands at its engine's sink centroid, at most 60 um from the die
  centre. The tree builder then adds no root level of its own below either
  tap. It still balances engine 0 to engine 1 through one buffer on the
  trunk, as it did in R07's first layout.
- The ECO keeps 8 ps of hold instead of 3. Flat timing at a top reads hold
  inside a block a few picoseconds worse than the block alone, and with the
  mux changed the ECO's offset rounds had left 3.5 ps.

At the tree stage, on the same placement, the latest register moved from
397.7 ps (R07) to 379.0 ps with the mux and to 370.3 ps with mux and taps,
with the spread from 19.7 ps to 15.9 ps. The routed figures are in the
table above and below. Every segment is now within its budget: mux 33.5 ps
of 40, trunk and taps 83 to 94 ps of 110, and the engine trees with their
clock gates 180 to 185 ps of 200.

=============================  ============  ============  ============
Figure (own checks)            R07           Mux SLVT      Mux and taps
=============================  ============  ============  ============
Clock insertion                368.8 ps      349.4 ps      342.8 ps
Unscheduled skew               16.6 ps       19.2 ps       18.3 ps
Largest offset                 55.0 ps       57.1 ps       58.9 ps
Offsets from plan              8.4 ps        10.1 ps       12.2 ps
Setup, flow's timing, SS func  7.8 ps        10.8 ps       12.2 ps
Hold, flow's timing, FF func   14.1 ps       13.7 ps       14.1 ps
Router violations              0             0             0
=============================  ============  ============  ============

The flow was run twice on the last settings, into two build folders, and
both gave the same layout (117,906 signal nets, the same slacks). The mux
and taps layout is the one that the sign-off runs below judge. The offsets'
distance from plan grew from 8.4 ps to 12.2 ps against the limit of 15 ps,
which is the smallest margin of the clock figures now.

Not done: the tree builder's balancing buffer on the trunk stays, and the
tree below each tap is still the tree builder's own.
