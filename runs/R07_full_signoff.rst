..
   ===========================================================================
   R07_full_signoff.rst
   Full sign-off runs on the rebuilt power grid
   ===========================================================================

=============================
R07 Full sign-off on the grid
=============================

The sign-off command was run in full (``signoff run signoff/imp_top.toml -j 4
--record``) on the routed block with the power grid of R06, in the functional
and shift modes at SS, TT and FF, with the power sources at the planned bump
sites. Both runs below rebuilt the layout first (``make final``, then ``make
bump-sources``, which left the committed power sources unchanged).

First run: layout of commit ``97e167e``
=======================================

Every check passed but the DRC deck, which found 468 markers of one rule
(excerpt of the console report):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3265 s
   FAIL  drc          3 of 4 items passed, 6241 s
           fail rule/M7.W.2: 468 of 'Max. horizontal width of M7 : 640nm' at (218.08, 55.59) in imp_top,
                (223.48, 55.59) in imp_top, (215.38, 56.23) in imp_top and 465 more; stock blocks have none
   PASS  mutants      2 of 2 items passed, 6403 s
   OPEN  goals        0 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row imp_top:record: remove the row
   SIGNOFF FAIL imp_top (not signed off): 26 passed; failed: drc, record; open: goals

The markers are 0.712 x 0.534 um, 5.4 um apart along the M6 straps: the M7
landings of the M6 to M9 via stacks that R06 widened from two cut columns to
three at the column pitch of 0.34 um. The rule allows an M7 shape at most
640 nm wide across the strap. R06 had run only the power and IR checks, so
the deck had not seen that grid. The column pitch is now 0.29 um, which keeps
the three columns and their cut count and makes the landing 0.612 um wide
(read from the via definitions of the new floorplan database; 0.612 is no
multiple of the 64 nm width that M7.W.3 bars).

The record row failed only because the run had written ``runs/signoff.csv``
and so left nothing under it; it was removed after the second run.

Second run: layout of commit ``0815190``
========================================

Every check passed but the goals and record items (excerpt of the console
report; long lines are cut, and only some slack lines are shown):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 69 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  placement    4 of 4 items passed, 197 s
   PASS  equiv        6 of 6 items passed, 372 s
   PASS  lvs          7 of 7 items passed, 1062 s
   PASS  grid         7 of 7 items passed, 1074 s
   PASS  crossings    12 of 12 items passed, 1558 s
   PASS  coverage     3 of 3 items passed, 2516 s
   PASS  rtl          6 of 6 items passed, 2557 s
   PASS  electrical   13 of 13 items passed, 2603 s
   PASS  parasitics   3 of 3 items passed, 2611 s
   PASS  slack        42 of 42 items passed, 2620 s
           pass setup/func/SS: 0.014636 ns (at least 0), client_block[9] to g_engine[0].u_engine.input_block[9]$_DFF_P_/D
           pass hold/func/SS: 0.044776 ns (at least 0)
           pass hold/func/FF: 0.01388 ns (at least 0), g_engine[0].u_engine.u_server_fifo.server_data[104]$_DFFE_PP_/QN
                to g_engine[0].u_engine.u_server_fifo.server_data[108]$_DFFE_PP_/SI
           pass hold/shift/FF: 0.01388 ns (at least 0)
   PASS  corners      11 of 11 items passed, 2620 s
   PASS  bench        18 of 18 items passed, 2905 s
   PASS  power        6 of 6 items passed, 3277 s
           pass total: 205.3 mW on the run test=workload, mode func, corner TT
   PASS  macros       23 of 23 items passed, 3833 s
   PASS  ir           2 of 2 items passed, 4406 s
           pass drop/VDD: 2.4647 % (at most 3), 17.3 mV at g_engine[1].u_engine.u_scheduler.u_context.u_macro (85.72, 144.096)
           pass drop/VSS: 1.9269 % (at most 3), 13.5 mV at g_engine[0].u_engine.u_transcoder.g_slot[0].u_slot.u_macro (50.836, 100.536)
   PASS  constrained  19 of 19 items passed, 4628 s
   PASS  clocks       16 of 16 items passed, 4628 s
   PASS  exceptions   3 of 3 items passed, 4628 s
   PASS  sdc          23 of 23 items passed, 4629 s
   PASS  routing      6 of 6 items passed, 4958 s
   PASS  gatesim      24 of 24 items passed, 5235 s
   PASS  drc          3 of 3 items passed, 6189 s
           note: the deck ran on 125 of the die's 625 windows; --seed draws others
           note: 76302 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6310 s
           note: survivor 99 (control): rtl/imp_scheduler.sv:503: 'table_state == TABLE_READ' stuck at 1
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_client_gbps: 200 (at least 400) [open: limit: the locked goal of 400 Gb/s is the four-engine figure ...]
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row imp_top:record: remove the row
   SIGNOFF FAIL imp_top (not signed off): 27 passed; failed: record; open: goals

The run wrote ``runs/signoff.csv`` (``--record``), and the ``imp_top:record``
row was then removed from ``signoff/pending``. The block is therefore not
signed off on one item only: the locked throughput goal of 400 Gb/s, which
is the four-engine figure and stays listed as a limit that misstates the
requirements. The DRC deck ran, as the command draws it, on 125 of 625
windows; the other 500 were not run.

The project's own checks ran on the same layout (``make check-flow
check-floorplan``, ``make check-clock check-cells
CHECK_DEF=build/imp_top/final.def``, ``make scan-sim SCAN_STAGE=6_final``,
``make fourstate``, ``make equiv EQUIV_STAGE=6_final``), and all passed:

.. code-block:: text

   PASS clock/insertion_delay    368.8 ps, limit 380.0 ps
   PASS clock/unscheduled_skew   16.6 ps, limit 60.0 ps over 25252 pins
   PASS clock/offset_size        55.0 ps, limit 120.0 ps over 32 pins
   PASS clock/offset_tracking    8.4 ps from plan, limit 15.0 ps
   PASS cells/hold_buffer_area   4.08% (12003 cells, 739.3 um2), limit under 7%
   PASS cells/slvt_share         7.83% of cells (9045), limit 32%
   PASS routing/violations       0 router violations
   PASS slack/setup/slow_func    7.8 ps
   PASS slack/hold/fast_func     14.1 ps
   scan: 25699 scan flops in 40 chains
   fourstate: 6 reads, 0 errors

The scan shift simulation moved a walking one through each of the 40 chains
with 0 errors. ``make equiv EQUIV_STAGE=6_final`` passed: the final netlist was proved equal
to the RTL with ``scan_en`` and ``test_mode`` held at 0 and the 24 macros
compared at their pins.

=============================  ============  ============  ============
Figure                         R06           R07, run 1    R07, run 2
=============================  ============  ============  ============
M7.W.2 markers                 not run       468           0
Setup, func SS (sign-off)      n/a           +18.6 ps      +14.6 ps
Hold, worst (sign-off)         n/a           +10.2 ps      +13.9 ps
Static IR drop, VDD            2.45%         2.45%         2.46%
Static IR drop, VSS            1.88%         1.88%         1.93%
Power, workload at TT          205.6 mW      205.6 mW      205.3 mW
Clock insertion (own check)    n/a           349.1 ps      368.8 ps
Unscheduled skew (own check)   n/a           20.2 ps       16.6 ps
Hold-buffer area (own check)   n/a           3.69%         4.08%
SLVT share (own check)         n/a           7.15%         7.83%
Router violations              0             0             0
=============================  ============  ============  ============

The clock insertion rose by 19.7 ps between the two layouts, which differ
only in the via stacks' column pitch; the rest of the flow is the same and
repeats exactly on a given input, so the change comes through the changed
grid and the tree built over it. It keeps 11.2 ps under the limit of 380 ps.
