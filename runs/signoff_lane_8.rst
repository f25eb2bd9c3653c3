==========================================================
signoff_lane_8: whole sign-off of the lane, release 1.1
==========================================================

``make signoff`` built the lane from RTL in the project's checkout at commit
``ded52a2``, with an empty build folder and nothing uncommitted, on four
threads (the flow's default), and then ran its whole sign-off with
``--record`` (signoff 1.6d). The layout and code are those of commit
``a29ba81``, which `signoff_lane_7 <signoff_lane_7.rst>`_ signed off; the
commits between change only records and documents. The lane's timing views
are written one corner a session and from constraints without a driving
cell, as they were for signoff_lane_7. The run took 7.5 minutes.

1. Verdict
==========

Every check that applies passed, the lock check too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 79 s
   PASS  equiv        5 of 5 items passed, 130 s
   PASS  rtl          5 of 5 items passed, 199 s
   PASS  gatesim      18 of 18 items passed, 348 s
   PASS  clocks       16 of 16 items passed, 351 s
   PASS  ir           2 of 2 items passed, 396 s
   PASS  mutants      2 of 2 items passed, 446 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

2. Figures
==========

Every figure that the run records equals the one of signoff_lane_7, and
``runs/signoff.csv`` did not change: setup +40.7 ps at SS in the functional
mode and +1,597.6 ps in shift mode, hold +15.0 ps at FF, cell area
5,131.3 um2 at 58.4% utilization, mean clk_core arrival 155.0 ps at SS and
102.4 ps at FF, clock skew 13.6 ps, static IR drop 0.28% (1.96 mV), power
15.99 mW, lines and branches 98.5% and 98.4%, mutants 96.7% (control
90.0%), llr_gsps 7.8649.

3. Not checked
==============

As in signoff_lane_7: the DRC deck ran on the windows that the command
draws, and the markers in rules that stock blocks break too were not
judged; the kit has no LVS deck and no antenna rules; equivalence was proved
with ``scan_en`` at 0 and without the scan outputs.
