..
   ===========================================================================
   R28_pool_layout.rst
   Layout and sign-off of release 1.2 with the pool
   ===========================================================================

===================================
R28 Layout and sign-off with a pool
===================================

Cause
=====

Release 1.2 gains a pool in each engine's scheduler (design review, case
R5-3; R27). The RTL change needs a new layout and a sign-off of the level.

Runs
====

The first layout of the pool missed setup by 10.4 ps at the ECO stage, on
the comparator tree, whose stages of three compare-and-select levels did
not fit 640 ps with their wires (``u_pool.winner`` and ``u_pool.group_best``
as endpoints). The tree was rebuilt with two levels a cycle, the last two
settling in the flow phase. The second layout missed by 7.8 ps on a path
from the calendar word through the member decode into the lag registers'
enables::

   Startpoint: g_engine[1].u_engine.u_scheduler.calendar_word[28]
   Endpoint: g_engine[1].u_engine.u_scheduler.u_pool.lag[42][10]
                                    -7.79   slack (VIOLATED)

The chosen member now pays for its frame one cycle later, in the rate phase,
from a registered copy of the pool-slot decision, which takes the calendar
decode off that path. The third layout met timing at the ECO stage (+3.1 ps
on the flow's own extraction). The outline stays at the area fixed at RTL
freeze (58,786.9 um2 core), since the pool's cells would otherwise have
grown the die past the locked 60,000 um2.

``make signoff SIGNOFF_FLAGS=--record`` then ran on commit ``302a342`` (about
95 minutes at four jobs). Its own checks ran on the files of the commits
that followed it, which changed the provisioning rule's limit in the
provision run's layout check and the documents, not the RTL or the layout.

Result
======

The sign-off command gave **SIGNOFF PASS**, 28 checks passed, and recorded
``runs/signoff.csv``::

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_client_gbps=200 bench_samebank_gbps=200 synth_cells=1.1189e+05 die_area_um2=59839 core_area_um2=58787 cell_area_um2=21842 wire_length_um=1.0699e+06 power_mw=135.44 period_ns=0.64 setup_slack_ns=0.011086 hold_slack_ns=0.015318 timed_endpoints=1.1975e+05 exceptions=41 excepted_endpoints=922 max_delays_ns=3.7829
   SIGNOFF PASS imp_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ============  ============
Figure                         R25           R28
=============================  ============  ============
Setup slack, SS                +13.2 ps      +11.1 ps
Hold slack                     +12.4 ps      +15.3 ps
Static IR drop, VDD / VSS      2.01%, 1.25%  2.03%, 1.26%
Workload power at TT           133.1 mW      135.4 mW
Cell area                      18,262 um2    21,842 um2
Synthesized cells              93,635        111,890
Routed wire length             966,091 um    1,069,900 um
Utilization, placed            0.66 (start)  0.728
Clock insertion (own check)    362.4 ps      361.9 ps
Unscheduled skew (own check)   18.0 ps       22.1 ps
Offsets from plan (own check)  10.5 ps       10.4 ps
Hold-buffer area (own check)   3.97%         5.23%
SLVT share (own check)         8.50%         18.84%
Abstract, worst arc            0.94 ps       0.75 ps
Mutants caught, main, control  100%, 95%     96.7%, 85%
=============================  ============  ============

Every own check of the level passed: floorplan (20 of 20), clock, cells,
views, abstract, scan shift, four-state, equivalence of the final netlist,
and the mutant proofs.

The rest of ``make signoff`` passed as well (107 minutes in all):
``make mutant-proof`` with every control ending in a counterexample, 18 of 18
doctored inputs failing their checks, the FIFO tear self-test, the five
doctored benches, the provision run and ``make frame-service``. The
provision run::

   provision input 1: engine 0, CNT_DROPS 0 (0 in the window), EVENT[0] 0, first drop none
   provision input 2: engine 1, CNT_DROPS 0 (0 in the window), EVENT[0] 0, first drop none
   provision layout input 3: 24 pooled flows in 97 pool slots, 16 P = 1552 of at least 4 x 354 = 1416, 3 whole-slot flows in 159 slots, most bytes held 325.532 of 353.375, 0 slots out of order
   provision input 3: engine 0, CNT_DROPS 0 (0 in the window), EVENT[0] 0, first drop none
   provision input 4: engine 1, CNT_DROPS 0 (0 in the window), EVENT[0] 0, first drop none
   PASS provision: every lawful provisioning drops no unit

On the release 1.1 scheduler (the RTL of commit ``df71b1c`` with this
bench) the same run drops 1, 20, 13,013 and 13,278 units on the four
inputs, and the switch run fails on the first pool slot whose flow differs
from the calendar's. The proof that the slot's flow could load in every
cycle (control mutant 90 of the seed 11 draw) no longer holds, since the
pool's winner changes after its member pays; applied by hand, that mutant
fails the switch, ahb and reset_core runs, and the proof has left the list.

Not checked
===========

The mutant draw left mutant 28 (a constant bit inverted on the rate copies'
way to engine 1's pool) and control mutants 98 (engine 0's member bits
loaded in every cycle) and 107 (a value inverted in the step of engine 1's
lags) alive. After this run the ahb run pooled its two flows on engine 1 at
520 and 504, with the standby bank's rates swapped. Hand-made mutants that
swap neighbouring flows' copies or the two banks' copies, which pass the
earlier bench, fail it; a rehearsal of continuous integration on commit
``4304e54`` (about 20 minutes, passed) drew the same three survivors, so
none of those hand-made mutants is mutant 28. The bars of the draw are met.
Control mutant 100 is the table read enable that ``make mutant-proof``
proves equal.
