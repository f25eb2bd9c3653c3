=============================================
lane_place_2: the lane with five quantizers
=============================================

The lane RTL with ``QUANTIZERS`` at 5 was taken through the same flow as in
`lane_place_1 <lane_place_1.rst>`_, with no change to the settings.

1. Result
=========

Synthesis gave 24,539 cells, 7,021 of them registers, and 3,963.0 um2. SLVT
cells were 1.6% of the netlist (LVT 11.3%, RVT 87.1%). The outline followed
from that area:

.. code-block:: text

   OUTLINE netlist cell area            3963.0 um2
   OUTLINE scan flip-flop increase       511.5 um2
   OUTLINE final cell area (x 1.15)     5145.7 um2
   OUTLINE core area at 0.58             8871.9 um2
   OUTLINE core                      95.040 x 93.420 um
   OUTLINE die                       96.120 x 94.500 um

The swap replaced 7,007 flip-flops, and kept 10 first synchronizer stages and
4 reset synchronizer flip-flops plain. The worst endpoint of each clock was:

.. code-block:: text

   u_quant_array.g_quantizer[4].u_quantizer.level1_distance[16]/D   870.69  829.78   40.91 (MET)
   u_ingress.ready_q/D                                              947.28  778.59  168.69 (MET)

The table compares the two lane placements.

=====================  ==============  ==============
Figure                 lane_place_1    lane_place_2
=====================  ==============  ==============
Cells at synthesis     20,189          24,539
Die (um)               86.40 x 86.40   96.12 x 94.50
clk_core WNS           +40.2 ps        +40.9 ps
clk_dem WNS            +194.8 ps       +168.7 ps
TNS                    0.0 ps          0.0 ps
Cell area (um2)        3,821.5         4,669.6
Utilization            52.5%           52.6%
=====================  ==============  ==============

The stage checks passed on the global placement, the equivalence checker
proved its netlist equal to the RTL, and the floorplan check passed on both
stages. Early sign-off passed its lock, placement, exceptions and constrained
checks. Its sdc check failed only because the configuration names no port
budget for the lane's ports yet.

2. Note
=======

The outline is 4 um wider and 2.5 um taller than the 92 x 92 um that the
specification expects, because the five-quantizer netlist is larger than it
assumed.

3. Not checked
==============

Hold, clock trees, routing and the shift mode's timing were not run.
