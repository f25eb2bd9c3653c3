=================================================
signoff_top_1: first whole sign-off of the top
=================================================

The whole sign-off ran on the second build of `top_route_1
<top_route_1.rst>`_, around the lane of `signoff_lane_2
<signoff_lane_2.rst>`_, in both modes at SS, TT and FF.

1. Verdict
==========

Placement, grid, equivalence, electrical limits, LVS, routing, power, DRC
(on 364 of the die's 1,820 windows) and the benches passed. The verdict table
reads:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 108 s
   PASS  placement    4 of 4 items passed, 114 s
   PASS  grid         7 of 7 items passed, 215 s
   FAIL  crossings    9 of 10 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 591 s
   PASS  electrical   19 of 19 items passed, 641 s
   FAIL  slack        33 of 42 items passed, 647 s
   PASS  lvs          7 of 7 items passed, 1170 s
   PASS  macros       19 of 19 items passed, 1214 s
   PASS  bench        18 of 18 items passed, 1221 s
   PASS  coverage     3 of 3 items passed, 1292 s
   PASS  gatesim      24 of 24 items passed, 1569 s
   PASS  power        6 of 6 items passed, 1703 s
   PASS  routing      6 of 6 items passed, 1747 s
   FAIL  rtl          4 of 6 items passed, 1970 s
   FAIL  ir           0 of 2 items passed, 2193 s
   PASS  drc          3 of 3 items passed, 3762 s
   FAIL  mutants      1 of 2 items passed, 3905 s
   PASS  exceptions   3 of 3 items passed, 5568 s
   FAIL  clocks       20 of 22 items passed, 5569 s
   PASS  sdc          23 of 23 items passed, 5580 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL harq_top (not signed off): 22 passed; failed: mutants, rtl, structure, crossings, ir, slack, clocks, record

The slack misses are these:

.. code-block:: text

   fail setup/func/SS: -0.027161 ns (at least 0), scan_in[28] to u_lane3/scan_in[4]; 7 of 20673 endpoints miss
   fail output_setup/func/SS: -0.33696 ns (at least 0), u_lane3/scan_out[1] to scan_out[25]; 25 of 913 endpoints miss
   fail hold/func/SS: -0.29872 ns (at least 0), llr0_data[66] to u_lane0/llr_data[66]; 648 of 20665 endpoints miss
   fail hold/func/FF: -0.21537 ns (at least 0), llr0_data[66] to u_lane0/llr_data[66]; 648 of 20665 endpoints miss
   fail drop/VDD: 3.8469 % (at most 2), 26.9 mV at u_datapath.u_staging.g_spill_ram[0].u_ram.u_ram (37.228, 321.504)

The run took 93 minutes, most of it in the timing audits at SS. Its main
figures are listed below.

=============================  ==================  ==============
Figure                         func                shift
=============================  ==================  ==============
Setup slack, SS                -337.0 ps           +4,263.4 ps
Setup slack, FF                +13.4 ps            +4,425.3 ps
Hold slack, SS                 -298.7 ps           -298.7 ps
Hold slack, FF                 -215.4 ps           -215.4 ps
Mean clock arrival, SS         370 ps
Clock skew (top registers)     49 ps
Port skew                      24 ps
Cells (logic, placed)          31,587, 57,033
Cell area, utilization         8,043 um2, 63.1%
Router and DRC violations      0 and 0
Static IR drop                 3.85% (26.9 mV)
Power (workload, TT)           322.4 mW
=============================  ==================  ==============

2. Misses
=========

Every functional path of the top met setup and hold. The setup misses are on
the scan ports in the functional mode, where their budget of 40% of the
period leaves too little for a lane's scan pins on its inner edge to reach
the west edge, up to 400 um away.

The hold misses are all 648 llr inputs, in both modes and at every corner.
Their budget counts from the mean arrival of the top's own clk_dem
registers, of which there are none, so it counts from the ideal edge. The
lanes capture the inputs about 400 ps later (about 220 ps of the top's tree
to the lane's pin, and the lane's own insertion).

The static drop was 3.8% against the top's 2%, worst at the staging register
files in the north-west corner and about 3% at the lanes, because the drop
analysis draws each block's whole current at one point. Straps of the
SRAMs' own grid every 1.08 um in place of 2.7 um had taken the first build's
4.42% to this figure. The top's M6 straps now stand every 5.4 um and its M7
straps are 1.088 um wide every 10.8 um, in a build that this run did not
see.

The constant outputs and unread inputs of the AXI, AHB and grant ports had
no entry, and the staging synchronizers are also cleared by each queue's
flush register, which the crossing entry did not name. Both entries are
added. The rtl check failed because the top's RTL changed after the layout
was built (the descriptor table and the frame allocator).

The mean clock arrival of the top's registers, 370 ps at SS, is over the
350 ps that the specification allows, and 36 of 7,937 register clock pins
have more than the 60 ps of slew allowed at TT (116.6 ps worst, at
``u_datapath.u_staging.reader_return_q``).

The mutants check caught 20 of 30 mutants (85% required). The survivors lie
in the lane's page control and packer, and call for bench tests.

3. Check of the fixes
=====================

The top was then rebuilt from the RTL of the time, with the denser M6 and M7
straps, and the changed checks ran alone. The structure and rtl checks
passed. The reset crossings had moved with the RTL, which now registers the
lanes' core reset once for each lane (``u_rst_lane_stage*``), and their
entries were changed to match. The staging synchronizers still read as
having logic between their stages, now naming the second stage's scan input
from its chain neighbour. Power and the static drop could not run, because
the workload bench failed on that netlist (``llr_ready`` low for one cycle on
lane 5), so the denser grid's drop is not measured.

.. code-block:: text

   FAIL  structure    7 of 9 items passed, 99 s
   FAIL  crossings    7 of 10 items passed, 201 s
   PASS  rtl          6 of 6 items passed, 248 s
   PASS  grid         7 of 7 items passed, 332 s
   PASS  electrical   19 of 19 items passed, 541 s
   ERROR power        0 of 1 items passed, 634 s
   ERROR ir           0 of 1 items passed, 634 s

The structure items that failed there are the two pending rows of the
entries just added, which were then removed.

