=================================================
top_route_3: the top that the whole run read
=================================================

The top was rebuilt with the three changes that the flat timing of
`top_route_2 <top_route_2.rst>`_ called for, on the flow of commit
``f0d13b2``, around the lane of `signoff_lane_3 <signoff_lane_3.rst>`_.

1. Changes
==========

The top's constraints now give the wire from ``rst_dem_n`` to the lanes'
pins three quarters of the clk_dem period, and leave the lanes the rest for
their way to their reset synchronizers. The layout's own repair leaves the
``llr_ready`` outputs' setup to the port budget, as it already did the llr
inputs' hold, so that the routed repair no longer stops at ends that it
cannot mend. Hold repair keeps 25 ps in hand in place of 10 ps.

2. Results
==========

The table compares the flow's final report and the project's flat timing of
the two builds, at SS for setup and FF for hold.

==============================================  ===============  ===============
Figure                                          top_route_2      top_route_3
==============================================  ===============  ===============
worst setup, flow's report (all clocks)         -81.5 ps         +12.8 ps
worst setup, flow's report, clk_core            -29.1 ps         +12.8 ps
worst hold, flow's report                       +12.5 ps         +19.5 ps
flat setup, func SS                             -76.1 ps         +27.7 ps
flat hold, func FF                              -9.8 ps          +1.4 ps
rst_dem_n at lane 7's pin                       970 ps           545 ps
hold-buffer area                                4.78%            7.00%
SLVT share of cells                             12.2%            17.4%
top flip-flop insertion, SS                     396.0 ps         397.5 ps
top skew, flip-flops and SRAM clock pins        48.4 ps          52.8 ps
==============================================  ===============  ===============

The flow's worst setup in top_route_2 was the ``llr_ready`` outputs', which
this build no longer repairs. The tree is the same as in top_route_2, within
a few ps. The top's cells take 8,070 um2 of the core, with the lanes and
SRAMs 63% of it.

Flat timing passes in both modes at SS and FF. The project's tree check
still fails on the insertion at the top's flip-flops (397.5 ps, 350 ps
allowed) and on the latest page-buffer SRAM clock pin, 21.6 ps behind the
top's mean where 20 ps is allowed. The whole sign-off of this build is
`signoff_top_2 <signoff_top_2.rst>`_.
