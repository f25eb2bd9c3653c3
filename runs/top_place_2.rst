===================================================
top_place_2: the top around the five-quantizer lane
===================================================

A later top RTL than that of `top_place_1 <top_place_1.rst>`_ was
synthesized around the views of the lane of `lane_place_2 <lane_place_2.rst>`_
and placed on the die derived from its outline, with no change to the flow's
settings.

1. Result
=========

Synthesis gave 30,025 cells, 7,379 of them registers. The die followed from
the lane:

.. code-block:: text

   OUTLINE lane                 96.12 x 94.50 um
   OUTLINE row of four lanes    408.48 um
   OUTLINE keep-out             82.05 x 102.82 um
   OUTLINE die                  502.85 x 335.34 um

The swap replaced 7,344 flip-flops, and kept 26 first synchronizer stages and
9 reset synchronizer flip-flops plain. Every clock met setup:

.. code-block:: text

   u_grant.ready_q/D                            888.06   879.75    8.31 (MET)
   u_lane1/llr_valid (harq_lane)                681.58   479.49  202.09 (MET)
   u_datapath.u_axi.writes_out_q[3]/D          1172.03   816.11  355.92 (MET)
   u_ahb.bus_addr[6]/D                         2392.47  1575.45  817.02 (MET)

The table compares the two top placements.

=====================  =================  =================
Figure                 top_place_1        top_place_2
=====================  =================  =================
Die (um)               466.99 x 311.58    502.85 x 335.34
clk_core WNS           -59.3 ps           +8.3 ps
clk_core TNS           -4,887.8 ps        0.0 ps
clk_dem WNS            +219.3 ps          +202.1 ps
clk_axi WNS            +329.7 ps          +355.9 ps
clk_fab WNS            +827.6 ps          +817.0 ps
Cell area (um2)        7,392.5            7,472.2
Utilization            65.3%              63.0%
=====================  =================  =================

The floorplan check passed on the global placement and on the placement.
Early sign-off passed its lock, placement, exceptions and constrained checks,
and its sdc check failed only on ports that the configuration gives no budget
yet (scan ports in both modes, and every port in the shift mode).

2. Note
=======

Timing-driven global placement added 34.6% to the top's cell area (to
8,123.8 um2), against 3.1% in the lane. Where these buffers go has not been
looked at yet.

3. Not checked
==============

Hold, clock trees, routing and the shift mode's timing were not run.
