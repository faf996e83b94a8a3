..
   ===========================================================================
   integration.rst
   Notes for placing Huningue-IMP in the chip
   ===========================================================================

================================
Huningue-IMP integration notes
================================

1. Block
========

Huningue-IMP is one hard block, ``imp_top``, with no hierarchy of its own
below the chip. It is built with ``NUM_ENGINES`` = 2 and carries 200 Gb/s on
client lanes 0 and 1 and server slices 0 and 1. At two engines it is a square
of 244.6 um (run R02) with 24 SRAM macros and 595 pins. At four engines it
would be a rectangle of about 350 x 258 um with 48 macros. The exact outline
comes from the synthesized cell area and is given by the LEF of the hand-off.
The ports and their behaviour are in the interface specification.

2. Clocks
=========

The block has four clock inputs, listed below. The three functional clocks are
asynchronous to each other, and every crossing between them is inside the
block.

=============  ==========  ==================================================
Clock          Frequency   Source and relation
=============  ==========  ==================================================
``clk_core``   1562.5 MHz  Client-side PLL at the 100GBASE-R block rate, launching the client lanes
``clk_otn``    875 MHz     Line-side PLL, asynchronous, timing the server slices
``clk_fab``    500 MHz     Chip fabric clock, asynchronous, timing AHB-Lite
``clk_scan``   200 MHz     Scan shift only
=============  ==========  ==================================================

No clock is divided or generated inside the block. Each port is timed to the
clock named in the interface specification, and the chip must launch or
capture it on that clock. ``clk_core`` reaches its sinks with at most 380 ps of
insertion delay at the slow corner, and the chip clock tree balances to the
block's pin. The macro clock pins carry scheduled early offsets of 30 to 50 ps
against the mean register arrival, listed with their reasons in the
Huningue-IMP specification, section 7.5. No register carries a late offset.

The hand-off table of every scheduled offset, planned against routed, is
written by ``make check-clock`` with ``CHECK_DEF`` set to the routed DEF. It
lands in ``build/imp_top/reports/`` as ``<stage>.clock_offsets.csv``, named
after the DEF's stage, with one line per macro clock pin: group, pin, planned
and measured offset, their difference and the reason. The same run checks the
insertion delay, the unscheduled skew and each offset against the
specification's limits, and fails when it cannot judge them.

3. Resets and test
==================

The three resets ``rst_core_n``, ``rst_otn_n`` and ``rst_fab_n`` are
asynchronous and active low, and each has its own synchronizer inside. They
may be asserted and released in any order, and each may be asserted alone at
any time. Each must stay low for at least 32 ns with all three functional
clocks running, because the logic takes the reset synchronously. At power-up
the chip holds all three low until the clocks are stable. After a core reset
the first engine register access that is sure to succeed has its address
phase on the third ``clk_fab`` edge after the core leaves reset, and software
must provision the engines again before it enables them.

``test_mode`` is static. It is 0 in functional mode, and 1 in scan shift,
where every domain runs on ``clk_scan`` and the resets are held inactive.
``scan_en`` drives the scan enable and the clock-gate test enables. The 40
scan chains each stay within one clock domain and hold at most 1,000 flops.

4. Pins and layers
==================

Each interface has its own edge. The client lanes, ``clk_core`` and
``rst_core_n`` are on the west edge (148 pins), the server slices, ``clk_otn``
and ``rst_otn_n`` on the east edge (264 pins), both on M4 in the band between
the macro rows, lane 0 southmost with the clock and reset between lanes 0 and
1. AHB-Lite, ``clk_fab``, ``rst_fab_n`` and the test ports are on the south
edge on M5 and M7, in the 17 um gap at the middle (183 pins). The order within
each edge is given in the Huningue-IMP specification, section 7.3.

Signals inside the block use M2 to M7. M8 and M9 carry the block's power grid,
so no chip signal may cross the block.

5. Power
========

The block has one supply pair, VDD and VSS. It is fed from the chip's bumps
straight onto its M9 straps, a VDD and VSS pair every 5.4 um, over M8 straps
at 10.8 um. There is one VDD and one VSS site per 50 um square, which on the
244.6 um die is 5 x 5 squares of 48.9 um and 25 pairs. In each square the
VDD site is at the centre of the lower left quarter and the VSS site at the
centre of the upper right quarter. Each site is taken as a pad of 16 um whose
vias land on every M9 strap of its net under it, so the chip's bump pads must
be at least that size and connect to those straps only. The sign-off power
sources hold these sites. They are generated from the final layout by the
repository's bump source script, so the chip's bump map must place its sites
at the same points and on the same straps. The block meets a static IR drop of 3% per rail from its M9 straps
down (2.46% on VDD and 1.93% on VSS in the sign-off run R07). The drop of the chip's own grid and bumps adds to it, so the chip budget
must hold that share separately. For early analysis the macros draw 4 mW for
each 256x256 bank and 1 mW for each other macro at full load, 42 mW in all,
and the logic power comes from the workload run's activity.

6. Hand-off
===========

The Makefile builds the hand-off views from a clean checkout, as listed below.

===========  =============================================================
View         Content
===========  =============================================================
GDS          Routed block, merged with the cell and macro layouts
LEF          Abstract with the outline, pins and routing blockages
Liberty      Timing abstract of the ports at the slow and fast corners
Netlist      Verilog of the routed block
SPEF         Parasitics of the routed block
SDC          Constraints for the ``func`` and ``shift`` modes
Offsets      Table of scheduled clock offsets, planned against routed, from ``make check-clock``
===========  =============================================================

Figures that rest on the SRAM models are estimates, because those models are
typical only. The sign-off state of each view is recorded with the runs of
the repository.
