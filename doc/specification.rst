..
   ===========================================================================
   specification.rst
   Huningue-IMP block specification and plan
   ===========================================================================

==========================
Huningue-IMP specification
==========================

1. Design
=========

Huningue-IMP maps fine-grain Ethernet flows into 192-byte OSU frames. It is one
flat block, ``imp_top``, on ASAP7 with a 640 ps core clock. The parameter
``NUM_ENGINES`` sets the number of engines, from 2 to 4. Each engine takes one
client lane of 66-bit blocks on ``clk_core``, serves 64 flows and drives one
128-bit server slice on ``clk_otn``. One AHB-Lite slave on ``clk_fab`` carries
the registers and the table writes of every engine.

The block is built with ``NUM_ENGINES`` = 2. The rule is the engine count
whose first synthesis comes nearest to 85,000 cells, and run R01 gave 166,392
cells at four engines and 85,566 at two. The two engines carry 200 Gb/s on
lanes 0 and 1. The RTL and the constraints keep the full range of the
parameter, and the four-engine figures are given below where they differ. The
floorplan has a plan for two engines only (section 7.2).

An engine deletes idle blocks that exceed each flow's provisioned rate,
transcodes each flow's blocks four at a time into 257-bit units, queues up to
twelve units per flow, and sends one frame per calendar slot. A sigma-delta
accumulator sets each frame's data count from a rate table, and the rest of
the frame is stuff. The calendar and the rate table have an active and a
standby bank, and a bandwidth change switches them at a multiframe boundary.
The ports and registers are specified in the interface specification, which
is the reference for verification.

1.1 Main figures
----------------

Every figure of the design follows from the core clock. One block per core
cycle at 1562.5 MHz carries 64 payload bits, which is 100 Gb/s per lane, 200
Gb/s for the two engines built and 400 Gb/s at four. The table below derives
the others.

===============================  =============================  ================
Figure                           Derivation                     Value
===============================  =============================  ================
Client payload per lane          1.5625 G/s x 64 bit            100.0 Gb/s
Client payload, block as built   2 lanes x 100.0 Gb/s           200.0 Gb/s
Units needed by a full lane      1.5625 G/s / 4 x 257 bit       100.39 Gb/s
Calendar slot                    22 x 0.640 ns                  14.08 ns
Frames per slice                 1536 bit / 14.08 ns            109.09 Gb/s
Unit capacity per slice          1472 bit / 14.08 ns            104.55 Gb/s
Capacity margin                  104.55 / 100.39                4.1 %
Spare slots at full load         256 x (1 - 100.39 / 104.55)    10.2 slots
Unit bytes needed per slot       100.39 Gb/s x 14.08 ns / 8     176.7 byte
Overhead room per frame          192 - 176.7                    15.3 byte
Slice raw rate                   128 bit x 875 MHz              112 Gb/s
Frame on the slice               12 x 1.1429 ns                 13.71 ns
Slice idle per slot              14.08 - 13.71                  0.37 ns
Multiframe                       256 x 14.08 ns                 3.604 us
One slot per multiframe          1472 bit / 3.604 us            408.4 Mb/s
One sixteenth of a slot          408.4 / 16                     25.5 Mb/s
===============================  =============================  ================

The 8-byte header fits the 15.3 bytes of room. Ingress and egress both count
core cycles, so a frequency offset between ``clk_core`` and ``clk_otn`` only
changes the idle time of the slice between frames and never drains or fills a
flow buffer.

2. Units and data flow
======================

2.1 Units
---------

An engine is built from the units below, in data-flow order. Each unit is one
module in one file.

=====================  ============  ===========================================================
Module                 Clock         Function and state
=====================  ============  ===========================================================
``imp_ingress``        core          Block decode and idle deletion, with tokens and two rate copies per flow in flops
``imp_transcoder``     core          256b/257b code, with blocks 0 to 2 in three 64x64 two-port macros and fill counts in flops
``imp_flow_buffer``    core          Twelve units per flow in three banks, 12-entry write queue, bank write register, pointers in flops
``imp_scheduler``      core          Calendar walk, sigma-delta, table access, bank switch
``imp_frame_builder``  core          Frames at up to 16 bytes per cycle from a 128-bit window over two units
``imp_server_fifo``    core to otn   16 words of 129 bits in flops, Gray pointers, whole-frame start
``imp_engine_config``  core          Engine registers, table commands, events, counters
=====================  ============  ===========================================================

The shared units are ``imp_ahb_slave`` (fab), ``imp_config_bridge`` (fab to
core), one ``imp_reset_sync`` and one ``imp_clock_mux`` per domain, and
``imp_engine``, which wires one engine with its lane register and clock gate.
The leaf wrappers are ``imp_sram_1rw``, ``imp_sram_2p``, ``imp_clock_gate``
and ``imp_sync``.

2.2 Ingress pipeline
--------------------

A completed unit must be written into its bank within eight core cycles of its
last block at the client pins, barring a bank conflict (a non-empty write
queue or a read that wins the bank). Edges are counted from the one that
registers the block at the lane, which is edge 1. The stages are listed below.

=====  ==========================================================================
Edge   Stage
=====  ==========================================================================
1      Lane register in ``imp_engine``, on the ungated core clock
(2)    Engine 1 (and 3 at four engines) only: register at mid-span of the neighbouring engine's area
2      Enables and idle compare, token and high mark read, the refill flow's token and rate read
3      Idle decision and token write, with both token writes of the previous cycle bypassed
4      Fill count and flags updated in their own flops, payload registered for its slot, or slots read for a fourth block
5      Slot write, 257-bit assembly with the bypass of the slot written on this edge
6      Bank write register: entry, bank, row, lap and parity, with the tail of a unit of the same flow chained
7      Bank and side macro write, tail pointer update
=====  ==========================================================================

A unit reaches its bank on edge 7, or edge 8 on engine 1, within the rule
(run R03). Each per-flow state in flops is read, merged and written in one
cycle, so that one flow can send a block in every cycle. The token count is
read one stage ahead of its decision, and the decision takes the block and
refill writes of the previous cycle in place of the read. The fill count and
flags of each flow are updated from that flow's own flops and need no bypass.
A unit whose flow was written from the bank write register in the same cycle
takes the entry after that one. These loops must close in 640 ps. Section 5.7
lists what the pipeline model checked of them.

2.3 Read path
-------------

The frame builder asks for one unit per cycle with ``rd_valid`` and
``rd_ready``. An accepted request is registered with its bank, row and lap,
reads its bank on the next edge, and always wins it. The unit is answered in
the third cycle after the accepting cycle, and the parity and lap check of the
registered read data follows one cycle after the unit. The flow buffer counts
an error as an event, and the builder uses the unit regardless.

3. Algorithms
=============

3.1 Block and unit formats
--------------------------

A client block has 66 bits. Bits 1:0 are the sync header (``01`` data, ``10``
control) and bits 65:2 are the payload p[63:0]. In a control block p[7:0] is
the block type. The valid types are 0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78,
0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF, and the low nibble of each
is unique. An idle block has sync ``10`` and p = 0x000000000000001E. An ordered
set has type 0x4B.

A unit carries four blocks b0 to b3 of one flow, b0 first, with payloads p0
to p3. Let c = {p3, p2, p1, p0}.

* When all four are data blocks, u[0] = 1 and u[256:1] = c.
* Otherwise u[0] = 0 and u[4:1] = {d3, d2, d1, d0}, where dk = 1 when bk is a
  data block. With j the index of the first control block,
  u[256:5] = {c[255:64j+8], c[64j+3:0]}. The high nibble of that block's type
  is removed, and the receiver restores it from the low nibble.

A flow's stream is its units concatenated in order. Stream bit 257n + i is bit
i of unit n.

3.2 Token bucket and idle deletion
----------------------------------

Each flow has a signed token count in sixteenths of a block, limited to -1024
and +256 and reset to 0. The flow enable bitmap and the engine enable gate the
intake. A block of a disabled flow, and every block while the engine is
disabled or the core domain is in reset, is dropped and not counted.

* Refill. A refill counter starts at 0 after a core reset and advances in
  every cycle with the engine enabled. Flow r = (counter mod 64) gains its
  active rate copy in that cycle, saturating at +256, whether the flow is
  enabled or not. A rate copy is 12 bits in sixteenths of a block per 64
  cycles, so 1024 is one block per cycle and one step is 97.7 Mb/s.
* Decision. An idle block is deleted when the count is below 16 or the high
  mark of its flow is set. Every other block is kept: data, ordered sets and
  all other control blocks.
* Cost. A kept block costs 16 tokens, saturating at -1024. A deleted idle
  costs nothing.

The decision uses the count before the refill of the same cycle. When a block
and its flow's refill fall in one cycle, the cost is taken first and the
refill added to the result, so the new count is min(max(count - 16, -1024) +
rate, 256) for a kept block. The high mark that the decision sees is the one
registered two cycles earlier.

3.3 Transcoder
--------------

Block k of a group (k = fill count) is handled as follows. For k below 3 the
payload is written into slot macro k at address flow, its data flag is
stored, and the fill count rises by one. For k = 3 the three macros are read
at address flow, the unit is assembled and the fill count returns to 0.

A slot write lands one edge after its block's context update, so the read for
a fourth block can share its edge with the write of the third. The payload
register keeps the last written payload and flow, and when the flow matches
it replaces the macro's read data for that slot. This covers the blocks of
one flow on consecutive cycles.

3.4 Flow buffer and write queue
-------------------------------

Each flow holds up to twelve units. Entry e (0 to 11) of flow f is in bank
(e + f) mod 3 at address {f[5:0], e div 3}, so that flows in phase rotate over
the banks and one flow's consecutive entries rotate too. A 256x256 bank holds
u[256:1], and its 256x34 side macro holds {lap, parity[31:0], u[0]}, where
parity[i] is the XOR of u[8i+8:8i+1] and lap is the write pointer's lap bit.

The tail (written units) and head (freed units) pointers of each flow are 5
bits, {lap, entry}, and count modulo 24: the entry wraps from 11 to 0 and the
lap toggles. The flow holds (tail - head) mod 24 units, from 0 to 12. A unit
counts as held only once it is written into its bank. The high mark vector is
registered as hm[f] = held(f) >= 8.

A unit from the transcoder goes straight to the bank write register when the
queue is empty and the register is free, and otherwise into a write queue of
12 entries of {flow, unit}. The register forms the unit's entry, bank, row,
lap and parity, and decides there whether the flow is full. A free of the same
flow in that cycle counts as room. In the next cycle the unit is written into
its bank unless an accepted read holds that bank, in which case it waits in
the register. A unit whose flow already holds 12 units is dropped from the
register and counted, and the unit-dropped event is raised.

A read is never made to wait for a bank. It is refused instead before the
queue can overflow: ``rd_ready`` is low after an edge that leaves 12 units in
the queue, or 11 when that edge also accepted a read. The
queue therefore holds at most 12 units and never loses one. A read request
{flow, lap, entry} is answered as Section 2.3 describes. The error flag is set
when a byte parity differs or the stored lap is not the lap that the request
expects. A free {flow, count} advances the head by count on the next edge, and
a lookup returns the flow's head and held count one cycle after the request.

3.5 Calendar and scheduler
--------------------------

The calendar has 256 slots of 32 bits. Bits 15:0 are the bank 0 half-word and
bits 31:16 the bank 1 half-word. A half-word holds flow_a in bits 5:0, flow_b
in bits 11:6 and share in bits 15:12.

A 4-bit multiframe counter mf rises by one when the slot counter wraps from
255 to 0. A slot goes to flow_a when bitrev4(mf) < share, and to flow_b
otherwise, where bitrev4 reverses the four bits. Over 16 multiframes flow_a
gets share of the slot's 16 frames and flow_b the other 16 - share. A half-word
with flow_a = flow_b gives the whole slot to one flow.

A tick counter runs from 0 to 21 in the cycles with the engine enabled, and
each pass through 21 is a slot tick. The scheduler issues one frame per tick
and never has more than one frame outstanding. For each slot it reads the
calendar word, chooses the flow, reads the rate word and the egress context,
forms the rate bytes, and then waits for the previous frame to be done. It
samples the flow's held units at tick count 18, four cycles before the tick,
or as soon as the previous frame is done when that comes later. The frame
issues on the tick, or at once when the tick is already held. A tick that
comes while a slot waits is held, and at most one tick is held. The slot
counter advances only when its frame issues, so no slot is skipped. The
calendar and the pool choose the flow. A slot that names a disabled flow still
sends a frame, with data while that flow holds units and stuff once it is
empty.

The pool (``imp_pool``, inside the scheduler) keeps a 12-bit signed lag for
each flow, in 1/1024 frame. Bit 28 of a rate word marks the flow as a pool
member of that bank, and the ingress keeps it beside the rate in its rate
copies, which the pool reads for both banks. In the calendar phase of every
slot each member of the slot's bank adds its ingress rate to its lag, up to
2,047, and every other lag is cleared. A tree of comparators finds the member
of the largest lag, the lowest flow number on a tie, two levels in each
cycle: two registered stages take the 64 lags to 4, and the last two levels
settle in the flow phase, three cycles after the step. When the calendar's flow is a member the slot's flow is that answer,
and its lag falls by 1,024, or becomes -1,024 if it was negative. Every slot
thus gives each member r / 1,024 of a frame, and a pool slot goes to the
member that has earned the most. The floor keeps a member that the pool
serves ahead of its rate from banking credit, and the saturation only acts
on a pool given more rate than slots. Of the synthesized block's 111,890
cells and 19,316 um2 of cell area with scan twins (R28), the pools take
about 18,255 cells and 2,830 um2, the difference from the block without them
(R25), most of it in the 64 lags, their adders and the tree.

The sample point matters to the buffer bound of Section 8.4. A unit written
just after the sample waits for the next frame of its flow, so the held count
is taken as late as the data count arithmetic allows.

A tick that comes while another is held, in a cycle in which no frame issues,
is lost. Release 1.0 loses it without a trace, and release 1.1 counts it. A
tick is lost when the engine is enabled, the count passes 21, a tick is held
and no frame issues in that cycle. A frame that issues in the cycle of the
tick takes the held tick and leaves the new one held, so that tick is not
lost. The scheduler registers the lost-tick pulse on the ungated
core clock beside its other event pulses, and the engine's configuration unit
counts it in CNT_TICKS_LOST and sets EVENT[4] (Section 8.6). Both sit in the
core domain and are read through the existing bridge, so the change adds no
crossing. Over any interval the frames issued plus the ticks lost plus the
held tick (0 or 1) equal the ticks counted, within one tick at the ends of
the interval. Frames dropped at an otn reset have issued and count as frames.

3.6 Sigma-delta data count
--------------------------

The rate table has 128 words of 64 bits at address {bank, flow}. Bits 15:0 are
the frame rate R in bytes per frame, 8.8 fixed point. Values above 184.0 act as
184.0. Bits 27:16 are the ingress rate and bit 28 the pool bit, which are
copied to the ingress rate copy of that bank and flow on every write.

The egress context of each flow is one 64-bit word. Bits 8:0 are the stream
offset s (0 to 256) in the head unit, bits 25:9 the accumulator A (9.8 fixed
point, 0 to 184.0) and bits 41:26 the sequence number. Software writes it
before the flow is first served.

At issue for flow f, with u units held at the sample, the scheduler computes
the following.

* Held bytes H = floor((257u - s) / 8), taken as 0 when negative.
* Data count D = min(floor((A + R) / 256), 184, H), where A and R are in
  units of 1/256 byte.
* A' = min(A + R - 256 D, 184 x 256). The shortfall of a capped frame stays
  in the accumulator.
* s' = (s + 8D) mod 257, and k = (s + 8D) div 257 units are freed.
* seq' = seq + 1. The frame carries the old sequence number.

The context is written back at issue, before the next slot can issue. Because
only one frame is outstanding and its units are freed before the next sample,
the same bytes can never be promised to two frames.

3.7 Frame format
----------------

A frame is 192 bytes sent as 12 beats of 16 bytes. Frame byte n is in beat
n div 16, byte lane n mod 16 (bits 8k+7:8k of the 128-bit word). The header is
eight bytes, listed below.

======  ==============================================
Byte    Content
======  ==============================================
0       Flow number in bits 5:0, bits 7:6 zero
1       Data count D (0 to 184)
2, 3    Sequence number, low byte first
4 to 6  Zero
7       XOR of bytes 0 to 6
======  ==============================================

Bytes 8 to 8 + D - 1 carry data. Data byte j is stream bits s + 8j + 7 down to
s + 8j, counted from bit 0 of the head unit, with the lowest stream bit in
byte bit 0. The remaining bytes up to 191 are stuff (0x00).

3.8 Frame builder and server FIFO
---------------------------------

The builder takes a frame only when the previous one is fully read and
sequenced. It reads exactly the frame's units, k plus one more when the last
data byte ends inside a unit, from the head entry onward into a ring of four
units, so it reads up to four units ahead of the packer and never past the
frame. When the last request is accepted it sends the free of k units and
reports the frame done in the same cycle, and the head moves on the edge that
ends them. The scheduler's next sample comes at least one cycle after that
edge, so it sees the new head.

The builder sends beat 0 (header and the first 8 data bytes) and beats 1 to 11
(16 bytes each), at up to one beat per cycle, through a two-stage shifter and
an output register. A beat waits for its two units, and beat 0 also waits for
those of beat 1, so a late unit at the start delays the whole frame instead of
opening a gap inside it.

The server FIFO holds 16 words of {sof, data[127:0]} in flops, which are not
reset, and passes its pointers between the domains in Gray code. The otn side
starts a frame only on a start word with all 12 beats stored and no other
start word among them, and it steps past any other word. Inside a frame
``server_valid`` stays high until the last beat is taken, and
``server_ready`` only stalls it.

3.9 Bank switch
---------------

One active-bank bit selects the calendar half-words, the rate table rows and
the ingress rate copies. Software fills the standby bank and writes the SWITCH
register, which sets the pending flag. A request while the flag is set, or in
the cycle of the switch itself, is ignored. At the next slot 0 the scheduler
flips the bit before it reads slot 0, clears the flag and raises the
switch-done event. The ingress takes the new bank exactly 2 core cycles after
the scheduler. Buffered units, pointers and egress contexts are untouched, so
no block is lost, duplicated or reordered by the switch. The multiframe counter
runs on across the switch. While the engine is disabled no slot 0 comes, so a
pending switch waits for the first slot 0 after the engine is enabled.

4. Memories
===========

Every engine has twelve macros, so the two engines built have 24 (48 at four
engines). The scheduler's calendar, rate table and egress contexts are on the
ungated core clock, so that table accesses work while the engine is
disabled. The slot files, unit banks and side words are on the engine's gated
clock, because a macro drives its read word only until its next edge: on the
free clock a disable between a read and the gated register that takes the
word would clock the macro again and lose the word. Chip and write enables
are the only enables, and no macro is reset. The table below lists their use,
address and word.

===============  ==================  ===  ==============  =============  =====================================
Use              Macro               No.  Size (um)       Address        Word
===============  ==================  ===  ==============  =============  =====================================
Slots 0 to 2     fakeregfile_64x64   3    8.36 x 28.0     flow           payload p[63:0] of block k
Unit banks       fakeram7_256x256    3    33.25 x 84.0    {flow, e/3}    u[256:1]
Side words       fakeram7_256x34     3    8.93 x 42.0     {flow, e/3}    {lap, parity[31:0], u[0]}
Calendar         fakeram7_256x32     1    8.36 x 42.0     slot           {bank 1 half, bank 0 half}
Rate table       fakeram7_128x64     1    16.72 x 21.6    {bank, flow}   {0[63:28], ingress rate, R}
Egress contexts  fakeregfile_64x64   1    8.36 x 28.0     flow           {0[63:42], seq, A, s}
===============  ==================  ===  ==============  =============  =====================================

An engine's macros cover 11,153 um2, so the block's 24 cover 22,306 um2
(44,611 um2 at four engines). Their timing views are typical only (218 ps read
access), so sign-off applies a 10% derate to them, and every figure that
depends on them is an estimate. The calendar macro has no write mask, so a
calendar write is a read-modify-write of the 32-bit word in the scheduler.
The scheduler's own accesses win the tables, and each holds a macro for one
cycle per slot, so a table access from the registers is delayed by at most one
cycle. Against a plain register, a table command holds the register access
4 core cycles longer for a rate or context write, 6 for a table read and 7 for
a calendar write, so every table access completes within 8 core cycles.

5. Clocks and resets
====================

5.1 Clocks
----------

The block has four clock inputs, listed below. The three functional clocks are
asynchronous to each other.

=============  ===========  ==============  ===================================================
Clock          Period       Uncertainty     Reaches
=============  ===========  ==============  ===================================================
``clk_core``   0.640 ns     20 ps / 8 ps    Engines, macros, core side of every crossing
``clk_otn``    1.142857 ns  35 ps / 8 ps    Read side of the server FIFOs, server ports
``clk_fab``    2.000 ns     60 ps / 8 ps    AHB slave, fab side of the bridge
``clk_scan``   5.000 ns     100 ps / 8 ps   Every flop, in shift only
=============  ===========  ==============  ===================================================

Each domain root is the output of its ``imp_clock_mux``, which selects
``clk_scan`` when ``test_mode`` is 1. The clock gates are ``ICGx1_ASAP7_75t_R``
behind ``imp_clock_gate``, with the test enable on ``scan_en``. There is one
per engine, open while the engine is enabled or the core domain is in reset,
with its slot files, unit banks and side words behind it.
Eight per engine clock the ingress rate copies (eight flows each, both
banks), open for a rate write to their group or in reset. Sixteen per engine
clock the FIFO words, open for a write to their word, and in reset only while
the otn side holds too, so that a core reset alone leaves the stored frames in
place. The engine's lane register, the scheduler's table port, bank flag and
macro pins, and the scheduler's three macros run on the ungated clock, so
table accesses and bank switch requests work while the engine is disabled.

5.2 Reset
---------

Each domain has an active-low reset input (``rst_core_n``, ``rst_otn_n``,
``rst_fab_n``) and its own ``imp_reset_sync``. Its two flops assert the domain
reset asynchronously and release it on the second rising edge of the muxed
clock after the input rises. Every other flop takes the synchronized level as
a synchronous reset, so the reset fanout is timed as data. ASAP7 scan flops
have no asynchronous reset, which this also suits. The synchronizer output is
held inactive while ``test_mode`` is 1. Every clock gate is open while its
domain is in reset, so that no flop behind a closed gate misses its reset.
The FIFO words are the one exception, because their storage is not reset.
Macros are never reset, because provisioning writes every table entry that a
flow uses.

The synchronizer's output rises at any time against the clock. Every flop
that takes it as a synchronous reset is reset again on the next edges, so a
flop that misses it at the first edge does no harm. A clock gate enable, and
a register that keeps its value through its own domain's reset, must not see
that rise, or the gate can pass a short pulse and the register's bits can
part at one edge. Each engine therefore samples the core reset on a core edge
and forms ``rst_core_steady``, the reset level and its sampled copy both
high. The engine clock gate, the FIFO word gates and the FIFO write pointer's
hold and clear take that level, and the FIFO's otn side forms
``rst_otn_steady`` the same way for its read pointer. Both levels fall with
the synchronizer's output, so release timing is unchanged.

Where two domains depend on each other (core and fab, core and otn), each
receives the other's synchronized reset level, and its handshake or hold
level, through a two-flop ``imp_sync`` on its own clock. The synchronizers of
the server FIFO are never reset, so each side always sees the other's live
level. No reset indication asserts asynchronously into live logic, and the
resetting side keeps its pointer and handshake outputs steady until the other
side has seen the indication.

5.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the others running, and no port accepts a
transfer while the logic behind it is in reset. The outcome of each is given
below.

**Core domain.** Every core flop returns to its reset value: engines disabled,
flow enables, counters, events and interrupt enables cleared, active bank 0,
slot, tick, refill and multiframe counters 0, tokens, fill counts and pointers
0, write queue empty, rate copies 0. The tables keep their contents, and so do
the FIFO words and the FIFO's write pointer. Client blocks are ignored. An AHB
access to an engine register gets an ERROR response while the fab side sees
the core in reset, including one already waiting when the indication rises.
The otn side finishes the frame it has started, whose beats are all stored,
then flushes the frames it has not started (Section 5.4). After the core
leaves reset it writes nothing into the FIFO until the otn side reports the
flush done. Software must then rewrite the egress context of each flow
(offset 0) and its rate table rows in both banks, which restores the rate
copies, before it enables the engine.

**Otn domain.** ``server_valid`` falls at the first ``clk_otn`` edge of the
reset and stays low, so a frame being sent is cut short. While the core side
sees the otn side's hold, which rises with the reset and falls only once the
otn side has flushed after it, it discards every beat with ``fifo_ready``
high. Every frame built in that time is dropped whole, sets EVENT[3] and still
frees its units. Each dropped frame has already advanced its flow's context,
so its data bytes are lost and its sequence number is missing at the receiver.
Both sides then start from an empty FIFO, and the first frame sent is a whole
frame built after the reset.

**Fab domain.** The AHB slave returns to idle with ``ahb_hreadyout`` high,
OKAY and ``ahb_irq`` low. The core side of the bridge lets an access in
progress finish without an acknowledge and takes no new request while it sees
the fab side in reset. A write in flight may or may not take effect, and no
spurious access happens. Traffic in every engine is unaffected.

5.4 Server FIFO handshake
-------------------------

The two sides of each server FIFO agree through three levels: the core side's
hold, the otn side's hold and the otn side's drained report. Each crosses
through two flops, and a side reacts to the levels as it sees them.

The core side has three states. In run it writes beats. It enters hold at a
core reset, and from run or release whenever it sees the otn side's hold.
While it sees the otn hold it flushes, which drops the frame being built. It
moves from hold to release when it sees the drained report with no otn hold,
and from release to run when it sees the report cleared. It writes only in
run, so no word changes while the otn side may be stepping over it.

The otn side has two states. In run it starts whole frames. When it sees the
core hold it finishes the frame in progress and enters drain. An otn reset
also puts it in drain, raises its own hold and clears its report. In drain,
while it sees the core hold, it steps the read pointer one Gray code per cycle
until it meets the write pointer. Once they meet, with the write pointer
stable and, after its own reset, seven cycles passed, it sets the drained
report and drops its hold on the next cycle. When it sees the core hold fall it
clears the report and returns to run.

The seven cycles after an otn reset give the core side time to see the new
hold and the cleared report before a new report can come. Without them two
otn resets close together let the core side pair the fall of the second
hold with the report of the first, and release while the otn side still
flushes. The write pointer is cleared only while the core side is in reset
and sees the otn side in reset, and the read pointer only in the converse
case, so a reset of one side alone never moves a pointer that the other side
follows. After a reset of both, the seven cycles also cover the cleared write
pointer's crossing.

5.5 Configuration bridge
------------------------

An engine access crosses from ``clk_fab`` to ``clk_core`` as a four-phase
handshake. The fab side raises the request at the end of the first
data-phase cycle, with the access held stable in flops that are not reset, and keeps it until it
sees the acknowledge. The core side copies the access, pulses the engine's
request, takes its response and raises the acknowledge, then lowers it once
it sees the request low. A new access waits until the previous acknowledge is
seen low. At the nominal clocks an engine register takes 5 wait states, and
one more when the bridge is still returning to idle from the previous engine
access. A table command adds its table access: 6 wait states for a rate or
context write, 7 for a table read or a calendar write, and one more when the
scheduler holds the macro. Global registers take none. The interface
specification, section 9, states the responses and the first access after
each reset.

5.6 Clock-domain crossings
--------------------------

Every crossing uses one listed scheme, as follows.

* Server FIFO pointers, core to otn and back, in Gray code through two flops.
  The FIFO words are read on the otn side only after their write pointer has
  crossed, so they take the same bound and no synchronizer.
* Server FIFO levels: the core side's reset and hold toward otn, the otn
  side's reset, hold and drained report toward core, through two flops.
* Config bridge request and acknowledge, with the access and the response
  held stable while they cross.
* Interrupt level of each engine, core to fab, through two flops.
* Reset indications between core and fab in both directions, through two
  flops.

Each is bounded by ``set_max_delay -ignore_clock_latency`` at the smaller of
the two clock periods (0.640 ns for every crossing here) and by
``set_false_path -hold``, because a Gray pointer may change on every source
edge.

5.7 Protocol and pipeline models
--------------------------------

Two small models check the design's protocol at the smallest size at which
requests collide. The message model runs one engine with two flows of two
units, two slots in two banks, two-beat frames and a FIFO of one frame,
through bank switches and resets of the core and otn domains. The pipeline
model runs the ingress, transcoder and flow buffer cycle by cycle for two
flows with three entries each and a write queue of two, in two parts that
meet at the write queue. The message model leaves out idle deletion, grouping,
the write queue and port timing, and the pipeline model leaves out the rate
copies, the bank switch, laps and parity, and the extra lane stage. The
message model takes a core reset as longer than any crossing, which the
32 ns minimum of the interface specification (section 11.1) ensures. With a
shorter reset it finds a fault: the core side, still seeing the drained
report of a release cut by the reset, releases again while the otn side
flushes for the reset's hold. The
decisions that they fixed are listed below with what the RTL does.

==  ====================================================================  ========================================================================
No  Decision                                                              RTL
==  ====================================================================  ========================================================================
1   One frame outstanding, a tick during the wait held                    As modelled (Section 3.5)
2   Data count capped at the held bytes, shortfall kept in A              As modelled (Section 3.6)
3   Bank flip before slot 0 is read                                       As modelled (Section 3.9)
4   The free is applied before the next lookup sees the flow              Free and done leave together, the sample comes a cycle after the head moves
5   The builder reads only the frame's units                              As modelled, k units plus the partial one (Section 3.8)
6   Frames built while the otn side is seen in reset are dropped whole    As modelled, and their units are still freed
7   Software rewrites every context after a core reset                    As modelled (interface specification, section 11.2)
8   The otn side finishes a started frame through a core reset            As modelled
9   Core side writes only while the otn side does not flush               As modelled, writes only in run (Section 5.4)
10  A core reset during a release raises the hold at once                 As modelled. The model ends a core reset only after each side has seen the other's levels
11  After its reset the otn side waits for the core side to see its hold  Drain waits seven cycles and for the core hold (Section 5.4)
12  Each context loop merges the previous cycle's writes to that table    Tokens take both the block and the refill write. Fill counts need none. The tail chains from the bank write register
13  A read wins its bank, and a full write queue refuses the read         The read is refused one cycle earlier, at 12 entries or 11 with a read just accepted (Section 3.4)
14  A slot read that shares its edge with a write takes the held word     As modelled (Section 3.3)
==  ====================================================================  ========================================================================

``make model`` runs both models outside continuous integration, each within
five minutes.

6. Modes and test
=================

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, every domain runs on ``clk_scan`` and the reset
synchronizers are held inactive.

Full scan uses the ASAP7 scan flops, swapped in after the floorplan and
stitched by location after global placement into 40 chains
(``SCAN_CHAINS``) of at most 1,000 flops. Run R02 gave a longest chain of 665
flops. A chain never mixes clock domains, so shift needs no lockup latch, and
no chain ends on the first flop of a synchronizer. A chain enters each
scheduled-offset group once. The scan ports are in the RTL, with ``scan_out``
tied low until stitching, so that the views and the RTL agree. At 200 MHz a
full chain loads in 5 us.

7. Floorplan and power
======================

7.1 Outline
-----------

The core area was set at RTL freeze as the synthesized cell area, with every
flop counted as its scan twin, plus the macro area, divided by the starting
utilization of 0.66. At two engines the core is square, and run R02 gave a
die of 244.6 x 244.6 um (core 58,786.9 um2) at 0.660 starting utilization.
The plan's 214 um square rested on a cell estimate that the first synthesis
exceeded (run R01). The outline stays fixed since then, and the floorplan
script takes the frozen core area. The pool of release 1.2 (Section 3.5)
adds its cells inside it, which raises the starting utilization to 0.708
(R28).

7.2 Macro rows
--------------

At two engines, engine 0 takes the south half and engine 1 the north half.
Each engine has one macro row along its die edge, split across a 17 um gap at
the middle of the edge, in the order below from the gap outward.

=====  ============================================================================================
Side   Columns from the gap outward
=====  ============================================================================================
West   Bank with its pins toward the gap, then a second bank with its pins toward the gap
East   Bank with its pins toward the gap, then the calendar over one side macro, then two stacked side macros
=====  ============================================================================================

Each bank has a 10 um channel on its pin edge, and each side column a 4.5 um
channel. The channels of the two inner banks meet in the gap, so no write or
read bus crosses a bank. The banks are turned so that their read data faces
the central band, where the three banks' read data merge. The calendar is
stacked over the single side macro, since at 42 um tall it would otherwise
close half of the band. A row is about 84.3 um deep, which in the die of run
R02 leaves a central band from 86.4 to 158.2 um. Run R02 chose this arrangement: against a
full-width row of three banks, M6 use fell from 46% to 30% and the global
route overflow from 33 edges to none.

The three slot files, the egress context file and the rate table stand in the
band, on the band side of the bank bodies, west to east in data-flow order,
at most two to a bank. The first stands at the end of its bank beside that
bank's channel mouth, with its pins toward it, and the second back to back
with it, so no macro blocks a channel mouth or faces another's pins. The
logic is placed freely inside its engine's half. In the routed layout the
transcoder stands at the west end of the band, the flow buffer's registers
along the bank channels, the scheduler and the frame builder in the middle,
and the server FIFO and most of the ingress registers at the east end, near
the slice pins. The central band holds most of the logic and the clock
trunk. The lane of engine 1 crosses engine 0's area
through one register stage. The AHB slave and the config bridge sit in the
17 um gap at the middle of the south edge.

The ingress registers stand at the east end because nearly all of their
connections lead east (run R17). Of the wires that leave the rate copies,
token registers and decision registers, about 55 per engine go to the flow
enables of the engine configuration, the high marks of the flow buffer and
the scheduler's rate write, and 14 to the lane side: the flow number and the
valid bit eastward, and the flow number and the decision back to the
kept-block registers. The 66-bit block itself stays within 11 um of the lane
pins. Those 14 wires cost 2,600 to 3,200 um and 28 to 40 uW per engine with
no loss of slack, and moving the state to the west edge would lengthen the
look-up and rate-write wires by 4,800 to 23,500 um per engine for at most
51 uW. The next implementation therefore keeps the ingress in two parts,
each in a placement region of its own. The lane side (the block's input
registers, the block copy and the kept-block registers) stands at the west
edge beside the lane pins and the transcoder. The state (rate copies, token
registers, decision registers and the input registers of the flow number
and the valid bit) fills the pocket between the outer side column and the
core's east edge over the depth of the macro row, 46.5 x 84.0 um for about
1,530 um2 of cells, beside the server FIFO and the scheduler's rate-write
registers. The pocket west of the outer bank stays with the flow buffer and
the transcoder. Release 1.1 keeps the layout of release 1.0.

The floorplan script holds this plan for two engines only. At any other
engine count, which it takes from the ``client_valid`` ports of the netlist,
it stops with an error that names the count.

7.3 Pins
--------

Pins are grouped by interface, one edge per group, in the order below. Within a
port the bits run from index 0 upward, and the lanes run from 0 to N-1. Each
edge's pins are spread evenly over their span, each on a track of its layer
and at least two tracks from the previous pin on that layer.

=======  ========  ==========================================================================
Edge     Layers    Order
=======  ========  ==========================================================================
West     M4        Central band, south to north: lanes 0 to N/2-1, then ``clk_core`` and ``rst_core_n``, then the other lanes, each as ``client_valid``, ``client_flow``, ``client_block``
East     M4        Central band, south to north: slices 0 to N/2-1, then ``clk_otn`` and ``rst_otn_n``, then the other slices, each as ``server_valid``, ``server_sof``, ``server_ready``, ``server_data``
South    M5, M7    17 um gap, west to east, alternating layers: ``clk_fab``, ``rst_fab_n``, AHB inputs, AHB outputs, ``test_mode``, ``scan_en``, ``clk_scan``, ``scan_in``, ``scan_out``
=======  ========  ==========================================================================

The pin counts at two engines follow from the port widths, as listed below.

=======  ====================================================================  =====
Edge     Ports                                                                 Pins
=======  ====================================================================  =====
West     2 lanes of 1 + 6 + 66, clock and reset                                148
East     2 slices of 1 + 1 + 1 + 128, clock and reset                          264
South    Fab clock and reset 2, AHB inputs 63, outputs 35, test 3, scan 80     183
Total                                                                          595
=======  ====================================================================  =====

Every port is driven by BUFx4_ASAP7_75t_L and loaded with 5 fF in the
constraints. Port delays count from the mean clock arrival at the registers.

7.4 Layers and power grid
-------------------------

Signals use M2 to M7, and macros block M1 to M4. Over the banks, M6 is the only
horizontal signal layer. M8 and M9 carry power only, and M7 carries signals
only. The grid is listed below.

=========  ===========  =========  ===================================================
Layer      Width (um)   Pitch      Role
=========  ===========  =========  ===================================================
M1, M2     0.018        rows       Rails along the cell rows
M5         0.12         5.4 um     Local straps, down to the rails and onto the banks' M4 supply pins
M5         0.216        1.08 um    Straps over the small macros, onto every M4 supply pin
M6         0.544        10.8 um    Local straps
M8         2.0          10.8 um    Main straps, in the gap between two M6 pairs
M9         1.6          5.4 um     Main straps, fed from the bumps
=========  ===========  =========  ===================================================

The small macros (register files, rate table, calendar and side memories)
take their current through M4 supply pins a few microns long. Their dense M5
straps land on every such pin about 1 um apart and meet the core's M6 above,
so the drop across a register file stays under a millivolt. M6 is of the
widest width in its table, so each M5 crossing and each stack to M9 holds
more cuts. M6 reaches M9 by stacked vias of three cut columns at a pitch of
0.29 um, which keeps their M7 landing 0.612 um wide, under the 640 nm that
the rules allow an M7 shape across its strap. M9 carries a VDD and VSS pair every 5.4 um,
so every M6 strap meets an M9 strap of its net at each crossing of half the
M6 pitch, and no current runs far along the thin local layers.

The block is fed from the chip's bumps on the M9 straps, one VDD and one VSS
site per 50 um square. At 244.6 um that is 5 x 5 squares of 48.9 um and 25
pairs. The VDD site stands at the centre of each square's lower left quarter
and the VSS site at that of its upper right quarter, so the sites of the two
nets are staggered. Each site is a 16 um pad whose vias land on every M9
strap of its net under it, three straps of each net. The sign-off power
sources (``signoff/imp_top.power.toml``) are generated from the final DEF by
``scripts/bump_sources.py`` (``make bump-sources``), which finds the M9
straps by query and feeds each one under a pad at points one strap width
apart.

Static IR drop must stay within 3% per rail at the power of the workload run.
The macros are taken at 4 mW for each 256x256 bank and 1 mW for each other
macro at full load, 21 mW per engine and 42 mW for the two engines. These are
estimates. The logic power comes from the activity of the workload run. Note
that the sign-off command adds these figures to the power that the macros'
Liberty views give (about 4.3 mW a clock pin at 640 ps), so its IR analysis
takes the macros at about 180 mW in all, four times the estimate above. The
grid is sized to meet 3% at that load.

7.5 Clock tree
--------------

``clk_core`` enters at the middle of the west edge. Its test mux stands at the
pin, in the SLVT flavor, and one buffer there drives an M6/M7 trunk along the
west-east centre line. The trunk ends in one tap per engine, each placed at the
centroid of its engine's clock sinks, at most 60 um from the die centre. Shared
logic hangs on the nearest tap. The tree of each engine is built below its tap,
so that the tree builder needs no root buffer of its own. Insertion delay is at
most 380 ps and unscheduled skew at most 60 ps at the slow corner. The
insertion budget is set by segment, as follows.

===========================================  ======
Segment                                      Budget
===========================================  ======
Test clock mux                               40 ps
Trunk to the engine taps                     110 ps
Engine tree with its clock gate              200 ps
Base insertion                               350 ps
===========================================  ======

The macro clock pins are taken off the clock before the tree is built and hung
on their source afterwards, through one head buffer per engine and source and
one leaf buffer per macro. The scheduler's macros hang on their engine's tap.
The slot files, banks and side words hang on the output of their engine's
clock gate, with the head and leaves placed at the gate, so that the gate
drives no long wire and the gated tree keeps its pace. Either way the macros
skip the tree's levels, so their offsets are early by construction. Late offsets were allowed on listed loop flops, and none is
used. The committed offset table lists the groups below, each with its reason
and hold cost, against the mean arrival at the core clock's registers.

================  ======  ==================================================================
Group             Offset  Reason
================  ======  ==================================================================
Unit banks        -30 ps  Read data to the builder's unit registers, from the write side's margin
Side words        -30 ps  Read with their bank, so the parity and lap check sees both at once
Calendars         -30 ps  Slot word to the share comparison and the issue decision
Rate tables       -30 ps  Rate word to the sigma-delta adder
Slot files        -50 ps  In the band beside the engine gate, the earliest group
Egress contexts   -30 ps  Context read to the data count and offset arithmetic
================  ======  ==================================================================

Delay cells placed ahead of a macro's leaf buffer bring each macro to its
planned offset, within 8 ps at the clock tree stage and again after routing.
The project's clock check measures, on the clock tree or routed database with
its parasitics, the largest insertion delay (at most 380 ps), the skew of the
unscheduled clock pins (at most 60 ps), each scheduled offset (at most
120 ps) and its distance from the plan (at most 15 ps). It fails when the tree
is not built, when a group matches no clock pin or a pin matches two, or when
the table cannot be read. It also writes the hand-off table of planned
against routed offsets. ``clk_otn`` and ``clk_fab`` have small trees from
their pins on the east and south edges.

Every offset costs hold at the fast corner and in shift, where all domains run
on ``clk_scan``. Each macro input already needs about 50 ps of hold, and 10 ps
of late clock on every macro costs about 140 um2 of hold buffers, so early
macro offsets save hold buffers. The budget is 7% of cell area.

8. Sizes and margins
====================

8.1 Same-bank reads and the write queue
---------------------------------------

The longest run of cycles in which a unit completes in every cycle is 64. In W
such cycles W units need 4W blocks. At most W arrive in the run and at most
3 x 64 = 192 were held before it, so 4W <= W + 192 and W <= 64. Flows in phase
reach it, and with suitably aligned tail pointers all 64 units can fall in one
bank.

A frame reads at most seven units, because its 184 data bytes start anywhere
in the head unit: floor((256 + 1471) / 257) + 1 = 7. They lie in consecutive
entries of one flow, which rotate over the three banks, so at most three of
them are in any one bank. At most four frames read units within 64 cycles
(three slot ticks and the frame in progress). So at most 4 x 3 = 12 reads can
win against the writes of the longest same-bank burst.

Each winning read holds one write back by a cycle, which leaves one more unit
in the queue while a unit arrives in every cycle. After eleven winning reads
the queue holds 11 units, and from then on a read is refused in the cycle
after another is accepted. After the twelfth it holds 12, and reads are
refused until the burst ends and the queue drains. Reads therefore wait only
near the end of the worst burst. The queue can never exceed 12 entries, so
no unit is lost in it, and beyond this bound the refused reads are the only
effect.

8.2 Server FIFO depth
---------------------

The otn side starts only whole frames, so the FIFO needs 12 words for the
frame on the slice, and a late unit can delay a frame but never open a gap
inside it. The other 4 words let the builder write the first beats of the next
frame while the slice still holds a whole frame. The builder writes the rest
as the slice frees words, and one beat per core cycle is faster than the
slice's one beat per 1.143 ns.

The slice must still send one frame per 14.08 ns slot. The next frame's last
beat needs the word freed by beat 7 of the frame on the slice. From then the
write pointer must reach the otn side and the read pointer the core side
within 14.08 - 8 x 1.143 = 4.94 ns. Two synchronizer flops each way give 2.29
to 3.43 ns toward otn (with the start register) and 1.28 to 1.92 ns toward
core, 4.5 ns on average. The margin is 0.5 ns per frame on average, so any
further register in the pointer path must be matched by a deeper FIFO.

A one-cycle bank wait costs no beat, because the builder's ring holds up to
four units, two beats' worth ahead of the packer. Even when a wait delays the
last beat of a frame it costs 0.64 ns once, and the following frames recover
it from the 0.5 ns margin.

8.3 High mark
-------------

The high mark of 8 units leaves 4 units of room for the units of a flow
already past the idle decision when the mark rises. The decision sees the
mark two cycles after the held count reaches 8, and a unit reaches its bank
four cycles after the decision on its last block, plus its wait in the write
queue. One flow completes at most one unit in four cycles, so 6 + Q cycles
hold at most ceil((6 + Q) / 4) of its units, and the room covers a queue wait
Q of up to 10 cycles. A longer wait needs a backlog of more than 10 units,
which Section 8.1 allows only near the end of a burst of 64 flows in phase,
in which each flow has a single unit. A flow whose excess over its service is
idle blocks therefore settles at the high mark and never loses data.

8.4 Calendar, pool and service gaps
-----------------------------------

A flow with ingress rate value r (in 1/1024 block per cycle) is given q
sixteenths and frame rate R as follows.

* q = ceil(r x 706.75 / 184), that is about 3.841 r sixteenths.
* R = ceil(256 x 706.75 x r / q) in 8.8 fixed point, at most 184.0.

One block per cycle (r = 1024) gives q = 3,934 sixteenths (245.9 slots) and
R = 183.96 bytes. A frame carries at most 184 bytes (5.73 units), and R is
close to 184.0 for flows above r = 6 (176.69 up to it), so a flow keeps up
with its rate only through the number of its frames. Its buffer of twelve units holds about two frames.
A unit written just after a frame's sample waits for the next frame of its
flow and then for that frame's free, 4 cycles from sample to issue and up to
15 from issue to free (L = 19 in all).

Whole slots give a granularity of 408.4 Mb/s, and rounding 64 unequal flows
up to whole slots can cost up to 64 slots, far more than the 10.2 spare, so
small flows cannot each hold whole slots. Nor does a fixed share of a slot
serve them: a flow of whole slots and a share gets one frame fewer in each
multiframe where bitrev4(mf) is at or above its share, and where such
multiframes come close together the shortfall carries from one to the next,
since a nearly full frame cannot take it back (design review, case R5-3). A
bound on what one gap brings, as if the next frame could take it all, does
not bound such a flow's buffer.

Flows up to r = 96 are therefore served from the pool (Section 3.5). Every
slot adds r / 1,024 of a frame to each member's lag, and a pool slot goes to
the member that has earned the most, so a member is served close to the
times at which its rate earns its frames, across multiframes, and no
shortfall builds up. Each member earns r / 4 frames in 256 slots, so a pool
of P slots serves members whose rates sum to at most 4 P. As 4 r >= q, the
pool gives each member at least its q sixteenths, with 4% to spare at high
rates.

Flows above 96 hold whole slots, W = ceil(q / 16) of them at first, since
such a flow needs frames at a steady spacing that a shared pool gives less
evenly. The max-lag choice keeps each member within about one frame of its
earned count, and the gap that this leaves grows with the member's share of
the pool. In the frame service model (R27) pools of about nine flows near
r = 110 reach twelve units when flows up to 128 are pooled, and a large
pooled flow beside whole-slot flows that leave a small pool reaches twelve
units and drops them (design review, case R6-1). This is the basis of the
limit of 96 and of the share limit: a pooled flow above 64 may take at most
35% of the pool's rate. Rounding a flow up to whole slots costs at most 15
sixteenths, no more than the 4 r - q >= 0.159 r that the pool would take
from r = 95 on, so a lane whose rates sum to 1,024 still fits in 4,096
sixteenths.

A whole-slot flow keeps up only where its frames take what arrives. When a
gap brings more than 184 bytes the excess is carried to the next frame, so
its held bytes are bounded by the recursion of the interface specification,
section 7.1: with b bytes per cycle and c the bytes carried, each frame sees
c + b (G + 19) + 32.125, one partly sent unit included, and c becomes
max(0, c + b G - 184). Eleven units are 353.375 bytes. At r = 512, 123
evenly spread slots bring on average less than a frame takes, but reach
twelve units at the full rate in the model, and the check refuses them.
Software lays the whole-slot flows and the pool in one pass, each taking
slots by the largest counter, which spreads every flow's slots evenly, and
gives a flow that fails the check one slot more. A lane without a pooled
flow gives the slots that are left to its whole-slot flow of the lowest flow
number, and the check counts only a flow's W slots. A flow that holds all
256 slots takes no check.

The rules count kept blocks at the rate r, sent at its even pace and never
more than one block ahead of it, as in the frame service model and the
provision run. Data blocks are never deleted, so a flow that sends data
faster than r, or in bursts further ahead of that pace, stays within eleven
units only where its frames serve it faster than r, which the rounding of q
and R and the pool's share give as slack (design review, case R6-4). A flow
served without such slack needs idle blocks in its traffic for the ingress
to delete.

The bound for the pool rests on the frame service model, not on a proof.
``make frame-service`` lays 400 random lanes of 4 to 64 flows of unequal
rates, each at most 256, summing to 1,024, 200 crowded lanes of one large
pooled flow beside equal flows, and the lanes of the design review's cases
R6-1 to R6-3, and runs each at the full rate of every flow over 32
multiframes. Run R27 laid all of them and found no drop and at most eleven
units held. It takes the issue-to-free time at its bound of 15
cycles, so at high rates it reads up to one unit more than the design holds
(R24). The provision run (R28) checks the design itself on two lanes of
small flows in the pool, the lanes of case R5-3, and on a full lane of
pooled and whole-slot flows laid by the rule, at 0.98 and 1.00 of every
rate.

8.5 Loss-free bank switch
-------------------------

A member that is pooled in both banks keeps its lag across a switch, and a
flow that joins the pool starts at 0. When both banks are laid by the rules
of Section 8.4 and a flow's client moves to its new rate at the switch, the
frame service model finds no flow above eleven units: run R27 switched 140
random lanes to lanes of the same flows at rates from half to one and a half
times the old, with flows moving between whole slots and the pool. The gap of
a whole-slot flow from its last slot of the old calendar to its first of the
new one is not checked, and case R6-5 of the design review shows a switch at
which such a flow holds twelve units, without a drop. A flow at
full lane rate keeps a slot in every slot time across the switch. A flow
whose service falls behind loses idle blocks first, at the high mark, and
loses data only when its data alone exceeds twelve units. After a rate
increase the held-bytes cap keeps the first frames within what the flow
holds, and the shortfall stays in the accumulator.

8.6 Beyond the bounds
---------------------

Outside these bounds the engine loses data in one way only. When a flow
already holds twelve units, its next unit is dropped at the bank write
register, counted in CNT_DROPS and reported by the unit-dropped event.
Nothing else is lost, duplicated or reordered: the write queue cannot
overflow, the builder only waits, and a late tick is held. A frame that waits
longer than a slot can lose at most the ticks beyond the one held, which slows
the calendar and leaves the data in the buffers.

A frame waits that long only when a low ``server_ready`` has filled the
server FIFO. Each lost tick delays every later slot by one slot time, so the
flows are served below their provisioned rates, and a flow close to its rate
can then reach the twelve-unit drop. In release 1.0 nothing shows the lost
ticks, and such drops look like a client above its rate. Release 1.1 counts
every lost tick (Section 3.5) in CNT_TICKS_LOST at engine offset 0x044, a
32-bit read-only counter that wraps, and sets EVENT[4], which is cleared by
writing 1 and raises the interrupt when EVENT_EN[4] is set. Offsets from
0x048 up give an ERROR response. The ID register reads 0x494D5003 in release
1.2, 0x494D5002 in release 1.1 and 0x494D5001 in release 1.0, so software can tell the releases apart
before it reads offset 0x044, which gives an ERROR response in release 1.0.
Software writes 0 to the reserved bits of EVENT_EN. A driver that sets them
on release 1.0 would enable the EVENT[4] interrupt on release 1.1 and never
clear it.

In release 1.1 the reset of each domain acts on the new bit and counter as
listed below.

============  ==========================================================================
Reset         EVENT[4] and CNT_TICKS_LOST
============  ==========================================================================
Core          Cleared, with the tick count and the held tick
Otn           Kept. No tick is lost because of the reset, as explained below
Fab           Kept, and the core domain goes on counting lost ticks
============  ==========================================================================

While the core side sees the otn side's hold it discards every beat (Section
5.3), so the builder never waits and frames issue on their ticks. Before it
sees the hold, a frame waits on a full FIFO only if ``server_ready`` was low.
After the reset the core side waits in hold and release for the FIFO
handshake, one crossing each way, which takes at most 3 ``clk_otn`` and 4
``clk_core`` cycles (about 9.4 core cycles at the nominal clocks), well under
a slot. An otn reset alone therefore loses no tick, and ticks lost under a low
``server_ready`` before it stay counted. A clear of EVENT[4] in the same cycle
as a lost tick leaves the bit set, as for the other events, and the tick is
counted.

8.7 Other sizes
---------------

The remaining sizes and margins are listed below.

===========================  =============================================  ==============
Item                         Derivation                                     Value
===========================  =============================================  ==============
Flow buffer                  12 x 257 bit                                   385.5 byte
Token range                  +256 / 16 burst, -1024 / 16 debt               16 / 64 blocks
Slice frequency tolerance    0.37 ns slack per 14.08 ns slot                2.6 %
Insertion left for offsets   380 - 350 ps                                   30 ps
Pipeline slack               8 - 7 edges (engine 1: 8 - 8)                  1 / 0 cycles
Macro area                   24 macros                                      22,306 um2
Cells, first synthesis       Run R01, two engines                           85,566
Cells, flow buffer fixed     Run R03, two engines                           89,540
Cells placed                 Run R02, taps and buffers included             110,389
===========================  =============================================  ==============
