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
``NUM_ENGINES`` sets the number of engines (4 planned, 2 to 4 accepted). Each
engine takes one client lane of 66-bit blocks on ``clk_core``, serves 64 flows
and drives one 128-bit server slice on ``clk_otn``. One AHB-Lite slave on
``clk_fab`` carries the registers and the table writes of every engine.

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
cycle at 1562.5 MHz carries 64 payload bits, which is 100 Gb/s per lane and
400 Gb/s for four engines. The table below derives the others.

===============================  =============================  ================
Figure                           Derivation                     Value
===============================  =============================  ================
Client payload per lane          1.5625 G/s x 64 bit            100.0 Gb/s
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
``imp_flow_buffer``    core          Twelve units per flow in three banks, 12-entry write queue, pointers in flops
``imp_scheduler``      core          Calendar walk, sigma-delta, table access, bank switch
``imp_frame_builder``  core          Frames at up to 16 bytes per cycle from a 128-bit window over two units
``imp_server_fifo``    core to otn   16 words of 129 bits in flops, Gray pointers, whole-frame start
``imp_engine_config``  core          Engine registers, table commands, events, counters
=====================  ============  ===========================================================

The shared units are ``imp_ahb_slave`` (fab), ``imp_config_bridge`` (fab to
core), one ``imp_reset_sync`` and one ``imp_clock_mux`` per domain, and
``imp_engine``, which wires one engine with its clock gate. The leaf wrappers
are ``imp_sram_1rw``, ``imp_sram_2p``, ``imp_clock_gate`` and ``imp_sync``.

2.2 Ingress pipeline
--------------------

A completed unit must be written into its bank within eight core cycles of its
last block at the client pins, barring a bank conflict (a non-empty write
queue or a read that wins the bank). Cycle 1 is the first clock edge, which
registers the block. The stages are listed below.

=====  ==================================================================
Cycle  Stage
=====  ==================================================================
1      Input register in ``imp_engine``, on the ungated core clock
(2)    Engines 1 and 3 only: register at mid-span of the neighbouring quadrant
2      Token count read with bypass, type decode
3      Idle decision and token write
4      Fill count and flags read with bypass, macro write or read of slots 0 to 2
5      257-bit assembly with the same-cycle write bypass
6      Bank write, straight from the transcoder when the write queue is empty
=====  ==================================================================

The worst case is seven cycles (engines 1 and 3), one inside the rule. Every
per-flow state in flops (tokens, fill count and flags, tail pointer) is read,
merged and written in one cycle, with the previous cycle's update bypassed
onto the read. This loop must close in 640 ps when one flow sends blocks on
consecutive cycles.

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

* Refill. In every cycle with the engine enabled, flow r = (cycle count mod
  64) gains its active rate copy, saturating at +256. A rate copy is 12 bits in
  sixteenths of a block per 64 cycles, so 1024 is one block per cycle and one
  step is 97.7 Mb/s.
* Decision. An idle block is deleted when the count is below 16 or the flow
  holds at least 8 units (the high mark). Every other block is kept: data,
  ordered sets and all other control blocks.
* Cost. A kept block costs 16 tokens, saturating at -1024. A deleted idle
  costs nothing.

The decision uses the count before the refill of the same cycle, with the
previous cycle's update bypassed. The new count is count + refill - cost,
limited to the range.

3.3 Transcoder
--------------

Block k of a group (k = fill count) is handled as follows. For k below 3 the
payload is written into slot macro k at address flow, its data flag is
stored, and the fill count rises by one. For k = 3 the three macros are read
at address flow, the unit is assembled and the fill count returns to 0.

A read and a write of one address can share a clock edge, so each macro keeps
its last written payload and flow in flops. When the flow matches, that payload
replaces the read data. This covers two blocks of one flow on consecutive
cycles.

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
hm[f] = held(f) >= 8.

The transcoder hands units to a write queue of 12 entries of {flow, unit}. The
head of the queue is written to its bank unless the frame builder reads that
bank in the same cycle. The read then wins and the write waits. When the queue
is full, the write wins and reads wait. On a write the flow's tail is read,
merged and written in one cycle. A unit whose flow already holds 12 units is
dropped and counted, and the unit-dropped event is raised.

A read request {flow, lap, entry} is answered two cycles after it is
accepted, with the unit and an error flag. The flag is set when a byte parity
differs or the stored lap is not the lap that the request expects. The error
is counted as an event, and the unit is still used. A free {flow, count}
advances the head by count, and a lookup returns the flow's head and held
count one cycle after the request.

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

A slot tick comes every 22 core cycles while the engine is enabled. The
scheduler issues one frame per slot and never has more than one frame
outstanding. A slot waits until the frame builder reports that the previous
frame's units are read and freed. A tick that comes while a slot waits is
held, and at most one tick is held. The slot counter advances only when its
frame issues, so no slot is skipped. The calendar alone chooses the flow. A
slot that names a disabled flow still sends a frame, with data while that
flow holds units and stuff once it is empty.

3.6 Sigma-delta data count
--------------------------

The rate table has 128 words of 64 bits at address {bank, flow}. Bits 15:0 are
the frame rate R in bytes per frame, 8.8 fixed point. Values above 184.0 act as
184.0. Bits 27:16 are the ingress rate, which is copied to the ingress rate
copy of that bank and flow on every write.

The egress context of each flow is one 64-bit word. Bits 8:0 are the stream
offset s (0 to 256) in the head unit, bits 25:9 the accumulator A (9.8 fixed
point, 0 to 184.0) and bits 41:26 the sequence number. Software writes it
before the flow is first served.

At issue for flow f, with u units held, the scheduler computes the following.

* Held bytes H = floor((257u - s) / 8), taken as 0 when negative.
* Data count D = min(floor((A + R) / 256), 184, H), where A and R are in
  units of 1/256 byte.
* A' = min(A + R - 256 D, 184 x 256). The shortfall of a capped frame stays
  in the accumulator.
* s' = (s + 8D) mod 257, and k = (s + 8D) div 257 units are freed.
* seq' = seq + 1. The frame carries the old sequence number.

The context is written back at issue, before the next slot can issue. Because
only one frame is outstanding and its units are freed before the next issue,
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

For each issued frame the builder sends beat 0 (header and the first 8 data
bytes) and beats 1 to 11 (16 bytes each), at up to one beat per cycle. It reads
units from the head entry onward at least two units ahead of the packer, so a
one-cycle bank wait costs no beat. After the unit holding the last data byte is
read it frees k units and reports the frame done.

The server FIFO holds 16 words of {sof, data[127:0]} in flops, which are not
reset, and passes its pointers between the domains in Gray code. The otn side starts a frame only
when all 12 of its beats are stored. Inside a frame ``server_valid`` stays high
until the last beat is taken, and ``server_ready`` only stalls it.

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

Every engine has twelve macros, so four engines have 48. All are on the
ungated core clock with their chip and write enables as the only enables, and
none is reset. The table below lists their use, address and word.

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

The macros cover 44,611 um2. Their timing views are typical only (218 ps read
access), so sign-off applies a 10% derate to them, and every figure that
depends on them is an estimate. The calendar macro has no write mask, so a
calendar write is a read-modify-write of the 32-bit word in the scheduler. The
scheduler's own accesses win the tables, and a table access from the
registers completes within 8 core cycles.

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
per engine (engine enable, and open while a table access or a switch request
waits), eight per engine for the ingress rate copies (eight flows each, both
banks) and sixteen per engine for the FIFO words.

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
Macros are never reset, because provisioning writes every table entry that a
flow uses.

Where two domains depend on each other (core and fab, core and otn), each
receives the other's synchronized reset level through a two-flop ``imp_sync``
on its own clock, so no reset indication asserts asynchronously into live
logic. The resetting side keeps its pointer and handshake outputs steady
until the other side has seen the indication.

5.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the others running, and no port accepts a
transfer while the logic behind it is in reset. The outcome of each is given
below.

**Core domain.** Every core flop returns to its reset value: engines disabled,
flow enables, counters, events and interrupt enables cleared, active bank 0,
slot and multiframe counters 0, tokens, fill counts and pointers 0, write
queue empty, rate copies 0. The tables keep their contents. Client blocks are
ignored. An AHB access to an engine register gets an ERROR response while the
fab side sees the core in reset, including one already waiting when the
indication rises. The otn side finishes the frame it has started, whose beats
are all stored, and drops the whole frames it has not started. After the core
leaves reset it writes nothing into the FIFO until the otn side reports that
its started frame has ended and the FIFO is empty. Software must then rewrite
the egress context of each flow (offset 0) and its rate table rows in both
banks, which restores the rate copies, before it enables the engine.

**Otn domain.** ``server_valid`` falls at the first ``clk_otn`` edge of the
reset and stays low, so a frame being sent is cut short. The core side, on
seeing the indication, drops the frame it is building and every frame it
builds until it sees the otn domain out of reset, and counts each as a dropped
frame. Each dropped frame has already advanced its flow's context, so its data
bytes are lost and its sequence number is missing at the receiver. Both sides
then start from an empty FIFO, and the first frame sent is a whole frame built
after the reset.

**Fab domain.** The AHB slave returns to idle with ``ahb_hreadyout`` high,
OKAY and ``ahb_irq`` low. The core side returns its handshake to idle and drops
a request in flight. A write in flight may or may not take effect, and no
spurious access happens. Traffic in every engine is unaffected.

5.4 Clock-domain crossings
--------------------------

Every crossing uses one listed scheme, as follows.

* Server FIFO pointers, core to otn and back, in Gray code through two flops.
  The FIFO words are read on the otn side only after their write pointer has
  crossed, so they take the same bound and no synchronizer.
* Config bridge request and acknowledge, with address and data held stable
  while the request crosses.
* Interrupt level of each engine, core to fab, through two flops.
* Reset indications, core and fab in both directions, core and otn in both
  directions, through two flops.

Each is bounded by ``set_max_delay -ignore_clock_latency`` at the smaller of
the two clock periods (0.640 ns for every crossing here) and by
``set_false_path -hold``, because a Gray pointer may change on every source
edge.

6. Modes and test
=================

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift``, both are 1, every domain runs on ``clk_scan`` and the reset
synchronizers are held inactive.

Full scan uses the ASAP7 scan flops, swapped in after the floorplan and
stitched by location after global placement into 40 chains
(``SCAN_CHAINS``) of at most 1,000 flops. A chain never mixes clock domains,
so shift needs no lockup latch, and no chain ends on the first flop of a
synchronizer. A chain enters each scheduled-offset group once. The scan ports
are in the RTL, with ``scan_out`` tied low until stitching, so that the views
and the RTL agree. At 200 MHz a full chain loads in 5 us.

7. Floorplan and power
======================

7.1 Outline
-----------

The core area is the synthesized cell area, scan flops included, plus the
macro area, divided by the starting utilization of 0.66. With about
15,000 um2 of cells and 44,611 um2 of macros this is about 90,300 um2. The
outline is wider than tall, about 350 x 258 um (1.36:1), because each quadrant
must hold a row of three banks with their pin channels. The floorplan script
takes the outline from the synthesized netlist, so the figure follows the
measured cell area.

7.2 Quadrants and macro rows
----------------------------

Each engine owns one quadrant of about 175 x 129 um: engine 0 south-west,
engine 1 south-east, engine 2 north-west, engine 3 north-east. A quadrant has
one macro row along the die's south or north edge. The row runs outward from a
17 um gap at the middle of the edge. It holds two columns of side macros (two
stacked and one) with 4.5 um channels, then the three banks, each followed by
a 10 um channel on its pin edge. The channels run from the die edge into the
central band, so that a bank's 523 pins leave on the vertical layers of its
channel (M3, M5, M7) rather than across the bank. A row is about 157 um long.

The four register files, the calendar and the rate table stand in the
central band beside the channel mouths, never across them, in data-flow
order. Inside a quadrant the logic runs west to east as ingress and
transcoder, buffer channels, scheduler, frame builder and FIFO. The central
band, about 86 um tall, holds most of the logic and the clock trunk. The lanes
of engines 1 and 3 cross the western quadrant, and the FIFO writes of engines
0 and 2 cross the eastern one, each through one register at mid-span. The AHB
slave and the config bridge sit in the 17 um gap at the middle of the south
edge. At ``NUM_ENGINES`` = 2 the engines take the south and north halves, each
with a full-width macro row, in a square of about 214 um.

7.3 Pins
--------

Pins are grouped by interface, one edge per group, in the order below. Within a
port the bits run from index 0 upward, and the lanes run from 0 to N-1.

=======  ========  ==========================================================================
Edge     Layers    Order
=======  ========  ==========================================================================
West     M4        Central band, south to north: lanes 0 to N/2-1, then ``clk_core`` and ``rst_core_n``, then the other lanes, each as ``client_valid``, ``client_flow``, ``client_block``
East     M4        Central band, south to north: slices 0 to N/2-1, then ``clk_otn`` and ``rst_otn_n``, then the other slices, each as ``server_valid``, ``server_sof``, ``server_ready``, ``server_data``
South    M5, M7    17 um gap, west to east: ``clk_fab``, ``rst_fab_n``, AHB inputs, AHB outputs, ``test_mode``, ``scan_en``, ``clk_scan``, ``scan_in``, ``scan_out``
=======  ========  ==========================================================================

Every port is driven by BUFx4_ASAP7_75t_L and loaded with 5 fF in the
constraints. Port delays count from the mean clock arrival at the registers.

7.4 Layers and power grid
-------------------------

Signals use M2 to M7, and macros block M1 to M4. Over the banks, M6 is the only
horizontal signal layer. M8 and M9 carry power only. The grid has M1 and M2
rails, straps on M5 (5.4 um pitch) and M6 (10.8 um pitch) that reach the rails
and the macro supply pins, and main straps on M8 and M9 at a 25 um pitch. The
block is fed from the chip's bumps on the M9 straps, one VDD and one VSS site
per 50 um square, which is about 35 pairs over the die.

Static IR drop must stay within 3% per rail at the power of the workload run.
The macros are taken at 4 mW for each 256x256 bank and 1 mW for each other
macro at full load, 21 mW per engine and 84 mW in all. These are estimates.
The logic power comes from the activity of the workload run.

7.5 Clock tree
--------------

``clk_core`` enters at the middle of the west edge, runs on an M6/M7 trunk to
the die centre and splits into an H-tree to the four quadrant taps. Its
insertion delay is at most 380 ps and its unscheduled skew at most 60 ps at the
slow corner. The insertion budget is set by segment, as follows.

===========================================  ======
Segment                                      Budget
===========================================  ======
Test clock mux                               40 ps
Trunk and H-tree to the quadrant taps        110 ps
Quadrant tree with its clock gate            200 ps
Base insertion                               350 ps
===========================================  ======

Macro clock pins are hung on the quadrant taps ahead of the local levels, so
their offsets are early by construction. Late offsets go only on listed loop
flops, each with its hold cost, and never take a sink past 380 ps. Each offset
is at most 120 ps and within 15 ps of its planned value after routing, and the
table of offsets is kept with the clock tree. ``clk_otn`` has a short spine
along the east edge and ``clk_fab`` a small tree at the south middle.

Every offset costs hold at the fast corner and in shift, where all domains run
on ``clk_scan``. Each macro input already needs about 50 ps of hold, and 10 ps
of late clock on every macro costs about 140 um2 of hold buffers, against a
budget of 7% of cell area (about 1,050 um2).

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

Each winning read leaves one more unit in the queue, and the queue has 12
entries. It therefore never fills during a burst, and a read never waits for a
write. The full-queue rule only acts beyond this bound. There the write wins,
so the queue can never overflow and no unit is lost in it, and a read waits
only while the queue stays full, which needs a unit in every cycle, at most
the 52 cycles left of the longest run.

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

A one-cycle bank wait costs no beat, because the builder reads two units (four
beats) ahead. Even when it delays the last beat of a frame it costs 0.64 ns
once, and the following frames recover it from the 0.5 ns margin.

8.3 High mark
-------------

The high mark of 8 units leaves 4 units of room. That room covers the units of
a flow already past the idle decision when the mark rises: at most one in the
pipeline and three in the write queue. A flow whose excess over its service is
idle blocks therefore settles at the high mark and never loses data.

8.4 Calendar shares for unequal flows
-------------------------------------

Whole slots give a granularity of 408.4 Mb/s, and rounding each of 64 unequal
flows up to whole slots can cost up to 64 slots, far more than the 10.2 spare.
The half-word share gives sixteenths of a slot (25.5 Mb/s), and rounding then
costs at most 4 slots for 64 flows.

A flow with ingress rate value r (in 1/1024 block per cycle) is given q
sixteenths and frame rate R as follows.

* q = ceil(r x 706.75 / 184), that is about 3.841 r sixteenths.
* R = ceil(256 x 706.75 x r / q) in 8.8 fixed point, at most 184.0.

One block per cycle (r = 1024) gives q = 3,934 sixteenths (245.9 slots) and
R = 183.96 bytes. Software lays the flows' sixteenths over the slots so that a
slot holds at most two flows, and the sum over an engine must not exceed 4,096.

A flow with j sixteenths of one shared slot (j from 1 to 15) is served in the
multiframes where bitrev4(mf) is below j, or for flow_b at or above 16 - j.
The bit-reversed order spreads these evenly, and the longest run of missed
multiframes is 16 / 2^floor(log2 j) - 1, as listed below. Over its longest gap
the flow receives j x (missed + 1) / 16 frames' worth of data at R. At R = 184
bytes the worst case (j = 15) is 1.875 frames, 345 bytes or 10.7 units, which
with the partly sent head unit stays within twelve. A plain counter order would
give flow_a with j = 8 a gap of 8 multiframes and 4 frames of data, which
overflows.

==========  ==================  ================  ==================
j           Longest missed run  Data in the gap   Units at R = 184
==========  ==================  ================  ==================
1           15                  1.00 frame        5.7
2, 3        7                   up to 1.50        up to 8.6
4 to 7      3                   up to 1.75        up to 10.0
8 to 15     1                   up to 1.875       up to 10.7
==========  ==================  ================  ==================

The general rule covers every flow. Let G be the longest gap in core cycles
between two frames of a flow. Eleven units of room, one being kept for the
partly sent head unit, require G x r <= 45,056. A full lane (r = 1024) allows a
gap of 44 cycles, two slots.

8.5 Loss-free bank switch
-------------------------

A switch is loss-free for a flow when the gap from its last frame under the
old tables to its first frame under the new ones also meets G x r <= 45,056,
with r the larger of the two rates. Software places each flow's first slot in
the new calendar early enough for this, counting the multiframe counter, which
runs on across the switch. A flow whose gap is longer loses idle blocks first,
at the high mark, and loses data only when its data alone exceeds twelve
units. After a rate increase the held-bytes cap keeps the first frames within
what the flow holds, and the shortfall stays in the accumulator.

8.6 Beyond the bounds
---------------------

Outside these bounds the engine loses data in one way only. When a flow
already holds twelve units, its next unit is dropped at the bank write,
counted in CNT_DROPS and reported by the unit-dropped event. Nothing else is
lost, duplicated or reordered: the write queue cannot overflow, the builder
only waits, and a late tick is held. A frame that waits longer than a slot can
lose at most the ticks beyond the one held, which slows the calendar and
leaves the data in the buffers.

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
Pipeline slack               8 - 7 cycles                                   1 cycle
Macro area                   48 macros                                      44,611 um2
Cells (estimate)             4 x 20,000 + 3,000                             83,000
===========================  =============================================  ==============
