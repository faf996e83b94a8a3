..
   ===========================================================================
   R05_signoff.rst
   Sign-off runs of the routed block
   ===========================================================================

=====================
R05 Sign-off
=====================

The sign-off command was run in full (``signoff run signoff/imp_top.toml``)
on the routed block of R04, in the functional and shift modes at SS, TT and
FF, with the power sources at the planned bump sites.

A first full run, on the layout of commit ``7e634e3``, failed three timing
items before the flow's last fixes.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst _122148_/A1 0.5687 ns (at most 0.32)
   fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_core, rst_otn_n
   fail setup/func/SS: -0.003438 ns (at least 0), client_flow[8] to g_engine[1].u_engine.input_flow[2]
   fail drop/VDD: 14.37 % (at most 3), 101 mV at g_engine[0].u_engine.u_transcoder.g_slot[0].u_slot.u_macro
   fail drop/VSS: 13.284 % (at most 3), 93 mV at g_engine[0].u_engine.u_transcoder.g_slot[0].u_slot.u_macro

The slew misses sat on the constant ``test_mode`` net, whose repair the flow
had skipped because case analysis hides its slew, and the two ports had no
input buffer. The flow now repairs the constant nets with their constants
lifted, buffers every input that meets logic, clock and reset ports too, and
keeps a 10 ps setup margin in the ECO, because its own extraction read about
5 ps more optimistic than sign-off's. The flow's build folder was rebuilt
while that run was still going, so its later checks are not counted.

The second full run, on the layout of commit ``9f75c38``, gave the lines
below (excerpt of its console report).

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  crossings    12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        18 of 18 items passed
   PASS  power        6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 14.358 % (at most 3), 101 mV at g_engine[0].u_engine.u_transcoder.g_slot[0].u_slot.u_macro
           fail drop/VSS: 13.269 % (at most 3), 92.9 mV at g_engine[0].u_engine.u_transcoder.g_slot[0].u_slot.u_macro
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed

The macros, routing, gate simulation, DRC and mutant checks of this run had
not finished when these lines were taken, so they are not reported here; the
router's own check of the same layout found no violation (R04), and the
landing check's mutant run passes the bars.

Static IR drop is the main open item. The worst points are the slot register
files of the transcoders (0.599 V of 0.700 V), and ordinary cells reach
0.631 V, so the drop is in the grid as a whole and not only at the macros.
The voltage figures are from the first run, whose grid is the same.
Candidate causes, none checked yet: the M6-to-M9 via stacks limited to two
cut columns, M5 straps that only half cover the slot-2 register file edges
(36 vias failed there at the floorplan), and bumps modelled as one point each
on 0.4 ohm/sq M9 straps instead of their pad's width. The block stays open on
this item, and the grid is the next work.

The record file ``runs/signoff.csv`` has not been written yet, because no run
has passed every check to record.
