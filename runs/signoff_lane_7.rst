==========================================================
signoff_lane_7: whole sign-off of the release 1.1 lane
==========================================================

``make signoff`` built the lane from a clean checkout of commit ``a29ba81``
on eight threads and then ran its whole sign-off with ``--record`` (signoff
1.6d). The lane was hardened again for the clock entry of release 1.1: its
clock gates are ICGx4 SLVT, its tree aims at a slew of 40 ps, its clock pins
stand at the middle of its inner edge, and its llr inputs are repaired for
hold with 25 ps of margin (`lane_clock_tree <lane_clock_tree.rst>`_). The
routed DEF is byte for byte the one that the same commit gave in the
project's own checkout. The run took 15 minutes.

1. Verdict
==========

Every check that applies passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 163 s
   PASS  equiv        5 of 5 items passed, 147 s
   PASS  rtl          5 of 5 items passed, 252 s
   PASS  clocks       16 of 16 items passed, 560 s
   PASS  gatesim      18 of 18 items passed, 726 s
   PASS  ir           2 of 2 items passed, 837 s
   PASS  mutants      2 of 2 items passed, 855 s
   SIGNOFF PASS harq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check does not apply in a clean checkout outside the project's
folder. It passes in the project's own checkout at the same commit
(``signoff run --only lock``).

2. Figures
==========

The table compares the run with the release 1.0 lane.

===============================  ================  ================
Figure                           signoff_lane_6    signoff_lane_7
===============================  ================  ================
Setup slack, SS, func            +37.1 ps          +40.7 ps
Setup slack, SS, shift           +1,598.9 ps       +1,597.6 ps
Hold slack, FF, both modes       +13.2 ps          +15.0 ps
Die area                         9,053 um2         9,053 um2
Cell area                        5,217 um2         5,131 um2
Mean clk_core arrival, SS        168.5 ps          155.0 ps
Mean clk_dem arrival, SS         not read          145.6 ps
Mean clk_core arrival, FF        109.9 ps          102.4 ps
Clock skew                       17.1 ps           13.6 ps
Static IR drop                   0.27% (1.9 mV)    0.28% (2.0 mV)
Power (workload, TT)             16.20 mW          15.99 mW
Lines and branches covered       98.5%, 98.4%      98.5%, 98.4%
Mutants caught (control)         96.7% (90.0%)     96.7% (90.0%)
llr_gsps                         7.8649            7.8649
===============================  ================  ================

The sign-off command measures the clock from the lane's pin with its own
extraction, so its mean arrival reads about 12 ps below the project's flat
session, which drives the pin from the top's trunk.

3. Not checked
==============

The DRC deck ran on 36 of the die's 100 windows, which the command draws,
and 12,669 markers in 8 rules that stock blocks break too were not judged.
The kit has no LVS deck, so the GDS's metal and vias were traced to the
cells' pins and no device was extracted, and it has no antenna rules.
Equivalence was proved with ``scan_en`` at 0 and without the scan outputs.
