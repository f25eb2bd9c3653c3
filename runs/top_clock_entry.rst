=========================================================
top_clock_entry: clock ports moved and balanced trunks
=========================================================

Release 1.0 fed the lanes' clock pins from the tree builder, with the ports
at x = 286.2 um. Lane 4's pin lay 475 um away and held the top's registers
back to 411.1 ps (`top_clock_taps <top_clock_taps.rst>`_). For release 1.1
the clock ports stand at x = 205.6 um, where the longest way to a lane pin
is 387 um, and each clock reaches the eight lane pins through a balanced
trunk of its own (specification, section 8.2). Every trial below was built
from the placed top through routing and the hold stage on the re-hardened
lane (`lane_clock_tree <lane_clock_tree.rst>`_), and read by the project's
own clock-tree and flat timing checks with routed parasitics.

1. Trunk shape
==============

The first trunk had five levels (root, split, row centre, branch, tap). The
tree builder built the top's tree from the port with the lane pins taken
off, and the trunk's root then drove it.

.. code-block:: text

   clk_core_trunk_root     BUFx16f   A    6.2  Y   27.6
   clk_core_trunk_split    BUFx12f   A   44.4  Y   71.6   wire 203 um
   clk_core_trunk_north    BUFx12f   A   89.5  Y  122.9   wire 208 um
   clk_core_trunk_south    BUFx12f   A   86.6  Y  117.1   wire 215 um
   clk_core_trunk_*_west   BUFx12f   A  134.8  Y  162.1   (south)
   u_lane0/clk_core        181.5     u_lane4/clk_core  171.9

The table compares the shapes by their routed lane pin arrivals at SS.

=================================================  ====================  ==========
Trunk                                              Lane pins (ps)        Spread
=================================================  ====================  ==========
five levels, root 18 um from the port              190.4 to 195.3        4.8 ps
four levels, rows' centres on the root             186.7 to 208.3        21.6 ps
five levels, root under the port                   171.7 to 181.7        10.1 ps
five levels, split 15 um north of equal length     166.6 to 174.8        8.2 ps
=================================================  ====================  ==========

Each stage takes about 28 ps of cell and 15 to 25 ps of wire. The shorter
trunk put all the rows' wire on the root, whose legs of 220 um cost more in
wire than the saved stage. BUFx16f and BUFx24 stages came 5 to 15 ps later
than BUFx12f by the global routes' estimate. The north row's centre and
branches were 6 to 8 ps slower than the south row's on equal wire, and the
split was moved 15 um north to even them.

2. The top's tree against the lanes
===================================

With the lanes' pins at about 170 ps and the lane's tree at 167 ps, the lanes'
registers come at 338 ps on average. The top's registers must come 0 to 20 ps
after them at SS and FF. The table gives the trials, at SS unless named.

==========================================  =======  =======  =======  =======  ========  ========
Top's tap and tree                          Lanes    Top      Ahead    Ahead    Latest    Flat
                                            mean     mean     SS       FF       after     setup
                                                                                mean SS   SS
==========================================  =======  =======  =======  =======  ========  ========
root, no delay                              360.1    299.8    -60.3    -49.2    14.3      -58.1
root, 3 RVT BUFx4f                          343.8    360.3    16.4     -10.3    14.1      not read
root, 5 SLVT BUFx4f, skew limit 15 ps       338.2    392.5    54.3     28.8     17.9      -34.3
root, 3 SLVT BUFx4f and a BUFx12f           338.7    346.1    7.4      -4.6     14.0      +2.0
as above, tree evened out after building    340.6    344.2    3.6      -7.1     12.4      +48.8
as above, ICGx4 SLVT gates in the top       337.7    343.8    6.0      -0.7     19.2      -1.3
root, 4 SLVT BUFx4f, ICGx4 gates            339.0    344.5    5.5      -2.1     19.3      not read
root, 3 SLVT BUFx4f and 2 BUFx12f           338.4    363.1    24.7     7.3      13.5      not read
split                                       350.3    362.0    11.6     6.8      14.9      +28.0
feed buffer beside the split, on the root   341.8    348.1    6.2      5.4      13.8      +33.7
==========================================  =======  =======  =======  =======  ========  ========

A chain of cells on the root scales 1.6 times from FF to SS (SLVT; 2.2 for
RVT) against 1.46 for the lanes, so a chain that sets the top 7 ps behind the
lanes at SS leaves it 5 ps ahead at FF. A wire from the split back to the
builder's root delays the top by the same at both corners. Driven by the
split itself, its load delayed the lane pins by about 12 ps. A feed buffer
beside the split, on the root's net, drives that wire instead and leaves the
lane pins as they were. A skew limit of 15 ps made the builder's tree
30 ps later with no nearer tail, and ICGx4 gates in the top widened it.
Evening out the tree after building brought its tail to 12.4 ps at SS but
13.5 ps at FF.

3. Outcome
==========

The flow keeps the five-level trunk with the split lifted 15 um and the
top's tree on the feed buffer beside the split. The figures of the release build are in the run
table and the specification, section 8.2. The top's insertion misses 350 ps:
with the lanes at 338 ps or later, the top's mean cannot come earlier, and
its latest register comes 11 to 15 ps after its mean. A lane tree of about
150 ps is needed (`lane_clock_tree <lane_clock_tree.rst>`_).

4. Not checked
==============

The trials ran flat timing in the functional mode at SS and FF only, and
each is one build. The builder's tree moves by up to 15 ps between builds
that differ only in the trunk, which is as much as some of the differences
above. No trial ran through sign-off.
