=====================================================
top_route_2: SLVT clock tree and SRAM clock buffers
=====================================================

The top was rebuilt from the frozen RTL around the lane of `signoff_lane_3
<signoff_lane_3.rst>`_, first with the flow of commit ``939a1b3`` and then
with two changes to the clock tree. Partial sign-off runs
(``--only crossings,slack,ir,clocks`` and ``--only mutants``) read each build.

1. First build
==============

With the tree's buffers in LVT, the top's flip-flops were clocked at up to
421 ps at SS in the flow's final report, and the SRAM clock pins, hung on the
nearest register leaf after the tree, at up to 503 ps. One leaf of clk_axi
drove 19 sinks and an SRAM write clock across the channel, which saw 168 ps
of slew.

.. code-block:: text

   421.13 source latency u_datapath.u_read_bcast.g_bus[0].bus_q[13]$_DFF_P_/CLK ^
   113.69         network latency u_lane1/clk_core
          503.41 network latency u_datapath.u_staging.g_prefetch_ram[0].u_ram.u_ram/rclk

The partial sign-off of that build gave these results.

=====================  ==================================================================
Check                  Result
=====================  ==================================================================
crossings              64 unlisted crossings from ``scan_in`` into the lanes' scan inputs,
                       since the functional mode's false path made the port
                       asynchronous. The staging synchronizers' clear read as logic
                       between stages.
slack                  Setup met on every clk_core, clk_axi and clk_fab path. The eight
                       ``llr_ready`` outputs miss by 120.7 ps and the 648 llr inputs miss
                       hold by 302.5 ps at SS (both against the ideal clk_dem edge).
mutants                24 of 30 caught (80%, 85% required)
ir                     not run, since the lane's whole run was not there yet
=====================  ==================================================================

2. Changes
==========

The tree is built from SLVT buffers, as in the lane, and each SRAM clock
pin gets a buffer of its own, a copy of the nearest leaf buffer with the same
clock and clock gates, placed at the SRAM's edge. Both stages of each
synchronizer stay plain at the top. The crossing entries name the scan
inputs into the lanes as static in the functional mode, and the AXI master's
page, beat and outstanding counters, which decide when a flush may clear the
staging queues, under the staging synchronizers' clears.

3. Trials of the tree builder's settings
========================================

Before the rebuild, the tree stage alone was run again on the placed database
with other settings of the tree builder, judged by the estimate after the
tree. None brought the tree's depth down. It stays at 11 to 12 levels from
the north edge to the spine's flip-flops, most of them with a fanout of one
to three. The SLVT build was kept as it is.

============================================  =================  ==========  ============  =========
Setting                                       clk_core latency   WNS (ps)    TNS (ps)      Buffers
============================================  =================  ==========  ============  =========
SLVT, as built                                124.8 to 434.9 ps  -110.4      -8,869.7      1,066
distance between buffers 80 um                137.7 to 455.3 ps  -134.1      -7,621.2      1,159
distance between buffers 150 um               as built           as built    as built      1,066
as 150 um, clusters of 20 sinks over 30 um    135.4 to 452.5 ps  -110.4      -9,046.0      1,421
clusters of 64 sinks over 60 um               126.2 to 429.4 ps  -110.4      -7,359.9      990
skew limit 70 ps                              as built           as built    as built      1,066
load ratio 1.2                                125.9 to 433.5 ps  -102.9      -10,991.2     1,020
load ratio 1.0, full capacitance              119.6 to 417.4 ps  -124.5      -6,500.1      988
============================================  =================  ==========  ============  =========

The lower latency is a lane's clock pin, reached early by the lane's own
insertion. The worst slack at this stage is that of the ``llr_ready`` outputs.

4. Result
=========

The routed SLVT build clocks the top's flip-flops at up to 381.8 ps in the
flow's final report, and the project's tree check, on flat timing at SS,
reads 396.0 ps at the top's flip-flops against 350 ps, a skew of 48.4 ps
(101.9 ps before) and 41.6 ps between lane and top flip-flops. The
page-buffer SRAM clock pins lie within 21.4 ps of the top's mean, against
20 ps. The partial sign-off of this build gave the results below.

=====================  ==================================================================
Check                  Result
=====================  ==================================================================
crossings              pass (11 of 11 items, the pending rows aside)
ir                     pass, with 1.04% on VSS and 0.90% on VDD against 2%, on the M6
                       and M7 grid of commit ``939a1b3``, which no run had measured
=====================  ==================================================================

Flat timing found three misses that the top's own timing did not show. The
demapper reset to lane 7's ingress reset synchronizers misses its bound of
one clk_dem period by 76.1 ps, because the top's constraint gave its wire the
whole period and the lane spends about 100 ps inside. Hold into the staging
register files misses by 9.8 ps at FF, where the repair, with both corners
loaded, had seen 12.5 ps in hand. A clk_core path from the line arbiter into
a bank pair's write data register misses setup by 29.1 ps, because the routed
repair stopped at the ``llr_ready`` outputs, which no repair can mend, and
left it. These three led to the build of `top_route_3 <top_route_3.rst>`_.

.. code-block:: text

   u_lane7/u_ingress.u_read_reset_sync.stage[1]$_DFF_PN0_/RESETN  1028.95 1105.07  -76.13 (VIOLATED)
   u_datapath.u_staging.g_spill_ram[0].u_ram.u_ram/raddr_in[3]     184.78  175.02   -9.76 (VIOLATED)
   u_datapath.g_pair[7].u_bank_pair.data_q[18]$_DFF_P_/D         1217.33 1246.41  -29.07 (VIOLATED)
