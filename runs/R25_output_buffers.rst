..
   ===========================================================================
   R25_output_buffers.rst
   Release 1.2 layout with output port buffers, and its sign-off
   ===========================================================================

==========================================
R25 Output port buffers and their sign-off
==========================================

The release 1.2 RTL was laid out again with three flow changes, and
``make signoff SIGNOFF_FLAGS=--record`` ran on the result: the sign-off
command whole with ``--record`` (``signoff run signoff/imp_top.toml -j 4
--record``), then every own check of the project.

Changes
=======

Output port buffers
   An output whose register also feeds logic inside the block gets a
   BUFx4 at its pin in the placement stage, and the port keeps its net's
   name. 228 ports took one: 226 ``server_data``, ``server_valid[0]`` and
   ``server_sof[0]``. The flow's layout check ``ports/outputs_alone``
   failed on the R20 layout (48 of 335 output nets with inside loads) and
   passes on this one (0 of 335).

SPEF reads that must cover the netlist
   The views, the port slack tables and the abstract check's flat arcs stop
   on a loaded driver without parasitics, a partly annotated one, or a net
   that the layout tool matches by its pins only. On this layout every
   loaded driver is annotated; 501 unused adder carry outputs have no load.

Offset tuning
   A first layout with the buffers ended with one unit bank 21.2 ps from
   its plan at the clock check (limit 15 ps): the routed offset rounds had
   put in a 24 ps BUFx2 step for a bank 14.8 ps early, taken it out again
   when the bank read 10.3 ps late, and had no step under 20 ps to put in
   for the 15.8 ps that then remained. Each round now makes the edit whose
   expected error is least, only where it lowers the error by a quarter of
   the 8 ps tolerance, and the three flavours of BUFx2 give steps of about
   19, 24 and 31 ps. The last round measured every macro within 9.6 ps of
   its plan (three of 24 beyond the 8 ps tolerance, where no step would
   lower the error by 2 ps), and the clock check within 10.5 ps.

The flow's ECO stage ended with ``after ECO: setup 12.2 ps, hold 11.4 ps,
0 router violations``.

Sign-off command
================

The run ended with ``SIGNOFF PASS imp_top: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``, and ``runs/signoff.csv``
now holds its figures for ``imp_top``.

=============================  ==================  ==================
Figure                         R22 (R20 layout)    R25
=============================  ==================  ==================
Setup slack, worst             +14.3 ps            +13.2 ps
Hold slack, worst              +12.4 ps            +12.4 ps
IR drop, VDD and VSS           2.02%, 1.75%        2.01%, 1.25%
Power, workload                132.8 mW            133.1 mW
DRC violations                 0                   0
Cell area                      18,325 um2          18,262 um2
Synthesized cells              93,635              93,635
Workload throughput            200 Gb/s            200 Gb/s
Line and branch coverage       99.0%, 97.8%        99.0%, 97.8%
Mutants caught, main, control  30/30, 19/20        30/30, 19/20
Gate simulation                24 of 24            24 of 24
=============================  ==================  ==================

Own checks
==========

=======================================  ============================================
Check                                    Result
=======================================  ============================================
Floorplan and scan rules                 21 of 21
Clock                                    insertion 362.4 ps, unscheduled skew
                                         18.0 ps, offsets 54.3 ps and 10.5 ps from
                                         plan, table equal
Cells                                    hold buffers 3.97% of cell area, SLVT 8.50%
Views (SDC slacks)                       13,170 slacks within 0.00 ps
Abstract                                 18 of 18 groups, 6,465 arcs, worst 0.94 ps
                                         (``scan_out[38]`` at SS)
Scan shift, four-state, equivalence      40 chains, 6 reads, equivalent
Mutant proofs                            every proof holds, 10 controls fail
Self-tests of the own checks             15 of 15 doctored inputs fail
FIFO tear self-test                      743 of 4,000 trials fail on the raw reset
Doctored benches                         5 of 5 caught
Provision run                            1 and 20 units dropped, listed
=======================================  ============================================

``make signoff`` took 97 minutes at ``-j 4`` and ended with an error for
the one listed check, the provision run of case R5-3, so release 1.2 is
still not signed off. The three new self-test cases (a SPEF with the net of
``server_data[0]`` named apart, the same SPEF without that net, and the
routed database with ``server_data[0]`` back on its register's net) each
failed as they must.

A clean clone of commit ``9cb67b8`` ran ``.ci/run`` with an empty home
folder in 16 minutes and passed.

The picture of the README was drawn from this layout (``make
doc-picture``).
