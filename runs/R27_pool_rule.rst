..
   ===========================================================================
   R27_pool_rule.rst
   The pool and its provisioning rule in the frame service model
   ===========================================================================

=====================================
R27 Pool and rule in the frame model
=====================================

Cause
=====

The provision run (R21) and the frame service model (R24) showed that flows
of whole slots and a share drop units below their rates: a frame carries at
most 184 bytes, R is close to 184.0, and the multiframes that lack a share's
frame come close together, so the shortfall of one carries into the next.
Study in the model showed that no order of the share, and no choice between
the two flows of a slot, keeps such flows within eleven units in full
lanes, because each flow's fraction can only be served at fixed slot
positions. Whole slots alone cannot fill every lane mix, since rounding 64
flows up costs up to 64 slots. The model also showed that whole-slot flows
at high rates overflow under the release 1.0 gap rule (G + 15) x r <=
45,056, which leaves out the bytes that a full frame cannot take: a flow at
r = 512 in 123 evenly spread slots meets it and reaches twelve units at its
full rate.

Fix
===

The engine gains a pool (specification, section 3.5; interface
specification, section 6): every slot adds each member's rate to its lag,
and a pool slot goes to the member of the largest lag, which then pays one
frame. The provisioning rule (interface specification, section 7.1) pools
every flow of r <= 128, gives every flow above 128 whole slots laid by the
largest counter with the pool as one more entry, and holds each whole-slot
flow to a held-count check that carries the bytes a frame leaves behind.

``model/frame_service.py`` (``make frame-service``) now models the pool
exactly as specified, lays random lanes by the rule and fails when a lane
laid by it drops a unit or holds more than eleven. Lanes have 4 to 64 flows
of unequal rates (uniform, Pareto, Fibonacci and fourth-power weights), each
at most 256, summing to 1,024, run at the full rate of every flow over 32
multiframes. The switches run a lane for 32 multiframes and then a lane of
the same flows at rates from half to one and a half times the old, summing to
at most 1,024, for 32 more, the clients moving to the new rates at the switch.

Result
======

``make frame-service`` (8 threads, 15 s)::

   frame service input 1, outside the pool: 1 units dropped by 1 flows [3], at most 12 units held, first drop 57.95 us after the enable
   frame service input 1, pooled: 0 units dropped by 0 flows [], at most 2 units held
   frame service input 2, outside the pool: 20 units dropped by 12 flows [0, 2, 5, 11, 13, 15, 17, 19, 21, 23, 25, 27], at most 12 units held, first drop 28.86 us after the enable
   frame service input 2, pooled: 0 units dropped by 0 flows [], at most 9 units held
   frame service lanes: 400 of 400 laid, flows up to r = 256, pooled up to 128, at 1.00 of every rate; most units held in a lane 9: 186, 10: 181, 11: 33
   frame service switches: 140 of 140 laid, flows up to r = 256, pooled up to 128, at 1.00 of every rate; most units held in a lane 9: 42, 10: 70, 11: 28
   frame service: PASS

The same command with other settings, for the limits of the rule:

=================================  ============  ============  ===========================
Setting                            Lanes laid    Switches      Most held, failures
=================================  ============  ============  ===========================
Default                            400 of 400    140 of 140    11, none
``--lane-load 0.98``               400 of 400    140 of 140    11, none
``--pool-limit 192``               400 of 400    140 of 140    12 in one lane (r = 190)
``--rate-limit 384``               383 of 400    133 of 140    11, only lanes not laid
``--rate-limit 512``               378 of 400    128 of 140    11, only lanes not laid
``--rate-limit 1024``              374 of 400    125 of 140    11, only lanes not laid
``--lane-load 1.1`` (bad input)    40 of 40      10 of 10      12, every lane drops
=================================  ============  ============  ===========================

The last row sends data 10% above every rate, which no rule covers, and the
check fails on every lane, as it must. With pooled flows up to 192, one
pooled flow at r = 190 beside whole-slot flows reached twelve units, so the
rule pools flows up to 128 only. Lanes with a flow above 256 that the rule
cannot lay are those in which a high-rate flow fails the held-count check
with every slot the lane leaves; every lane that it lays stays within eleven
units.

The model takes the issue-to-free time at its bound of 15 cycles, and the
held count four cycles before the issue. It is a model of the rule at the
ports, not of the design's cycles. The provision run (R28) checks the RTL.

Not checked
===========

No proof bounds the pool. The lanes are a sample of 400, and the switches
of 140. Lanes of flows that send data above their rates are outside the
rule, as before.
