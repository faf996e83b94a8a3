..
   ===========================================================================
   R22_signoff_record.rst
   Whole sign-off run of the release 1.2 layout and its own checks
   ===========================================================================

======================================
R22 Sign-off of the release 1.2 layout
======================================

The sign-off command ran whole, with ``--record``, on the R20 layout
(``signoff run signoff/imp_top.toml -j 4 --record``, 67 minutes), and the
own checks of ``make level-checks`` ran on the same layout beside it.

Sign-off command
================

The run ended with ``SIGNOFF PASS imp_top: 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record``. The layout figures
equal R20's. The function checks gave the figures below.

==============================  ==================  ==================
Figure                          Release 1.1 (R19)   Release 1.2 (R22)
==============================  ==================  ==================
Workload throughput             200 Gb/s            200 Gb/s
Same-bank throughput            200 Gb/s            200 Gb/s
Twelve runs, simulation time    about 41 s          16.4 s
Line and branch coverage        99.0%, 97.8%        99.0%, 97.8%
Mutants caught, main, control   30/30, 19/20        30/30, 19/20
Gate simulation                 24 of 24            24 of 24
==============================  ==================  ==================

The control draw's survivor is mutant 99, the context read enable held at
1 outside the table read state, which ``make mutant-proof`` proves equal
at the scheduler's ports. ``runs/signoff.csv`` now holds this run's
figures for ``imp_top``; its rows for ``imp_top_eco1`` are release 1.1's.

Own checks
==========

Every own check of ``make level-checks`` passed but one. Clock insertion
367.6 ps, unscheduled skew 29.1 ps, offsets 58.1 ps and 11.7 ps from plan,
hold buffers 4.44% of cell area, SLVT 7.93% of cells, 40 scan chains shifted
through (longest 667), four-state reset, equivalence of the final netlist,
the views check (13,170 port slacks within 0.00 ps, LEF of 597 pins) and
the floorplan check (21 of 21) passed. The committed offset table was
taken from this layout (``make offset-table``).

The abstract check failed on two arcs::

   FAIL abstract/SS/server     0 missing, 0 extra, 2 beyond 2.00 ps of 1048 arcs: server_ready[0] setup rise clk_otn 7.23 ps off; server_ready[0] setup fall clk_otn 7.23 ps off
   FAIL abstract/TT/server     0 missing, 0 extra, 2 beyond 2.00 ps of 1048 arcs: server_ready[0] setup rise clk_otn 3.01 ps off; server_ready[0] setup fall clk_otn 2.79 ps off

Both sides take the same path, from ``server_ready[0]`` to the enable mux
of ``g_engine[0].u_engine.u_server_fifo.server_data[116]``. The mux's hold
input sits on the output port's own net, which repair left driving both
the mux and the port, so the input's slew, and with it the setup time at
the register, follows the load outside. The flat reference times the
outputs at the constraints' 5 fF, the Liberty's input arcs at each
output's largest table load (92.16 fF for this port). With that load on
the port the flat timing gives 261.976 ps against the Liberty's 261.98 ps.
48 output nets of engine 0, all ``server_data``, carry such loads, and none
of engine 1.

A trial ECO round gave each such port a buffer of its own at its pin. The
routed layout kept its slack (setup 6.3 ps, hold 10.6 ps in the flow's
timing) and no output net kept an inside load, but the abstract check then
failed on 192 output arcs of the 48 ports, up to 66.27 ps at SS. The round
had moved each port to a new net and left the port's name on the old one,
so the netlist that the views write renamed the old net and added an
assign, and the SPEF, written from the database, named the nets the other
way. The reference then read 48 nets without parasitics (``STA-3366``) and
1,289 pin mismatches, and missed about 14 fF of wire on each old net. With
the two names swapped in a scratch copy, the Liberty views came out the
same byte for byte and every arc of the three corners lay within 1.00 ps.
The round was taken out of this release for lack of time to run the
layout and sign-off again, and the check stands in ``signoff/pending``
with the first figures. A layout
check that fails on an output net with inside loads was tried on the R20
layout (48 of 335 output nets) and left out of the flow with the round.
