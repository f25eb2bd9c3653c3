==========================================================
signoff_top_8: whole sign-off of the top, release 1.3
==========================================================

``make signoff`` built the top from RTL in the project's checkout at commit
``0ae2f0d``, with an empty build folder and nothing uncommitted, on four
threads, around the lane of `signoff_lane_10 <signoff_lane_10.rst>`_, and
ran its whole sign-off with ``--record`` (signoff 1.6d), in both modes at
SS, TT and FF. Release 1.3 changes the top in two stages: the route stage
holds the nets that span 50 um or more to M6 and M7 through global routing
and the repair on it and routes the top globally a second time
(`top_route_overflow <top_route_overflow.rst>`_, section 7), and the routed
repair stage balances the lane trunks' pins and the early SRAM clock pins
by threshold (`top_clock_balance <top_clock_balance.rst>`_). The run took
35 minutes.

1. Verdict
==========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  slack        35 of 42 items passed, 268 s
   PASS  lvs          7 of 7 items passed, 481 s
   PASS  bench        18 of 18 items passed, 1063 s
   PASS  routing      6 of 6 items passed, 1259 s
   PASS  ir           2 of 2 items passed, 1318 s
   PASS  gatesim      24 of 24 items passed, 1387 s
   PASS  clocks       22 of 22 items passed, 1672 s
   PASS  drc          3 of 3 items passed, 1879 s
   PASS  mutants      2 of 2 items passed, 2075 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN harq_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but slack, the lock check too, and slack is open on the
``tool:`` rows of ``tb/pending`` alone, with the same seven items as in
`signoff_top_7 <signoff_top_7.rst>`_.

2. Open items
=============

.. code-block:: text

   fail output_setup/func/SS: -0.051169 ns (at least 0), u_lane4/llr_ready to llr4_ready; 8 of 839 endpoints miss, by 0.394 ns in all
   fail hold/func/SS: -0.19668 ns (at least 0), llr4_data[57] to u_lane4/llr_data[57]; 648 of 22132 endpoints miss, by 117.3 ns in all
   fail hold/func/TT: -0.18086 ns (at least 0), llr4_data[57] to u_lane4/llr_data[57]; 648 of 22132 endpoints miss, by 110.5 ns in all
   fail hold/func/FF: -0.17461 ns (at least 0), llr4_data[35] to u_lane4/llr_data[35]; 648 of 22132 endpoints miss, by 108.6 ns in all

The ``shift`` mode repeats the three hold lines. As before, the command
counts the ``llr`` port budgets from the ideal ``clk_dem`` edge, because the
top has no ``clk_dem`` register of its own; the rows were tried again with
this build and signoff 1.6d and fail as written in ``tb/pending``. The
project's flat timing, which sees the lanes' registers, meets the same
inputs by +26.6 ps of hold at FF and the outputs by +238.5 ps of setup at SS
(`own_checks <own_checks.rst>`_, run on the same build).

3. Figures
==========

The table compares the recorded figures with signoff_top_7 of release 1.2.

====================================  ====================  ====================
figure                                signoff_top_7         signoff_top_8
====================================  ====================  ====================
setup at SS, ``llr_ready``            -50.4 ps              -51.2 ps
hold at SS, ``llr`` inputs            -196.3 ps             -196.7 ps
hold at FF, ``llr`` inputs            -173.1 ps             -174.6 ps
worst other setup at SS               +35.6 ps              +5.2 ps
setup at SS, shift mode               +4,292.1 ps           +4,262.9 ps
mean clk_core arrival at the port     313.1 ps              314.4 ps
registers, SS
mean clk_core arrival, FF             220.4 ps              221.6 ps
port-register skew                    19.9 ps               21.7 ps
cell area                             8,151.8 um2           8,460.5 um2
wire length                           1,303,033 um          1,316,005 um
wire on M6 and M7                     not read              496,485 um (38%)
static IR drop                        1.24% (8.67 mV)       1.23% (8.61 mV)
power                                 322.4 mW              322.5 mW
====================================  ====================  ====================

The worst setup outside the ``tool:`` rows is ``dec4_ready`` into lane 4
(+5.2 ps; ``dec5_ready`` at +35.6 ps in signoff_top_7): the port's path now
passes a hold buffer of the route stage's repair (``HB1xp67``, 32 ps). Flat
timing across the levels reads +11.5 ps of setup at SS on every path. The
cell area grew by 309 um2, most of it hold buffers (7.00% of the top's cell
area, from 6.28%). Lines and branches (98.6%, 97.3%), mutants (86.7%,
control 85.0%, the same seven survivors), llr_gsps (7.8686 on the slowest
lane) and the die (164,791 um2) are unchanged, with 0 router and 0 deck
violations.

4. Not checked
==============

As in signoff_top_7: the DRC deck ran on the windows that the command draws,
and the markers in rules that stock blocks break too were not judged; the
SRAMs are black boxes taken as their LEF pins in DRC and LVS, and their
views are typical only, so timing, power and IR drop that rest on them are
estimates.
