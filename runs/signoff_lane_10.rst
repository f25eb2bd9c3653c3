==========================================================
signoff_lane_10: whole sign-off of the lane, release 1.3
==========================================================

``make signoff`` built the lane from RTL in the project's checkout at commit
``0ae2f0d``, with an empty build folder and nothing uncommitted, on four
threads, and then ran its whole sign-off with ``--record`` (signoff 1.6d).
Release 1.3 changes only the top's route and routed repair stages, so the
lane's flow and inputs are those of release 1.2. Its final DEF and its
Liberty views came out byte for byte equal to those of `signoff_lane_9
<signoff_lane_9.rst>`_'s build. The run took 7.8 minutes.

1. Verdict
==========

Every check that applies passed, the lock check too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 90 s
   PASS  clocks       16 of 16 items passed, 355 s
   PASS  drc          3 of 3 items passed, 344 s
   PASS  gatesim      18 of 18 items passed, 336 s
   PASS  mutants      2 of 2 items passed, 466 s
   PASS  ir           2 of 2 items passed, 453 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

2. Figures
==========

The recorded figures equal those of signoff_lane_9 (``runs/signoff.csv``
did not change for the lane): setup +41.4 ps at SS and +1,593.9 ps in the
shift mode, hold +14.8 ps at FF, mean ``clk_core`` arrival 140.9 ps at SS
and 89.6 ps at FF, skew 13.8 ps, cell area 5,131.5 um2 (58.4%), static IR
drop 0.24% (1.71 mV), power 15.91 mW, lines and branches 98.5% and 98.4%,
mutants 96.7% (control 90.0%) and llr_gsps 7.8649.

3. Not checked
==============

As in signoff_lane_9: the DRC deck ran on the windows that the command
draws, and the markers in rules that stock blocks break too were not
judged; the kit has no LVS deck and no antenna rules; equivalence was proved
with ``scan_en`` at 0 and without the scan outputs.
