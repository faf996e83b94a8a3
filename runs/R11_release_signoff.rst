..
   ===========================================================================
   R11_release_signoff.rst
   Release sign-off run from a clean checkout
   ===========================================================================

==========================================
R11 Release sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``abad9a9`` with an empty build folder and an empty home folder. It rebuilt
the block from the RTL through synthesis, floorplan, placement, clock tree,
routing, ECO and GDS, and its final DEF and netlist are byte-identical to
the R09 layout. The sign-off command then ran with its release bars, and
``make signoff`` went on to the own checks and the hand-off views. The whole
target took 136 minutes with the flow at 8 threads and the command at 4
cores, beside other runs, and ended with exit 1 for the command's verdict.

Sign-off command
================

Every check but one passed, the new locked goals among them. The record
check failed on the routed wire length, which the move of the engine taps
(R09) lengthened by 2.5% against the figure that ``runs/signoff.csv`` held
from R07. The release bars allow nothing open, so the verdict is FAIL and
the block is not signed off by this run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 708 s
   PASS  grid         7 of 7 items passed, 1516 s
   PASS  coverage     3 of 3 items passed, 2180 s
   PASS  bench        18 of 18 items passed, 2225 s
   PASS  slack        42 of 42 items passed, 2507 s
   PASS  power        6 of 6 items passed, 4035 s
   PASS  ir           2 of 2 items passed, 4437 s
   PASS  gatesim      24 of 24 items passed, 4516 s
   PASS  routing      6 of 6 items passed, 5183 s
   PASS  drc          3 of 3 items passed, 6133 s
   PASS  mutants      2 of 2 items passed, 6296 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 9.4612e+05, recorded as 9.233e+05 (within 1.85e+04)
   SIGNOFF FAIL imp_top (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The goals read ``bench_client_gbps 200 (at least 200)`` and ``die_area_um2
59826 (at most 60000)``. The DRC deck ran, as the command draws it, on 125
of the die's 625 windows, and 77,014 markers in 15 rules that stock blocks
also break were not judged. The mutant check caught 30 of 30 in its main
draw and 19 of 20 in its control draw, where mutant 99 survives as before.

Own checks
==========

Every own check of ``make signoff`` passed on the same layout.

.. code-block:: text

   PASS clock/insertion_delay    342.8 ps, limit 380.0 ps
   PASS clock/unscheduled_skew   18.3 ps, limit 60.0 ps over 25252 pins
   PASS clock/offset_size        58.9 ps, limit 120.0 ps over 32 pins
   PASS clock/offset_tracking    12.2 ps from plan, limit 15.0 ps
   PASS clock/offset_table       doc/clock_offsets.csv equals this layout's table, 32 pins
   PASS cells/hold_buffer_area   3.81% (11028 cells, 688.7 um2), limit under 7%
   PASS cells/slvt_share         7.66% of cells (8774), limit 32%
   abstract: 18 passed, 0 failed; 6465 arcs compared, worst 0.84 ps, tolerance 2.00 ps

The scan shift simulation moved a walking one through all 40 chains of the
final netlist (2,059 shifts, 56,701 bits compared, 0 errors), the four-state
reset simulation read 6 registers with no unknown, the equivalence checker
proved the final netlist equal to the RTL in 31 s, ``make mutant-proof``
proved mutant 99 equal at the scheduler's ports and found the counterexample
of its control, and ``make check-selftest`` saw each of its nine doctored
inputs fail its check.

.. code-block:: text

   scan: PASS
   fourstate: PASS
   equiv: PASS
   PASS mutant/equal: no port and no register but the read enable and data differ, by induction
   PASS mutant/control: the enable stuck at 0 ends in a counterexample
   PASS selftest/offset_table_doctored: exit 1, failed clock/offset_table
   PASS selftest/abstract_shifted: exit 1, failed abstract/SS/client
   PASS selftest/abstract_lost: exit 1, failed abstract/SS/server
   every check failed on its doctored input

Figures
=======

The table compares the sign-off figures of R07 with those of this run.

=============================  ============  ============
Figure                         R07           R11
=============================  ============  ============
Setup, worst (SS func)         +14.6 ps      +20.8 ps
Hold, worst (FF)               +13.9 ps      +14.1 ps
Static IR drop, VDD            2.46%         2.47%
Static IR drop, VSS            1.93%         1.93%
Power, workload at TT          205.3 mW      205.3 mW
Cell area                      18,123 um2    18,099 um2
Routed wire length             923,305 um    946,122 um
Synthesized cells              93,781        93,781
Clock insertion (own check)    368.8 ps      342.8 ps
Hold-buffer area (own check)   4.08%         3.81%
SLVT share (own check)         7.83%         7.66%
=============================  ============  ============

A first full run of the command on the R09 layout, started an hour
earlier with ``--record``, was stopped by the kernel's out-of-memory killer
after 17 checks had passed, when two more sign-off runs were started beside
it. Its passed checks read as this run's, and its figures were not
recorded.

Fix
===

``runs/signoff.csv`` was renewed from the same layout with ``signoff run
signoff/imp_top.toml --only routing --record`` (R12), which writes the
routing check's wire length and leaves the other figures as R07 recorded
them, all within 2% of this run's. No full run has been made since, so the
release bars have not yet been passed in one run.
