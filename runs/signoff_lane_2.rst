=================================================
signoff_lane_2: the lane signed off
=================================================

The lane was rebuilt from the RTL of the time with the first stages of the
single-bit synchronizers kept off the chains and the crossing entries of
`signoff_lane_1 <signoff_lane_1.rst>`_, and the whole sign-off ran again, in
both modes at SS, TT and FF, with ``--record``. It took 24 minutes.

1. Verdict
==========

Every check passed. The verdict table reads:

.. code-block:: text

   PASS  crossings    6 of 6 items passed, 243 s
   PASS  electrical   19 of 19 items passed, 347 s
   PASS  slack        42 of 42 items passed, 354 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  equiv        5 of 5 items passed, 527 s
   PASS  routing      6 of 6 items passed, 618 s
   PASS  rtl          5 of 5 items passed, 930 s
   PASS  bench        13 of 13 items passed, 936 s
   PASS  coverage     3 of 3 items passed, 994 s
   PASS  gatesim      18 of 18 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1303 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  clocks       16 of 16 items passed, 1454 s
   PASS  sdc          21 of 21 items passed, 1455 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harq_lane: 27 passed

The table compares the two whole runs.

=============================  ================  ================
Figure                         signoff_lane_1    signoff_lane_2
=============================  ================  ================
Setup slack, SS, func          +32.9 ps          +33.0 ps
Setup slack, SS, shift         +1,613.7 ps       +1,610.1 ps
Hold slack, FF, both modes     +10.9 ps          +10.2 ps
Mean clock arrival, SS         167 ps            169 ps
Clock skew                     18 ps             17 ps
Port skew                      10 ps             10 ps
Logic cells                    24,947            25,247
Cell area                      4,934 um2         5,089 um2
Utilization                    55.0%             55.2%
Router and DRC violations      0 and 0           0 and 0
Static IR drop                 0.24%             0.31% (2.2 mV)
Power (workload, TT)           15.88 mW          16.05 mW
Checks failed                  4                 0
=============================  ================  ================

2. Not checked
==============

The sign-off judges the lane's insertion only by the clocks check. The
specification's 160 ps budget for it is missed by about 9 ps of mean
arrival at SS, which the top's tree takes up. DRC ran on 36 of the die's 100
windows, and the 12,693 markers of rules that stock blocks also break are
not judged.
