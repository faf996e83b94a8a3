..
   ===========================================================================
   R20_release_1_2_layout.rst
   Layout of release 1.2 and its sign-off checks
   ===========================================================================

=========================================
R20 Layout of release 1.2
=========================================

Release 1.2 is built by the block's flow from RTL that carries release 1.1's
function and two repairs (design review, cases R5-1 and R5-2): the slot
files, unit banks and side words run on each engine's gated clock, and the
FIFO pointers, the FIFO word gates and the engine clock gate take the core
or otn reset level once a clock edge has sampled it. The flow ran from
synthesis to GDS in about 8 minutes at 8 threads.

Gated macros on the tree
========================

The tree stage took only the macro pins on the free core clock off the
tree, so the nine gated macros of each engine would have stayed sinks of
the gated tree, about as late as its registers. The stage now also takes
the macro pins off each clock gate's output and hangs them there after the
tree, through one head buffer per engine and one leaf buffer per macro.

In the first run the head and leaves stood at the centroid of the nine
macros, between the macro row and the band. The tree stage's own report
then gave these arrivals against the mean register arrival, with placement
parasitics.

==================  =========  ==================  ==================
Group               Plan       First run           Head at the gate
==================  =========  ==================  ==================
Unit banks          -30 ps     -63.5 to -15.8      -30 to -10 (tuned)
Side words          -30 ps     -24.2 to +28.1      -17.8 to +68.7
Slot files          -50 ps     -34.4 to +64.9      -84.1 to +44.2
Register mean       (source)   385.6 ps            379.1 ps
==================  =========  ==================  ==================

The gate drove a long wire to the head, which slowed the gated tree, and
the leaves at the centroid drove long wires both to the row and to the band.
With the head and leaves at the gate's output, the gate drives no long wire
of its own. Late groups at the tree stage cannot be tuned there, but the
routed offset rounds of the ECO stage, on extracted wires, brought every
macro within the tolerance.

Results
=======

The flow's own ECO stage ended with ``after ECO: setup 6.3 ps, hold 10.6
ps, 0 router violations``. The project's clock check on the final DEF gave
the figures below (release 1.1 from R19).

=============================  ==============  ==============
Figure                         Release 1.1     Release 1.2
=============================  ==============  ==============
Clock insertion                342.8 ps        367.6 ps
Unscheduled skew               18.3 ps         29.1 ps
Largest offset                 58.9 ps         58.1 ps
Offsets from plan              12.2 ps         11.7 ps
=============================  ==============  ==============

The insertion rose by 24.8 ps because the nine gated macros now load each
engine gate's output, and stays 12.4 ps under the limit of 380 ps.

The sign-off command ran on the final layout with ``--only
logic,timing,layout,decks`` (``build/signoff/r20_phys``, 49 minutes at
``-j 4``), and every check it ran passed: 21 passed, with frozen and antenna
not applicable. Its figures:

=============================  ==============  ==============
Figure                         Release 1.1     Release 1.2
=============================  ==============  ==============
Setup slack, worst             +21.1 ps        +14.3 ps
Hold slack, worst              +10.3 ps        +12.4 ps
IR drop                        2.47%           2.02%
Power, workload                205.6 mW        132.8 mW
DRC violations                 0               0
Synthesized cells              91,230          93,635
Die area                       59,826 um2      59,839 um2
=============================  ==============  ==============

The worst setup path is a client input, ``client_block[53]`` to
``g_engine[0].u_engine.input_block[53]`` (+14.3 ps at SS in func, within
its 290 ps budget). The worst hold is ``client_flow[6]`` to engine 1's
input register in shift at FF (+12.4 ps). The workload power fell from
205.6 mW to 132.8 mW, of which the macros now take 107.3 mW. The nine
gated macros of each engine are no longer clocked while their engine is
disabled, but how much of the drop that explains was not traced in this
run. IR drop is taken at that power, so it fell with it.

The bench, gate simulation, coverage, mutants, goals and record were not
part of this run; R22 runs them.
