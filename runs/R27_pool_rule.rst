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
flows of r <= 96, lets a pooled flow above 64 take at most 35% of the pool's
rate, gives every other flow whole slots laid by the largest counter with
the pool as one more entry, and holds each whole-slot flow, but one that holds
every slot, to a held-count check that carries the bytes a frame leaves
behind.

``model/frame_service.py`` (``make frame-service``) models the pool exactly
as specified, lays lanes by the rule and fails when a lane is not laid, or
drops a unit or holds more than eleven. The lanes are 400 random lanes of 4
to 64 flows of unequal rates (uniform, Pareto, Fibonacci and fourth-power
weights), each at most 256, summing to 1,024; 200 crowded lanes of one large
pooled flow and one to four small ones beside three to eight equal flows; and
five lanes of the pool's design review (cases R6-1 to R6-3). Each runs at the
full rate of every flow over 32 multiframes. The switches run a random lane
for 32 multiframes and then a lane of the same flows at rates from half to one
and a half times the old, summing to at most 1,024, for 32 more, the clients
moving to the new rates at the switch.

The first form of the rule pooled flows up to 128 with no share limit and
exempted no flow from the check. The design review of the pool worked lanes
through it in a model of its own and found a large pooled flow beside
whole-slot flows that dropped units (R6-1), lanes of modest flows that it
refused (R6-2) and a flow at the full lane rate that failed the check (R6-3).
In this model the first lane held twelve units and dropped 81 in 64
multiframes under the first form. The crowded lanes at a pool limit of 128
showed a pool of about nine flows near r = 110 holding twelve units. The
limit of 96, the share limit and the exemption follow from these.

Result
======

``make frame-service`` (12 threads, 10 s)::

   frame service input 1, outside the pool: 1 units dropped by 1 flows [3], at most 12 units held, first drop 57.95 us after the enable
   frame service input 1, pooled: 0 units dropped by 0 flows [], at most 2 units held
   frame service input 2, outside the pool: 20 units dropped by 12 flows [0, 2, 5, 11, 13, 15, 17, 19, 21, 23, 25, 27], at most 12 units held, first drop 28.86 us after the enable
   frame service input 2, pooled: 0 units dropped by 0 flows [], at most 9 units held
   frame service lanes: 405 of 405 laid, flows up to r = 256, pooled up to 96, at 1.00 of every rate; most units held in a lane 9: 162, 10: 180, 11: 63
   frame service crowded pools: 200 of 200 laid, flows up to r = 256, pooled up to 96, at 1.00 of every rate; most units held in a lane 8: 12, 9: 78, 10: 87, 11: 23
   frame service switches: 140 of 140 laid, flows up to r = 256, pooled up to 96, at 1.00 of every rate; most units held in a lane 9: 37, 10: 68, 11: 35
   frame service: PASS

The same command with other settings:

=====================================  ==========  ==========  ==========  ================================
Setting                                Lanes       Crowded     Switches    Most held, failures
=====================================  ==========  ==========  ==========  ================================
Default                                405 of 405  200 of 200  140 of 140  11, none
``--lane-load 0.98``                   405 of 405  200 of 200  140 of 140  12 by the r = 1,024 review lane
``--rate-limit 384``                   377 of 405  200 of 200  125 of 140  11, only lanes not laid
``--rate-limit 512``                   374 of 405  200 of 200  126 of 140  11, only lanes not laid
``--rate-limit 1024``                  372 of 405  200 of 200  124 of 140  11, only lanes not laid
``--lane-load 1.1`` (bad input)        45 of 45    20 of 20    10 of 10    12 in every lane, which drop
=====================================  ==========  ==========  ==========  ================================

The bad input sends data 10% above every rate, which no rule covers, and the
check fails on every lane, as it must. At 0.98 of its rate, the flow at the
full lane rate reads twelve units in the model, which takes the issue-to-free
time at its 15-cycle bound; the design holds that flow at eleven in the
groups run, and the model reads up to one unit more than the design at high
rates (R24). Lanes with a flow above 256 that the rule cannot lay are those
in which a high-rate flow fails the check with every slot the lane leaves;
every lane that it lays stays within eleven units.

The model takes the held count four cycles before the issue. It is a model
of the rule at the ports, not of the design's cycles. The provision run
(R28) checks the RTL.

Not checked
===========

No proof bounds the pool. The lanes are samples, and the review found the
failing lanes of the first form by a targeted search that the samples had
missed, so other such lanes may exist. The rule does not check the gap that
a whole-slot flow sees across a bank switch (case R6-5 gives one that holds
twelve units), nor data sent in bursts above the even pace of the rate
(case R6-4).
