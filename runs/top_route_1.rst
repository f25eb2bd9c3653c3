=================================================
top_route_1: the top's clock tree and routing
=================================================

The top was synthesized and placed around the views of the routed lane of
`lane_route_1 <lane_route_1.rst>`_, with the lane outline at 96.12 x 96.12 um
and the die at 500.90 x 334.26 um. Its own flip-flops were stitched into ten
chains (clk_fab 91, clk_axi 308, clk_core 8 x 937), and it was taken through
the same clock tree, routing and repair stages as the lane.

1. Clock tree
=============

The tree builder reaches each lane's clock pin early by the insertion that
the lane's view gives (about 175 ps at SS), and balances the top's own
registers with the lanes' registers. The lanes' pins are 480 um of wire
from the root at worst (lane 4, from the north edge between lanes 1 and 2),
and the builder could not reach them in under about 240 ps by its own
estimate. The top's registers were then balanced to about 410 ps.

.. code-block:: text

   [INFO CTS-0901]  Latency 220.5 - 417.3 ps, skew 196.8 ps, largest slew at a register 36.5 ps
   [INFO CTS-0901]  Latency 238.7 - 239.9 ps, skew 1.2 ps, largest slew at a register 38.1 ps

The builder's lower figure is that of the lanes' pins. Its estimate prices
clock wires by the layers that they will be routed on, so the tree's upper
levels (55 nets of clk_core, 14 of clk_dem, from the root to the last
buffer before the registers) are now held to M6 and M7 by the router. Once
routed, the lanes' pins came at 207 to 219 ps and the top's registers at 360
to 420 ps (late derate in), about 40 ps earlier than estimated. That is still
over the 350 ps that the top may have. The SRAM clock pins, hung on the
nearest register leaf after the tree, came at 396 to 472 ps.

2. Routing and repair
=====================

Global routing ended with 668 tracks of overflow, around the spine's centre
at (212, 212) um, where the arbiter, the scheduler and the read bus
registers meet. Detailed routing cleared the 6,420 violations of its first
pass and ended with none.

Repair on the global routes added 20,858 buffers on 19,919 nets, nearly all
for nets into or over the lanes and SRAMs, which the layout tool gives
sharper edges than any limit asks for (RSZ-9972). The top's cell count rose
from 31,873 at synthesis to about 75,000.

.. code-block:: text

   [INFO RSZ-9972] Found 20669 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 20858 buffers in 19919 nets.

The top now skips that repair on the global routes and leaves it to the
repair on the routed database, which runs it only where a limit is broken.
On the next build (lane outline 98.28 x 96.66 um, die 513.22 x 342.36 um)
the routed top had 7,435 pins at or over a limit before that repair, which
then took 3,085 buffers on 2,993 nets, and the top ended with 58,302 cells.

3. Timing
=========

Every functional path met setup at SS. Path 1 (SRAM to read bus register)
had +122.8 ps and the paths into the issue loop +92.3 ps, so no clock offset
was scheduled. The setup misses are all on scan ports in the functional
mode. A lane's scan output runs from the lane's inner edge to the west edge,
up to 400 um, and the port's 40% budget leaves too little of the period.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack -406.243, total -12458.570, hold slack 4.799, pins at or over limits 9.

The llr inputs' hold is referred to the ideal clk_dem edge, because the top
has no clk_dem register of its own, while the lanes capture the inputs some
400 ps later. The layout's repair leaves their hold to the port budgets
(an exception in the layout's own session only), since padding 648 inputs
by that much would take more area than the top has.

The table gives the figures after each stage of both builds, by the layout's
own timing (SS and FF loaded, 5% OCV, estimated wires before the last
column).

=====================  ===========  ===========  ===========  ===========
First build            placement    clock tree   route        repair
=====================  ===========  ===========  ===========  ===========
Setup WNS, SS          +28.1 ps     -387.1 ps    -459.7 ps    -406.2 ps
Setup TNS, SS          0            -5,915 ps    -26,395 ps   -12,459 ps
Hold WNS, FF                        +9.5 ps      +10.0 ps     +8.4 ps
Design area (um2)      106,362      106,421      108,393      108,613
=====================  ===========  ===========  ===========  ===========

=====================  ===========  ===========  ===========  ===========
Second build           placement    clock tree   route        repair
=====================  ===========  ===========  ===========  ===========
Setup WNS, SS          -42.6 ps     -411.9 ps    -372.6 ps    -323.2 ps
Setup TNS, SS          -81.9 ps     -14,161 ps   -13,926 ps   -5,079 ps
Hold WNS, FF                        +6.3 ps      +10.3 ps     +11.9 ps
Design area (um2)      108,520      108,576      109,403      109,615
=====================  ===========  ===========  ===========  ===========

On the second build the top's registers came at 380 to 440 ps (late derate
in) and the lanes' clock pins at 191 to 231 ps.
