===================================================
signoff_lane_5: the lane with 15 ps of hold margin
===================================================

Flat timing of the first top on the new outline (`top_route_4
<top_route_4.rst>`_) missed hold at FF by 0.6 ps inside lane 7, on the path
from ``dec7_ready`` to ``u_egress.entry[68]``. The path is a port path: the
top's input delay counts from the mean arrival of all port registers, and
lane 7's registers came 42 ps after that mean at FF, which the lane alone
cannot see. The lane's hold repair margin was raised from 10 ps to 20 ps,
which filled the core to 60.1% (1,662 more hold cells), and then set to
15 ps. The build and the whole sign-off ran on the working tree of commit
``805cafd`` with ``--record``, with the lane bench's new checks in.

Every check passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 269 s
   PASS  bench        13 of 13 items passed, 773 s
   PASS  mutants      2 of 2 items passed, 1159 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The table compares the two margins.

=============================  ================  ================
Figure                         signoff_lane_4    signoff_lane_5
=============================  ================  ================
Hold repair margin             10 ps             15 ps
Setup slack, SS, func          +33.9 ps          +37.1 ps
Setup slack, SS, shift         +1,600.0 ps       +1,598.9 ps
Hold slack, FF, both modes     +5.7 ps           +13.2 ps
Cell area, utilization         5,084 um2, 57.9%  5,217 um2, 59.4%
Global-route overflow          17                1
Mean clock arrival, SS         168 ps            169 ps
Static IR drop                 0.27% (1.9 mV)    0.27% (1.9 mV)
Power (workload, TT)           16.09 mW          16.20 mW
Mutants caught (control)       86.7% (70.0%)     96.7% (90.0%)
llr_gsps                       7.8649            7.8649
=============================  ================  ================

The utilization is the project's own check (59.4% against 58% +- 2 points,
`own_checks <own_checks.rst>`_). The mutant figures rise with the lane
bench's new checks (`bench_weaknesses_lane <bench_weaknesses_lane.rst>`_).
