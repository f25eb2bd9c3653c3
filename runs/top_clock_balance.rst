==========================================================
top_clock_balance: lane pins and SRAM pins on routed wires
==========================================================

Holding the long nets on M6 and M7 (`top_route_overflow
<top_route_overflow.rst>`_, section 7) ended global routing without
overflow, and left two clock items of the project's own check at their
limits in trial build A: the lanes' clk_core pins 10.0 ps apart at SS
(limit 10) and pair 6's SRAM clock pins 19.8 ps before the top's mean
(limit 20). Release 1.2 had passed them by 0.2 and 1.9 ps. Both are now
balanced in the routed repair stage, by threshold alone: a slower threshold
of the same footprint needs no new routing.

1. Cause
========

The trunk reaches the eight lane pins through equal lengths of wire, yet in
build A the north-east pair came early, in flat timing at SS:

========  ===============  ===============
Lane      clk_core pin     clk_dem pin
========  ===============  ===============
0         186.0 ps         198.0 ps
1         185.8 ps         197.8 ps
2         178.7 ps         191.5 ps
3         178.1 ps         190.6 ps
4         187.3 ps         198.6 ps
5         186.7 ps         197.5 ps
6         188.0 ps         197.1 ps
7         187.0 ps         196.8 ps
========  ===============  ===============

Lanes 2 and 3 hang on one tap buffer of the trunk (``*_trunk_north_east``),
so one pair of the four is early, on both clocks. The routed repair stage's
own timing read the clk_core pins 7.2 ps apart before its repair, where
flat timing of the final database reads 10.0 ps.

The page-buffer SRAMs of pairs 6 and 7 hang, each on a buffer of its own,
beside leaf buffers at the east end of the spine that are early; the
routed repair stage read pair 6's pins 19.4 and 20.0 ps before the top's
mean at SS (8.3 and 8.9 ps at FF).

2. Balance
==========

Two steps run in the routed repair stage (``flow/trunk_balance.tcl``), on
the routed wires, before the repair:

- Lane trunks, clk_core and clk_dem: each round tries the next slower
  threshold (SLVT to LVT to RVT) on each of the four tap buffers and keeps
  the one that narrows the lane pins' spread at SS most, by 0.3 ps at
  least, while the spread at FF stays within 8 ps or its start.
- SRAM clock pins of clk_core: a pin more than 12 ps before the top's mean
  at SS or FF takes a slower threshold on its own buffer, one step at a
  time, while its worst distance from the mean at either corner shrinks.

Each step stops when no move helps. The balance moves only clock
arrivals; the repair that follows mends the hold and setup that they
change.

3. Result
=========

In the routed repair stage of build C:

.. code-block:: text

   CTS clk_core lane pins: 7.2 ps apart at SS, 6.3 at FF
   CTS clk_core lane pins: clk_core_trunk_north_east to BUFx16f_ASAP7_75t_L, 1.6 ps apart at SS, 3.7 at FF
   CTS clk_dem lane pins: 7.2 ps apart at SS, 6.9 at FF
   CTS clk_dem lane pins: clk_dem_trunk_north_east to BUFx16f_ASAP7_75t_L, 3.7 ps apart at SS, 4.2 at FF
   CTS u_datapath.g_pair[6].u_bank_pair.u_ram_even.u_ram/clk: clkbuf_macro_13 to BUFx12f_ASAP7_75t_L, -12.9/-6.0 ps from the means (-19.4/-8.3 before)
   CTS u_datapath.g_pair[6].u_bank_pair.u_ram_even.u_ram/clk: clkbuf_macro_13 to BUFx12f_ASAP7_75t_R, -2.4/-1.6 ps from the means (-12.9/-6.0 before)

Pair 6's odd SRAM and pair 7's two SRAMs took the same moves (pair 7's
odd one to LVT only). The own checks of the three builds (trial build B
has the trunk step alone):

==========================================  ========  ========  ========
Figure (own checks)                         A         B         C
==========================================  ========  ========  ========
Lane clk_core pins apart at SS (limit 10)   10.0 ps   1.5 ps    1.7 ps
llr capture registers off their mean, FF    9.1 ps    7.0 ps    7.0 ps
Page-buffer SRAM pins off the top's mean    19.8 ps   19.8 ps   14.4 ps
Lanes ahead of the top, SS                  12.9 ps   10.4 ps   10.0 ps
Lanes ahead of the top, FF                  11.1 ps   10.1 ps   9.8 ps
Top's latest flip-flop after mean, FF       11.9 ps   11.9 ps   11.9 ps
Flat setup at SS                            +13.0 ps  +10.8 ps  +11.5 ps
Flat hold at FF                             +15.0 ps  +15.0 ps  +15.0 ps
==========================================  ========  ========  ========

The worst SRAM pin of C is pair 4's even one, 14.4 ps after the mean: a
late pin cannot be mended by threshold, since its buffer is SLVT already.

4. Not checked
==============

Builds B and C reran the routed repair and hold stages on build A's routed
database; they were not built from the floorplan. The top's latest
flip-flop at FF (11.9 ps against 12) is not balanced by these steps: its
group (``u_frame_alloc.free_map``, 29 flip-flops on ``clkbuf_leaf_127``)
hangs on SLVT buffers from the root down, and no threshold move is left on
its path in the routed database.
