..
   ===========================================================================
   R17_ingress_placement.rst
   Placement of the ingress state in release 1.0
   ===========================================================================

==========================================
R17 Ingress placement in release 1.0
==========================================

The rate copies and token registers of each engine's ingress stand at the
east end of its half, beside the server FIFO, while the client lanes enter
from the west. This run measured where they stand, why the placer put them
there, and what their wires cost, on the final DEF of release 1.0 (the
layout of R09, rebuilt by R15). ``scripts/ingress_nets.tcl`` walks the
netlist of the DEF from the registers and the lane pins through the logic
to the next registers, takes the routed length of every net from the DEF's
wiring, counts the repair buffers on them, and gives each net's switching
power and the whole power of its repair buffers. Power is taken at the
typical corner with the parasitics of the ECO stage (``5_3_eco.spef``) and
the activity of the bench's workload run on the final netlist, which
``signoff run signoff/imp_top.toml --only power`` wrote
(``activity/activity.tcl`` in its output folder). The layout is unchanged.

.. code-block:: text

   signoff run signoff/imp_top.toml --only power -j 4 --out build/signoff/ingress
   figures: power_mw=205.28
   DEF_FILE=build/imp_top/final.def SPEF_FILE=build/imp_top/5_3_eco.spef \
     ACTIVITY_FILE=build/signoff/ingress/activity/activity.tcl \
     openroad -no_init -no_splash -exit scripts/ingress_nets.tcl

The script ran for 9.5 minutes at four threads, most of it in the power
of about 21,000 nets; without ``SPEF_FILE`` it gives lengths, buffers and
estimates in about a minute. ``DESIGN``, ``BUILD_DIR`` and ``PLATFORM_DIR``
come from the environment as for the own checks.

Placement
=========

The registers stand as listed below, from the DEF (x and y in um). The
core spans 1.1 to 243.5 um both ways, and the macro rows leave the band
between y 85.1 and 159.5 um.

=================================  =====  ======================  =====================
Registers                          Each   Engine 0                Engine 1
=================================  =====  ======================  =====================
Rate copies (``group_rate``)       1,536  x 200-242, y 2-40       x 200-242, y 201-243
Token registers (``tokens``)       704    x 202-237, y 34-68      x 203-239, y 177-208
Decision registers                 92     around (210, 44)        around (211, 198)
Scheduler rate port (``rate_wr``)  20     around (203, 43)        around (191, 198)
Input registers, flow and valid    7      6 at x 133-207, 1 at 1  x 1-196, mean 138
Input, copy and kept block         198    x 1-10                  x 1-11
Kept flow and valid                7      (16, 121), (84, 121)    (60, 126), (153, 129)
=================================  =====  ======================  =====================

Decision registers are those of the ``decode``, ``refill`` and ``last``
stages without the block copy. One rate copy of engine 1 stands at x 130,
and engine 1 has a second register stage on its lane, whose flow and valid
registers stand between x 23 and 210. The 66-bit block does not cross
the engine: its input register, its copy in the ingress and the kept block
stand within 11 um of the lane pins, beside the transcoder. What crosses is
the flow number and the valid bit, eastward into the token array and the
look-ups, and the flow number and the decision, westward to the kept-block
registers. These are 14 wires per engine, not the lane's 73.

Cause
=====

The state connects almost only to itself. Of the wires that leave the
ingress, 7 per engine end at the lane pins, 4 at the kept-block
registers and the events (mean x 130 and 121), and about 55 east of the die
centre: the flow-enable look-up, whose 64 registers stand in the engine
configuration at (166, 114) and (167, 127), the high-mark look-up, whose
registers stand at (120, 118) in engine 0 and (205, 126) in engine 1, and
21 wires of the rate write from the scheduler's table logic (mean x 172
and 177), which works beside the rate table macro at x 146 to 162. The
scheduler's rate-write registers, whose only load is the ingress, went
with it into the east pocket, so the long part of that path is the table
logic to those registers.

The band at that pull is full (scheduler, frame builder, configuration and
the flow buffer's queue logic), and the nearest free area in that direction
is the pocket east of the side-macro columns. The macro row of each half
ends at x 197.0, which leaves 46.5 x 84.0 um (3,908 um2) to the core edge.
The pocket west of the outer bank is 25.6 um wide (2,155 um2), lies on the
side away from that bank's pins, since both western banks face the gap, and
holds 1,243 um2 of flow-buffer and transcoder logic. Global placement put
the ingress, 1,532 and 1,525 um2 of cells, into the east pocket, which it
now shares with the server FIFO (2,344 um2 of cells in all).

.. code-block:: text

   engine 0 west pocket: x 1.1 to 26.7, y 1.1 to 85.1 um, 2155 um2, cells 1243 um2, ingress 0 um2
   engine 0 east pocket: x 197.0 to 243.5, y 1.1 to 85.1 um, 3908 um2, cells 2344 um2, ingress 1532 um2
   e  group             nets    routed      span    span_1    span_2   buf  hold hold_si rep_um2    power  power_1  power_2 cross  out_x
   0  lane.flow           21    1020.3    1002.6      70.0      70.0     6     4     0    0.86    32.20     4.00     4.00     6    0.0
   0  lookup             246    4368.3    3827.3    6393.9   20312.0    16     0     0    1.02    38.62    99.55    28.15    14  199.4
   0  rate.source        126    2653.8    2780.9    5804.7    5804.7     3     0     0    0.22     1.90     2.20     2.20    21  172.0
   0  return.control      31    1980.9    1302.4    1357.2    1357.2    20     0     0    2.03     7.33     6.82     6.82     4  130.3

Cost
====

The table gives the nets of each engine that cross between the ingress and
the rest, and the state's own nets for comparison. Routed length is from
the DEF, repair cells are those named ``rebuffer``, ``split``, ``wire``,
``hold`` and ``load_slew`` that drive the nets, and power is the switching
power of the nets plus the whole power of their repair cells. The reset
trees (326 nets) are left out, since they reach every register wherever it
stands.

==========================================  ===============  ===============  ============  ===============
Nets (engine 0 / engine 1)                  Routed (um)      Repair cells     Area (um2)    Power (uW)
==========================================  ===============  ===============  ============  ===============
Lane pins to input registers, flow, valid   1,176 / 1,009    12 / 15          1.01 / 1.13   32.2 / 23.2
Input registers into select tree            3,726 / 4,499    25 / 14          1.53 / 0.93   49.0 / 52.9
Flow-enable and high-mark look-ups          4,368 / 3,697    16 / 15          1.02 / 0.95   38.6 / 37.8
Decision to kept-block registers, events    1,981 / 1,568    20 / 19          2.03 / 1.55   7.3 / 4.3
Rate write, table logic to port registers   2,654 / 2,600    3 / 13           0.22 / 0.95   1.9 / 1.4
Rate write, port to ingress registers       42 / 135         21 / 7           1.30 / 0.45   0.0 / 0.1
All crossing nets                           13,947 / 13,508  97 / 83          7.11 / 5.96   129.1 / 119.6
State: write fan-out, read and update       39,860 / 40,361  1,272 / 1,482    81.3 / 94.2   54.2 / 61.5
==========================================  ===============  ===============  ============  ===============

Of the crossing repair cells, 62 and 60 are buffers, 9 and 8 hold buffers on
data, and 26 and 15 hold buffers whose only loads are scan inputs. The
state's own repair cells are mostly hold buffers whose only loads are scan
inputs (998 of 1,272 and 1,192 of 1,482), on the chain hops between its
registers. Their cause was not traced, and they are left out of the cost.
The crossing nets of both engines hold 27,455 um, 2.9% of the block's
946,122 um of routed wire, and 0.25 mW, 0.12% of its 205.3 mW (R15). The
double crossing proper (lane pins to input registers and decision back to
the kept block) is 3,157 and 2,577 um with 39.5 and 27.5 uW.

The crossings do not limit timing. At the slow corner
(``scripts/ingress_timing.tcl``, flow parasitics) the flow bits' input path
has the slack of the block bits, whose registers stand at the pins, and
every other crossing has more slack than the token loop inside the state:

.. code-block:: text

   engine 0 lane_flow    slack    17.5 ps  to g_engine[0].u_engine.input_flow[5]$_DFF_P_/D
   engine 0 lane_block   slack    17.3 ps  to g_engine[0].u_engine.input_block[40]$_DFF_P_/D
   engine 0 select       slack    49.3 ps  to g_engine[0].u_engine.u_ingress.decode_tokens[2]$_DFF_P_/D
   engine 0 return       slack   128.4 ps  to g_engine[0].u_engine.u_ingress.blk_valid$_SDFF_PP0_/D
   engine 0 rate_source  slack    99.5 ps  to g_engine[0].u_engine.u_scheduler.rate_wr_flow[0]$_DFFE_PP_/D
   engine 0 token_loop   slack    25.0 ps  to g_engine[0].u_engine.u_ingress.tokens[7][9]$_SDFFE_PP0P_/D

Engine 1 gave 17.9, 14.5, 45.9, 131.5, 126.9 and 20.4 ps in the same order.

West edge against release 1.0
=============================

A placement next to the lane input was estimated, not placed. The script
moves the ingress cells of the east pocket into the west pocket at their
own height, scaled to its width, puts the ingress registers that stood
west of the row at the edge, and leaves every other cell where it is. The
estimate is the sum of straight spans (half-perimeter of driver and sinks,
repair buffers left out) of the crossing nets, and each net's power is
scaled with its span plus 4 um of wire for each pin, since a pin loads about
0.6 fF and the extraction gives 0.14 fF/um on a long net. It was made twice:
with the look-ups of flow enables and high marks left beside their
registers, and with them moved along. Both are estimates.

====================================  ================  =================
Crossing nets (engine 0 / engine 1)   Span (um)         Power (uW)
====================================  ================  =================
Release 1.0, east pocket              12,581 / 11,717   129.1 / 119.6
West pocket, look-ups stay            17,357 / 16,822   220.7 / 185.7
West pocket, look-ups moved along     29,999 / 35,193   78.1 / 76.3
====================================  ================  =================

At the west edge the lane flow and valid shrink from 1,158 and 1,007 um of
span to 103 and 63 um, and the rate write grows from 2,814 and 2,583 um to
5,832 and 5,518 um, which costs little power because rate writes are rare
(the write valid is high 0.3% of the workload's time). With the look-ups left behind, the flow number's select
wires and the two look-up results cross the band instead, at the block
rate, and power rises. With the look-ups moved along, the 128 look-up
inputs of each engine cross the band instead; they hardly toggle, so power
falls by 51 and 43 uW, but the wire grows by 17,400 and 23,500 um, 4.3% of
the block's wire, through the band that the three banks' read data share.
Neither is worth the move.

Fix
===

The layout of release 1.0 stays. For the next implementation the ingress
state is planned where the placer put it: a placement region in the east
pocket of each half holds the rate copies, the token registers, the decision
registers, the flow and valid input registers and the scheduler's rate port,
and the specification's floorplan section (7.2) describes the ingress as a
lane side at the west edge and a state at the east end. No register stage is
added, since every crossing keeps its slack.

Not checked
===========

- The west-edge arrangements were estimated from straight spans and not
  placed, routed or timed. Where the flow-buffer and transcoder logic of
  the west pocket would go, and what the band's routing would make of the
  128 look-up wires, was not estimated.
- The placement region was not tried, and it was not checked that global
  placement of the layout tool honours a region.
- Power covers the switching of the nets and the repair cells, at the
  typical corner. The input drivers of the lane ports are no instances and
  count zero. The activity comes from a run without cell delays, so glitches
  are left out. The rate write's power rests on the workload's few table
  writes, not on a provisioning burst. A cross-check against the sign-off
  command's own instance power (its extraction, same activity) gave 31.7
  against 32.2 uW for the lane flow of engine 0.
- Timing was read for setup at the slow corner in the functional mode
  only, on the flow's parasitics; hold, the fast corner and shift mode
  were not read for these paths.
- Groups are cut at registers, and a net that two groups share counts in
  the first of them in the script's order; the scan hops of the state
  count with the state.
