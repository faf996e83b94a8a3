..
   ===========================================================================
   R21_provision.rst
   Lawful provisionings that drop units
   ===========================================================================

=====================================
R21 Lawful provisionings that drop
=====================================

Interface section 7.1 gave every flow q = ceil(r x 706.75 / 184) sixteenths
and R = ceil(256 x 706.75 x r / q), and said that a flow never exceeds
eleven units when (G + 15) x r <= 45,056. The provision run of the bench
(``make provision-check``, outside the twelve runs of sign-off) lays out
two cases within that rule and sends data blocks at 0.98 of every rate for
28 multiframes. It ran on the RTL of release 1.2, in the simulator, in
about 10 s.

Layouts
=======

The run checks each layout against the rule before it sends, and prints
it. Two lines of ``run.log``::

   provision layout engine 0 flow 3: r 7, q 27, given 27, R 46908, whole slots 20, share 11 of slot 148, G 5632, (G + 15) x r 39529
   provision layout engine 1: sum of q 3914 of 4096, 4038 sixteenths to flows with traffic, at most 2 flows a slot, largest (G + 15) x r 26698 of 45056

Engine 0 serves flow 3 at r = 7 with whole slot 20 and 11 sixteenths of slot
148. Engine 1 serves 31 flows at r = 14 (three whole slots 86 apart and a
share of 6 between two of them) and 32 flows at r = 18 (four whole slots 64
apart and a share). Two shares of 6 cannot share a slot, so 31 of the r = 18
flows take 10 sixteenths of an r = 14 flow's share slot, 74 sixteenths
instead of 70, at the R of q = 70. Every r = 14 flow gets exactly its q.

Result
======

Both cases drop units. From ``run.log``::

   provision input 1: engine 0, CNT_DROPS 1 (1 in the window), EVENT[0] 1, first drop 57.39 to 58.07 us after the enable
   provision input 2: engine 1, CNT_DROPS 20 (20 in the window), EVENT[0] 1, first drop 28.70 to 29.38 us after the enable
   BENCH FAIL at 45143.190 ns: lane 1 flow 0: block D 4000025958d8f239 missing, next seen is D 4000025dec706aef

The r = 7 flow loses one unit in multiframe 15, after the share's missing
frames in multiframes 11, 13 and 15. In engine 1 the first loss comes in
multiframe 7, at the end of the missed run 5, 6 and 7 of a share of 6, and
20 units of twelve r = 14 flows are lost by the end of the window. All the
lost units are of flows that get exactly their q.

Cause
=====

A frame carries at most 184 bytes (5.73 units), and R is close to 184.0 for
every flow, so a flow keeps up with its rate only through the number of its
frames. A flow of whole slots and a share has one frame fewer in each
multiframe where bitrev4(mf) is at or above its share, and the shortfall of
one such multiframe carries into the next. The gap rule bounds what arrives
in one gap, as if the next frame could take it all, which it cannot.

Fix
===

None in this release. The interface (sections 7.1 and 13) and the
specification (section 8.4) no longer claim that the rule bounds such
flows, and the run stands in ``signoff/pending`` (design review, case
R5-3). A bound for every mix of up to 64 flows within 4,096 sixteenths needs
a new provisioning rule or a scheduler that serves such flows differently.
With the load at 0.90 of every rate, in a scratch copy of the bench, the
same layouts dropped nothing, so the run's own checks pass where no unit is
lost.
