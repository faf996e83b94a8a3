..
   ===========================================================================
   R06_power_grid.rst
   Power grid redesign for static IR drop
   ===========================================================================

=================
R06 Power grid
=================

The full sign-off run of R05 failed static IR drop at 14.36% on VDD and
13.27% on VSS, worst at the transcoder slot register files. Its power report
gave 205.6 mW, of which the macros draw about 180 mW. The sign-off command
adds the requirements' estimate (4 mW a bank, 1 mW each other macro) to the
power that the macros' Liberty views give, about 4.3 mW a clock pin at
640 ps, so a 64x64 register file with two clock pins is taken at 9.5 mW on
8 x 28 um. The grid of R05 fed it through one M5 strap of each net, reached
M9 through via stacks of two cut columns, had M9 straps every 25 um and
took each bump as one point on one strap.

The grid was rebuilt for that load, and run on the layout of this commit's
flow (``make final``, then ``signoff run --only power,ir``):

- dense M5 straps (0.216 um at 1.08 um) over every small macro, landing on
  each of its M4 supply pins;
- M6 at 0.544 um, the widest of its table, with via stacks to M9 of three
  cut columns;
- M8 at 2.0 um every 10.8 um, in the gaps between the M6 pairs;
- M9 at 1.6 um with a VDD and VSS pair every 5.4 um;
- the bump sites staggered, VDD and VSS in opposite quarters of each 50 um
  square, each taken as a 16 um pad on the M9 straps of its net under it.

.. code-block:: text

   PASS  power        6 of 6 items passed, 1176 s
   FAIL  ir           2 of 3 items passed, 1763 s
           fail pending/drop/*: nothing fails under the pending row imp_top:ir:drop/*: remove the row
   drop/VDD: 2.4456 % (at most 3), 17.1 mV at g_engine[1].u_engine.u_scheduler.u_context.u_macro
   drop/VSS: 1.8819 % (at most 3), 13.2 mV at g_engine[0].u_engine.u_transcoder.g_slot[0].u_slot.u_macro
   figures: power_mw=205.61

The only failure is the pending row, which was then removed. The routed
layout of the new grid has no router violation and meets timing in the flow's
own checks (``make check-flow``); global routing ends with one gcell edge one
track over its adjusted capacity, with free tracks.

=============================  ==========  ==========
Figure                         R05         R06
=============================  ==========  ==========
Static IR drop, VDD            14.36%      2.45%
Static IR drop, VSS            13.27%      1.88%
Setup, slow_func (flow)        +7.3 ps     +7.7 ps
Hold, fast_shift (flow)        met         +8.0 ps
Router violations              0           0
Signal usage, M6 and M7        n/a         32.6%, 13.7%
=============================  ==========  ==========

Not run on this layout: the full sign-off run, so timing, LVS, DRC and the
other checks of R05 have not been repeated on the new grid.
