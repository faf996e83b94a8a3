..
   ===========================================================================
   design_review.rst
   Failing cases found in review, and their fixes
   ===========================================================================

==========================
Huningue-IMP design review
==========================

1. Cases
========

The plan was reviewed before design work, with only the requirements and the
plan as input, and again where later work changed the architecture. Each
case below was worked through the plan step by step, and the plan now carries
its fix. Cases AR-1 to AR-11 come from the Architecture review, and cases
R2-1 to R2-5 from the review of the later changes. Cases R2-6 to R2-11 were
found later, one by the bench and five by the protocol and pipeline models
(specification, section 5.7), and changed the design in the same way. Cases
R3-1 to R3-6 come from a review of the routed block and its checks, and
changed the bench, the checks and the flow, not the RTL. Cases ECO1-1
to ECO1-4 come from a review of the plan of release 1.1 (ECO 1), and
cases R4-1 to R4-5 from a review of release 1.0 made with it. Cases R5-1
to R5-3 are defects of release 1.1 found in legal use, each with its
input, and all three are mended in release 1.2. Cases R6-1 to R6-8
come from a review of the pool and the provisioning rule that mend R5-3. The
table lists each failing case, its severity, the fix and the run or model
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 30

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AR-1
     - 64 flows in phase complete 64 units in consecutive cycles at one entry.
       With bank = e mod 3 they all go to one bank, the builder waits about 58
       cycles and the slice carries about 99 Gb/s against 100.4 needed.
     - Serious
     - Bank (e + f) mod 3, a stated peak of one unit per cycle, units read up
       to four ahead of the packer, and a derived same-bank bound.
     - workload (``client_gbps``), samebank (both lanes full, every block
       carried)
   * - AR-2
     - After a rate increase a frame asks for bytes the flow does not hold yet.
       Frames paced by ``clk_otn`` drain or fill a buffer in under 1 ms at a
       20 ppm offset.
     - Serious
     - Data count capped at the held bytes with the shortfall kept in the
       accumulator. Slots paced by ``clk_core`` every 22 cycles, with the 8-byte
       header inside the 15.3 bytes of room.
     - switch (rate increase and decrease, capped frames), ppm (400 ppm each
       way, no drop)
   * - AR-3
     - A read waits through a 10 us core reset and then ends OKAY with a reset
       value. A fab reset alone leaves a request that the core side takes as
       new and writes 0 to address 0.
     - Serious
     - Reset indications between core and fab in both directions, ERROR while
       the core is seen in reset, and each handshake back to idle on the other
       side's reset.
     - reset_core (waiting access ends in ERROR, accesses from the first
       cycle after), reset_fab (write and read cut, third-edge access), ahb
   * - AR-4
     - A core reset changes three Gray bits of the write pointer at once, so
       the otn side can send stale words. Reset storage zeroes a finished frame,
       and a 1,143 ps pointer bound lets two 640 ps steps overlap.
     - Serious
     - Reset indications between core and otn, storage not reset, whole-frame
       start, a started frame finished, crossings bounded at 0.640 ns.
     - reset_core, reset_otn (scoreboard rejects stale or partial frames),
       the message model, and the crossing and timing checks of sign-off
   * - AR-5
     - A closed clock gate hides the synchronous reset, so ``server_valid`` is
       unknown after power-up and a flow's pointers survive a reset in traffic.
     - Serious
     - Every clock gate is open while its domain is in reset. The FIFO word
       gates open in reset only while the otn side holds too, since their
       storage is not reset.
     - Four-state reset simulation, reset_core (re-enabled engines send no
       pre-reset unit)
   * - AR-6
     - At two engines the two southern quadrants give a 300 x 152 um outline,
       1.97:1.
     - Moderate
     - Two engines take the south and north halves of a square die. The
       outline follows the synthesized area, 244.6 um in run R02.
     - Run R02 (two engines, aspect 1.0), floorplan rule script
   * - AR-7
     - Three banks and three side macros fill 126.5 um of a 150 um quadrant,
       which leaves 5 um channels for about 600 nets and no room at the south
       middle for the AHB slave.
     - Serious
     - Outline of about 350 x 258 um, 10 um bank channels, small macros beside
       the channel mouths, a 17 um gap at the south middle. At two engines
       each row is split across the gap with the bank pins toward it.
     - Run R02 (global route without overflow), floorplan rule script
   * - AR-8
     - The ``clk_core`` tree reaches about 330 ps, so a 120 ps late offset gives
       450 ps, and macro pins hung after the tree are 61 to 86 ps late.
     - Serious
     - Segment budget of 40, 110 and 200 ps, macro pins on the engine taps
       (early offsets), late offsets only on listed loop flops, within 380 ps.
       The committed table holds early macro offsets only.
     - Clock check (insertion, skew, offsets against the table) on the
       clock-tree and routed databases
   * - AR-9
     - 6,452 macro inputs need 50 ps of hold each, so 75 ps of late macro clock
       uses the whole 1,050 um2 hold-buffer budget.
     - Moderate
     - Early macro offsets, listed late offsets with their hold cost, chains
       that enter each offset group once.
     - Hold-buffer share script, hold at the fast corner in func and shift
   * - AR-10
     - Blocks 2 and 3 of one flow on consecutive cycles. Block 3's read of
       macro 2 shares the edge with block 2's write and returns the old
       payload.
     - Serious
     - The last payload written to each macro is kept with its flow and
       replaces the read data on a match.
     - groups (one flow every cycle, control blocks in every position), the
       pipeline model
   * - AR-11
     - The calendar macro has no write mask, so writing the standby half-word
       overwrites the active one.
     - Moderate
     - Calendar writes are read-modify-write in the scheduler.
     - ahb (both halves of a slot read back on every engine), switch (standby
       calendar rewritten while the active one runs)
   * - R2-1
     - Unequal flows rounded up to whole slots of 408 Mb/s need up to 64 more
       slots than their rates, against 10.2 spare, so 256 slots cannot carry a
       full lane.
     - Serious
     - Half-word of two flows and a 4-bit share split by bit-reversed
       multiframe, with rounding of at most 4 slots per engine.
     - switch (four unequal flows with shared slots fill lane 1)
   * - R2-2
     - Round-robin traffic with tails aligned on one bank. Writes always win,
       so the builder waits for the whole burst.
     - Serious
     - A 12-entry write queue and a bank write register. An accepted read
       always wins its bank, and reads are refused while the queue holds 12
       units, or 11 with a read just accepted. At most 12 reads meet one
       burst.
     - samebank, overflow (the queue backed up behind bank reads)
   * - R2-3
     - A reset indication that asserts asynchronously into the other domain's
       live logic can leave part of it reset and part not.
     - Serious
     - Each indication passes two flops on the receiving clock, and the
       resetting side keeps its outputs steady until it is seen.
     - reset_core, reset_otn, reset_fab, and the crossing check of sign-off
   * - R2-4
     - After a core reset, new frames are written over a frame that the otn
       side is still sending under a low ``server_ready``.
     - Serious
     - Core writes wait until the otn side reports that its started frame has
       ended and the FIFO is empty.
     - reset_core (started frame completes under a low ``server_ready``),
       the message model
   * - R2-5
     - With a second frame issued before the first one's context is written
       back, the scheduler promises the same bytes to two frames.
     - Serious
     - One outstanding frame, and the context written back at issue.
     - workload, backpressure, switch, the message model
   * - R2-6
     - A flow owning every slot at one block per cycle. The held count was
       taken two cycles after the previous frame's free, then the slot waited
       up to ten cycles for its tick, so every unit written in that window
       waited a whole slot more. The flow reached twelve units and dropped
       groups.
     - Serious
     - The held count is sampled at tick count 18, four cycles before the
       frame issues. The held-count check of interface section 7.1 counts
       L = 19, the cycles from the held count to the free.
     - groups (one flow owning a whole lane, no drop), switch
   * - R2-7
     - A core reset while the server FIFO's core side releases its hold after
       a flush. The otn side may still be stepping over words for that flush,
       and a core side that starts writing after its reset overwrites them.
     - Serious
     - The core side writes only in its run state, enters hold at a reset and
       releases only on a drained report with no otn hold. The write pointer
       survives a core reset alone, so the report still describes an empty
       FIFO.
     - The message model (core reset during a release), reset_core
   * - R2-8
     - Two otn resets close together. The core side sees the drained report
       of the first with the hold low for a moment, releases, and writes
       while the otn side flushes for the second.
     - Serious
     - The report is cleared at the otn reset, and after it the otn side
       waits seven cycles and for the core hold before it drains and reports.
     - The message model. The reset_otn run spaces its two resets 2,000 core
       cycles apart and does not reach this case
   * - R2-9
     - The scheduler takes a frame's done before the builder's free has moved
       the head. The next lookup of the same flow counts units already sent
       and promises their bytes again.
     - Serious
     - Free and done leave in the same cycle, the head moves on the edge that
       ends them, and the next sample comes at least one cycle later.
     - The message model, workload, groups
   * - R2-10
     - A builder that reads ahead past the last unit of its frame reads an
       entry that its flow does not hold yet, or one that a later write
       fills, and the lap check raises a unit error.
     - Serious
     - The builder reads exactly the frame's units, k plus one when the last
       data byte ends inside a unit, up to four ahead of the packer.
     - The message model, workload and samebank (EVENT[1] stays clear)
   * - R2-11
     - A block of a flow in the cycle after that flow's refill. A decision
       bypass that takes only the previous block write misses the refill, and
       the token count drifts from the rule.
     - Moderate
     - Both token writes of the previous cycle, block and refill, are held
       and bypassed, the block's first, and a refill in the block's own cycle
       is added after the cost.
     - The pipeline model, idles (exact idle count over refill edges)
   * - R3-1
     - The overflow run reached the flow buffer's eleven-unit check only on
       flows 1, 7, 46 and 53 of each engine, and a mutant of flow 4's check
       passed the whole bench.
     - Moderate
     - The overflow run fills each flow in turn to exactly eleven units
       behind a backed-up write queue and sends three units back to back,
       so that every flow of both engines takes the eleven-unit drop with
       its head pointer in each lap, then the full-check drop.
     - overflow (64 of 64 flows per engine on each path); mutants of flow 4's
       and flow 50's check fail it (R10)
   * - R3-2
     - The committed offset table was written from R05's layout, and the
       signed-off layout is later, so integration would read offsets that
       no longer hold.
     - Moderate
     - The clock check writes the table from the final DEF and fails when
       the committed table differs from it in any line; ``make
       offset-table`` commits the table of the signing-off run.
     - Own check ``clock/offset_table`` in ``make signoff``, and its
       self-test on a table with one offset moved by 1 ps (R09)
   * - R3-3
     - Clock insertion of 368.8 ps against 380 ps rose by 19.7 ps between
       two layouts that differ only in the via stacks' column pitch. The
       tree builder added a root level 46 um from one engine's tap and
       balanced the other engine to it, and the RVT clock mux took 55 ps
       against its 40 ps segment.
     - Moderate
     - The mux takes the SLVT flavor of its cell, and each tap stands at its
       engine's sink centroid, so the tree builder adds no root level.
       Insertion 342.8 ps, every segment within its budget, skew and
       offsets within their limits.
     - R09 (segments of four layouts), own check ``clock/insertion_delay``
   * - R3-4
     - The four-engine row plan had not been placed since the two-engine
       changes, an untested path in the floorplan.
     - Minor
     - The plan is dropped. The floorplan and its check stop with an error
       that names the engine count at any count but two.
     - The floorplan run on a netlist with four ``client_valid`` ports
       (error), and the two-engine floorplan DEF byte-identical to R07's
   * - R3-5
     - The README picture was a routing view in which macros and units
       could not be told apart.
     - Minor
     - The picture is drawn from the final DEF with the macros outlined and
       labelled and the cells coloured by engine and unit, signal routing
       off.
     - ``make doc-picture``
   * - R3-6
     - The DRC deck ran on 125 of the die's 625 windows, and the mutants are
       one draw, so the routed block was judged on samples.
     - Moderate
     - Two more draws of windows and mutants, ``--seed 11`` and ``--seed 12``,
       on the release layout; a new DRC rule is to be fixed at its cause
       and a new survivor to get a better test.
     - R12: no DRC violation in either draw; seed 11 passes the mutant bar
       with five survivors, seed 12 fails it (24 of 30). R14: reset_core,
       reset_otn and reset_fab catch six of the fourteen survivors,
       ``make mutant-proof`` proves two equal, and seed 12 then passes
       (section 3 of the README lists the six left)
   * - ECO1-1
     - ``server_ready`` stalls, a tick is held, and the stall ends so that
       the frame issues in the cycle where the tick count passes 21. The
       frame takes the held tick and the new one is held, so nothing is
       lost, but a rule of "a tick while one is held" counts one, about
       once in 22 recovered frames.
     - Serious
     - A tick is lost only when the engine is enabled, the count passes 21,
       a tick is held and no frame issues in that cycle. The pulse is
       registered on the ungated core clock beside the other event pulses.
     - backpressure: 44 stalls an engine ending on every phase of the tick
       count, frames plus lost plus held against the ticks counted, and the
       exact rise of CNT_TICKS_LOST over the sweep; ``tests/eco/bench_selftest.sh``
       sees it fail on the released RTL and on this rule as a mutant (R16)
   * - ECO1-2
     - The engine config units stand beside fab-side flops of the bridge
       and the interrupt synchronizer, so a new flop stitched into the
       nearest chain can land in a fab chain. The chain list that the scan
       shift reads is written only by the scan stage.
     - Moderate
     - Each new flop goes into the nearest link of a core chain of its own
       engine, and the ECO stage writes the chain list anew by tracing the
       chains.
     - Floorplan check on the ECO layout (40 chains, one domain each) and
       the scan shift through every chain of the ECO netlist (R16)
   * - ECO1-3
     - The new sinks on ``clk_core`` leaf nets move the mean register
       arrival that offsets are measured from, enough to change rows of the
       table at 0.1 ps, so one committed table fails one of the two levels.
     - Moderate
     - Each level commits and checks its own offset table:
       ``doc/clock_offsets.csv`` for release 1.0 and
       ``doc/clock_offsets_eco1.csv`` for release 1.1, which is handed off
       with it.
     - Own check ``clock/offset_table`` of both levels in ``make signoff``
       (R19)
   * - ECO1-4
     - The ID is unchanged, so a driver for both releases finds the counter
       only by reading 0x044, which gives ERROR in release 1.0. Software
       that wrote all ones to EVENT_EN in 1.0 gets EVENT[4] interrupts in
       1.1 that it never clears.
     - Moderate
     - ID 0x494D5002 in release 1.1. The interface states that software
       writes 0 to reserved bits.
     - ahb run of each release's bench: ID, 0x044 (counter in 1.1, ERROR in
       1.0) and 0x048
   * - R4-1
     - The SDC views were written with the three corners loaded, so one
       reference register per clock served every corner, and port slacks in
       the layout tool stood up to 7.8 ps (func) and 24.3 ps (shift) from
       those of the committed constraints.
     - Moderate
     - One SDC view for each mode and corner, each written in a session
       with that corner alone.
     - Own check ``views/sdc`` in ``make check-views`` (13,170 port slacks,
       worst 0.00 ps), and its self-test on a view written with the three
       corners loaded (7.79 ps)
   * - R4-2
     - Nothing checked the LEF view, so a wrong outline, pin or obstruction
       would reach integration unseen.
     - Minor
     - The LEF is compared with the final DEF: outline, every pin's name,
       direction, layer, shapes and edge, and obstructions over the DEF's
       layers.
     - Own checks ``views/lef`` in ``make check-views``, and their self-test
       on a LEF with a taller outline, a pin on the wrong edge and no M5
       obstruction
   * - R4-3
     - Six survivors of the seed 11 and 12 draws rested on arguments alone
       (block kinds whose reset clear moved, bit 8 of the beat limit, the
       slot's flow loaded every cycle, a rate write winning over a rate
       copy's reset clear, the bridge sent to DONE after an aborted
       access), and an argument can miss the input that shows a mutant.
     - Moderate
     - Proofs at each unit's ports, under the interface's 32 ns reset
       minimum where a mutant depends on it, with the scheduler's 184-byte
       cap and a 16-edge engine answer proven too. Each proof has a control
       mutant that ends in a counterexample.
     - ``make mutant-proof``, and the flow buffer proof of mutants 20 and
       31, run by hand (``tests/mutant/prove_pair.py``)
   * - R4-4
     - The started-frame deadline of reset_core had never been seen to
       fail. The pointer-lap step of reset_otn took its FIFO pointers from
       the steps before it. The rate check saw bank 1 of half the flows, so
       a kept copy of engine 0's flow 22 passed.
     - Moderate
     - A doctored bench that lowers ``rst_core_n`` 40 ns late fails on the
       deadline. The lap step first resets the core alone and then both
       sides. The rate check runs once for each parity of flow.
     - reset_core and reset_otn, and ``tests/bench/run_cases.sh`` (each
       doctored bench fails; the release 1.0 bench passed two of these four)
   * - R4-5
     - The ingress's rate copies and token registers stand at the east end
       of each engine half while the lanes enter from the west, so the
       lane's flow number and decision cross the half twice.
     - Minor
     - Measured in R17: 14 wires an engine cross, 2,600 to 3,200 um and 28
       to 40 uW, with no slack lost, because about 55 other wires of the
       state lead east. The next implementation places the lane side and
       the state in two regions (specification, section 7.2). The layout of
       this release is unchanged.
     - R17 (``scripts/ingress_nets.tcl`` on the final DEF)
   * - R5-1
     - CTRL[0] cleared while a frame reads its units, or in the cycle after
       a group completes. The banks, side words and slot files ran on the
       free clock and their read registers on the engine clock, so the macro
       was clocked again while the engine was stopped and the word taken at
       the re-enable was not the one read: a unit never sent, or blocks 0 to
       2 of another group.
     - Serious
     - The slot files, banks and side words run on the engine clock, behind
       its gate, and hang on the gate's output in the tree stage.
     - ahb (48 stops of engine 1 across unit reads and completed groups,
       EVENT[1] read after each), and ``make bench-cases``, where the
       macros back on the free clock fail the run
   * - R5-2
     - ``rst_core_n`` falls a few ps before the edge at which the FIFO's
       write pointer steps over several bits. The pointer's hold took the
       raw, asynchronously rising reset level, so its bits and its Gray copy
       parted, and the otn side sent beats of an older frame. The read
       pointer had the same construct under the otn reset.
     - Serious
     - The pointers, the FIFO word gates and the engine clock gate take the
       reset level once a clock edge has sampled it (specification, section
       5.2).
     - ``make fifo-tear`` (torn outcomes deposited after the edge, both
       pointers) and ``make fifo-tear-selftest`` (the raw level put back
       fails)
   * - R5-3
     - A flow at r = 7 with one whole slot and 11 sixteenths of a second
       slot, data at 0.98 of its rate, and a lane of 31 flows at r = 14 and
       32 at r = 18: both keep the gap rule of interface section 7.1 and drop
       units. Frames are nearly full, so a flow keeps up only through the
       number of its frames, and the multiframes that lack the share's frame
       can come close together.
     - Serious
     - A pool in each engine's scheduler (specification, section 3.5): every
       slot adds each member's rate to its lag, and a pool slot goes to the
       member of the largest lag. The provisioning rule (interface
       specification, section 7.1) pools every flow of r <= 96, with the
       share limit of case R6-1, and holds flows above it in whole slots to
       a held-count check, which also
       replaces the gap rule that left out the bytes a full frame cannot
       take.
     - ``make provision-check`` (the provision run, run R28): both inputs
       pooled and a full lane of pooled and whole-slot flows drop nothing;
       on the release 1.1 scheduler the pooled inputs drop units.
       ``make frame-service`` (run R27): the rule on 400 random full lanes,
       200 crowded pools and 140 bank switches at the full rate of every
       flow, none above eleven units. The switch run checks the pool's frame
       order.
   * - R6-1
     - Flow 0 at r = 120 and flow 7 at r = 4 pooled beside six flows at
       r = 150 in whole slots: flow 0 takes nearly every pool slot, its lag
       sits at the floor, flow 7 wins a slot, and flow 0 waits 20 slots and
       drops units (12 units, 62 dropped in 64 multiframes).
     - Serious
     - Flows pool up to r = 96 only, and a pooled flow above 64 takes at most
       35% of the pool's rate, or holds whole slots.
     - ``make frame-service`` (R27): this lane and two more of the kind, and
       200 crowded pools.
   * - R6-2
     - The lane {275, 188, 156, 140, 135, 68, 62} was refused: the counter
       pass left flow 0 six-slot gaps, and one slot more did not close them.
     - Minor
     - Laid under the final rule (flow 68 holds whole slots there).
     - ``make frame-service`` (R27), review lanes.
   * - R6-3
     - A flow at r = 1,024 in all 256 slots fails the held-count check
       (361.4 bytes against 353.375), so the full lane could not be
       provisioned.
     - Serious
     - A flow that holds every slot takes no check.
     - ``make frame-service`` (R27), review lanes; groups run (the flow at
       r = 1,024 holds at most eleven units).
   * - R6-4
     - Two flows at r = 512 sending alternate runs of 48 blocks, exactly their
       rate over 96 cycles, drop units: the rule has no burst term.
     - Serious
     - None; not new in release 1.2. The interface states that the rule
       (section 7.1) and the throughput (section 13) cover blocks sent at
       the even pace of each rate, never more than one block ahead of it.
     - Not covered.
   * - R6-5
     - A flow at r = 260 in whole slots in both banks meets the check in each
       but sees a seven-slot gap at the switch and holds twelve units.
     - Minor
     - None; the interface (section 7.3) and the specification (section 8.5)
       state that the switch gap of a whole-slot flow is not checked.
     - Not covered.
   * - R6-6
     - Release 1.2 read the ID of release 1.1, which ignores bit 28, so a
       driver for the pool could not tell that the pool was missing.
     - Serious
     - ID 0x494D5003.
     - four-state run and bench (ID read).
   * - R6-7
     - The pool raises the starting utilization above the requirements' 66%.
     - Minor
     - None: the outline is held at its frozen area, which the locked die
       limit fixes, and the utilization (0.708) is stated (specification,
       section 7.1).
     - Floorplan check (utilization within 0.655 to 0.80).
   * - R6-8
     - Flows of r up to 6 have q = 4 r and R = 176.69, so the pool gives them
       no slack, against the text that R is close to 184.0 for every flow.
     - Minor
     - The interface (section 7.1) and the specification (section 8.4) state
       it.
     - Not covered.

2. Bench runs
=============

Each run named above is a run of the self-checking testbench, and its
scoreboard checks every frame against the interface specification. At the
end of each run the counters and events are checked against the reference
model. The table below gives what each run must show beyond that.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Must show
   * - workload
     - 64 flows in round robin and in phase on every lane, then balanced runs
       of four blocks per flow. ``client_gbps`` at least 100 per engine (200
       at two engines), no gap inside a frame, no unit dropped, and the
       activity for power.
   * - groups
     - One flow owning a whole lane at one block per cycle, and two flows
       sharing a lane, each sending whole groups on consecutive cycles with
       every mix of data and control blocks and every type as the first
       control block. The decoded stream equals the blocks sent, and no unit
       is dropped.
   * - idles
     - Idle deletion against the rate and the high mark, ordered sets never
       deleted, a flow stopped short of twelve units and then served after a
       switch, and refills falling on idles and on empty cycles. CNT_IDLES
       exact where the token rule leaves one count.
   * - switch
     - Bank switches in mid-traffic with a rate decrease, a rate increase and
       a new flow, the standby calendar rewritten while the active one runs,
       and live context reads. A second lane runs four unequal flows with
       shared slots. No block lost, repeated or reordered, capped frames
       stuffed, EVENT[2] set.
   * - reset_core
     - A core reset alone in mid-traffic, with an engine access waiting when
       it begins (ERROR), engine accesses during it (ERROR), global registers
       and a falling interrupt, and engine reads from the first cycle after
       its release (OKAY from the third ``clk_fab`` edge). The started frame
       completes under a low ``server_ready``, registers read their reset
       values, and no stale, partial or repeated frame follows. After a
       last core reset, every rate copy in bank 1 is either rewritten or
       still cleared, which a cleared flow shows by deleting every idle.
   * - reset_otn
     - An otn reset alone in mid-frame, once long and once just over the
       shortest length. ``server_valid`` and ``server_sof`` low from the
       first ``clk_otn`` edge, lost frames seen as sequence gaps with
       EVENT[3], and the first frame after whole. An otn reset across a
       core reset and the bring-up, with the FIFO stopped one word short of
       a pointer lap, resumes within the interface's bound.
   * - reset_fab
     - A fab reset alone during an engine write and during an engine read.
       The access is abandoned, the write takes effect or not, the access on
       the third edge after the release is answered normally, and traffic and
       registers are unaffected. Last, in test mode, ``rst_fab_n`` low
       leaves ``ahb_irq`` at its level, since the synchronizers hold the
       reset inactive.
   * - ahb
     - Every register and its reset value, no wait state on global registers,
       ERROR for size, alignment, address, engine and table 3, IDLE and BUSY,
       read-back and reserved bits, table words on every engine, RW1C and the
       interrupt, a switch request while one is pending, two units dropped
       for a flow with no slot, and a disabled engine sending no frame. Last,
       engine 1 is stopped 48 times across unit reads and completed groups:
       no frame starts while it is stopped, slots resume within 8 slot
       times, every block taken comes out once and unchanged, and EVENT[1]
       stays 0.
   * - backpressure
     - ``server_ready`` held low, toggled at random and in bursts, with a flow
       owning pairs of consecutive slots. Beats hold while stalled, no beat
       lost or repeated, and under a long stall the blocks missing come in
       whole units that match CNT_DROPS.
   * - ppm
     - ``clk_otn`` 400 ppm below and then above nominal at full load. Same
       results as the workload, no unit dropped.
   * - samebank
     - Tail pointers aligned so that a round-robin burst of 64 units falls in
       one bank, on both lanes. Every block carried in the measured window,
       no unit dropped.
   * - overflow
     - Groups of four rounds whose last round backs the write queue up. Each
       flow of both engines in turn is filled to exactly eleven units and
       sends units 12, 13 and 14 back to back, so that 13 is loaded while 12
       is written (the eleven-unit check) and 14 meets the full check, once
       with its head pointer in each lap. Every flow also sends a chained
       pair while it has room. Exactly the dropped units counted in
       CNT_DROPS and raising EVENT[0], the dropped blocks never seen at the
       slice, both units of each pair written, and 64 of 64 flows of each
       engine on each path.
   * - provision
     - Not one of the twelve runs of sign-off, and run by ``make
       provision-check``; it covers case R5-3. Four inputs, each laid as the
       rule of interface section 7.1 allows and checked against it, with
       data blocks at the even pace of every rate for 28 multiframes. Input
       1 is a flow at r = 7 on engine 0 and input 2 a lane of 31 flows at
       r = 14 and 32 at r = 18 on engine 1, both pooled, at 0.98 of every
       rate. After a core reset, input 3 is a full lane on engine 0 of three
       whole-slot flows at r = 290, 212 and 148 and 24 pooled flows, 1,004
       in all, at 0.98, and input 4 the same lane on engine 1 at 1.00 of
       every rate. No unit may be dropped on any input, and the pool's
       floor and saturation counts are reported (run R28).
