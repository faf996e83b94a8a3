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
R2-1 to R2-5 from the review of the later changes. The table lists each
failing case, its severity, the fix and the run that covers it.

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
     - Bank (e + f) mod 3, a stated peak of one unit per cycle, units read two
       ahead of the packer, and a derived same-bank bound.
     - workload, samebank
   * - AR-2
     - After a rate increase a frame asks for bytes the flow does not hold yet.
       Frames paced by ``clk_otn`` drain or fill a buffer in under 1 ms at a
       20 ppm offset.
     - Serious
     - Data count capped at the held bytes with the shortfall kept in the
       accumulator. Slots paced by ``clk_core`` every 22 cycles, with the 8-byte
       header inside the 15.3 bytes of room.
     - switch, ppm
   * - AR-3
     - A read waits through a 10 us core reset and then ends OKAY with a reset
       value. A fab reset alone leaves a request that the core side takes as
       new and writes 0 to address 0.
     - Serious
     - Reset indications between core and fab in both directions, ERROR while
       the core is seen in reset, and each handshake back to idle on the other
       side's reset.
     - reset_core, reset_fab, ahb
   * - AR-4
     - A core reset changes three Gray bits of the write pointer at once, so
       the otn side can send stale words. Reset storage zeroes a finished frame,
       and a 1,143 ps pointer bound lets two 640 ps steps overlap.
     - Serious
     - Reset indications between core and otn, storage not reset, whole-frame
       start, a started frame finished, crossings bounded at 0.640 ns.
     - reset_core, reset_otn, and the crossing and timing checks of sign-off
   * - AR-5
     - A closed clock gate hides the synchronous reset, so ``server_valid`` is
       unknown after power-up and a flow's pointers survive a reset in traffic.
     - Serious
     - Every clock gate is open while its domain is in reset.
     - Four-state reset simulation, reset_core
   * - AR-6
     - At two engines the two southern quadrants give a 300 x 152 um outline,
       1.97:1.
     - Moderate
     - Two engines take the south and north halves of a square of about 214 um.
     - None until a two-engine build. The floorplan script takes the
       outline from ``NUM_ENGINES``
   * - AR-7
     - Three banks and three side macros fill 126.5 um of a 150 um quadrant,
       which leaves 5 um channels for about 600 nets and no room at the south
       middle for the AHB slave.
     - Serious
     - Outline of about 350 x 258 um, 10 um bank channels, small macros beside
       the channel mouths, a 17 um gap at the south middle.
     - First placement and global route without overflow, floorplan rule script
   * - AR-8
     - The ``clk_core`` tree reaches about 330 ps, so a 120 ps late offset gives
       450 ps, and macro pins hung after the tree are 61 to 86 ps late.
     - Serious
     - Segment budget of 40, 110 and 200 ps, macro pins on the quadrant taps
       (early offsets), late offsets only on listed loop flops, within 380 ps.
     - Insertion, skew and offset script on the clock-tree and routed databases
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
     - groups
   * - AR-11
     - The calendar macro has no write mask, so writing the standby half-word
       overwrites the active one.
     - Moderate
     - Calendar writes are read-modify-write in the scheduler.
     - switch, ahb
   * - R2-1
     - Unequal flows rounded up to whole slots of 408 Mb/s need up to 64 more
       slots than their rates, against 10.2 spare, so 256 slots cannot carry a
       full lane.
     - Serious
     - Half-word of two flows and a 4-bit share split by bit-reversed
       multiframe, with rounding of at most 4 slots per engine.
     - workload, switch
   * - R2-2
     - Round-robin traffic with tails aligned on one bank. Writes always win,
       so the builder waits for the whole burst.
     - Serious
     - A 12-entry write queue in which a waiting read wins unless the queue is
       full. At most 12 reads meet one burst.
     - samebank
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
     - reset_core
   * - R2-5
     - With a second frame issued before the first one's context is written
       back, the scheduler promises the same bytes to two frames.
     - Serious
     - One outstanding frame, and the context written back at issue.
     - workload, backpressure, switch

2. Bench runs
=============

Each run named above is a run of the self-checking testbench, and its
scoreboard checks every frame against the interface specification. The table
below gives what each run must show beyond that.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Must show
   * - workload
     - 64 flows in round robin and in phase on every lane, then unequal flows
       with shared slots filling each lane. ``client_gbps`` at least 100 per
       engine (400 at four), no gap inside a frame, no unit dropped, and the
       activity for power.
   * - groups
     - One flow sending whole groups on consecutive cycles, with every mix of
       data and control blocks and every type as the first control block. The
       decoded stream equals the blocks sent.
   * - idles
     - Kept blocks per flow within the interface specification's tolerance of
       the provisioned rate, ordered sets never deleted, idles deleted at the
       high mark.
   * - switch
     - A bank switch in mid-traffic with a rate increase and new flows, the
       standby calendar rewritten while the active one runs. No block lost,
       repeated or reordered, capped frames stuffed, EVENT[2] set.
   * - reset_core
     - A core reset alone in mid-frame, with an AHB access waiting and one
       started during the reset (ERROR), and an access and traffic in the
       first cycle after. No stale, partial or repeated frame, and the started
       frame completes under a low ``server_ready``.
   * - reset_otn
     - An otn reset alone in mid-frame. Only the interrupted frame is cut
       short, lost frames appear as sequence gaps and EVENT[3], and the first
       frame after is whole.
   * - reset_fab
     - A fab reset alone during an engine access and in mid-traffic. No
       spurious register change, traffic unaffected, an access in the first
       cycle after answered normally.
   * - ahb
     - Every register, reset values, ERROR for bad size, alignment, address,
       engine and table 3, table reads and writes, RW1C, interrupt.
   * - backpressure
     - ``server_ready`` held low and toggled at random. Beats hold while
       stalled, no beat lost or repeated, drops counted when buffers fill.
   * - ppm
     - ``clk_otn`` a few hundred ppm above and below nominal. Same results as
       the workload, no unit dropped.
   * - samebank
     - 64 flows whose tails put a round-robin burst of 64 units in one bank.
       No unit dropped, ``client_gbps`` at 100 on the lane.
