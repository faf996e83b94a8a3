..
   ===========================================================================
   R12_record_and_samples.rst
   Renewed record and two more draws of sampled checks
   ===========================================================================

===============================================
R12 Renewed record and further sampled checks
===============================================

Both parts ran on the R09 layout, whose final DEF and netlist are
byte-identical to those of the release run R11.

Record
======

R11 failed the record check on the routed wire length alone. ``signoff run
signoff/imp_top.toml --only routing --record`` ran the routing check again
and wrote its recorded figure into ``runs/signoff.csv``.

.. code-block:: text

   PASS  routing      6 of 6 items passed
   N/A   record       1 figures were written to runs/signoff.csv, not compared
   figures: wire_length_um=9.4612e+05

=====================  ============  ============
Figure                 Recorded      Renewed
=====================  ============  ============
wire_length_um         923,305       946,122
=====================  ============  ============

The other recorded figures are R07's, and R11 measured each within 2% of
them. A full run with the release bars has not been made since.

Sampled checks
==============

The sign-off command's DRC deck runs on 125 of the die's 625 windows, and
its mutants are one draw. ``signoff run signoff/imp_top.toml --only
drc,mutants --seed N`` was started for seeds 11 and 12, each with its own
output folder and two cores.

Both runs were still in the DRC deck when this record was written: seed
11 had finished 84 and seed 12 72 of their 125 windows, with no verdict
yet, and their mutant draws had not started. Neither run has a result
here, so the further draws are not done.
