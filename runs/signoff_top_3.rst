=================================================
signoff_top_3: whole sign-off of the top
=================================================

The whole sign-off of the top ran on the build of `top_route_3
<top_route_3.rst>`_ with the M7 straps narrowed to 0.544 um at 5.4 um
(commit ``9d7b1b9``), around the lane of `signoff_lane_3
<signoff_lane_3.rst>`_, in both modes at SS, TT and FF with ``--record``. It
took 55 minutes.

1. Verdict
==========

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 577 s
   PASS  rtl          6 of 6 items passed, 605 s
   PASS  electrical   19 of 19 items passed, 607 s
   OPEN  slack        35 of 42 items passed, 611 s
   PASS  lvs          7 of 7 items passed, 1050 s
   PASS  coverage     3 of 3 items passed, 1206 s
   PASS  bench        18 of 18 items passed, 1273 s
   PASS  gatesim      24 of 24 items passed, 1510 s
   PASS  macros       19 of 19 items passed, 1566 s
   PASS  power        6 of 6 items passed, 1826 s
   PASS  routing      6 of 6 items passed, 1864 s
   PASS  ir           2 of 2 items passed, 2304 s
   PASS  mutants      2 of 2 items passed, 3312 s
   PASS  drc          3 of 3 items passed, 3318 s
   PASS  exceptions   3 of 3 items passed, 3320 s
   PASS  constrained  19 of 19 items passed, 3320 s
   FAIL  clocks       22 of 23 items passed, 3320 s
   PASS  sdc          23 of 23 items passed, 3322 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL harq_top (not signed off): 26 passed; failed: clocks, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The clocks and record checks failed only on their pending rows, which had
nothing left under them. Every register clock pin now meets the 60 ps slew
limit at TT (21.9 ps at worst), and the run wrote the top's first 14
figures to ``runs/signoff.csv``. Both rows are gone. The lock check does not
apply in a checkout without the locked limits beside it, and ``--only
lock`` passes when run from the project's own checkout.

2. Open slack
=============

Setup meets on every register path at every corner and in both modes, by
22.0 ps at SS in the functional mode. The open items are these.

.. code-block:: text

   fail output_setup/func/SS: -0.11565 ns (at least 0), u_lane1/llr_ready to llr1_ready; 8 of 839 endpoints miss
   fail hold/func/SS: -0.27029 ns (at least 0), llr1_data[66] to u_lane1/llr_data[66]; 648 of 21800 endpoints miss
   fail hold/func/FF: -0.20401 ns (at least 0), llr1_data[66] to u_lane1/llr_data[66]; 650 of 21800 endpoints miss

The llr ports' budgets count from the ideal ``clk_dem`` edge, because the
top has no ``clk_dem`` register of its own, while the lanes capture and
launch about 350 ps later. These stay as ``tool:`` rows, and the project's
flat timing, which sees the lanes' registers, meets setup by 13.0 ps and hold
by 0.9 ps on the same databases.

The two more hold misses at FF are the design's own. ``axi_wready`` reaches
the read enable of both staging register files 0.2 ps and 0.1 ps short of
their 50 ps hold, because each file's read clock comes through its own
buffer some 45 ps after the neighbouring leaf. The layout's repair, with both
corners and one set of parasitics loaded, saw these paths as met. They call
for an ECO on the routed top, which has not been made.

.. code-block:: text

   0.0783 ^ u_datapath.u_axi.ar_addr_q[38]$_DFFE_PP_/CLK     (reference pin of the AXI port budget)
   0.1815 v u_datapath.u_staging.g_spill_ram[0].u_ram.u_ram/ren_in
   0.1237 ^ u_datapath.u_staging.g_spill_ram[0].u_ram.u_ram/rclk
   -0.0002   slack (VIOLATED)

3. Figures
==========

=============================  ==================
Figure                         signoff_top_3
=============================  ==================
Setup slack, SS, func          +22.0 ps on registers, -115.7 ps at llr_ready
Setup slack, SS, shift         +4,247.6 ps
Hold slack, SS                 -270.3 ps (llr inputs)
Hold slack, FF                 -204.0 ps (llr inputs), -0.2 ps at the staging files
Mean clock arrival, SS         341 ps
Clock skew (top registers)     31 ps
Port skew                      17 ps
Clock slew, worst              21.9 ps
Logic cells, placed cells      33,868, 60,101
Cell area, utilization         8,317 um2, 63.3%
Router and DRC violations      0 and 0 (364 of 1,820 windows)
Static IR drop                 1.00% (7.0 mV)
Power (workload, TT)           324.3 mW, 300.9 mW of it in the SRAMs and lanes
Lines and branches covered     98.2%, 97.1%
Mutants caught                 86.7% (control 80.0%)
llr_gsps                       7.8664
Bench run time                 43.8 s, on a loaded machine
=============================  ==================

The DRC deck ran on a fifth of the die's windows, which the command draws.
The other windows were not checked.
