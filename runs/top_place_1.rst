=======================================
top_place_1: first placement of the top
=======================================

The first top RTL was synthesized with the placed lane as a hardened block
(its SS view and abstract) and the 22 SRAMs as macros, then floorplanned on
the die derived from that lane outline (88.56 x 86.94 um), and placed.

1. Result
=========

Synthesis gave 28,739 cells, 7,321 of them registers. The die came to
466.99 x 311.58 um with a keep-out of 76.43 x 95.26 um. The floorplan check
passed every item: pin sides, lane and SRAM orientation, keep-out (no cell,
obstructions on M1 to M5, no supply wire below M6), layers and the scan swap
(7,286 scan flip-flops, 26 first synchronizer stages plain).

The table sums the placement.

=====================  ============
Figure                 Value
=====================  ============
clk_core WNS           -59.3 ps
clk_core TNS           -4,887.8 ps
clk_dem WNS            +219.3 ps
clk_axi WNS            +329.7 ps
clk_fab WNS            +827.6 ps
Cell area              7,392.5 um2
Utilization            65.3% (macros included)
=====================  ============

2. Failing paths
================

The 177 failing endpoints fall in three groups, none of which repair can
shorten:

.. code-block:: text

   169 u_grant       grant_data port through the queue insertion logic
     7 u_datapath.u_line_arb   claims_q, from the per-port read addresses
     1 u_frame_alloc alloc_frame, from free_map through a 30-gate chain

The grant path starts at the port at 50% of the period and passes twelve
gates and buffers before the queue registers:

.. code-block:: text

   Startpoint: grant_data[21] (input port clocked by clk_core)
        472.86 v grant_data[21] (in)
        933.62 v _47038_/Y (AO33x2_ASAP7_75t_SL)

The frame allocator's free-frame search is built as a chain of OA331 and
AO331 gates across all 128 bits (932.1 ps at the register against 872.9 ps
required).

3. Next step
============

The three paths need RTL changes, since placement and repair cannot shorten
them: a register on the grant port ahead of the queue logic, a free-frame
search built as a tree, and a claim vector taken from registered addresses.

4. Not checked
==============

Hold, clock trees, routing and the shift mode's timing were not run.
