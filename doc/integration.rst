..
   ===========================================================================
   integration.rst
   Notes for placing Huningue-IMP in the chip
   ===========================================================================

================================
Huningue-IMP integration notes
================================

1. Block
========

Huningue-IMP is one hard block, ``imp_top``, with no hierarchy of its own
below the chip. It is built with ``NUM_ENGINES`` = 2 and carries 200 Gb/s on
client lanes 0 and 1 and server slices 0 and 1. The die of release 1.2 is
244.620 um square with 24 SRAM macros, 595 signal pins and one supply pair
(runs R20, R25 and R28; 244.566 x 244.620 um in releases 1.0 and 1.1). The ports and their behaviour are specified in the Huningue-IMP
interface specification. The README states the block's sign-off status and
the run that gave it.

Figures below name the run that made them. Figures that the hand-off views
give, such as arc values, come from the views built from the R09 layout of
release 1.0 unless a section names a release 1.2 layout (R20, R25 or R28), and the
build times of section 2.2 from those built from the R07 layout. Views of
release 1.2 must be built from its own layout (section 2.6).
Section 9 lists the figures that are estimates.

2. Views
========

2.1 Files
---------

``make views`` builds the hand-off views from the final database into
``build/imp_top/views``, as listed below. No view is committed. The table of
scheduled clock offsets, planned against routed, is the committed
``doc/clock_offsets.csv`` (section 4.3).

=========  ===============================  ==============================================================
View       File                             Content
=========  ===============================  ==============================================================
GDS        ``imp_top.gds``                  Routed block merged with the cell layouts, a copy of the final GDS
LEF        ``imp_top.lef``                  Outline, signal pins on M4, M5 and M7, VDD and VSS on M9, obstructions
Liberty    ``imp_top_SS.lib``               Timing abstract, functional mode, 0.63 V, 100 C
Liberty    ``imp_top_TT.lib``               Timing abstract, functional mode, 0.70 V, 25 C
Liberty    ``imp_top_FF.lib``               Timing abstract, functional mode, 0.77 V, 0 C
Netlist    ``imp_top.v``                    Final Verilog netlist, fill and tap cells included
SPEF       ``imp_top_SS.spef``, ``_TT``,    Parasitics of the routed block, one file for each corner
           ``_FF``
SDC        ``imp_top_SS.func.sdc``,         Functional mode constraints of the routed block, one file for each corner
           ``_TT``, ``_FF``
SDC        ``imp_top_SS.shift.sdc``,        Scan shift constraints of the routed block, one file for each corner
           ``_TT``, ``_FF``
=========  ===============================  ==============================================================

The LEF blocks M1 to M9 and the threshold implant layers over the whole die,
because the block uses every track of M2 to M7 and carries its grid on M8
and M9. No chip wire may cross the block. The kit has one set of extraction
rules, so one extraction of the final database serves all three corners, and
the three SPEF files are links to the same file. The flow times every corner
with one extraction too, and the sign-off run's three extractions are alike.

The SDC views are the committed constraints as the routed block reads them
at one corner. Port delays count from the mean clock arrival at the block's
registers, so after the clock tree is built the committed files take the
register nearest that mean as each delay's reference pin. The views write
every reference out as a register clock pin and need no script of the
project. The nearest register differs between corners, so there is one SDC
view for each mode and corner, each written in a session with only that
corner's libraries loaded, as the sign-off run reads the committed
constraints, and a timer must read the view of the corner that it times.
The reference registers of the views built from the R09 layout are listed
below.

======  ============  ======================================================================
Corner  Clock         Reference register
======  ============  ======================================================================
SS      ``clk_core``  ``g_engine[0].u_engine.u_ingress.g_rate_group[1].group_rate[1][0][9]``
SS      ``clk_otn``   ``g_engine[0].u_engine.u_server_fifo.server_data[76]``
SS      ``clk_fab``   ``u_config_bridge.held_wdata[26]``
SS      ``clk_scan``  ``g_engine[1].u_engine.u_ingress.g_rate_group[7].group_rate[1][4][8]``
TT      ``clk_core``  ``g_engine[1].u_engine.u_server_fifo.g_word[4].word_data[28]``
TT      ``clk_otn``   ``g_engine[1].u_engine.u_server_fifo.server_data[31]``
TT      ``clk_fab``   ``u_fab_reset_sync.held``
TT      ``clk_scan``  ``g_engine[1].u_engine.u_flow_buffer.queue_unit[7][172]``
FF      ``clk_core``  ``g_engine[0].u_engine.u_flow_buffer.queue_unit[8][145]``
FF      ``clk_otn``   ``g_engine[0].u_engine.u_server_fifo.in_frame``
FF      ``clk_fab``   ``u_config_bridge.held_wdata[26]``
FF      ``clk_scan``  ``g_engine[1].u_engine.u_ingress.g_rate_group[2].group_rate[1][1][0]``
======  ============  ======================================================================

A timer that credits the clock path shared by a port's register and the
reference register, as the layout tool does and the sign-off timer does not,
moves a port's slack by the change in that shared path when the reference
changes. Release 1.0 wrote one view per mode with all three corners loaded,
and in the layout tool its port slacks stood up to 7.8 ps (functional mode,
``server_data[22]``) and 24.3 ps (shift mode, ``scan_out[33]``) from those
of the committed constraints at SS. Those two files are withdrawn. Each
driving cell names its cell without a library, so that a file serves the
libraries of its corner.

2.2 Building the views
----------------------

The views and their check are built by the commands below, and ``make
signoff`` runs both. Each Liberty view is written in a session with only its
own corner's libraries loaded, from the functional constraints with the
``set_driving_cell`` line taken out.

.. code-block:: sh

   make views
   make check-views
   make check-abstract

``VIEW_THREADS`` sets each session's threads, 4 unless given, and left
empty takes the flow's count. ``make views`` reads the final layout and
never builds it. The six SDC sessions took 78 s in all and ``make
check-views`` 2.2 min (views built from the R09 layout). The build times of the views
built from the R07 layout, with 4 threads a session, are listed below.

=========================  =======  ====================================
Session                    Time     Output
=========================  =======  ====================================
Extraction                 11.4 s   SPEF of all three corners
Abstract LEF               1.5 s    LEF
Liberty SS                 32.9 s   ``imp_top_SS.lib``
Liberty TT                 28.7 s   ``imp_top_TT.lib``
Liberty FF                 31.5 s   ``imp_top_FF.lib``
SDC func                   26.9 s   one SDC view of release 1.0, all corners loaded
SDC shift                  19.2 s   one SDC view of release 1.0, all corners loaded
Flat port arcs SS          14.7 s   Reference of the abstract check
Flat port arcs TT          14.9 s   Reference of the abstract check
Flat port arcs FF          16.7 s   Reference of the abstract check
All, one after the other   3.4 min  ``make views check-abstract``
=========================  =======  ====================================

The views depend on the content of the final DEF, netlist and GDS, of the
views scripts and of the constraints, so they are rebuilt only when one of
these changes. Two builds from the R07 layout gave identical Liberty and SDC
files.

2.3 Reading the abstract
------------------------

The abstract holds, for every input, a setup and a hold arc to its clock
pin, and for every output an early and a late clock-to-output arc. Arcs
count from the clock at the block's pin and include the block's own clock
insertion. The check arcs hold the block's 5% derate already. The delay arcs
carry no derate, since the chip's derate applies to them, and a chip timer
with the same 5% reproduces the block's own arrivals. The early
clock-to-output tables are the groups with an ``sdf_cond``. Output tables
are indexed by the total capacitance on the pin, whose first point is the
pin's own capacitance, and a chip timer adds the pin capacitance to its load
as the table expects.

The abstract must be timed with propagated clocks. With an ideal clock a
timer takes the block's insertion (the clock pins' clock tree path arcs)
out of the clock-to-output arcs, so that the outputs look about 165 ps
early on ``clk_fab`` at SS.

The abstract leaves out exceptions that name a ``-to`` or ``-through``
point. In functional mode that is the bound and hold exemption of the scan
outputs, so a chip timer times ``scan_out`` as ordinary outputs of their
chains' clocks, which is pessimistic only.

2.4 Abstract check
------------------

``make check-abstract`` holds each Liberty abstract to the routed block. For
each corner it times the final netlist with its SPEF and the same
constraints as the abstract, and takes for every port the setup and hold
arcs of the inputs (data delay from the pin less the capture clock's
latency, plus the check's margin) and the early and late clock-to-output of
the outputs, at zero transition on the pins and the constraints' 5 fF load.
It then reads every such arc from the Liberty file, at zero transition and at
the pin capacitance plus 5 fF, and compares them. A port group fails on an
arc that one side has and the other lacks, on an arc beyond the tolerance,
and on any line or arc type that it cannot read. The library must also carry
its corner's operating point. The groups are the client lanes (west), the
server slices (east), AHB-Lite (south), the resets and scan, by port prefix.
The clock pins' own arcs (pulse width, period and clock tree path) are
counted but not compared.

The tolerance is 2 ps. The abstract differs from the flat timing only where
it lumps what the flat timing spreads along a wire. An output table gives the
driver's delay at a lumped load, while the flat timing puts the 5 fF at the
far end of the port wire, whose resistance reaches about 3.8 kohm on the
longest scan output (``scan_out[30]``) and 2.1 kohm on the longest AHB-Lite
output (``ahb_hrdata[30]``). An input table is characterized at zero
transition on the pin, while the flat timing carries that transition along
the wire to the first cell. The largest differences seen were 0.82 ps at SS,
0.84 ps at TT and 0.70 ps at FF (views built from the R09 layout), and the
Liberty prints 0.01 ps. The tolerance is about twice the largest difference
seen on either layout (0.95 ps on the views built from the R07 layout), so
that a rerouted port wire does not fail the check on its own, and a quarter
of the 8 ps hold uncertainty that every clock keeps, so that an abstract
error within it takes at most a quarter of the chip's hold margin at a port.
A driving cell counted into the arcs (about 25 ps) or a view written with
another corner's delays lies far beyond it.

The check's lines on the views built from the R09 layout are listed below
for the slow corner, and the other corners read alike.

.. code-block:: text

   PASS abstract/SS/corner     library at 0.63 V, 100.0 C, cell libraries of the corner at 0.630 V, 100.0 C
   PASS abstract/SS/client     584 arcs within 2.00 ps, worst 0.13 ps (client_block[6] hold fall clk_core)
   PASS abstract/SS/server     1048 arcs within 2.00 ps, worst 0.22 ps (server_valid[0] late fall clk_otn)
   PASS abstract/SS/ahb        360 arcs within 2.00 ps, worst 0.82 ps (ahb_hrdata[19] late fall clk_fab), 8 ports without arcs in either
   PASS abstract/SS/reset      3 arcs within 2.00 ps, worst 0.00 ps (rst_fab_n setup rise clk_fab)
   PASS abstract/SS/scan       160 arcs within 2.00 ps, worst 0.77 ps (scan_out[24] early rise clk_core), 42 ports without arcs in either
   note abstract/SS/clock: 12 arcs of the clock pins not compared (pulse width, period, tree insertion)
   abstract: 18 passed, 0 failed; 6465 arcs compared, worst 0.84 ps, tolerance 2.00 ps

Each output net holds its driver and the port alone. An output whose
register also feeds logic inside the block, such as the enable mux of a
``server_data`` register, has a buffer of its own at its pin, put in at
placement, and the flow's layout check fails an output net with any other
pin (``ports/outputs_alone``). Otherwise the slew at that logic, and with
it the setup arc of an input such as ``server_ready[0]``, would follow the
load outside, and the abstract, which takes the outputs' largest table
load, would overstate it. The reads of the SPEF for the views, the slack
tables and the flat arcs stop where a driver with a load has no
parasitics or a net is named apart from the netlist, since the chip's
timer would time such a net without its wire. On the views of the release
1.2 layout of R25 every arc lies within 0.94 ps at SS, 0.74 ps at TT and
0.59 ps at FF.

The ports without arcs are those that no path leaves in functional mode
(``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``, which the slave does
not read, and ``scan_in``, ``scan_en`` and ``test_mode``, which the mode
holds constant). ``make check-selftest`` moves the setup arc of
``client_valid[0]`` in a copy of the SS abstract by 25 ps and removes the
hold arc of ``server_ready[1]`` in another, and the check fails on each.
The flat arcs stop on a copy of the SS SPEF that names the net of
``server_data[0]`` apart and on one without that net, and the layout check
fails on a copy of the routed database with ``server_data[0]`` back on its
register's net. An
FF abstract written with the SS and FF libraries both loaded fails on its
operating point (0.70 V, 25 C), although its port arcs equal the correct
view's. Its ``clk_core`` minimum period (617 ps, the SS value, against
383 ps, views built from the R09 layout) is among the arcs that the check
does not compare.

2.5 Views check
---------------

``make check-views`` holds the SDC and LEF views to the routed block. For
each mode and corner it times the final netlist with its SPEF twice, under
the committed constraints and under the view, and compares every port's
setup and hold slack, rising and falling, within the abstract check's 2 ps.
A port constrained under one file and not the other fails too. It also
compares the LEF with the final DEF: the outline, every pin's name,
direction, use, shapes and die edge, and an obstruction on every layer that
the DEF's wires and pins use, covering their extent within the outline. On
the views built from the R09 layout every slack of both modes at all three
corners matched exactly (13,170 slacks), and the LEF matched the DEF in 597
pins and 685 shapes. ``make check-selftest`` shows the check failing on a
functional view written with the three corners loaded together (7.79 ps at
SS), and on a LEF that is 0.27 um taller, has ``client_valid[0]`` on the
east edge and has no M5 obstruction.

The check compares the views with the committed constraints in the layout
tool's timer only. The sign-off timer gives no credit for the shared clock
path, so its port slacks differ from the layout tool's by up to 7.9 ps on the
server outputs, and the two timers' copies of the sign-off helper can pick
different ``clk_core`` references at SS (0.45 ps apart in the sign-off
timer). The check compares each port's worst slack only, not internal
paths.

2.6 Views of release 1.2
------------------------

Release 1.2 is a new layout of the same outline and pins, built from the RTL
that carries release 1.1's function and three repairs (README, section 1).
The unit banks, side words and slot files now run on each engine's gated
clock, each scheduler has a pool, and every cell is placed and routed anew
(run R28), so integration must take
again every view of section 2.1 and the offset table ``doc/clock_offsets.csv``.
``make views``, ``make check-views`` and ``make check-abstract`` build and
check them in ``make signoff`` as for the earlier releases. The views of
release 1.1 came from its ECO layout and are rebuilt only from its release
commit.

The registers of the releases differ as listed below (interface
specification, sections 6, 8.1, 8.3 and 10.1). Release 1.2 adds the pool
bit of the rate word and a new ID, so that software can tell whether the
pool is there before it provisions by the rule of interface section 7.1. No
port, pin, timing budget or clock changes.

==============================  ===============  ================================================  ====================================
Register                        Release 1.0      Release 1.1                                       Release 1.2
==============================  ===============  ================================================  ====================================
ID, global 0x0000               0x494D5001       0x494D5002                                        0x494D5003
EVENT, engine 0x024             bits 3:0         bit 4 added: slot tick lost, RW1C                 as release 1.1
EVENT_EN, engine 0x028          bits 3:0         bit 4 added; software writes 0 to reserved bits   as release 1.1
CNT_TICKS_LOST, engine 0x044    ERROR response   lost slot ticks, RO, 32 bits, wraps               as release 1.1
Rate word bit 28, table 1       written as 0     written as 0                                      pool member in that bank
Engine offsets 0x048 and up     ERROR response   ERROR response                                    ERROR response
==============================  ===============  ================================================  ====================================

3. Pins
=======

3.1 Edges
---------

Each interface has its own edge, as listed below. The west and east pins lie
in the central band between the two macro rows, and the south pins in the
17 um gap between the southern macro rows.

=======  ===================  =======  ======  =====================================================
Edge     Span (um)            Layers   Pins    Content
=======  ===================  =======  ======  =====================================================
West     86.652 to 157.932    M4       148     Client lanes, ``clk_core``, ``rst_core_n``
East     86.556 to 158.028    M4       264     Server slices, ``clk_otn``, ``rst_otn_n``
South    113.820 to 130.716   M5, M7   183     ``clk_fab``, ``rst_fab_n``, AHB-Lite, test and scan
North    none                          0
=======  ===================  =======  ======  =====================================================

The pins of an edge are spread evenly over its span, each on a track of its
layer and at least two tracks from the previous pin on that layer. West pins
stand 0.48 um apart and east pins 0.27 to 0.29 um apart. South pins take M5
and M7 in turn, starting with M5 at ``clk_fab``, 0.09 um apart on average.

3.2 Order
---------

The tables below give the pin order of each edge in the final DEF of run
R09, where every pin stands as in run R07. West and east run south to
north, and south runs west to east. They are generated by
``scripts/pin_table.py`` from the final DEF (``python3
scripts/pin_table.py build/imp_top/final.def``), which must be run again
after any change of the pins.

West edge, 148 pins:

=====  =================================  ===  ======  =========  =======  =====
Order  Pins                               Dir  Layers  From (um)  To (um)  Count
=====  =================================  ===  ======  =========  =======  =====
1      ``client_valid[0]``                in   M4      86.652     86.652   1
2      ``client_flow[0]`` to ``[5]``      in   M4      87.132     89.580   6
3      ``client_block[0]`` to ``[65]``    in   M4      90.060     121.548  66
4      ``clk_core``                       in   M4      122.028    122.028  1
5      ``rst_core_n``                     in   M4      122.508    122.508  1
6      ``client_valid[1]``                in   M4      123.036    123.036  1
7      ``client_flow[6]`` to ``[11]``     in   M4      123.516    125.916  6
8      ``client_block[66]`` to ``[131]``  in   M4      126.396    157.932  66
=====  =================================  ===  ======  =========  =======  =====

East edge, 264 pins:

=====  =================================  ===  ======  =========  =======  =====
Order  Pins                               Dir  Layers  From (um)  To (um)  Count
=====  =================================  ===  ======  =========  =======  =====
1      ``server_valid[0]``                out  M4      86.556     86.556   1
2      ``server_sof[0]``                  out  M4      86.796     86.796   1
3      ``server_ready[0]``                in   M4      87.084     87.084   1
4      ``server_data[0]`` to ``[127]``    out  M4      87.372     121.884  128
5      ``clk_otn``                        in   M4      122.172    122.172  1
6      ``rst_otn_n``                      in   M4      122.412    122.412  1
7      ``server_valid[1]``                out  M4      122.700    122.700  1
8      ``server_sof[1]``                  out  M4      122.988    122.988  1
9      ``server_ready[1]``                in   M4      123.228    123.228  1
10     ``server_data[128]`` to ``[255]``  out  M4      123.516    158.028  128
=====  =================================  ===  ======  =========  =======  =====

South edge, 183 pins:

=====  =============================  ===  ======  =========  =======  =====
Order  Pins                           Dir  Layers  From (um)  To (um)  Count
=====  =============================  ===  ======  =========  =======  =====
1      ``clk_fab``                    in   M5      113.820    113.820  1
2      ``rst_fab_n``                  in   M7      113.872    113.872  1
3      ``ahb_hsel``                   in   M5      114.012    114.012  1
4      ``ahb_haddr[0]`` to ``[15]``   in   M5, M7  114.064    115.500  16
5      ``ahb_htrans[0]`` to ``[1]``   in   M5, M7  115.536    115.644  2
6      ``ahb_hwrite``                 in   M7      115.728    115.728  1
7      ``ahb_hsize[0]`` to ``[2]``    in   M5, M7  115.836    116.028  3
8      ``ahb_hburst[0]`` to ``[2]``   in   M5, M7  116.112    116.304  3
9      ``ahb_hprot[0]`` to ``[3]``    in   M5, M7  116.412    116.688  4
10     ``ahb_hwdata[0]`` to ``[31]``  in   M5, M7  116.796    119.632  32
11     ``ahb_hready``                 in   M5      119.772    119.772  1
12     ``ahb_hrdata[0]`` to ``[31]``  out  M5, M7  119.824    122.700  32
13     ``ahb_hreadyout``              out  M7      122.832    122.832  1
14     ``ahb_hresp``                  out  M5      122.892    122.892  1
15     ``ahb_irq``                    out  M7      123.024    123.024  1
16     ``test_mode``                  in   M5      123.084    123.084  1
17     ``scan_en``                    in   M7      123.152    123.152  1
18     ``clk_scan``                   in   M5      123.276    123.276  1
19     ``scan_in[0]`` to ``[39]``     in   M5, M7  123.344    127.020  40
20     ``scan_out[0]`` to ``[39]``    out  M5, M7  127.056    130.716  40
=====  =============================  ===  ======  =========  =======  =====

Signals inside the block use M2 to M7. M8 and M9 carry the block's power
grid.

4. Clocks
=========

4.1 Clocks and their paths into the block
-----------------------------------------

The block has four clock inputs, listed below. The three functional clocks
are asynchronous to each other, and every crossing between them is inside
the block. No clock is divided or generated inside the block.

=============  ==========  =======================================  ======  ===============================================
Clock          Frequency   Source                                   Pin     Path into the block
=============  ==========  =======================================  ======  ===============================================
``clk_core``   1562.5 MHz  Client-side PLL at the 100GBASE-R rate   West    Port buffer, test clock mux, trunk, engine taps
``clk_otn``    875 MHz     Line-side PLL, asynchronous              East    Root buffer, test clock mux, spine
``clk_fab``    500 MHz     Chip fabric clock, asynchronous          South   Root buffer, test clock mux, small tree
``clk_scan``   200 MHz     Tester, scan shift only                  South   Tree to the test clock mux of every domain
=============  ==========  =======================================  ======  ===============================================

``clk_core`` enters on M4 at the middle of the west edge (y = 122.028 um).
A BUFx24 port buffer stands 1.2 um inside the pin and drives the domain's
test clock mux 2.2 um inside, the SLVT flavor of an AND-OR cell (OA222x2)
that passes ``clk_core`` in functional mode and ``clk_scan`` in shift. The
mux drives one trunk buffer, whose M6 and M7 trunk runs along the west-east
centre line to one tap for each engine. Each tap stands at the centroid of
its engine's clock sinks, 34 um (engine 0) and 27 um (engine 1) from the die
centre. At SS the port buffer takes 18 ps and the mux 40 ps, and the
registers are reached after 327 to 348 ps, 337 ps on average (late arrivals
with the 5% derate, views built from the R09 layout). ``clk_otn`` and
``clk_fab`` have no separate port buffer. The root buffer of each one's
small tree, 19 um inside the east pin and 9 um inside the south pin, feeds
its test clock mux.

Each clock pin takes a load of 2.4 fF (``clk_core``), 4.9 fF (``clk_otn``),
4.0 fF (``clk_fab``) and 15.0 fF (``clk_scan``), as the Liberty view of the
slow corner gives.

4.2 Insertion and the chip's tree
---------------------------------

The port budgets of section 7 count from the mean clock arrival at the
block's registers, not from its pins. The chip's tree must therefore deliver
each clock to the block's pin early by the block's insertion, so that the
chip's registers on a port path are clocked with the block's registers. The
abstract gives that insertion as the clock pins' clock tree path arcs, listed
below for a rising edge at zero transition and without derate (views built
from the R09 layout).

=============  ==============  ==============  ==============
Clock          SS min / max    TT min / max    FF min / max
=============  ==============  ==============  ==============
``clk_core``   243.6 / 331.5   204.3 / 262.6   181.7 / 229.2
``clk_otn``    126.8 / 146.7   97.8 / 113.2    82.3 / 95.4
``clk_fab``    139.4 / 160.5   105.7 / 122.4   87.3 / 102.4
=============  ==============  ==============  ==============

The project's clock check measures the largest ``clk_core`` insertion of
the routed layout at 342.8 ps against the specification's limit of 380 ps,
and the unscheduled skew at 18.3 ps against 60 ps (run R09).

4.3 Scheduled offsets
---------------------

The macro clock pins of ``clk_core`` are clocked early on purpose: the unit
banks, side words, calendars, rate tables and egress contexts by 30 ps and
the slot files by 50 ps, against the mean register arrival. The reasons are
given in the Huningue-IMP specification, section 7.5. No register carries a
late offset. ``doc/clock_offsets.csv`` lists every offset pin with its planned
and routed offset and its reason, and ``make check-clock`` writes the same
table from the final layout and compares it with the committed one, which
is the table of run R09. The largest offset is 58.9 ps and the largest
distance from its plan 12.2 ps (run R09).

The offsets change no port arc of the abstract, because no port path starts
or ends at a macro (the abstract check finds no arc on an SRAM pin), and
because the port budgets count from the registers alone. They show only in
the clock pin arcs of ``clk_core``. Its ``min_clock_tree_path`` is the
arrival at the slot files (243.6 ps at SS), 50 ps before the earliest
register, and its ``minimum_period`` includes the macro paths that the
offsets serve.

5. Resets
=========

The block has three resets, one for each domain, as listed below. Each is
asynchronous and active low and has its own two-flop synchronizer, which
asserts the domain's reset at once and releases it on the second rising edge
of the domain's clock after the input rises.

===============  ======  ===============  ===================================  =============
Reset            Pin     Domain clock     Release                              Least low
===============  ======  ===============  ===================================  =============
``rst_core_n``   West    ``clk_core``     Second ``clk_core`` edge after rise  32 ns
``rst_otn_n``    East    ``clk_otn``      Second ``clk_otn`` edge after rise   32 ns
``rst_fab_n``    South   ``clk_fab``      Second ``clk_fab`` edge after rise   32 ns
===============  ======  ===============  ===================================  =============

The resets may be asserted and released in any order, and each may be
asserted alone at any time. At power-up the chip holds all three low until
the clocks are stable. Each must stay low for at least 32 ns with all three
functional clocks running, for two reasons. The logic takes the synchronized
reset as a synchronous reset, so it needs its clock. A domain's reset must
also last until every domain that depends on it has seen it through a
synchronizer, the slowest of which takes three ``clk_fab`` edges (6 ns),
and has answered. A core reset shorter than that crossing lets the server
FIFO's core side write while the otn side flushes (run R08), and 32 ns is
about four times the longest round trip (three ``clk_fab`` and three
``clk_core`` edges, 7.9 ns). The outcome of a shorter pulse, the first access
after each reset and the resumption of traffic are specified in the
Huningue-IMP interface specification, section 11.

The constraints bound each reset input from its pin to its synchronizer by
one period of the domain's clock, without clock latency, and check no hold.
The abstract shows the release as a setup arc of the rising input to the
domain's clock pin (-136.3 ps for ``rst_core_n`` at SS, views built from the
R09 layout), and has no hold arc for a reset.

6. Test and scan
================

``test_mode`` is static. It is 0 in functional mode, and 1 in scan shift,
where every domain runs on ``clk_scan`` through its test clock mux and the
reset synchronizer outputs are held inactive. ``scan_en`` drives the scan
enable of every flop and the test enable of every clock gate. In functional
mode both are held at 0, and ``clk_scan`` and ``scan_in`` are held constant.

The 40 scan chains each stay within one clock domain, none ends on the first
flop of a synchronizer, and none holds more than 1,000 flops, as listed below
(run R09, whose chains have the lengths of run R07). A scan shift simulation
moved a walking one through every chain of the final netlist with no error
(runs R07, R08, R11, R13 and R15).

========  ======  ==============  ===========
Domain    Chains  Flops a chain   Flops
========  ======  ==============  ===========
core      18      665             11,970
core      20      664             13,280
otn       1       342             342
fab       1       107             107
All       40                      25,699
========  ======  ==============  ===========

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, chains 0 to 37 in the
core domain, chain 38 in the otn domain and chain 39 in the fab domain. The
chains invert, since the ASAP7 scan flop has only an inverting output. At
200 MHz the longest chain loads in 3.3 us.

7. Port budgets
===============

The constraints, and the abstract built from them, assume the budgets below
at every port. Delays count from the mean clock arrival at the block's
registers of the port's clock. Every input is driven by BUFx4_ASAP7_75t_L and
every output is loaded with 5 fF.

=========================================  =====  ========  ===============  ===============  =================
Ports                                      Mode   Clock     Input delay      Output delay     Block's share
=========================================  =====  ========  ===============  ===============  =================
``client_*``                               func   clk_core  0 to 290 ps                       330 of 640 ps
``server_ready``                           func   clk_otn   0 to 520 ps                       588 of 1,143 ps
``server_valid``, ``_sof``, ``_data``      func   clk_otn                    0 to 570 ps      538 of 1,143 ps
``ahb_*`` inputs                           func   clk_fab   0 to 1,000 ps                     940 of 2,000 ps
``ahb_*`` outputs                          func   clk_fab                    0 to 1,100 ps    840 of 2,000 ps
Every data port                            shift  clk_scan  0 to 1,000 ps    0 to 1,000 ps    3,900 of 5,000 ps
=========================================  =====  ========  ===============  ===============  =================

Two kinds of port are bounded rather than budgeted. Each reset input is
bounded by one period of its domain's clock from the pin to its synchronizer,
without clock latency and with no hold check (section 5), and in functional
mode each scan output by 2,000 ps from its last flop, also with no hold check.

The block's share is the period less the setup uncertainty (20 ps on
``clk_core``, 35 ps on ``clk_otn``, 60 ps on ``clk_fab``, 100 ps on
``clk_scan``) and the port's budget. Hold uncertainty is 8 ps on every clock.
The minimum delays of 0 ps mean that the chip's data may change at the mean
register clock edge, and the block keeps its hold there.

The worst arcs of each group are listed below, counted from the clock at the
block's pin, with the block's insertion inside them (views built from the
R09 layout). A negative setup arc means that data may arrive after the edge
at the pin.

===================  =============================  ========  ========  ========
Group                Arc (worst)                    SS (ps)   TT (ps)   FF (ps)
===================  =============================  ========  ========  ========
Client lanes         Setup, largest                 -42.4     -73.9     -87.9
Client lanes         Hold, largest                  236.8     195.5     176.5
Server ready         Setup, largest                 288.7     189.2     135.9
Server ready         Hold, largest                  17.6      29.1      36.2
Server outputs       Clock to output, latest        422.8     290.7     219.1
Server outputs       Clock to output, earliest      295.3     210.1     161.6
AHB-Lite inputs      Setup, largest                 460.8     295.3     205.1
AHB-Lite inputs      Hold, largest                  25.3      28.2      36.8
AHB-Lite outputs     Clock to output, latest        471.8     323.5     245.0
AHB-Lite outputs     Clock to output, earliest      316.3     224.4     170.6
Resets               Setup, largest                 79.2      42.4      18.8
Scan outputs         Clock to output, latest        961.6     669.8     509.1
Scan outputs         Clock to output, earliest      335.5     241.7     186.1
===================  =============================  ========  ========  ========

8. Power
========

8.1 Supply pins and bump sites
------------------------------

The block has one supply pair, VDD and VSS, whose pins are its M9 straps. Each
net has 46 straps of 1.6 um, 5.4 um apart and the whole height of the die
(1.071 to 243.549 um), with the VSS straps between the VDD straps. M8 straps
of 2.0 um at 10.8 um lie under them, in the other direction.

The block is fed from the chip's bumps straight onto these straps, one VDD and
one VSS site in each of 5 x 5 squares of 48.913 x 48.924 um, 25 pairs in
all. Each site is a pad of 16 um whose vias land on every M9 strap of its net
under it, three straps of each net, so the chip's bump pads must be at least
that size and connect to those straps only. The site centres are listed below.

====  =================================  =================================
Net   Centre x (um), i = 0 to 4          Centre y (um), j = 0 to 4
====  =================================  =================================
VDD   12.228 + 48.913 i                  12.231 + 48.924 j
VSS   36.685 + 48.913 i                  36.693 + 48.924 j
====  =================================  =================================

The sign-off power sources in ``signoff/imp_top.power.toml`` hold these sites,
11 feed points on each strap under a pad. They are generated from the final
DEF by ``scripts/bump_sources.py`` (``make bump-sources``), so the chip's bump
map must place its sites at the same points.

8.2 IR drop
-----------

The specification allows a static IR drop of 3% per rail, which the block
and the chip share, since their drops add. The block's own drop, from the
bump pads down to its cells, is listed below with what it leaves the chip
from its supply to the bump pads, at the workload's power (205.3 mW at TT,
run R11).

=====  ===============  ================  =========================
Rail   Block (run R11)  Left to the chip  Worst point in the block
=====  ===============  ================  =========================
VDD    2.47% (17.3 mV)  0.53% (3.7 mV)    Context macro of engine 1
VSS    1.93% (13.5 mV)  1.07% (7.5 mV)    Slot file 0 of engine 0
=====  ===============  ================  =========================

The chip's grid, bumps and package must therefore stay within 3.7 mV on VDD
and 7.5 mV on VSS at 0.7 V. The block's figures take the macros at their
Liberty power plus the specification's estimate of 4 mW for each 256x256
bank and 1 mW for each other macro, about 180 mW in all, and so rest on
estimates (section 9).

9. Estimates and what was not run
=================================

The SRAM macros have one typical Liberty view, which the flow and the
views take at SS, TT and FF alike with a 10% derate. Every figure that rests
on that view is an estimate, as listed below.

===================================================  ==================================================
Figure                                               Why it is an estimate
===================================================  ==================================================
Minimum period of every clock pin in the abstract    Includes the paths into and out of the macros
``clk_core`` min clock tree path                     Arrival at the slot file clock pins, loaded by the typical view
IR drop of both rails                                Macro power from the typical view and the specification's estimate
Setup and hold margins of the sign-off run (R11)     Include the macro paths
===================================================  ==================================================

The setup, hold and clock-to-output arcs of the ports rest on no macro
view, since no port path reaches a macro. The abstract check compares the
port arcs and the operating point of each corner, and not the clock pins'
pulse width, period and insertion arcs. The views check (section 2.5)
holds the LEF to the final DEF and the SDC views' port slacks to the
committed constraints', in the layout tool's timer only; it compares no
internal path, though the SDC views read back with the routed block gave
the same internal timing as the committed constraints at SS and FF in both
modes (views built from the R09 layout).
The GDS view is a copy of the final GDS of the R09 layout, which the
release runs R11, R13 and R15 checked.
