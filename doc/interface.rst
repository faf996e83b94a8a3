..
   ===========================================================================
   interface.rst
   Huningue-IMP ports, registers and formats
   ===========================================================================

=====================================
Huningue-IMP interface specification
=====================================

1. Overview
===========

Huningue-IMP has ``NUM_ENGINES`` engines (N, from 2 to 4). The block is built
with N = 2, which carries lanes 0 and 1, and every rule below holds for any N
in the range. Engine i
takes client lane i on ``clk_core`` and drives server slice i on ``clk_otn``,
and it serves 64 flows numbered 0 to 63 within that engine. An AHB-Lite slave
on ``clk_fab`` carries the registers and tables of all engines. The lanes of a
vector port are packed with lane 0 in the low bits. This document gives every
rule that is visible at the ports and registers, and every number that a
self-checking testbench needs. Every rule holds with each functional clock within
200 ppm of its nominal frequency, and the slices keep one frame per slot with
``clk_otn`` down to 2.6 % below its nominal frequency against ``clk_core``.

2. Ports
========

The ports of ``imp_top`` are listed below. Every output is driven from a flop.

=================  ===  ============  =========  =====================================================================
Port               Dir  Width         Clock      Description
=================  ===  ============  =========  =====================================================================
``clk_core``       in   1                        Core clock, 1562.5 MHz
``clk_otn``        in   1                        Server clock, 875 MHz, asynchronous
``clk_fab``        in   1                        Fabric clock, 500 MHz, asynchronous
``clk_scan``       in   1                        Scan shift clock, 200 MHz
``rst_core_n``     in   1             async      Core domain reset, active low
``rst_otn_n``      in   1             async      Otn domain reset, active low
``rst_fab_n``      in   1             async      Fab domain reset, active low
``test_mode``      in   1             static     1 selects ``clk_scan`` in every domain, 0 in functional mode
``scan_en``        in   1             scan       Scan shift enable, 0 in functional mode
``scan_in``        in   40            scan       Scan chain inputs (unused before stitching)
``scan_out``       out  40            scan       Scan chain outputs (0 before stitching)
``client_valid``   in   N             core       Lane i carries a block in this cycle
``client_flow``    in   6N            core       Flow of lane i's block, bits 6i+5:6i, ignored while ``client_valid`` is low
``client_block``   in   66N           core       Block of lane i, bits 66i+65:66i, ignored while ``client_valid`` is low
``server_valid``   out  N             otn        Slice i presents a beat
``server_ready``   in   N             otn        Slice i takes the beat presented
``server_sof``     out  N             otn        High on beat 0 of a frame, low otherwise and while ``server_valid`` is low
``server_data``    out  128N          otn        Beat of slice i, bits 128i+127:128i, undefined while ``server_valid`` is low
``ahb_hsel``       in   1             fab        Slave select
``ahb_haddr``      in   16            fab        Byte address
``ahb_htrans``     in   2             fab        Transfer type
``ahb_hwrite``     in   1             fab        1 for a write
``ahb_hsize``      in   3             fab        Transfer size, only 2 (word) is accepted
``ahb_hburst``     in   3             fab        Ignored
``ahb_hprot``      in   4             fab        Ignored
``ahb_hwdata``     in   32            fab        Write data
``ahb_hready``     in   1             fab        Bus ready, qualifies the address phase
``ahb_hrdata``     out  32            fab        Read data
``ahb_hreadyout``  out  1             fab        Slave ready
``ahb_hresp``      out  1             fab        1 for ERROR
``ahb_irq``        out  1             fab        Interrupt, active high level
=================  ===  ============  =========  =====================================================================

The timing budgets at the ports are listed below. Delays count from the mean
clock arrival at the registers, every input is driven by BUFx4_ASAP7_75t_L and
every output is loaded with 5 fF.

=====================================  ========  ===========  ============
Ports                                  Mode      Input delay  Output delay
=====================================  ========  ===========  ============
``client_*``                           func      290 ps
``server_ready``                       func      520 ps
``server_valid``, ``_sof``, ``_data``  func                   570 ps
``ahb_*``                              func      1,000 ps     1,100 ps
Every port                             shift     1,000 ps     1,000 ps
=====================================  ========  ===========  ============

3. Client lanes
===============

3.1 Transfer
------------

A lane carries at most one block per ``clk_core`` cycle. A block is presented
with ``client_valid`` high and is registered on the rising edge of
``clk_core``. While ``client_valid`` is low, ``client_flow`` and
``client_block`` may carry any value and have no effect. There is no ready: the lane is never stalled. Any mix of flows
is allowed, including one flow in every cycle.

A block is taken when the engine is enabled (CTRL[0] = 1) and its flow is
enabled (FLOW_EN bit set). Any other block is dropped and not counted, and so
is every block while the core domain is in reset. A change of CTRL or FLOW_EN
has taken effect by the time its AHB write completes.

3.2 Block format
----------------

A block has 66 bits. Bits 1:0 are the sync header, ``01`` for a data block and
``10`` for a control block. Bits 65:2 are the payload p[63:0], and in a
control block p[7:0] is the block type. The valid types and their low nibbles
are listed below. Only valid headers and types are sent to the block.

==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Type        0x1E  0x2D  0x33  0x4B  0x55  0x66  0x78  0x87  0x99  0xAA  0xB4  0xCC  0xD2  0xE1  0xFF
Low nibble  E     D     3     B     5     6     8     7     9     A     4     C     2     1     F
==========  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

An idle block is exactly sync ``10`` with p = 0x000000000000001E. A block of
type 0x1E with any other payload is not an idle. An ordered set has type 0x4B.

4. Idle deletion
================

Only idle blocks are ever deleted. Data blocks, ordered sets and every other
control block are always kept. Each flow has a token count in sixteenths of a
block, from -1024 to +256, which is 0 after a core reset. The count follows
the rules below exactly.

* A refill counter is 0 after a core reset and advances by one in every core
  cycle with the engine enabled. In each such cycle, flow r = (counter mod 64)
  gains its ingress rate from the active bank (Section 8.3), limited to +256,
  whether the flow is enabled or not. A rate of 1024 is one block per cycle,
  and one step is 97.7 Mb/s.
* An idle block is deleted when the count is below 16, or when the flow held
  at least 8 units two cycles before the decision. A deleted idle costs no
  token.
* Every kept block costs 16 tokens, limited to -1024.
* The decision takes the count before the refill of its own cycle. When a
  block and its flow's refill fall in one cycle, the cost is taken first, so
  a kept block leaves min(max(count - 16, -1024) + rate, 256).

Two quantities of the rule are not visible at the ports: the phase of the
refill counter against the lane, and the held count. The phase is one of 64
values. It is fixed from the first enabled cycle after a core reset and holds
while the engine is disabled. A testbench predicts the kept
and deleted blocks exactly for each phase and accepts the counters when they
fit a phase consistent with every earlier check. Where every remaining phase
gives the same count, the count is exact. Where the high mark can act, the
decision also depends on the held count, which a testbench bounds from the
units kept and the units freed. Kept blocks are CNT_BLOCKS minus CNT_IDLES.

5. Server slices
================

5.1 Transfer
------------

A beat moves on the rising edge of ``clk_otn`` where ``server_valid`` and
``server_ready`` are both high. While ``server_valid`` is high and
``server_ready`` is low, ``server_sof`` and ``server_data`` hold. A frame is 12
beats, with ``server_sof`` high on beat 0 only. Inside a frame
``server_valid`` stays high until the last beat is taken, so there is no gap
inside a frame except one made by ``server_ready``. Between frames
``server_valid`` may be low for any number of cycles. A slice starts a frame
only when all 12 beats are stored, and the only frame ever cut short is one
that an otn reset interrupts.

While its engine is enabled a slice sends one frame per 22 ``clk_core``
cycles (14.08 ns), which is 109.1 Gb/s against a raw rate of 112 Gb/s.
Holding ``server_ready`` low only delays frames. A long hold makes the engine
keep units in its buffers, and units beyond a flow's twelve are dropped and
counted (Section 10). A hold that keeps a frame waiting for more than a slot
also loses slot ticks, so the calendar falls behind by one slot for each
(Section 10.1).

5.2 Frame format
----------------

A frame is 192 bytes. Frame byte n is in beat n div 16, in bits 8k+7:8k of
``server_data`` with k = n mod 16. The bytes are listed below.

=============  =================================================================
Bytes          Content
=============  =================================================================
0              Flow number in bits 5:0, bits 7:6 zero
1              Data count D, 0 to 184
2, 3           Sequence number, low byte first
4, 5, 6        Zero
7              XOR of bytes 0 to 6
8 to 7 + D     Data
8 + D to 191   Stuff, 0x00
=============  =================================================================

5.3 Units and the flow stream
-----------------------------

The kept blocks of a flow are grouped four at a time, in order, into 257-bit
units. A group leaves only when its fourth block has arrived, so the last
blocks of a flow stay in the engine until its group completes. Let b0 to b3 be
the blocks of a group (b0 first) with payloads p0 to p3, and c = {p3, p2, p1,
p0}.

* When all four are data blocks, u[0] = 1 and u[256:1] = c.
* Otherwise u[0] = 0, u[4:1] = {d3, d2, d1, d0} with dk = 1 for a data block,
  and u[256:5] = {c[255:64j+8], c[64j+3:0]}, where j is the index of the first
  control block. The high nibble of its type is left out.

To decode a unit with u[0] = 0, take j as the lowest k with dk = 0. Then
c[64j+3:0] = u[64j+8:5], c[255:64j+8] = u[256:64j+9], and c[64j+7:64j+4] is
the high nibble of the type whose low nibble is c[64j+3:64j] (Section 3.2).
Block k has payload c[64k+63:64k] and sync ``01`` when dk = 1, ``10``
otherwise.

A flow's stream is its units concatenated in order, with stream bit 257n + i
equal to bit i of unit n. The data bytes of the flow's frames, taken in
sequence order, are this stream cut into bytes, lowest stream bit in byte bit
0, with no gap and no repeat. The only exceptions are frames lost at an otn
reset (Section 11.3) and units dropped at a full buffer (Section 10).

5.4 Data count
--------------

Each flow has an egress context {s, A, seq} (Section 8.4) and a frame rate R
(8.8 fixed point, above 184.0 taken as 184.0). For each frame of flow f, with
A and R in 1/256 byte, the following holds.

* H = floor((257u - s) / 8), taken as 0 when negative, with u the units held
  four core cycles before the frame issues.
* D = min(floor((A + R) / 256), 184, H).
* A becomes min(A + R - 256 D, 184 x 256), and s becomes (s + 8D) mod 257.
* The frame carries the sequence number seq, and seq then rises by one
  (modulo 65536), for stuff-only frames too.

H is not visible at the ports. A testbench that tracks A from the D it receives
checks D <= min(floor((A + R) / 256), 184) for every frame, and checks that
every data byte is the next byte of the flow's stream.

6. Calendar and frame order
===========================

Each engine sends exactly one frame per calendar slot, in slot order 0 to 255,
and never skips a slot. A frame issues on a slot tick, or at once when a tick
is already held (Section 10.1). When the engine is first
enabled after a core reset, the first frame is slot 0 of multiframe 0. A 4-bit multiframe counter
mf rises each time slot 255 is followed by slot 0, and it is 0 after a core
reset.

The half-word of a slot in the active bank holds flow_a in bits 5:0, flow_b in
bits 11:6 and share in bits 15:12. The slot's calendar flow is flow_a when
bitrev4(mf) < share, and flow_b otherwise, where bitrev4 reverses the four
bits of mf (bitrev4(1) = 8, bitrev4(2) = 4). Setting flow_a = flow_b gives the
whole slot to one flow. The slot's frame is for its calendar flow, unless that
flow is a pool member, as described below. A slot is sent even when its flow
is disabled, with data while the flow holds units and stuff after that.
Clearing CTRL[0] stops the slots and holds the engine's state, and setting it
again resumes from the next slot. A frame that has issued leaves whole, before
the engine stops or after it is enabled again.

Bit 28 of a flow's rate word (Section 8.3) makes the flow a member of the
engine's pool in that bank. A slot whose calendar flow is a member of the
bank that the slot uses is a pool slot, and its frame is for the member that
is furthest behind its rate. For this the engine keeps a signed lag for each
flow, which is 0 after a core reset. At every slot, before the slot's frame
is chosen, the following takes place, with the rates and pool bits of the
bank that the slot uses.

* Each member adds its ingress rate r (bits 27:16 of its rate word) to its
  lag. The lag saturates at 2,047.
* The lag of every flow that is not a member becomes 0.
* In a pool slot, the frame is for the member with the largest lag, and for
  the lowest flow number among equal lags. That member's lag then falls by
  1,024, and a lag that is negative at that point, after the step above,
  becomes -1,024.

A lag of 1,024 is one frame. Members therefore share the pool slots in
proportion to their rates, each frame close to the time at which its flow
has earned it. A member of rate 0 may stand in the pool and takes a pool slot
only where no member's lag is above its own. Nothing of the pool advances
while CTRL[0] is clear, and a slot whose frame was chosen before CTRL[0] was
cleared keeps that choice. A rate
write takes effect at the next slot that uses its bank. A core reset clears
the lags and the pool bits with the ingress rate copies, while a read of the
rate table still returns the word written, so software writes the rate rows
again after a core reset (Section 7.2).

7. Provisioning
===============

7.1 Rates and slots
-------------------

A flow of ingress rate r (1/1024 block per cycle) is given q sixteenths of a
slot and a frame rate R, as follows.

* q = ceil(r x 706.75 / 184), about 3.841 r.
* R = ceil(256 x 706.75 x r / q), in 8.8 fixed point.

A flow of r at most 96 is pooled. Its rate words set bit 28, and it holds no
slot of its own. A flow above 96 holds whole slots (flow_a = flow_b), W =
ceil(q / 16) of them at first, and a flow at r = 1,024 holds all 256. All
other slots are pool slots, whose half-words name pooled flows only, usually
one pooled flow as both flow_a and flow_b. A lane without a pooled flow gives
them to one of its whole-slot flows, the one of the lowest flow number, and
the check counts only a flow's W slots. The pool needs P slots, with 16 P at
least 4 times the sum of the pooled flows' rates. A pooled flow above 64 may
take at most 35% of the rate that the pool's slots give (4 P, with P the
slots that the whole-slot flows leave). Where a flow takes more, the largest
such flow holds whole slots instead, and the test is repeated. A lane whose
rates sum to at most 1,024 needs at most 4,096 sixteenths in this way.

The slots of a calendar are laid in one pass over slots 0 to 255. Each
whole-slot flow has a counter, with W as its weight, and so has the pool,
with all the slots that are left as its weight. At each slot every counter
rises by its weight, the largest counter takes the slot, and it then falls
by 256. Among equal counters the lowest flow number wins, and the pool comes
last. Each whole-slot flow that does not hold all 256 slots is then held to
the check below. Every flow that fails it is given one slot more, and the
pass is repeated, while slots remain.

For a whole-slot flow, let b = 257 r / 32,768, the bytes that arrive per core
cycle, and G the core cycles from its previous frame to each frame of its W
slots. Over two
turns of its 256 slots, starting with c = 0, each frame must meet the rule
below, after which c becomes max(0, c + b G - 184).

  c + b x (G + 19) + 32.125 <= 353.375

The check bounds the bytes that a flow holds when a frame takes at most 184
of them, with the 4 cycles from the held count to the issue, the 15 from the
issue to the free, and one partly sent unit. 353.375 bytes are eleven units.

A flow provisioned by these rules stays within eleven units when it sends
data blocks evenly at its rate. This rests on the frame service model of the
project, and not on a proof (run R27). 400 random lanes of 4 to 64 flows, each
at most 256, with rates summing to 1,024, 200 lanes of one large pooled flow
and a few small ones beside three to eight equal flows, 140 bank switches and
the lanes of the design review's cases R6-1 to R6-3 were all laid by these
rules, and at the full rate of every flow none dropped a unit or held more
than eleven. The model takes the 15 cycles from issue to free at their bound.
A lane with a flow above 256 can be laid where the check passes in the slots
that are left. Above about 370, a flow can need more slots than the lane
leaves, and such a lane cannot be provisioned (R27).

The rules count kept blocks at the rate r, evenly spread. The frame service
model and the provision run send each flow's blocks at the even pace of its
rate, never more than one block ahead of it, and that is all the evidence
covers. Data blocks are never deleted, so a flow whose client sends data
faster than r, or in bursts of more than one block above that pace, keeps
within eleven units only where its frames serve it faster than r, which the
rounding of q and R and the pool's share give as slack. Two flows at r = 512
in alternate slots that send alternate runs of 48 blocks, each exactly its
rate over 96 cycles, drop units (design review, case R6-4). Flows of r up to 6 have q = 4 r exactly and
R = 176.69, so the pool gives them no slack at all. Elsewhere the traffic
must hold idle blocks for the ingress to delete.

7.2 Bringing up an engine
-------------------------

After a core reset the steps below bring up an engine.

1. Write the egress context of each flow to be served (offset 0, accumulator
   0, the first sequence number).
2. Write the rate table row of each flow in bank 0 and in bank 1, which also
   sets the ingress rate copies.
3. Write the calendar half-words of bank 0.
4. Set EVENT_EN as needed, then CTRL[0] = 1, then the flow enable bits.

7.3 Bandwidth change
--------------------

A change uses the standby bank, which is the one that SWITCH[1] does not
show. Software writes the standby calendar half-words and rate rows, writes the
context of every new flow, then writes SWITCH[0] = 1. The switch takes place
at the next slot 0. The first frame after it, for slot 0, uses the new
calendar and rates, and the ingress uses the new rates 2 core cycles later.
SWITCH[0] then reads 0 and EVENT[2] is set. New flows are enabled after the
switch, and a removed flow is disabled early enough for the old calendar to
drain it.

A switch duplicates no block and reorders none. A flow that is pooled in both
banks keeps its lag across the switch, and a flow that joins the pool starts
from 0. When both banks are laid by Section 7.1, the switch also loses no
block of a flow whose client moves to its new rate at the switch. This rests
on the frame service model (run R27), which switched 140 random lanes to
lanes of the same flows at rates up to half as high or half as low again,
with flows moving between whole slots and the pool, and found none above
eleven units. The rules do not check the gap that a whole-slot flow sees
from its last slot of the old calendar to its first of the new one, and a
flow can hold twelve units at such a switch (design review, case R6-5). A
flow at full lane rate keeps a slot in every slot time across
the switch. A flow that is served late loses idle blocks at the high mark
before it loses data.

8. Registers
============

8.1 Map
-------

The registers are 32 bits wide at word-aligned byte addresses. The global
registers are listed below.

==========  ============  ======  ===========  ==========================================
Address     Name          Access  Reset        Description
==========  ============  ======  ===========  ==========================================
0x0000      ID            RO      0x494D5003   Block identifier and release
0x0004      CONFIG        RO      N            Engine count in bits 2:0
0x0008      IRQ_STATUS    RO      0            Bit e: engine e has an enabled event set
==========  ============  ======  ===========  ==========================================

The ID is 0x494D5003 in release 1.2, 0x494D5002 in release 1.1 and 0x494D5001
in release 1.0.
Software reads it to tell release 1.0 apart before it touches offset 0x044,
which gives an ERROR response in release 1.0.

Engine e (0 to N-1) has its registers at 0x1000 x (e + 1) plus the offsets
below. Reserved bits read 0 and ignore writes, and software writes 0 to them.
This matters for EVENT_EN, whose bit 4 is reserved in release 1.0 and enables
the EVENT[4] interrupt in release 1.1. A write to a read-only register is
ignored and answered OKAY. Items marked 1.1 are new in release 1.1.

======  ==============  ======  =====  =================================================================================================
Offset  Name            Access  Reset  Fields
======  ==============  ======  =====  =================================================================================================
0x000   CTRL            RW      0      [0] engine enable
0x004   SWITCH          RW      0      Write [0] = 1 requests a bank switch. Read [0] switch pending, [1] active bank
0x008   FLOW_EN_LO      RW      0      Bit f enables flow f, flows 31 to 0
0x00C   FLOW_EN_HI      RW      0      Bit f enables flow 32 + f
0x010   TBL_WDATA_LO    RW      0      Table write data, bits 31:0
0x014   TBL_WDATA_HI    RW      0      Table write data, bits 63:32
0x018   TBL_CMD         WO      \-     [31] write (1) or read (0), [25:24] table, [8:0] index. Reads 0
0x01C   TBL_RDATA_LO    RO      0      Result of the last table read, bits 31:0
0x020   TBL_RDATA_HI    RO      0      Result of the last table read, bits 63:32
0x024   EVENT           RW1C    0      [0] unit dropped, [1] unit error, [2] switch done, [3] frame dropped, [4] slot tick lost (1.1)
0x028   EVENT_EN        RW      0      Interrupt enable for each EVENT bit, [4:0] (1.1), [3:0] (1.0)
0x030   CNT_BLOCKS      RO      0      Blocks taken, deleted idles included
0x034   CNT_IDLES       RO      0      Idle blocks deleted
0x038   CNT_UNITS       RO      0      Units written to the flow buffers
0x03C   CNT_FRAMES      RO      0      Frames issued
0x040   CNT_DROPS       RO      0      Units dropped at a full flow buffer
0x044   CNT_TICKS_LOST  RO      0      Slot ticks lost (1.1)
======  ==============  ======  =====  =================================================================================================

Counters are 32 bits and wrap. Every other address, including offset 0x02C,
offsets from 0x048 up (0x044 up in release 1.0), and engines at or above N,
gives an ERROR response. Engine registers are reset by the core reset, global
ones hold constants or the interrupt levels.

8.2 Table commands
------------------

A write to TBL_CMD starts one table access, and the AHB write completes only
when the access has completed. A read result is then in TBL_RDATA, so no
polling is needed. The tables and their index fields are listed below.

=====  ===========  ===============================  ==============================================
Table  Name         Index                            Data
=====  ===========  ===============================  ==============================================
0      Calendar     [8] bank, [7:0] slot             Write TBL_WDATA[15:0] into that bank's half-word, read returns it in [15:0] with 0 above
1      Rate         [6] bank, [5:0] flow             64-bit word. A write also sets that bank's ingress rate copy
2      Context      [5:0] flow                       64-bit word
3      Reserved     \-                               ERROR response, no access
=====  ===========  ===============================  ==============================================

Index bits that a table does not use are ignored. A calendar write changes only
the addressed bank's half-word of the slot. A table read returns the stored
word. The bits that the word formats reserve are written as 0 (Sections 8.3
and 8.4) and then read as 0, and a calendar read returns 0 in bits 63:16.

8.3 Rate word
-------------

The rate word holds R in bits 15:0 (bytes per frame, 8.8 fixed point, values
above 184.0 act as 184.0), the ingress rate in bits 27:16 (1/1024 block per
cycle) and the pool bit in bit 28 (Section 6). Bits 63:29 are written as 0.
Releases 1.0 and 1.1 ignore bit 28, and their ID tells them apart.

8.4 Context word
----------------

The context word holds s in bits 8:0 (stream offset in the head unit, 0 to
256), A in bits 25:9 (9.8 fixed point, 0 to 184.0) and the sequence number in
bits 41:26. Bits 63:42 are written as 0. The scheduler rewrites it at every
frame of the flow, with 0 in bits 63:42, so a read shows the values for the
flow's next frame. A read made while a frame of that flow issues returns
either the values before that frame or those after it.

9. AHB-Lite transfers
=====================

9.1 Responses
-------------

The slave follows AHB-Lite. An address phase is taken on a rising edge of
``clk_fab`` with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high
(NONSEQ or SEQ). The responses are listed below.

=========================================================  ======================================================================================================
Transfer                                                   Response
=========================================================  ======================================================================================================
IDLE or BUSY                                               OKAY, no wait state
Global register, word size, aligned                        OKAY, no wait state
Engine register, core domain out of reset                  OKAY after 1 to 20 wait states (Section 9.2)
Size other than word, or ``ahb_haddr[1:0]`` not 0          ERROR at once
Other global offset, engine at or above N                  ERROR at once
Engine register while the core domain is seen in reset     ERROR at once
Unmapped engine offset, TBL_CMD of table 3                 ERROR after the bridge's wait states
Engine access waiting when the core reset is seen          ERROR, its first cycle driven at the latest from the third ``clk_fab`` edge after ``rst_core_n`` falls
=========================================================  ======================================================================================================

An ERROR takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high and the second with both high. An ERROR at once has its
first cycle in the first data-phase cycle. A transfer that ends in ERROR has
no effect, with one exception. An engine write that the core side has already
taken when the core reset begins ends in ERROR, and if it was a table command
its table write may have been made. A read returns
``ahb_hrdata`` in the cycle where ``ahb_hreadyout`` is high, and
``ahb_hrdata`` is undefined otherwise.

9.2 Wait states
---------------

An engine access crosses to the core domain as a four-phase handshake. The
request rises in the first data-phase cycle and falls once the acknowledge is
seen, and a new access waits until the previous acknowledge is seen low. The
wait states that follow from this at the nominal clock frequencies are listed
below. The crossings are asynchronous, so a testbench allows 1 to 20.

==================================================  ===========
Access                                              Wait states
==================================================  ===========
Global register                                     0
Engine register, bridge idle                        5
Engine register right after another engine access   6
TBL_CMD, rate or context write                      6
TBL_CMD, table read                                 7
TBL_CMD, calendar write                             7
==================================================  ===========

A table command takes one more wait state when the scheduler's own access
holds the macro in the cycle of the grant, and one more when it follows
another engine access directly.

10. Events, interrupt and counters
==================================

An EVENT bit is set by its event and cleared by writing 1 to it. An event in
the same cycle as the clear of its bit leaves the bit set. The events are
listed below.

===  ===============  ======================================================================
Bit  Event            Raised when
===  ===============  ======================================================================
0    Unit dropped     A unit arrives for a flow that holds 12 units, also counted in CNT_DROPS
1    Unit error       A unit read from a bank has a parity or lap mismatch, and is still sent
2    Switch done      A bank switch has taken place at slot 0
3    Frame dropped    The core side drops a frame built while it sees the otn side in reset or flushing
4    Slot tick lost   A slot tick is lost (Section 10.1), also counted in CNT_TICKS_LOST. New in release 1.1
===  ===============  ======================================================================

IRQ_STATUS bit e is high while engine e has any EVENT bit set whose EVENT_EN
bit is set, and ``ahb_irq`` is the OR of the IRQ_STATUS bits. Both follow an
event or a clear within 8 ``clk_fab`` cycles. A dropped unit leaves a gap of
257 bits in its flow's stream, and nothing else is lost or reordered.

10.1 Slot ticks lost
--------------------

Release 1.1 reports the slot ticks that an engine loses. Release 1.0 loses
them in the same way but shows no trace of them, so a long ``server_ready``
hold followed by unit drops looks like a client above its rate.

Each engine has a tick count that is 0 after a core reset and advances by one
in every ``clk_core`` cycle with CTRL[0] set. It holds while the engine is
disabled. Every 22nd such cycle, where the count passes 21, is a slot tick.
A frame issues on a tick, or at once when a tick is already held, and the
engine holds at most one tick. A tick is lost when all of the following hold
in the cycle where the count passes 21.

* The engine is enabled.
* A tick is already held.
* No frame issues in that cycle.

A frame that issues in that cycle takes the held tick, and the new tick is
held, so nothing is lost. Each lost tick adds one to CNT_TICKS_LOST and sets
EVENT[4]. Over any interval the frames issued (CNT_FRAMES, frames dropped at
an otn reset included) plus the ticks lost plus the held tick (0 or 1) equal
the ticks counted, within one tick at the ends of the interval. In normal
operation a frame waits for more than a slot only while a low
``server_ready`` holds the slice. Each lost tick delays every later slot by
one slot time, and no slot is skipped.

The resets act on the new event and counter as follows.

============  ====================================================================================
Reset         EVENT[4] and CNT_TICKS_LOST
============  ====================================================================================
Core          Both 0, with the tick count and the held tick. The engine is disabled until software enables it again
Otn           Both kept. While the core side sees the otn side in reset or flushing it drops each frame as it is built, so frames still issue on their ticks and no tick is lost. After the reset the core side waits less than a slot for the FIFO handshake, which loses no tick either. Ticks lost under a low ``server_ready`` before the reset stay counted
Fab           Both kept, and the core domain goes on losing and counting ticks as before
============  ====================================================================================

11. Resets
==========

11.1 Timing
-----------

Each reset input is asynchronous and active low, and must stay low for at
least 32 ns while all three functional clocks run. A domain enters reset at
once when its input falls. It leaves reset on the second rising edge of its
clock after the input rises, counting as the first edge the one that samples
the input high, and its logic works from the third edge on. A release at
least 100 ps before an edge makes that edge the first. The resets may be
applied and released in any order, and each may be applied alone in mid
traffic. All registers return to the values in Section 8. Tables are not reset.

The minimum is several times the slowest crossing of a reset level between
two domains, three ``clk_fab`` edges (6 ns), so that each side of every
crossing sees the other's reset before it ends (run R08). A shorter pulse is
outside this specification, and the block then guarantees only the domain's
own reset. The domain enters reset at once and stays in reset until the
second edge after the input rises, so its registers take the values in
Section 8, and after an otn pulse ``server_valid`` and ``server_sof`` are low
from the first ``clk_otn`` edge as for a full reset. The other domains can
miss a short pulse, so the exchanges between domains are not guaranteed. A
short core reset during the server FIFO's release can let the core side write
while the otn side flushes, and an engine access in flight may be carried out
again. Frames, engine accesses, events and counters are undefined from such a
pulse until each domain has been reset for at least 32 ns.

11.2 Core domain alone
----------------------

While the core domain is in reset, client blocks are ignored and an AHB access
to an engine register ends with ERROR, including one that was waiting when the
reset began. Global registers answer normally, and IRQ_STATUS and ``ahb_irq``
fall within 8 ``clk_fab`` cycles of the fall of ``rst_core_n``. The otn side completes the frame it has started, even under a low
``server_ready``, and then steps past every word it has not sent, so no
partial, stale or repeated frame is sent. The core side writes no new frame
until the otn side has reported this flush done.

A frame has started once the slice presents its beat 0, with ``server_valid``
and ``server_sof`` high, whether or not ``server_ready`` has taken it. Beat 0
then holds until it is taken (Section 5.1), and the other 11 beats follow. The
core side's hold reaches the otn side through two synchronizer flops, so a
frame can still start up to the third ``clk_otn`` edge after the first
``clk_core`` edge that follows the fall of ``rst_core_n``. That is at most one
``clk_core`` and three ``clk_otn`` cycles, 4.07 ns at the nominal frequencies.
No frame starts after that.
After the reset, an engine sends no frame until software has enabled it
again. Flow pointers and tokens are reset, so software rewrites each served
flow's context (offset 0) and its rate rows in both banks before enabling the
engine (Section 7.2).

11.3 Otn domain alone
---------------------

``server_valid`` and ``server_sof`` are low from the first ``clk_otn`` edge
after ``rst_otn_n`` falls until the otn domain has left reset and a whole new
frame is stored. A frame being sent is cut short, and frames stored but not
sent are lost. The otn side's hold rises with the reset and falls only after
the otn side has left reset and flushed the FIFO. While the core side sees
that hold, it drops every frame it builds, sets EVENT[3], and still frees each
dropped frame's units. A lost
frame has consumed its sequence number and its data bytes, so the receiver
sees a gap in both, and the next frame of the flow continues the stream after
the lost bytes. Everything else in the engines runs on, and an otn reset by
itself loses no slot tick (Section 10.1).

With its engine enabled and the core domain out of reset, a slice presents
beat 0 of a new frame within 24 ``clk_otn`` cycles and 48 ``clk_core`` cycles
after ``rst_otn_n`` rises, 58.2 ns at the nominal frequencies. The bound adds
the steps below, each at its longest, with one edge missed at each
synchronizer.

===============================================================  =========  ==========
Step                                                             clk_otn    clk_core
===============================================================  =========  ==========
Release of the otn reset (Section 11.1)                          2
FIFO drain, up to 16 stored words skipped one a cycle            17
Otn hold falls                                                   1
Hold seen low by the core side, which stops dropping frames                 4
Next frame issued, then written to the FIFO in 12 beats                     44
Write pointer seen by the otn side, and frame start              4
Total                                                            24         48
===============================================================  =========  ==========

The first frame sent is the first one built after the core side stops
dropping. It is issued within one slot and written within the next, while
the rest of the FIFO's handshake completes. The bound assumes that none of
its bank reads is refused, which happens only at the end of the longest
same-bank burst (Section 12).

11.4 Fab domain alone
---------------------

While the fab domain is in reset, the slave ignores the bus with
``ahb_hreadyout`` high, ``ahb_hresp`` low and ``ahb_irq`` low. An engine access
in flight is abandoned. A write in flight may or may not take effect, and no
other access happens. Traffic is unaffected.

11.5 First cycle after a reset
------------------------------

The first cycle in which each port works after a reset is listed below.

=================  ======================================================================================
Reset              First access
=================  ======================================================================================
``rst_fab_n``      An address phase on the third ``clk_fab`` edge is answered normally
``rst_core_n``     An engine access with its address phase on or after the third ``clk_fab`` edge after the core leaves reset completes OKAY, and an earlier one ends with ERROR or OKAY. Client blocks are taken once CTRL and FLOW_EN are set again
``rst_otn_n``      ``server_ready`` may be high from the first edge, and ``server_valid`` rises only with beat 0 of a whole new frame, within the bound of Section 11.3
=================  ======================================================================================

12. Concurrent requests
=======================

Where two requests can meet on one address or resource, the outcome is listed
below. Where the order is free, either outcome shown is correct.

==================================================  ==================================================================================
Case                                                Outcome
==================================================  ==================================================================================
One flow on consecutive cycles                      Each block is handled as if the blocks were apart
Same flow number on two lanes                       Two different flows, one per engine
Bank read and write in one cycle                    The read wins and the write waits in the 12-entry queue, unseen at the ports
Read while the write queue holds 12 units           The read is refused until the queue drains, unseen at the ports
Unit for a flow that holds 12 units                 Unit dropped, CNT_DROPS and EVENT[0]
Table write and the scheduler's read of the entry   The scheduler goes first. Frames issued after the AHB write completes use the new value, a frame issued during it either value
Context read for a flow while its frame issues      Either the values before that frame or those after it
Context write for a flow being served               Free order with the scheduler's own rewrite, so software writes a context only while the flow is in no active slot
Calendar write of one bank's half-word              The other half-word is kept, and the scheduler sees the whole old or whole new word
Rate write to the active bank                       Takes effect in the scheduler and the ingress at once, without a switch
Switch request while SWITCH[0] is 1                 Ignored
Switch request in the cycle of a switch             Ignored, so SWITCH[0] reads 0 afterwards and a new request is needed
Switch request with the engine disabled             Pending until the first slot 0 after the engine is enabled
EVENT clear and a new event of the same bit         The bit stays set
EVENT[4] clear in the cycle of a lost tick          EVENT[4] stays set and the tick is counted (release 1.1)
Frame issue in the cycle of a tick, a tick held     The frame takes the held tick and the new tick is held, so no tick is lost (release 1.1)
Counter read while it counts                        The value at one cycle during the access
Engine access while the core domain is in reset     ERROR
Any access while the fab domain is in reset         Ignored
``server_ready`` while the otn domain is in reset   Ignored, ``server_valid`` is low
Client block while the core domain is in reset      Ignored, not counted
``client_flow`` while ``client_valid`` is low       Ignored
Table read of a reserved bit                        0, when the word was written with 0 there as Section 8 requires
Frame built while the core side sees the otn hold   Dropped whole, EVENT[3] set, its units freed
==================================================  ==================================================================================

13. Throughput
==============

An engine carries a full lane, one block per core cycle (100 Gb/s of client
payload), for any order of blocks in which each flow keeps to the pace that
Section 7.1 covers, when its flows are provisioned by Section 7.1. A full
lane of unequal pooled and whole-slot flows at that pace, as in the provision
run, meets this. Flows that each own evenly spaced whole slots with frames to
spare carry more, as in the workload run, which sends 64 flows in round robin
and in phase and then balanced runs of four blocks per flow, and in the
samebank run, whose units all fall in one bank. The workload figure ``client_gbps`` counts 64 bits for every
client block carried to a server slice over the measured window, and it must
reach 100 per engine, which is 200 for the two engines built (400 at four).
