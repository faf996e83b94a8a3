..
   ===========================================================================
   R08_proofs.rst
   Mutant proof, FIFO reset model and check self-tests
   ===========================================================================

=====================================
R08 Mutant proof and FIFO reset model
=====================================

Two items were left to argument after R07: sign-off's surviving mutant 99,
and the server FIFO's core side, which raises its hold at once at a core
reset where the message model let a release in progress finish first. Both
were run as proofs on the frozen RTL. The layout and the sign-off figures of
R07 are unchanged, since no RTL, constraint or flow script changed.

Mutant 99
=========

The mutant holds the scheduler's context table read enable at 1 outside the
table read state. The equivalence checker compares macros at their pins and
reports the mutant different at ``u_context.u_macro.ren_in`` (its log lines
stand in ``tools/README.rst``). ``make mutant-proof`` runs the original and
the mutated scheduler side by side from a shared state on the same inputs,
with both clocks free, and proves by k-induction (depth 3) that every port,
register and macro pin agrees except the read enable and read data, and that
both copies read the same word two cycles before each sample of the read
data. Cover points show an extra read, a completed context table read and a
sampled scheduler read within 16 steps. The same proof with the enable held
at 0 ends in a counterexample.

.. code-block:: text

   registers and macro pins compared: 74, context read enable and read data held by invariants
   bits not compared: u_context.u_macro.wmask_in, 64 tied to a constant, 0 driven by nothing
   bits not compared: boundary[0], 0 tied to a constant, 12 driven by nothing
   prove: exit 0, (PASS, rc=0)
   cover: exit 0, (PASS, rc=0)
   PASS mutant/equal: no port and no register but the read enable and data differ, by induction
   PASS mutant/control: the enable stuck at 0 ends in a counterexample

The macros' contents are not modelled. Each read returns a word that both
copies share, which holds because their write pins are proven equal, and a
cycle without a read gives a free word in each copy of the context macro.
The proof covers the scheduler alone.

FIFO core reset
===============

The message model was changed to the RTL's behaviour: a core reset puts the
core side in hold at once, and a release that sees the otn hold returns to
hold at once. Run so, it failed within 10,049 states. The core side, still
seeing the drained report of the release that the reset cut, released again
while the otn side flushed for the reset's hold. That needs a core reset
shorter than one crossing. The interface holds a reset input low for at
least 32 ns, several times any synchronizer's delay, so the model now ends
a core reset only once each side has seen the other's levels, and passes.

=====================================  ==============  ==================  ===============
Message model                          Verdict         States              Reset in release
=====================================  ==============  ==================  ===============
Release finishes first (before)        pass            11,778,511          hit 3 (old cover)
Hold at once, any reset length         fail            10,049              n/a
Hold at once, reset outlasts crossing  pass            11,724,499          hit 7
=====================================  ==============  ==================  ===============

The old cover counted states in reset with the writer in release, which the
RTL's behaviour no longer has; the new one marks a reset that began in a
release. The pipeline model was rerun unchanged and passed (2,765,062
states).

Overflow run
============

A probe in a copy of the flow buffer printed, for each dropped unit,
whether the eleven-unit check (the second unit loaded while the first is
being written) or the full check dropped it. The overflow run drops all
eight units through the eleven-unit check. With more target flows in the
same run, fewer flows are active and the write queue no longer backs up:

=================================  ==========  ============  ==========
Targets of each engine             Bench       Eleven-unit   Full
=================================  ==========  ============  ==========
4 (the run as committed)           pass        8             0
8                                  pass        15            1
16                                 pass        20            12
52                                 pass        0             104
=================================  ==========  ============  ==========

The bench passes in every case, since both checks drop the same unit. With
the eleven-unit check of flow 4 held at 0 in a copy of the RTL, the
committed overflow run passes and a run with the sixteen flows of number 0
modulo 4 as targets fails. Such runs would take the bench to 16, over the
sign-off command's 12, so none was added and the bench is unchanged.

Checks and scan shift
=====================

``make check-selftest`` now also doctors the floorplan (a die twice as
wide), the scan netlist (the first scan input tied low) and the RTL of the
four-state run (the bus slave's state without reset). All six cases failed
as they must:

.. code-block:: text

   PASS selftest/clock_unbuilt: exit 1, failed clock/insertion_delay clock/unscheduled_skew clock/offset_size clock/offset_tracking
   PASS selftest/clock_doctored: exit 1, failed clock/insertion_delay clock/unscheduled_skew clock/offset_size clock/offset_tracking
   PASS selftest/cells_doctored: exit 1, failed cells/hold_buffer_area cells/slvt_share
   PASS selftest/floorplan_wide: exit 1, failed outline/aspect outline/utilization
   PASS selftest/scan_broken: exit 2, ^scan: FAIL
   PASS selftest/fourstate_lost_reset: exit 2, ^fourstate: FAIL

The scan shift simulation now builds with the simulator's Verilator
interface instead of Verilator itself. On the final netlist of R07 it passed
all 40 chains with 0 errors (2,059 shifts, 56,701 bits compared).

Not run here: the full sign-off command, whose inputs did not change since
R07.
