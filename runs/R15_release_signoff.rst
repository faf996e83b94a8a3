..
   ===========================================================================
   R15_release_signoff.rst
   Release sign-off run of release 1.0
   ===========================================================================

===================================
R15 Release sign-off of release 1.0
===================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``11da056``, which holds the bench checks and proofs of R14, with an empty
build folder and an empty home folder. It rebuilt the block from the RTL
through synthesis, floorplan, placement, clock tree, routing, ECO and GDS,
and its final DEF and netlist are byte-identical to those of R09, R11 and
R13. The sign-off command then ran with its release bars, and ``make
signoff`` went on to the hand-off views and the own checks. The whole
target took 174 minutes with the flow at 8 threads and the command at
4 cores, beside the two function runs of R14 for part of the time, and
ended with exit 0.

Sign-off command
================

Every check passed, the record among them, and nothing was open. The
verdict is SIGNOFF PASS with the release bars, and release 1.0 is signed
off by this run.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 764 s
   PASS  grid         7 of 7 items passed, 1486 s
   PASS  coverage     3 of 3 items passed, 1490 s
   PASS  bench        18 of 18 items passed, 2524 s
   PASS  slack        42 of 42 items passed, 2977 s
   PASS  power        6 of 6 items passed, 5091 s
   PASS  ir           2 of 2 items passed, 6493 s
   PASS  routing      6 of 6 items passed, 6620 s
   PASS  gatesim      24 of 24 items passed, 6822 s
   PASS  drc          3 of 3 items passed, 8031 s
   PASS  mutants      2 of 2 items passed, 8246 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS imp_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The DRC deck ran on the default 125 of the die's 625 windows. The mutant
check caught 30 of 30 in its main draw and 19 of 20 in its control draw,
where mutant 99 survives and ``make mutant-proof`` proves it equal. The
bench check read 35.0 s for the twelve runs together, on a machine loaded
by the runs of R14, under the 40 s that the command allows.

Own checks
==========

Every own check of ``make signoff`` passed on the same layout, with the
figures of R13, and the mutant proofs now cover the two survivors of R14.

.. code-block:: text

   PASS clock/insertion_delay    342.8 ps, limit 380.0 ps
   PASS clock/unscheduled_skew   18.3 ps, limit 60.0 ps over 25252 pins
   PASS clock/offset_size        58.9 ps, limit 120.0 ps over 32 pins
   PASS clock/offset_tracking    12.2 ps from plan, limit 15.0 ps
   PASS clock/offset_table       doc/clock_offsets.csv equals this layout's table, 32 pins
   PASS cells/hold_buffer_area   3.81% (11028 cells, 688.7 um2), limit under 7%
   PASS cells/slvt_share         7.66% of cells (8774), limit 32%
   abstract: 18 passed, 0 failed; 6465 arcs compared, worst 0.84 ps, tolerance 2.00 ps
   scan: 2059 shifts, 56701 bits compared
   scan: PASS
   fourstate: PASS
   equiv: PASS
   PASS mutant/control: the enable stuck at 0 ends in a counterexample
   PASS mutant/control: the table kind compare stuck at 0 ends in a counterexample
   PASS function/equal: pointer_add gives the same result for every input
   PASS mutant/control: bit 2 of the pointer sum inverted ends in a counterexample
   every check failed on its doctored input

Figures
=======

The table compares the sign-off figures of R13 with those of this run.

=============================  ============  ============
Figure                         R13           R15
=============================  ============  ============
Setup, worst (SS func)         +20.8 ps      +20.8 ps
Hold, worst (FF)               +14.1 ps      +14.1 ps
Static IR drop, VDD and VSS    2.47%, 1.93%  2.47%, 1.93%
Power, workload at TT          205.3 mW      205.3 mW
Cell area                      18,099 um2    18,099 um2
Die area                       59,826 um2    59,826 um2
Routed wire length             946,122 um    946,122 um
Synthesized cells              93,781        93,781
Line coverage                  99.0%         99.0%
Branch coverage                97.6%         97.8%
Mutants, main and control      30/30, 19/20  30/30, 19/20
Twelve bench runs              20.5 s        35.0 s
Throughput, workload run       200.000 Gb/s  200.000 Gb/s
=============================  ============  ============
