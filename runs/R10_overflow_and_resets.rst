..
   ===========================================================================
   R10_overflow_and_resets.rst
   Overflow run over every flow, and three reset points
   ===========================================================================

==============================================
R10 Overflow run over every flow, reset points
==============================================

The flow buffer drops a unit at two checks: the eleven-unit check, where a
unit is loaded while the flow's eleventh is being written, and the full
check. The overflow run of R07 reached the first only on flows 1, 7, 46 and
53 of each engine, and a probe mutant that holds flow 4's eleven-unit check
at 0 passed the whole bench (R08). The bench was reworked within its twelve
runs. The RTL did not change.

Overflow run
============

The run works in groups of four rounds of one block per flow. The last
round completes a unit in every cycle, so that the bank reads of the frames
back the write queue up, and flows out of step first send one or two units
more, which puts the whole burst in one bank. Six warm-up groups come first.
A target flow is filled to exactly eleven units and then sends units 12, 13
and 14 back to back: 13 is loaded while 12 is written, and 14 meets the full
check. A target is picked only right after one of its frames has left and
only if its next slot falls after the drops, and the run checks at the end
that this frame came out well after them, so the held count is known
exactly. Every flow of both engines is a target twice, once with its head
pointer in each lap, and every flow also sends a chained pair while it has
room, whose two units must both be written.

The ports show which unit was dropped, not which check dropped it, since
both checks drop the same unit. The run's counts rest on how it is built,
and a probe copy of the RTL that printed every drop confirmed the paths: 128
eleven-unit and 128 full-check drops on each engine, the eleven-unit drops
in both head laps on all 64 flows. Unit 12 waited behind 3 to 9 queued
units, and 3 is the fewest that the eleven-unit path needs, so the margin of
the construction is small.

.. code-block:: text

   overflow: eleven-unit drops on 64/64 flows of engine 0 and 64/64 of engine 1
   overflow: head pointer in both laps on 64/64 and 64/64, full-check drops on 64/64 and 64/64
   overflow: chained pairs written on 64/64 and 64/64

Probe mutants were applied to copies of the RTL and run on the overflow run.

=============================================  ===============  ==========================================
Probe mutant                                   R07 bench        R10 bench
=============================================  ===============  ==========================================
Flow 4 eleven-unit check held at 0             passes           fails, 108 errors (block missing, lane 0)
Flow 50 eleven-unit check held at 0            not run          fails, 108 errors (block missing, lane 1)
Flow 4 and flow 50 check held at 1             not run          fails
Lap bit held at 1, flow 55, engine 0           passes           fails
=============================================  ===============  ==========================================

The first failing line of the flow 4 probe reads ``lane 0 flow 4: block D
0400002dcedff0d9 missing, next seen is D 0400005d323e1593``. A first version
of the run made each flow a target once, and the sign-off command's mutant
16 (``imp_flow_buffer.sv:99``, bit 4 of the flow's pointer held at 1)
survived it, which is why each flow is now a target in both laps.

Reset points
============

The interface specification (section 11) now settles three points that it
had left open.

- A reset pulse shorter than 32 ns is outside the contract. The domain
  still resets its own registers, and after an otn pulse the slice outputs
  are low from the first edge, but the exchanges between domains are not
  defined until each domain has had a 32 ns reset. The bench fails on any
  pulse of its own under 32 ns.
- Presenting beat 0 starts a frame, and the slice then sends all 12 beats. A
  frame can start up to one ``clk_core`` and three ``clk_otn`` cycles
  (4.07 ns) after ``rst_core_n`` falls; the scoreboard's deadline uses that
  figure.
- Beat 0 of a new frame follows the release of an otn reset within 24
  ``clk_otn`` and 48 ``clk_core`` cycles, 58.2 ns at nominal, when no bank
  read is refused. reset_otn checks it on every otn reset of an active
  engine, and the worst seen was 48.3 ns.

The new checks were seen to fail on a doctored copy of the bench: reset
pulses of 20 ns, the resume bound cut to 10 ``clk_otn`` cycles, and a
target chosen too close to its next frame. The started-frame deadline was
not seen to fail, since no frame started in that window during reset_core.

Sign-off function checks
========================

``signoff run --only design,bench,coverage,mutants`` on the reworked bench
passed. Line and branch coverage stayed at 99.0% and 97.6%. The command
killed 30 of 30 mutants of its main draw and 19 of 20 of its control draw.
The survivor is mutant 99, which ``make mutant-proof`` proves equivalent at
the scheduler's ports (R08).

==========================  ===========  ===========
Figure                      R07 bench    R10 bench
==========================  ===========  ===========
Bench runs                  12           12
Bench time, all runs        about 18 s   27.1 s
Overflow run                about 2 s    5.1 s
Eleven-unit reach, flows    4 of 64      64 of 64
Surviving mutants           99           99
==========================  ===========  ===========

The run times were taken with the machine loaded, so they vary by a few
tens of percent between runs.
