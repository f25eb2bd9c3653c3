=================================================
signoff_lane_3: the lane rebuilt and signed off
=================================================

The lane was built again from a clean checkout on another machine of the
same kind, from the frozen RTL with the flow of commit ``2146fdc``, and the
whole sign-off ran in both modes at SS, TT and FF with ``--record``. The
flow's changes since `signoff_lane_2 <signoff_lane_2.rst>`_ touch the top
alone, and the lane's DEF, LEF and Liberty views came out identical to the
byte. It took 17 minutes.

Every check passed, with the figures of `signoff_lane_2
<signoff_lane_2.rst>`_ to the last digit.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 227 s
   PASS  bench        13 of 13 items passed, 663 s
   PASS  coverage     3 of 3 items passed, 664 s
   PASS  ir           2 of 2 items passed, 876 s
   PASS  clocks       16 of 16 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1002 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================  ================
Figure                         signoff_lane_3
=============================  ================
Setup slack, SS, func          +33.0 ps
Setup slack, SS, shift         +1,610.1 ps
Hold slack, FF, both modes     +10.2 ps
Mean clock arrival, SS         169 ps
Clock skew                     16 ps
Logic cells                    25,247
Cell area, utilization         5,089 um2, 55.2%
Router and DRC violations      0 and 0
Static IR drop                 0.31% (2.2 mV)
Power (workload, TT)           16.05 mW
Lines and branches covered     98.5%, 98.4%
Mutants caught                 86.7% (control 70.0%)
llr_gsps                       7.8649
=============================  ================

Nothing was left unchecked. The lane's utilization target is the project's
own check, which this run does not make (`own_checks <own_checks.rst>`_).
