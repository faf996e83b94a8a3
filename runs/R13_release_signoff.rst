..
   ===========================================================================
   R13_release_signoff.rst
   Release sign-off run with the renewed record
   ===========================================================================

===========================================
R13 Release sign-off with the renewed record
===========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``6806a47`` with an empty build folder and an empty home folder, as R11 did,
now with the record that R12 renewed. It rebuilt the block from the RTL
through synthesis, floorplan, placement, clock tree, routing, ECO and GDS,
and its final DEF and netlist are byte-identical to those of R09 and R11.
The sign-off command then ran with its release bars, and ``make signoff``
went on to the hand-off views and the own checks. The whole target took
132 minutes with the flow at 8 threads and the command at 4 cores, and
ended with exit 0.

Sign-off command
================

Every check passed, the record among them, and nothing was open. The
verdict is SIGNOFF PASS with the release bars.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 812 s
   PASS  grid         7 of 7 items passed, 1128 s
   PASS  coverage     3 of 3 items passed, 1866 s
   PASS  bench        18 of 18 items passed, 2122 s
   PASS  slack        42 of 42 items passed, 2162 s
   PASS  power        6 of 6 items passed, 2187 s
   PASS  ir           2 of 2 items passed, 3416 s
   PASS  routing      6 of 6 items passed, 4524 s
   PASS  gatesim      24 of 24 items passed, 4654 s
   PASS  drc          3 of 3 items passed, 5867 s
   PASS  mutants      2 of 2 items passed, 6016 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS imp_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks not applicable are those with nothing to judge in this block:
no frozen view, no antenna rules in the kit, no rebuilt view, no hardened
block and no listed fault. The DRC deck ran on the default 125 of the die's
625 windows, and 77,014 markers in 15 rules that stock blocks also break
were not judged. The mutant check caught 30 of 30 in its main draw and 19
of 20 in its control draw, where mutant 99 survives as in every run since
R05.

Own checks
==========

Every own check of ``make signoff`` passed on the same layout, with the
figures of R11.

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
   every check failed on its doctored input

The mutant proof of this commit covers mutant 99 alone; the proofs of two
survivors of the seed 12 draw came in later commits (R14).

Figures
=======

The table gives the run's sign-off figures. Each equals that of R11.

=============================  ============
Figure                         R13
=============================  ============
Setup, worst (SS func)         +20.8 ps
Hold, worst (FF)               +14.1 ps
Static IR drop, VDD            2.47%
Power, workload at TT          205.3 mW
Cell area                      18,099 um2
Die area                       59,826 um2
Routed wire length             946,122 um
Synthesized cells              93,781
Line and branch coverage       99.0%, 97.6%
Throughput, workload run       200.000 Gb/s
=============================  ============
