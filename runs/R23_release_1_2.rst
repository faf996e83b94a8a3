..
   ===========================================================================
   R23_release_1_2.rst
   Release run of release 1.2
   ===========================================================================

=============================
R23 Release run of 1.2
=============================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``d833f93`` with an empty build folder and an empty home folder, in 88
minutes. The flow rebuilt the R20 layout byte for byte: the final DEF and
netlist have the same SHA-256 digests as the layout that R20 and R22
judged (``836f8ee3...`` and ``e4d8ac20...``).

The sign-off command ended with ``SIGNOFF PASS imp_top: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with the release
bars and ``record`` at 17 of 17 figures against R22's.

Every own check of ``make signoff`` passed but the two that
``signoff/pending`` lists, so the target ended with an error:

======================================  ============================================
Check                                   Result
======================================  ============================================
Floorplan and scan rules                21 of 21
Clock, offset table, cells              insertion 367.6 ps, skew 29.1 ps, offsets
                                        58.1 ps and 11.7 ps, table equal, hold
                                        buffers 4.44%, SLVT 7.93%
Views (SDC slacks, LEF)                 13,170 slacks within 0.00 ps, 597 pins
Abstract                                16 passed, 2 failed (server_ready[0],
                                        7.23 ps at SS, 3.01 ps at TT), listed
Scan shift, four-state, equivalence     40 chains, 6 reads, equivalent
Mutant proofs                           every proof holds, 10 controls fail
Self-tests of the own checks            12 of 12 doctored inputs fail
FIFO tear self-test                     743 of 4,000 trials fail on the raw reset
Doctored benches                        5 of 5 caught
Provision run                           1 and 20 units dropped, listed
======================================  ============================================

Release 1.2 is therefore not signed off: the command passes, and the two
listed own checks stay open (design review, case R5-3, and the abstract
arcs of R22).
