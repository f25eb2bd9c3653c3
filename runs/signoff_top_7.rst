==========================================================
signoff_top_7: whole sign-off of the top, release 1.2
==========================================================

``make signoff`` built the top from RTL in the project's checkout at commit
``f898ca8``, with an empty build folder and nothing uncommitted, on four
threads, around the lane of `signoff_lane_9 <signoff_lane_9.rst>`_, and ran
its whole sign-off with ``--record`` (signoff 1.6d), in both modes at SS, TT
and FF. Release 1.2 changes the top's clock tree in three places: the trunk's
branches are BUFx16f, the tree stage trims the top's late leaf groups, and
the routed repair stage moves the gates of the groups still late to a lower
threshold (`top_clock_tail <top_clock_tail.rst>`_). The run took 35
minutes.

1. Verdict
==========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  slack        35 of 42 items passed, 284 s
   PASS  lvs          7 of 7 items passed, 481 s
   PASS  bench        18 of 18 items passed, 1095 s
   PASS  gatesim      24 of 24 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  clocks       22 of 22 items passed, 1743 s
   PASS  drc          3 of 3 items passed, 2050 s
   PASS  mutants      2 of 2 items passed, 2289 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN harq_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but slack, the lock check too, and slack is open on the
``tool:`` rows of ``tb/pending`` alone, with the same seven items as in
signoff_top_6.

2. Open items
=============

.. code-block:: text

   fail output_setup/func/SS: -0.050376 ns (at least 0), u_lane6/llr_ready to llr6_ready; 8 of 839 endpoints miss, by 0.3856 ns in all
   fail hold/func/SS: -0.19628 ns (at least 0), llr6_data[57] to u_lane6/llr_data[57]; 648 of 22132 endpoints miss, by 116.6 ns in all
   fail hold/func/TT: -0.17985 ns (at least 0), llr6_data[57] to u_lane6/llr_data[57]; 648 of 22132 endpoints miss, by 110.2 ns in all
   fail hold/func/FF: -0.17309 ns (at least 0), llr6_data[35] to u_lane6/llr_data[35]; 648 of 22132 endpoints miss, by 108.5 ns in all

The ``shift`` mode repeats the three hold lines. The worst hold path at FF
still counts the port's minimum input delay from the ideal ``clk_dem`` edge,
while the capture side counts the trunk to lane 6's pin (139.7 ps, from
124.2 ps) and the view's hold time (39.4 ps, from 51.7 ps). The lane's tree
is shorter, so the view's hold time fell, and the trunk's branch now drives
the pins' wires into the lanes, so the pin comes later. The ``llr_ready``
outputs miss setup by 50.4 ps (20.3 ps in signoff_top_6) for the same
reason: the lanes' ``clk_dem`` pins come about 30 ps later, and the view's
clock-to-output counts from the pin. The project's flat timing, which sees
the lanes' registers, meets the same inputs by +26.1 ps of hold at FF and
the outputs by +237.2 ps of setup at SS (`own_checks <own_checks.rst>`_, run
on the same build).

3. Figures
==========

The table compares the recorded figures with signoff_top_6 of release 1.1.

====================================  ====================  ====================
figure                                signoff_top_6         signoff_top_7
====================================  ====================  ====================
setup at SS, ``llr_ready``            -20.3 ps              -50.4 ps
hold at SS, ``llr`` inputs            -197.3 ps             -196.3 ps
hold at FF, ``llr`` inputs            -169.8 ps             -173.1 ps
worst other setup at SS               +59.1 ps              +35.6 ps
setup at SS, shift mode               +4,323.1 ps           +4,292.1 ps
mean clk_core arrival at the port     324.8 ps              313.1 ps
registers, SS
mean clk_core arrival, FF             225.6 ps              220.4 ps
port-register skew                    12.4 ps               19.9 ps
cell area                             8,173.2 um2           8,151.8 um2
wire length                           1,294,660 um          1,303,033 um
static IR drop                        1.02% (7.12 mV)       1.24% (8.67 mV)
power                                 322.8 mW              322.4 mW
====================================  ====================  ====================

The worst setup outside the ``tool:`` rows is ``dec5_ready`` into lane 5.
Lines and branches (98.6%, 97.3%), mutants (86.7%, control 85.0%, the same
seven survivors), llr_gsps (7.8686 on the slowest lane) and the die
(164,791 um2) are unchanged, with 0 router and 0 deck violations.

4. Not checked
==============

As in signoff_top_6: the DRC deck ran on the windows that the command draws,
and the markers in rules that stock blocks break too were not judged; the
SRAMs are black boxes taken as their LEF pins in DRC and LVS, and their
views are typical only, so timing, power and IR drop that rest on them are
estimates.
