..
   ===========================================================================
   R19_release_1_1.rst
   Release sign-off run of release 1.1 and release 1.0
   ===========================================================================

=====================================
R19 Release sign-off of release 1.1
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``850dbee`` with an empty build folder and an empty home folder. It
rebuilt release 1.0 from the frozen RTL through synthesis, floorplan,
placement, clock tree, routing, timing ECO and GDS, then ran the ECO stage
of release 1.1 on that database, and then ran the sign-off command with its
release bars and every own check on both levels, the mutant proofs and the
self-tests of the own checks. The flow and the command ran at the thread
counts of R15 (flow 8, command 4 cores), with no other job on the machine
but a picture script of a few seconds. The whole target took 356 minutes (21,362 s) and ended with exit 0.

Rebuilt layouts
===============

The rebuilt release 1.0 layout equals that of R09, R11, R13, R15 and R16,
and the ECO stage rebuilt the ECO layout of R16 byte for byte:

.. code-block:: text

   b0f71b52baa74fe0706b53697a3e3c8e03156f3dd4b10dd7adf10984342f444e  build/imp_top/final.def
   afc32562eb30aa62772c3fce8c42d388f1974ff100c02c568f145676404e3219  build/imp_top/final.v
   1bdd568298e289e4f31a9c4fe6f0c817ab4f8ea851194b3cbb466984877d88ed  build/imp_top_eco1/final.def
   7d991239119f294ee15c532170cbc89991a6419841e7c5dba9a1d38bd206fd21  build/imp_top_eco1/final.v

The two final GDS files differ from those of the working build only in
the write dates of their library and structure headers: a record-by-record
comparison found 294 (release 1.0) and 299 (ECO) dated header records
differing and every other record equal, 20,538,014 and 20,612,014 records.

Sign-off command
================

Both levels passed every check with the release bars, nothing open.

Release 1.0, ``signoff/imp_top.toml``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 70 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  placement    4 of 4 items passed, 249 s
   PASS  crossings    12 of 12 items passed, 412 s
   PASS  lvs          7 of 7 items passed, 704 s
   PASS  grid         7 of 7 items passed, 812 s
   PASS  equiv        6 of 6 items passed, 1798 s
   PASS  slack        42 of 42 items passed, 2247 s
   PASS  bench        18 of 18 items passed, 2338 s
   PASS  rtl          6 of 6 items passed, 2975 s
   PASS  power        6 of 6 items passed, 3448 s
   PASS  ir           2 of 2 items passed, 4232 s
   PASS  coverage     3 of 3 items passed, 4681 s
   PASS  macros       23 of 23 items passed, 4836 s
   PASS  routing      6 of 6 items passed, 5946 s
   PASS  gatesim      24 of 24 items passed, 7158 s
   PASS  drc          3 of 3 items passed, 8339 s
   PASS  mutants      2 of 2 items passed, 8456 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS imp_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1, ``signoff/imp_top_eco1.toml``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    7 of 7 items passed, 130 s
   PASS  design       14 of 14 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 619 s
   PASS  frozen       5 of 5 items passed, 712 s
   PASS  crossings    12 of 12 items passed, 784 s
   PASS  placement    4 of 4 items passed, 912 s
   PASS  grid         7 of 7 items passed, 1319 s
   PASS  coverage     3 of 3 items passed, 1419 s
   PASS  lvs          7 of 7 items passed, 1463 s
   PASS  bench        18 of 18 items passed, 2044 s
   PASS  rtl          6 of 6 items passed, 2691 s
   PASS  electrical   13 of 13 items passed, 3285 s
   PASS  parasitics   3 of 3 items passed, 3293 s
   PASS  slack        42 of 42 items passed, 3308 s
   PASS  corners      11 of 11 items passed, 3309 s
   PASS  power        6 of 6 items passed, 3726 s
   PASS  ir           2 of 2 items passed, 4739 s
   PASS  exceptions   3 of 3 items passed, 5795 s
   PASS  clocks       16 of 16 items passed, 5796 s
   PASS  constrained  19 of 19 items passed, 5796 s
   PASS  sdc          23 of 23 items passed, 5797 s
   PASS  gatesim      24 of 24 items passed, 5891 s
   PASS  routing      6 of 6 items passed, 6109 s
   PASS  macros       23 of 23 items passed, 6109 s
   PASS  drc          3 of 3 items passed, 7604 s
   PASS  mutants      2 of 2 items passed, 7771 s
   SIGNOFF PASS imp_top_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found no change to ports, pins, pin order, outline or
released placement, and the level's goals held: 505 cells added (at most
600), 0 removed, 0 moved, 819 nets rerouted (at most 1,000). The record
check compared all 17 figures of each level with ``runs/signoff.csv``, the
bench figures of the ECO level among them for the first time. Gate
simulation of the ECO netlist ran here for the first time and passed all
24 items (synthesized and final netlist, twelve runs from four start
states). On the ECO level the mutant check caught 30 of 30 and 19 of 20
(mutant 99 survives, proven by ``make mutant-proof``), with lines 99.01%
and branches 97.83% covered. The DRC deck ran on the default 125 of 625
windows on both levels.

ECO figures
===========

The figures below come from the two reports of this run
(``build/signoff/imp_top/report.json`` and
``build/signoff/imp_top_eco1/report.json``); the frozen check counts the
change against release 1.0's final DEF, and the chain lengths come from
the chain reports that the scan shift check reads.

=============================  ===========  ===========
Figure                         Release 1.0  Release 1.1
=============================  ===========  ===========
Cells added                    n/a          505
Cells removed, moved, resized  n/a          0, 0, 0
Nets rerouted                  n/a          819
Placed cells                   114,603      115,108
Cell area                      18,099 um2   18,172 um2
Wire length                    946,122 um   950,023 um
Setup, worst (SS func)         +20.8 ps     +21.1 ps
Hold, worst (FF)               +14.1 ps     +10.3 ps
Hold, SS func                  +41.3 ps     +41.3 ps
Setup, SS shift                +467.3 ps    +467.0 ps
Power                          205.28 mW    205.56 mW
Static IR drop, VDD            2.466%       2.467%
Timed endpoints                108,966      109,246
Scan flops, chains             25,699, 40   25,769, 40
Longest scan chain             665          693
=============================  ===========  ===========

Chain lengths of release 1.0 are 664 or 665 in chains 0 to 37, 342 and
107 in chains 38 and 39. The ECO changed six: chains 14, 15, 16, 19, 20
and 21 hold 666, 669, 693, 692, 669 and 668 flops (from 665, 664, 665,
664, 664 and 665).

Own checks
==========

Every own check of ``make signoff`` passed on both levels. Release 1.0
gave the figures of R15; the ECO level's are below.

.. code-block:: text

   PASS clock/insertion_delay    342.8 ps, limit 380.0 ps
   PASS clock/unscheduled_skew   18.3 ps, limit 60.0 ps over 25322 pins
   PASS clock/offset_size        58.9 ps, limit 120.0 ps over 32 pins
   PASS clock/offset_tracking    12.2 ps from plan, limit 15.0 ps
   PASS clock/offset_table       doc/clock_offsets_eco1.csv equals this layout's table, 32 pins
   PASS cells/hold_buffer_area   3.79% (11028 cells, 688.7 um2), limit under 7%
   PASS cells/slvt_share         7.62% of cells (8774), limit 32%
   PASS scan/chains              40 chains, longest 693, one domain each
   21 passed, 0 failed                                  (floorplan check)
   views/sdc: 6 passed, 0 failed; 13170 slacks compared, worst 0.00 ps, tolerance 2.00 ps
   views/lef: 3 passed, 0 failed
   abstract: 18 passed, 0 failed; 6465 arcs compared, worst 0.84 ps, tolerance 2.00 ps
   scan: 2143 shifts, 59991 bits compared; 40 passed, 0 failed
   fourstate: PASS                                      (ID 0x494D5002)
   equiv: PASS                                          (ECO netlist against the patched RTL)

Release 1.0's equivalence proof of its final netlist against the frozen
RTL passed in the same target. ``make mutant-proof`` passed (every proof
holds, every control ends in a counterexample), and ``make
check-selftest`` saw every own check fail on its doctored input.

Not run
=======

- ``make bench-cases`` and ``make eco-bench-selftest`` are not part of
  the target; both passed on the working tree of this commit's bench
  before the run.
- The flow buffer proof of two survivors (``tests/mutant/prove_pair.py``)
  runs by hand only and was not run here.
- The DRC deck's other 500 windows.
