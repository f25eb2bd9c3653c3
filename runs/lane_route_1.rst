==================================================
lane_route_1: scan chains, clock tree and routing
==================================================

The placed lane of `lane_place_2 <lane_place_2.rst>`_ was taken through the
new stages: scan stitching after global placement, the clock tree with hold
repair at FF, global and detailed routing, and a repair on the routed
database. Each stage loads SS and FF, and scan enable is left free in the
layout's own timing from the tree on, so that the shift paths get hold
repair too.

1. Scan chains
==============

The eight chains follow the clock of their flip-flops, with the two clk_dem
chains first. Each clock's flip-flops are cut into slabs across the inner
edge, and each chain runs out along one half of its slab and back along the
other.

.. code-block:: text

   SCAN chain  0  clk_dem     649 flip-flops
   SCAN chain  2  clk_core    951 flip-flops
   SCAN stitch wire (Manhattan) 10205 um

2. Clock tree
=============

The first tree, with low-Vt BUFx6f to BUFx12f and clock wires estimated as
M5, reached 198 to 218 ps at SS by the tree builder's own estimate, against
the 160 ps that the specification gives the lane. The path to a late
register showed six buffer levels, the upper ones with a fanout of one to
four. A larger -max_skew, a slew target of 55 and 65 ps and a longer buffer
distance left the depth at six. Super-low-Vt BUFx12f to BUFx24 took about
20 ps off, and were kept. They are 2% of the lane's cells.

.. code-block:: text

   [INFO CTS-0901]  Latency 179.5 - 191.8 ps, skew 12.3 ps, largest slew at a register 34.5 ps
   [INFO CTS-0901]  Latency 168.9 - 175.4 ps, skew 6.5 ps, largest slew at a register 28.6 ps

3. Routing and repair
=====================

Global routing left one track of overflow and detailed routing ended with no
violation. The first reports of the routed lane showed a hold miss of 13 ps
at a scan input. That figure had no wire parasitics, because extraction alone
does not annotate the timer. The stages now write the extracted SPEF and read
it back. With it the routed lane read +31.3 ps of setup and +8.5 ps of hold,
and the repair on the routed database added 398 hold buffers to reach the
10 ps hold margin that the lane keeps for flat timing.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 31.287, total 0.000, hold slack 8.484, pins at or over limits 0.
   [INFO RSZ-0032] Inserted 398 hold buffers.

The table compares the routed lane before and after that repair, by the
layout's own timing on the extracted wires. The sign-off figures of the
rebuilt lane are in `signoff_lane_1 <signoff_lane_1.rst>`_.

=======================  ==============  ==============
Figure                   routed          after repair
=======================  ==============  ==============
Setup slack, SS          +31.3 ps        +31.2 ps
Hold slack, FF           +8.5 ps         +10.2 ps
Hold buffers added       none            398
Design area              4,891 um2       4,904 um2
Router violations        0               0
=======================  ==============  ==============

4. Open
=======

The lane's mean insertion, 166 ps at SS by sign-off, is 6 ps over the 160 ps
budget of the specification. The top's tree takes the lane's insertion
from its view, so the budget binds only through the top's insertion.
