..
   ===========================================================================
   R26_release_run_r25.rst
   Release run of the R25 layout from a clean checkout
   ===========================================================================

=========================================
R26 Release run of the R25 layout
=========================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
``de55681`` with an empty build folder and an empty home folder. The flow
rebuilt the R25 layout: the final DEF and netlist have the
same SHA-256 digests as the layout that R25 judged (``fce2ed6170a6...``
and ``ae4d9ddc86d2...``); the GDS differs only in the dates that its
library and structure records carry (1,776 bytes, all in BGNLIB and BGNSTR
records).

The sign-off command ended with ``SIGNOFF PASS imp_top: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, with the release
bars, and ``record`` passed 17 of 17 figures against R25's, each equal.

The project's own checks that follow the command had passed as far as the
run went: the floorplan check (21 of 21); the clock, cell, views and
abstract checks with R25's figures (abstract worst 0.94 ps); scan shift,
four-state reset and equivalence; and the mutant proofs. The run was then
stopped during the self-tests, to end the session; the self-tests, the
FIFO tear self-test, the doctored benches and the provision run were not
run in it. They ran whole on the same layout in R25, where every one passed
but the provision run of case R5-3, so release 1.2 is still not signed
off.
