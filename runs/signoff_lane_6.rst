==================================================
signoff_lane_6: whole sign-off of the release lane
==================================================

``make signoff`` built the lane from a clean checkout of commit ``2b699a5``
on eight threads and then ran its whole sign-off with ``--record``. The
lane's RTL and flow are those of `signoff_lane_5 <signoff_lane_5.rst>`_, and
so is the layout: every input that the run hashes matches that run's, the
synthesized netlist, the routed DEF, the constraints and the RTL among them,
except the GDS file, whose bytes differ only in the time stamps that the
merge writes into each structure. The run took 17 minutes.

1. Verdict
==========

Every check that applies passed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 200 s
   PASS  bench        13 of 13 items passed, 579 s
   PASS  gatesim      18 of 18 items passed, 692 s
   PASS  drc          3 of 3 items passed, 720 s
   PASS  ir           2 of 2 items passed, 835 s
   PASS  mutants      2 of 2 items passed, 1015 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS harq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

No check failed and none was pending. The lock check does not apply here,
because a clean checkout has no locked limits beside it. It passed in
signoff_lane_5, which ran in the project's own checkout, and that is the one
check fewer in the count.

2. Figures
==========

The table compares the run with signoff_lane_5.

=============================  ================  ================
Figure                         signoff_lane_5    signoff_lane_6
=============================  ================  ================
Checks passed                  27                26 (lock not
                                                 applicable)
Setup slack, SS, func          +37.1 ps          +37.1 ps
Setup slack, SS, shift         +1,598.9 ps       +1,598.9 ps
Hold slack, FF, both modes     +13.2 ps          +13.2 ps
Die area                       9,053 um2         9,053 um2
Cell area, utilization         5,217 um2, 59.4%  5,217 um2, 59.4%
Mean clock arrival, SS         168.5 ps          168.5 ps
Clock skew                     17.1 ps           17.1 ps
Static IR drop                 0.27% (1.9 mV)    0.27% (1.9 mV)
Power (workload, TT)           16.20 mW          16.20 mW
Lines and branches covered     98.5%, 98.4%      98.5%, 98.4%
Mutants caught (control)       96.7% (90.0%)     96.7% (90.0%)
llr_gsps                       7.8649            7.8649
Bench run time                 5.09 s            5.69 s
=============================  ================  ================

Every figure of the layout, the timing, the power and the benches is the
same. Only the run times moved, with the load of the machine.

3. Not checked
==============

The lock check did not run, as said above. The DRC deck ran on 36 of the
die's 100 windows, which the command draws, and 12,795 markers in 11 rules
that stock blocks break too were not judged. The kit has no LVS deck, so
the GDS's metal and vias were traced to the cells' pins and no device was
extracted, and it has no antenna rules. Equivalence was proved with
``scan_en`` at 0 and without the scan outputs. The crossings check judges
structure only, and left the ``shift`` mode unsearched. Power leaves out
glitches, and the IR drop is static with ideal supplies at the 18 M5 pin
shapes of each rail. Three mutants survive, as in signoff_lane_5
(`bench_weaknesses_lane <bench_weaknesses_lane.rst>`_).
