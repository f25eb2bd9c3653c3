==========================================================
signoff_top_6: whole sign-off of the top, release 1.1
==========================================================

``make signoff`` built the top from RTL in the project's checkout at commit
``ded52a2``, with an empty build folder and nothing uncommitted, on four
threads, around the lane of `signoff_lane_8 <signoff_lane_8.rst>`_, and ran
its whole sign-off with ``--record`` (signoff 1.6d), in both modes at SS, TT
and FF. The layout and code are those of commit ``a29ba81``, which
`signoff_top_5 <signoff_top_5.rst>`_ ran on. The run took 34 minutes.

The run is also the second try of the ``tool:`` rows of the llr ports with
signoff 1.6d. Each of the lane's timing views is written in a session with
its own corner alone, and from constraints without a driving cell, so the
fast view does not carry the slow delays: the lane's ``llr_ready``
clock-to-output at the smallest load reads 276.7 ps in the SS view,
200.9 ps in the TT view and 159.4 ps in the FF view of this build.

1. Verdict
==========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  slack        35 of 42 items passed, 266 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  bench        18 of 18 items passed, 957 s
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1658 s
   PASS  clocks       22 of 22 items passed, 1758 s
   PASS  drc          3 of 3 items passed, 1802 s
   PASS  mutants      2 of 2 items passed, 2048 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN harq_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every check passed but slack, the lock check too, and slack is open on the
``tool:`` rows of ``tb/pending`` alone, with the same seven items and the
same figures as signoff_top_5.

2. Open items
=============

.. code-block:: text

   fail output_setup/func/SS: -0.02029 ns (at least 0), u_lane0/llr_ready to llr0_ready; 8 of 839 endpoints miss, by 0.1278 ns in all
   fail hold/func/SS: -0.19725 ns (at least 0), llr0_data[54] to u_lane0/llr_data[54]; 648 of 22132 endpoints miss, by 117.1 ns in all
   fail hold/func/TT: -0.17779 ns (at least 0), llr0_data[54] to u_lane0/llr_data[54]; 648 of 22132 endpoints miss, by 108.5 ns in all
   fail hold/func/FF: -0.16979 ns (at least 0), llr0_data[10] to u_lane0/llr_data[10]; 648 of 22132 endpoints miss, by 105.8 ns in all

The ``shift`` mode repeats the three hold lines. The worst hold path at FF
reads as below (from the run's hold report): the port's minimum input delay
counts from the ideal ``clk_dem`` edge, with no clock network delay, while
the capture side counts the trunk to the lane's pin (124.2 ps) and the
view's hold time (51.7 ps), which holds the lane's own tree and input path.

.. code-block:: text

   0.0000    0.0000   clock network delay (propagated)
   0.0000    0.0000 v input external delay
   0.0137    0.0140 v input23845/Y (HB1xp67_ASAP7_75t_R)
             0.0141   data arrival time
   0.0137    0.1242 ^ u_lane0/clk_dem (harq_lane)
   0.0080    0.1322   clock uncertainty
   0.0517    0.1839   library hold time
            -0.1698   slack (VIOLATED)

The views being right, the cause is the one that the rows name: the top owns
no ``clk_dem`` register, so the budget counts from the ideal edge. The
project's flat timing, which sees the lanes' registers, meets the same
inputs by +26.8 ps of hold at FF and the ``llr_ready`` outputs by +269.1 ps
of setup at SS (`own_checks <own_checks.rst>`_, run on the same build).

3. Figures
==========

Every figure that the run records equals the one of signoff_top_5, and
``runs/signoff.csv`` did not change: cell area 8,173.2 um2 on a die of
164,791 um2, setup +4,323.1 ps at SS in shift mode, mean clk_core arrival at
the port registers 324.8 ps at SS and 225.6 ps at FF, port-register skew
12.4 ps, static IR drop 1.02% (7.12 mV), power 322.8 mW, wire length
1,294,660 um, lines and branches 98.6% and 97.3%, mutants 86.7% (control
85.0%), llr_gsps 7.8686 on the slowest lane, 0 router and 0 deck
violations.

4. Not checked
==============

As in signoff_top_5: the DRC deck ran on the windows that the command draws,
and 158,296 markers in rules that stock blocks break too were not judged;
the SRAMs are black boxes taken as their LEF pins in DRC and LVS, and their
views are typical only, so timing, power and IR drop that rest on them are
estimates.
