..
   ===========================================================================
   R04_clock_tree_and_route.rst
   Core clock tree, routing and the routed ECO
   ===========================================================================

==================================
R04 Clock tree, routing and ECO
==================================

The macro clock pins are taken off the register tree before clock tree
synthesis and hung on the engine taps afterwards, so that the macros are
clocked early by construction, and the offsets of ``flow/clock_offsets.tcl``
are then applied group by group.

The first complete run read an insertion of 391.3 ps at its latest register
on the clock-tree database (over the 380 ps budget, on the placement estimate
of the wires) and left the slot register files 17 to 20 ps from their planned
offset of -30 ps after routing, against a 15 ps limit. Those register files
stand in the band beside the taps and are clocked early by the tap alone, so
their planned offset was set to -50 ps, and the routed insertion of the final
run reads 357.5 ps.

The run that stands is the flow of commit ``9f75c38`` (synthesis to GDS in
about twelve minutes on eight threads, with a sign-off run beside it). The
figures below come from its own reports and from the project's checks on
``final.def`` with the flow's parasitics.

==============================  ===========  ==========  =========
Figure                          Clock tree   Routed      Limit
==============================  ===========  ==========  =========
Setup worst slack, SS           +6.2 ps      +7.3 ps     0
Hold worst slack                +14.0 ps     +10.2 ps    0
Hold-buffer area share          2.32 %       3.51 %      under 7 %
clk_core insertion, latest      378.6 ps     357.5 ps    380 ps
clk_core unscheduled skew       15.1 ps      18.2 ps     60 ps
Largest scheduled offset                     59.8 ps     120 ps
Offset against plan, worst                   9.8 ps      15 ps
SLVT share of cells                          7.96 %      32 %
Router DRC violations                        0           0
Utilization                     0.686        0.690
==============================  ===========  ==========  =========

The clock-tree column reads the placement estimate of wires. The flow's own
timing passes at both corners in both modes; sign-off's timing of the same
layout is in R05.
