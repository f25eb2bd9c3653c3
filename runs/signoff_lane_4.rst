=================================================
signoff_lane_4: the lane on the frozen outline
=================================================

The lane was built on the outline fixed at RTL freeze, a die of 95.256 x
95.040 um (specification, section on the lane outline), in place of the
98.28 x 96.66 um that the planned 15% growth gave. The RTL and the rest of
the flow are those of `signoff_lane_3 <signoff_lane_3.rst>`_. The build and
the whole sign-off ran from commit ``3e58f23`` with ``--record``, beside
other jobs, which stretched the run to 40 minutes.

Every check passed, and the die area goal of at most 9,060 um2 is met.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 369 s
   PASS  drc          3 of 3 items passed, 1866 s
   PASS  ir           2 of 2 items passed, 2147 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The table compares the two outlines.

=============================  ================  ================
Figure                         signoff_lane_3    signoff_lane_4
=============================  ================  ================
Die                            98.28 x 96.66 um  95.256 x 95.040 um
Die area                       9,500 um2         9,053 um2
Cell area, utilization         5,089 um2, 55.2%  5,084 um2, 57.9%
Setup slack, SS, func          +33.0 ps          +33.9 ps
Setup slack, SS, shift         +1,610.1 ps       +1,600.0 ps
Hold slack, FF, both modes     +10.2 ps          +5.7 ps
Mean clock arrival, SS         169 ps            168 ps
Clock skew                     16 ps             17 ps
Wire length                    155,841 um        153,897 um
Static IR drop                 0.31% (2.2 mV)    0.27% (1.9 mV)
Power (workload, TT)           16.05 mW          16.09 mW
llr_gsps                       7.8649            7.8649
=============================  ================  ================

Hold at FF came out 4.5 ps lower on the smaller core. Flat timing across
both levels reads a lane's hold some ps worse than the lane alone, so the
flat check of the next top decides whether this margin is enough.
