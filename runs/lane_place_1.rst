=========================================
lane_place_1: first placement of the lane
=========================================

The first lane RTL that synthesized (four quantizers) was taken through
synthesis, floorplan, power grid, scan swap, global placement and placement
with repair, with the functional constraints at SS.

1. Result
=========

Synthesis gave 20,189 cells, 5,790 of them registers, and 3,242.3 um2. The
floorplan derived the outline from that area as the flow prints it:

.. code-block:: text

   OUTLINE netlist cell area            3242.3 um2
   OUTLINE scan flip-flop increase       421.8 um2
   OUTLINE final cell area (x 1.15)     4213.7 um2
   OUTLINE core area at 0.58             7265.0 um2
   OUTLINE core                      85.320 x 85.320 um
   OUTLINE die                       86.400 x 86.400 um

The swap replaced 5,776 flip-flops. Ten first synchronizer stages stayed
plain, and the four reset synchronizer flip-flops have an asynchronous clear
and no scan twin.

The worst endpoints of each clock after placement were these:

.. code-block:: text

   dec_valid (output)                            395.29  355.10   40.19 (MET)
   u_ingress.ready_q$_SDFF_PP0_/D (SDFHx2_...)   947.19  752.35  194.84 (MET)

The table sums the placement.

=====================  ============
Figure                 Value
=====================  ============
clk_core WNS           +40.2 ps
clk_dem WNS            +194.8 ps
TNS                    0.0 ps
Cell area              3,821.5 um2
Utilization            52.5%
=====================  ============

The stage checks passed on the global placement (no unconstrained endpoint,
every constraint query matched, every supply pin connected), and the
equivalence checker proved that netlist equal to the RTL with scan enable
held at 0.

2. Decisions
============

The core reset enters the lane with a quarter of the period left to the top,
not the half given to the other page and configuration inputs. It gates the
lane's output valids, so a half on the input and 55% on ``dec_valid`` would
leave no time for the gate. At 25% the path ends 40 ps inside the period.

While the scripts were brought up, the stage check found supply pins of the
new scan flip-flops and of the buffers from timing-driven placement
unconnected. Each stage that adds cells now ends with ``global_connect``.

3. Not checked
==============

Hold, clock trees, routing and the shift mode's timing were not run. The
outline rests on the 15% growth of the specification and will be derived
again from the routed lane.
