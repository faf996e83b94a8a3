..
   ===========================================================================
   README.rst
   Table of the block's runs
   ===========================================================================

====
Runs
====

Each row below is one run of the flow or of the sign-off command that
decided something. Its record, named after the run, gives the paths or
report lines, the cause, the fix and the figures before and after. Slack is
the worst slack at the slow corner in ps, hold the worst hold slack in ps,
overflow the global-route edges over capacity, and area the standard-cell
area in um2 (macros 22,306 um2 aside).

=====  =========================  ==============  ==========  =======  ======  ========  =====  ========
Run    What it decided            Stage reached   WNS         TNS      Hold    Overflow  DRC    Area
=====  =========================  ==============  ==========  =======  ======  ========  =====  ========
R01    engine count               synthesis       -181 (est)  n/a      n/a     n/a       n/a    23,500
R02    macro rows, orientation    placement       0 (+20.5)   0        -0.3    0         n/a    17,360
R03    flow buffer registers      synthesis       +2.4 (est)  n/a      n/a     n/a       n/a    n/a
R04    clock tree and offsets     routed, ECO     0 (+7.3)    0        +10.2   0         0      18,273
R05    sign-off of R04            sign-off        met         0        met     n/a       0      18,273
R06    power grid for IR drop     routed, IR      +7.7        0        +8.0    1 (adj.)  0      17,370
R07    sign-off on the new grid   sign-off        +14.6       0        +13.9   1 (adj.)  0      18,123
R08    mutant 99, FIFO reset      proofs          n/a         n/a      n/a     n/a       n/a    n/a
R09    clock mux and taps         routed, ECO     +12.2       0        +14.1   1 (adj.)  0      n/a
R10    overflow run, resets       bench           n/a         n/a      n/a     n/a       n/a    n/a
R11    release sign-off           sign-off        +20.8       0        +14.1   1 (adj.)  0      18,099
R12    record, sampled checks     sign-off parts  n/a         n/a      n/a     n/a       0      n/a
R13    release sign-off           sign-off        +20.8       0        +14.1   1 (adj.)  0      18,099
R14    mutant survivors           bench, proofs   n/a         n/a      n/a     n/a       n/a    n/a
R15    release 1.0 sign-off       sign-off        +20.8       0        +14.1   1 (adj.)  0      18,099
R16    ECO 1 stage                routed ECO      +21.1       0        +10.3   n/a       0      18,413
R17    ingress placement          measurement     n/a         n/a      n/a     n/a       n/a    n/a
R18    ECO level sign-off checks  sign-off parts  +21.1       0        +10.3   n/a       n/a    n/a
R19    release 1.1 sign-off       sign-off        +21.1       0        +10.3   n/a       0      18,172
R20    release 1.2 layout         sign-off parts  +14.3       0        +12.4   1 (adj.)  0      18,325
R21    provision run              bench           n/a         n/a      n/a     n/a       n/a    n/a
R22    release 1.2 sign-off       sign-off        +14.3       0        +12.4   1 (adj.)  0      18,325
R23    release 1.2 release run    sign-off        +14.3       0        +12.4   1 (adj.)  0      18,325
R24    frame service model        model           n/a         n/a      n/a     n/a       n/a    n/a
R25    output port buffers        sign-off        +13.2       0        +12.4   1 (adj.)  0      18,262
R26    R25 layout release run     sign-off        +13.2       0        +12.4   1 (adj.)  0      18,262
R27    pool and its rule          model           n/a         n/a      n/a     n/a       n/a    n/a
R28    pool layout, sign-off      sign-off        +11.1       0        +15.3   1 (adj.)  0      21,842
=====  =========================  ==============  ==========  =======  ======  ========  =====  ========

R08 ran proofs and self-tests on the frozen RTL and R07's layout, with no
new layout.

R09's slack and hold are the flow's own figures on its extraction; the
sign-off figures of that layout stand in its record.

R19 signed off both levels in one release run; its row gives the ECO
level's figures (release 1.0's are those of R15).

R20, R22, R25 and R28 give the sign-off command's worst figures over both modes
and the three corners, and its routed cell area.

R16's slack and hold are the sign-off command's on the ECO layout
(``--only slack,electrical,routing``), and its area is the floorplan
check's cell area. The ECO routes only the nets that it touches, so it has
no global-route overflow of its own.

R01's area is the four-engine synthesis, with estimated slack. R03 gives the
flow buffer's worst path alone.

R07's slack and hold are the sign-off command's worst figures over both modes
and the three corners, and its area is the command's routed cell area.

``signoff.csv`` is generated: the sign-off command writes it with
``signoff run signoff/imp_top.toml --record`` (R07, second run; the routed
wire length renewed with ``--only routing --record`` in R12), and its later
runs compare their main figures with it. It is not edited by hand.
