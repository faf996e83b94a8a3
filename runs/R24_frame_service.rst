..
   ===========================================================================
   R24_frame_service.rst
   The provision run's drops from the rules at the ports alone
   ===========================================================================

=======================================
R24 Frame service of the provision run
=======================================

``model/frame_service.py`` (``make frame-service``, under a second) works a
flow's buffer from the rules of the interface specification alone: the
calendar and its share order (section 6), the data count (section 5.4),
q and R (section 7.1), data blocks at a constant fraction of r, the held
count four cycles before a frame issues, its units freed 15 cycles after
(the bound L of section 7.1), and a drop when a thirteenth unit arrives. It
lays out the two inputs of the provision run as the bench does.

Result
======

Its output at 0.98 of every rate, over the run's 28 multiframes::

   frame service input 1: 1 units dropped by 1 flows [3], at most 12 units held, first drop 57.95 us after the enable
   frame service input 2: 20 units dropped by 12 flows [0, 2, 5, 11, 13, 15, 17, 19, 21, 23, 25, 27], at most 12 units held, first drop 28.86 us after the enable

The bench's provision run on the RTL (R21) dropped the same 1 and 20 units,
first between 57.39 and 58.07 us and between 28.70 and 29.38 us. With
``--load 0.90`` the model drops nothing (at most 10 and 8 units held), as
the bench did at that load. The drops therefore follow from the rules at the
ports, and not from a cycle of the design: a flow of whole slots and a share
can hold more than the buffer wherever the share's missing frames come
close together, whatever the design's pipeline does.

The model takes L at its bound, so a flow at a high rate reads up to one
unit more than the design holds. In a scratch copy of the bench, a flow at
r = 631 in 152 evenly spread whole slots, data at its full rate, dropped
nothing on the RTL, while the model at L = 15 drops units of it and at
L = 12 drops none.

Fix
===

None. The run records the cause of case R5-3 of the design review; the
provision run stays listed in ``signoff/pending``.
