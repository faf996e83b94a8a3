..
   ===========================================================================
   R01_first_synthesis.rst
   First synthesis at four engines and the engine count
   ===========================================================================

=====================================
R01 First synthesis and engine count
=====================================

The RTL of commit ``e572ece`` was synthesized at ``NUM_ENGINES = 4`` with
the slow-corner libraries of all three thresholds, the macros' views and a
constraint file holding only the three functional clocks. The run measured
the size of the full design before any floorplan was drawn.

.. code-block:: text

   166392 cells, 49391 of them registers, area 68118.1
   the clock of 640 ps is missed by 181 ps, at clk_core, by an estimate of the layout

An engine is about 41,000 cells, twice the plan's 20,000. The flow buffer's
twelve-entry write queue (3,156 register bits and their enable muxes) and the
ingress rate copies and token counts make most of the difference. At four
engines the block is also over the 110,000 cells that one sign-off run fits
on this machine.

The requirements set ``NUM_ENGINES`` within 2 to 4 to come nearest to 85,000
cells. The same run at two engines gave the figures below, so the block is
built with two engines and carries 200 Gb/s on lanes 0 and 1.

==============  =========  =========  ========================
NUM_ENGINES     Cells      Registers  Distance from 85,000
==============  =========  =========  ========================
4               166,392    49,391     +81,392
2               85,566     24,805     +566
==============  =========  =========  ========================

The locked limits still state a planned size of 170,000 cells and a
throughput goal of 400 Gb/s, which are the four-engine figures. Both stand as
open items in ``signoff/pending``. The worst estimated path at two engines
ran through the flow buffer's queue into the parity bits of a side macro,
which led to the registered bank write of the next change (R03).
