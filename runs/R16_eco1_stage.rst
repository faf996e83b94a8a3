..
   ===========================================================================
   R16_eco1_stage.rst
   ECO 1 on the final layout of release 1.0
   ===========================================================================

=====================================
R16 ECO 1 on the release 1.0 layout
=====================================

Release 1.1 adds the slot-tick-lost event and counter (interface
specification, section 10.1) as an ECO on release 1.0's routed database.
The frozen RTL and the flow rebuilt release 1.0 first: a clean ``make
final`` of commit ``5ab3e8a`` gave the final DEF and netlist below, equal to
those of R09, R11, R13 and R15.

.. code-block:: text

   b0f71b52baa74fe0706b53697a3e3c8e03156f3dd4b10dd7adf10984342f444e  build/imp_top/final.def
   afc32562eb30aa62772c3fce8c42d388f1974ff100c02c568f145676404e3219  build/imp_top/final.v

``eco/rtl.patch`` holds the RTL change and ``eco/tb.patch`` the bench and
model change. ``make eco-sources`` applies both to copies in
``build/imp_top_eco1``, and ``make eco-synth`` synthesizes the patched RTL,
whose netlist names the 70 new registers and is the level's synthesized
netlist. ``make eco1`` runs ``flow/eco1.tcl`` on release 1.0's
``6_final.odb``.

Stage
=====

The stage finds every register by its RTL name and builds each step of the
RTL change as its own group of gates. Where it takes an existing signal it
uses a local copy in that signal's buffer tree, or adds a buffer or
inverter beside it. The table lists the steps and their cells in each
engine.

==========================  ========================================================================  ======
Step                        Logic                                                                     Cells
==========================  ========================================================================  ======
Lost-tick pulse             enable, tick held, count 21 and no frame issued; the complement of the    8 + 1
                            next state of ``event_frame`` stands for "no frame issued"
Counter                     each bit QN xor its carry, carries looked ahead over groups of four       108 + 32
Decode                      offsets 0x024, 0x028 and 0x044 from local copies of the bridge's fields   12
EVENT[4] and EVENT_EN[4]    the RTL's next state with the reset folded in                             6 + 2
Read data and error         an OR ahead of each ``cfg_rdata`` D pin (release 1.0 reads 0 there),      74
                            an AND ahead of ``cfg_error``
Interrupt                   ``irq_level`` ORs EVENT[4] and EVENT_EN[4]                                3
==========================  ========================================================================  ======

The ID needs one tie cell and one rewired pin in the AHB slave's read path.
Fillers come out while the new cells are placed, every released cell is
locked, and the fillers go back under their own names where no new cell
stands. Each new flop is a scan flop stitched into the nearest link of a
core chain of its own engine, never one that ends at a scan output, and is
clocked from the ``clk_core`` leaf net of the nearest register of its unit
that no clock gate lies behind. The chain report that the scan shift check
reads is written anew by tracing the chains.

Figures
=======

The stage's own figures (``reports/eco1.figures.txt``) and the sign-off
command's (``signoff run signoff/imp_top_eco1.toml --only slack,electrical,routing``)
on the layout of this run are given below.

=============================  ===========  ===========
Figure                         Release 1.0  ECO 1
=============================  ===========  ===========
Cells added                    n/a          505
Released cells removed         n/a          0 (2,635 fillers taken out and put back)
Released cells moved, resized  n/a          0, 0
Nets routed again              n/a          734
Router violations              0            0
Setup, SS func (stage)         +19.7 ps     +19.7 ps
Hold, FF func (stage)          +14.1 ps     +10.8 ps
Setup, sign-off                +20.8 ps     +21.1 ps
Hold, sign-off                 +14.1 ps     +10.3 ps
Hold-buffer share              3.81%        3.79%
Longest scan chain             665 flops    693 flops
Stage run time                 n/a          76 to 107 s
=============================  ===========  ===========

Six chains took the new flops: chains 14, 15, 16, 19, 20 and 21 now hold
666, 669, 693, 692, 669 and 668 flops. The worst new hold path is a new
scan link, above the stage's 8 ps margin, so no hold repair was needed and
no hold buffer was added.

Bounds of the change
====================

The level's goals bound the change from the size of the RTL change, not
from this run. Each engine adds 35 registers. The counter takes at most four
cells a bit (sum, reset and carry), the read path three a bit (the OR, the
decode share and a local copy), and the pulse, decode, event, enable and
interrupt at most 20 more, so an engine adds at most 35 + 128 + 96 + 20 =
279 cells, two engines 558, and with the ID and a hold allowance of 40
cells the bound is 600 cells added. No released cell may move or go, since
fillers are not counted. Every new cell drives one new net and each
rewired released pin touches one more, which with the scan links and the
released nets that new cells tap gives at most 1,000 nets routed again.

Checks
======

The ECO netlist was proved equal to the patched RTL (``make equiv`` on the
ECO level, 39 s), and release 1.0's netlist to the frozen RTL. The scan
shift passed through all 40 chains (25,769 scan flops), and the floorplan
check passed all 21 rules on the ECO layout's DEF, the scan chains among
them (40 chains, longest 693, one domain each).

The first ECO runs stitched a new flop into a link between the engines,
which left 5.6 ps of hold at sign-off through the two taps' skew, and one
into a link ending at a scan output, whose long wire loaded a counter bit.
The stage now skips both kinds of link.

Not checked here: a full sign-off run of the ECO level, which the release
run gives.
