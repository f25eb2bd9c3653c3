=======================================================
top_clock_tail: late leaf groups of the top's clk_core
=======================================================

In release 1.1 the top's latest flip-flop came 15.4 ps after the top's mean
at SS (11.6 ps at FF) against 12 ps, and 362.2 ps after the port against
350 ps (`own_checks <own_checks.rst>`_ of the release 1.1 build). The late
registers were one group, the 128 data registers of bank pair 1, at 358.8 to
362.2 ps. Two steps now trim such groups, one at the tree stage and one on
the routed wires, and the lane's shorter tree
(`lane_clock_tree <lane_clock_tree.rst>`_, section 3) gives the room below
350 ps.

1. Cause
========

The flat clock path of pair 1's data registers at SS shows the gate of the
group as an RVT ICGx1 hung 94 um out on the 205 um net of a leaf buffer that
drives four other buffers. Its clock input arrives at 256.8 ps with a slew
of 55 ps, and the gate itself takes 41.6 to 47.1 ps. The group is 14.3 ps
late on average at SS and 5.5 ps at FF, because the RVT gate slows more from
FF to SS than the SLVT buffers around it. The prefetch write gate and line
port 4's gate have the same shape. Other late registers hang at the far end
of BUFx12f buffers that drive 12 to 15 loads over 100 to 125 um, with slews
of 50 to 60 ps.

2. Trim at the tree stage
=========================

After the tree is built, the leaf groups more than 5 ps after the level's
mean at SS or FF, by the placement estimate, are taken in turn. Each gets
every move on its clock path: a lower threshold for a clock gate on the way,
or a copy of a buffer with six or more loads, beside it, that takes the
farther half of its loads. The move that lowers the squared lateness most,
by 3% at least, is kept if neither corner's mean moves by more than 1.5 ps.
Larger buffers (BUFx16f, BUFx24) came later than BUFx12f here, gates and
leaves fed from a higher level delayed their siblings by up to 10 ps, and
copies placed among their loads lengthened the net above. On the release
1.1 lane the step made 13 moves (three gates to LVT, ten copies).

3. Gates on the routed wires
============================

With the shorter lane tree, the same step at the tree stage left the bank
pairs 0 and 4 late on the routed wires (15.6 ps after the mean at SS), since
the estimate reads long clock wires up to 12 ps off. The routed repair stage
now runs the trim again on the extracted wires with threshold moves alone,
which keep the footprint and need no new routing. It moved four gates to
SLVT (bank pairs 4 and 0, line port 4 and read broadcast bus 0).

The table compares the builds at SS unless named, read by the project's
clock-tree and flat timing checks.

========================================  ==========  ==========  ==========  ==========
Figure                                    release     tree-stage  with the    gates on
                                          1.1         trim        shorter     routed
                                                                  lane tree   wires
========================================  ==========  ==========  ==========  ==========
latest top flip-flop after mean, SS       15.4 ps     9.6 ps      15.6 ps     10.7 ps
latest top flip-flop after mean, FF       11.6 ps     10.5 ps     11.4 ps     11.7 ps
top flip-flop insertion                   362.2 ps    356.6 ps    350.7 ps    345.0 ps
lanes ahead of the top, SS                5.9 ps      3.7 ps      11.5 ps     10.6 ps
flat setup, SS                            +38.3 ps    +6.7 ps     +30.9 ps    +30.9 ps
top hold buffers (share of cell area)     7.22%       9.25%       6.28%       6.28%
========================================  ==========  ==========  ==========  ==========

With the tree-stage trim alone on the release 1.1 lane, the lanes led the
top by 3.7 ps and ``dec7_ready`` into lane 7's page control fell to +6.7 ps
of flat setup through a hold cell that the top's repair had put on it.

4. Not checked
==============

Each column is one build. The builder's tree moves by up to 15 ps between
builds that differ only in the trunk, and the latest flip-flop at FF stands
0.3 ps inside its limit in the last build. The moves were not tried on the
lane, whose tree stage they leave unchanged.
