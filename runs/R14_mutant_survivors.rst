..
   ===========================================================================
   R14_mutant_survivors.rst
   Bench checks and proofs for the survivors of two draws
   ===========================================================================

===============================================
R14 Bench checks and proofs for further mutants
===============================================

The two further draws of R12 left fourteen mutants that the bench did not
catch, and the draw with seed 12 failed the sign-off command's main bar
(24 of 30). This run adds three bench checks and two proofs, argues the
remaining survivors, and reruns the command's function checks on both
draws. The RTL and the layout did not change.

1. Bench checks
===============

Each new check observes the ports only and rests on a stated behaviour of
the specification or the interface specification. Each was run on the
mutant it targets, built from the command's mutated design of that draw,
and failed there with the message given.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Check
     - Failure on its mutants
   * - reset_core
     - After a last core reset, both engines run in bank 1. Flows whose
       group, index and engine add up to an even number get a bank 1 rate
       row, in an order that a misdirected write would clobber; the others
       keep the copy that the reset cleared, get a bank 0 rate of 15 and
       send idles, which must all be deleted (specification, section 5.3;
       interface specification, sections 4 and 8.2).
     - seed 12 mutants 7 and 8: "engine 0: 559 of 639 idles deleted at rate
       0"; seed 12 control 99: "619 of 639"; seed 11 mutant 4: "engine 1:
       628 of 639"
   * - reset_otn
     - An otn reset across a core reset and the bring-up, with lane 0's
       FIFO stopped one word short of a lap of its pointer codes. The first
       frame must come within the resume bound of the interface
       specification, section 11.3.
     - seed 12 mutant 14: "first frame 63.143 ns after the otn reset ends,
       limit 58.149 ns"
   * - reset_fab
     - Last step of the run: in test mode, ``rst_fab_n`` low for 40 ns
       leaves ``ahb_irq`` at its level, since the synchronizers hold the
       reset inactive (specification, section 5.2).
     - seed 12 mutant 13: "ahb_irq low in test mode with rst_fab_n low"

Every run passed with no mutant on the default draw and both seeds. The
test-mode step makes the simulator keep the clock multiplexers that it
folded before, which slows every run by about a quarter; the command's
bench check read 29.5 and 32.4 seconds for the twelve runs together on a
loaded machine (section 4), against 20.5 in R13, under the 40 seconds that
it allows.

2. Proofs
=========

``make mutant-proof`` now also proves two survivors of the seed 12 draw
equal, each with a control mutant that must end in a counterexample. The
target took 47 s.

.. code-block:: text

   PASS mutant/equal: no port and no register but the read enable and data differ, by induction
   PASS mutant/control: the table kind compare stuck at 0 ends in a counterexample
   PASS function/equal: pointer_add gives the same result for every input
   PASS mutant/control: bit 2 of the pointer sum inverted ends in a counterexample

Control mutant 103 holds the scheduler's context read enable at 1 for
reads of the other tables, and takes the induction of mutant 99. Mutant 27
inverts bit 0 of the pointer sum in the flow buffer's compare against 12;
since 12 is even, the sum lies on the same side of it either way, and a SAT
proof over every input of the function shows it.

3. Survivors argued, not proven
===============================

The remaining survivors were traced in the RTL and the mutated netlist, and
a copy of the bench that compared a digest of every port on every edge of
``clk_otn`` and ``clk_fab`` saw no difference in any of the twelve runs
(the same digest differed on a caught mutant in 11 runs). The arguments
below are reasoning, not proofs.

========  =======  ==============================================================
Mutant    Draw     Why no port can show it
========  =======  ==============================================================
20        seed 12  It moves the reset clear of one flow's block kinds to another
                   flow. The flow's fill count clears under the same condition,
                   and each kind bit is written before the fill reaches a unit.
31        seed 11  As mutant 20, in the other engine and with bit 3.
2         seed 11  Bit 8 of the beat limit matters only at exactly 256, while a
                   frame's limit stays between -184 and 192 (data capped at 184
                   bytes).
90        seed 11  The slot's flow reloads in every cycle, but its inputs hold
                   from the flow phase to the next calendar phase, the only
                   window in which it is read.
94        seed 12  In the netlist it removes the reset from one entry's write
                   enable, which also needs the rate write that the reset
                   clears; the reset lasts two core edges, so the entry clears.
5         seed 11  The bridge goes to DONE instead of IDLE after an aborted
                   access and returns to IDLE before a request can come, for
                   any fab reset of the interface's 32 ns minimum or longer.
========  =======  ==============================================================

4. Function checks on both draws
================================

``signoff run signoff/imp_top.toml --only design,bench,coverage,mutants
--seed N`` ran on this commit for seeds 11 and 12, each with its own output
folder and three cores, beside the release run R15.

.. code-block:: text

   seed 12
   PASS  design       14 of 14 items passed, 54 s
   PASS  bench        18 of 18 items passed, 561 s
   PASS  coverage     3 of 3 items passed, 569 s
   PASS  mutants      2 of 2 items passed, 1418 s

   seed 11
   PASS  design       14 of 14 items passed, 84 s
   PASS  bench        18 of 18 items passed, 629 s
   PASS  coverage     3 of 3 items passed, 641 s
   PASS  mutants      2 of 2 items passed, 1500 s

Both draws pass the command's bars. The table compares them with R12.

=================  =============  ===============  =============  ===============
Figure             R12 seed 11    R14 seed 11      R12 seed 12    R14 seed 12
=================  =============  ===============  =============  ===============
Main draw          26 of 30       27 of 30, 90%    24 of 30, 80%  28 of 30, 93.3%
Control draw       19 of 20       19 of 20, 95%    17 of 20, 85%  18 of 20, 90%
Line coverage      99.0%          99.0%            99.0%          99.0%
Branch coverage    97.6%          97.8%            97.6%          97.8%
Twelve runs        n/a            32.4 s           n/a            29.5 s
=================  =============  ===============  =============  ===============

Seed 11 now survives with mutants 2, 5 and 31 in its main draw and 90 in
its control draw, and seed 12 with 20 and 27, and 94 and 103. All eight
are proven or argued in sections 2 and 3. The times of the twelve runs are
the bench check's figure on a machine loaded by the other runs.
