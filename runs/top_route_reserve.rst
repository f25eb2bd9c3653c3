=====================================================
top_route_reserve: less routing reserve on M2 to M5
=====================================================

Global routing of the release top (`top_route_5 <top_route_5.rst>`_) ends 3
tracks over its adjusted capacity on 3 gcell edges, and the incremental
route after the repair on global routes 22 over, every one with free tracks
left. The reserve that the adjustments keep for detailed routing was lowered
on M2 to M5 to see whether the rest would fit. Each trial ran the route
stage's global route, repair and incremental route on the release build's
clock tree database (``6_cts``), with the slow and fast corners loaded.

The table gives the adjustments and the overflow at both points.

=============================================  ==============  ==================
Adjustments (M2, M3, M4, M5, M6 and M7)        Global route    After the repair
=============================================  ==============  ==================
0.20, 0.25, 0.20, 0.25, 0.10 (release flow)    3               22
0.15, 0.25, 0.15, 0.25, 0.10                   4               2
0.10, 0.20, 0.10, 0.20, 0.10                   3               5
=============================================  ==============  ==================

The repair's estimate after the incremental route read +13.2 ps of setup
and +25.0 ps of hold in all three. Less reserve moves the last few tracks
but does not remove them, and the detailed router of the release build
closed its 22 with no violation, so the flow keeps its adjustments. The
overflow lies at the north row's inner edge and at the page-buffer SRAMs'
edges, where a placement change would be needed. That was not tried, and
the trials were not routed in detail.
