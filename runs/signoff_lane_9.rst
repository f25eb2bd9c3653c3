==========================================================
signoff_lane_9: whole sign-off of the lane, release 1.2
==========================================================

``make signoff`` built the lane from RTL in the project's checkout at commit
``f898ca8``, with an empty build folder and nothing uncommitted, on four
threads (the flow's default), and then ran its whole sign-off with
``--record`` (signoff 1.6d). Release 1.2 changes the lane's layout in one
place: the buffer that the tree builder puts at each clock pin is taken out
after the tree is built, and the pin drives the wire to the tree's first
branch (`lane_clock_tree <lane_clock_tree.rst>`_, section 3). The run took
8.3 minutes.

1. Verdict
==========

Every check that applies passed, the lock check too.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 83 s
   PASS  clocks       16 of 16 items passed, 285 s
   PASS  drc          3 of 3 items passed, 327 s
   PASS  gatesim      18 of 18 items passed, 344 s
   PASS  mutants      2 of 2 items passed, 461 s
   PASS  ir           2 of 2 items passed, 499 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

2. Figures
==========

The table compares the recorded figures with those of release 1.1.

====================================  ====================  ====================
figure                                signoff_lane_8        signoff_lane_9
====================================  ====================  ====================
setup at SS, functional mode          +40.7 ps              +41.4 ps
setup at SS, shift mode               +1,597.6 ps           +1,593.9 ps
hold at FF                            +15.0 ps              +14.8 ps
mean clk_core arrival, SS             155.0 ps              140.9 ps
mean clk_core arrival, FF             102.4 ps              89.6 ps
mean clk_dem arrival, SS              145.6 ps              143.4 ps
clock skew                            13.6 ps               13.8 ps
cell area                             5,131.3 um2           5,131.5 um2
utilization                           58.4%                 58.4%
static IR drop                        0.28% (1.96 mV)       0.24% (1.71 mV)
power                                 15.99 mW              15.91 mW
====================================  ====================  ====================

The arrivals are the command's own, with the constraints' BUFx4 cell on the
clock pins, so the pin now drives 48 um of wire from that cell. Lines and
branches (98.5% and 98.4%), mutants (96.7%, control 90.0%) and llr_gsps
(7.8649) are unchanged.

3. Not checked
==============

As in signoff_lane_8: the DRC deck ran on the windows that the command
draws, and the markers in rules that stock blocks break too were not
judged; the kit has no LVS deck and no antenna rules; equivalence was proved
with ``scan_en`` at 0 and without the scan outputs.
