====
Runs
====

Each run below decided something in the flow or the design. Slack is setup at
SS with ideal clocks and estimated wires, after placement and repair, for
clk_core unless a record says otherwise. Hold, global-route overflow and DRC
are not measured before clock tree synthesis and routing. From routing on,
slack is the worst over all clocks with propagated clocks and extracted
parasitics, hold is at FF, overflow is in tracks at the end of global
routing, and DRC counts the router's and the deck's violations.

The table lists the runs in the order they were made.

==========================  ==========  ================  ========  =========  =======  ========  ========  ===============
Run                         Level       Stage reached     WNS (ps)  TNS (ps)   Hold     Overflow  DRC       Cell area (um2)
==========================  ==========  ================  ========  =========  =======  ========  ========  ===============
`lane_place_1`_             harq_lane   placement         +40.2     0.0        not run  not run   not run   3,821.5
`top_place_1`_              harq_top    placement         -59.3     -4,887.8   not run  not run   not run   7,392.5
`top_global_place_1`_       harq_top    global placement  not read  not read   not run  not run   not run   7,796.8
`lane_place_2`_             harq_lane   placement         +40.9     0.0        not run  not run   not run   4,669.6
`top_place_2`_              harq_top    placement         +8.3      0.0        not run  not run   not run   7,472.2
`lane_route_1`_             harq_lane   GDS               +32.9     0.0        +10.9    1         0         4,934.3
`top_route_1`_              harq_top    GDS               -406.2    -12,458.6  +4.8     668       0         not read
`signoff_lane_1`_           harq_lane   sign-off          +32.9     0.0        +10.9    1         0         4,934.3
`signoff_lane_2`_           harq_lane   sign-off (pass)   +33.0     0.0        +10.2    1         0         5,088.9
`signoff_top_1`_            harq_top    sign-off          -337.0    -4,477.0   -298.7   663       0         8,043.1
`signoff_lane_3`_           harq_lane   sign-off (pass)   +33.0     0.0        +10.2    1         0         5,088.9
`top_route_2`_              harq_top    GDS               -81.5     -1,014.5   +12.5    not read  0         8,202.1
`top_route_3`_              harq_top    GDS               +12.8     0.0        +19.5    1,379     0         8,069.7
`signoff_top_2`_            harq_top    sign-off (stop)   -118.6    -903.4     -267.5   1,379     94        8,069.7
`signoff_top_3`_            harq_top    sign-off          -115.7    -908.1     -270.3   not read  0         8,317.0
`signoff_lane_4`_           harq_lane   sign-off (pass)   +33.9     0.0        +5.7     17        0         5,084.0
`top_clock_trunk`_          harq_top    clock tree        not read  not read   not run  not run   not run   not read
`top_route_4`_              harq_top    GDS               +20.6     0.0        +15.3    6         0         8,343.4
`signoff_lane_5`_           harq_lane   sign-off (pass)   +37.1     0.0        +13.2    1         0         5,216.7
`signoff_lane_6`_           harq_lane   sign-off (pass)   +37.1     0.0        +13.2    1         0         5,216.7
`top_route_5`_              harq_top    GDS               +11.4     0.0        +20.3    3         0         8,626.5
`signoff_top_4`_            harq_top    sign-off          -100.4    -780.3     -248.5   not read  0         8,626.5
`release_1`_                harq_lane   release (pass)    +37.1     0.0        +13.2    1         0         5,216.7
`release_1`_                harq_top    release (fail)    -100.4    -780.3     -248.5   not read  0         8,626.5
`top_clock_taps`_           harq_top    GDS (trial)       +4.8      0.0        +7.4     8         0         8,508.3
`top_route_reserve`_        harq_top    global route      +13.2     0.0        +25.0    3 to 4    not run   not read
`top_route_overflow`_       harq_top    GDS (trials)      +2.9      0.0        +27.1    0 to 933  0         not read
`lane_clock_tree`_          harq_lane   GDS               +30.7     0.0        +15.1    0         0         not read
`top_clock_entry`_          harq_top    GDS (trials)      +37.7     0.0        +15.0    9         0         not read
`signoff_lane_7`_           harq_lane   sign-off (pass)   +40.7     0.0        +15.0    0         0         5,131.3
`signoff_top_5`_            harq_top    sign-off          -20.3     -127.8     -197.3   9         0         8,173.2
`signoff_lane_8`_           harq_lane   sign-off (pass)   +40.7     0.0        +15.0    0         0         5,131.3
`signoff_top_6`_            harq_top    sign-off          -20.3     -127.8     -197.3   9         0         8,173.2
`release_1_1`_              harq_lane   release (pass)    +40.7     0.0        +15.0    0         0         5,131.3
`release_1_1`_              harq_top    release (fail)    -20.3     -127.8     -197.3   9         0         8,173.2
`top_clock_tail`_           harq_top    GDS (trials)      +32.0     0.0        +13.1    9         0         8,151.8
`signoff_lane_9`_           harq_lane   sign-off (pass)   +41.4     0.0        +14.8    0         0         5,131.5
`signoff_top_7`_            harq_top    sign-off          -50.4     -385.6     -196.3   9         0         8,151.8
`release_1_2`_              harq_lane   release (pass)    +41.4     0.0        +14.8    0         0         5,131.5
`release_1_2`_              harq_top    release (fail)    -50.4     -385.6     -196.3   9         0         8,151.8
`top_clock_balance`_        harq_top    GDS (trials)      +3.2      0.0        +27.1    0         0         not read
`signoff_lane_10`_          harq_lane   sign-off (pass)   +41.4     0.0        +14.8    0         0         5,131.5
`signoff_top_8`_            harq_top    sign-off          -51.2     -394.0     -196.7   0         0         8,460.5
`release_1_3`_              harq_lane   release (pass)    +41.4     0.0        +14.8    0         0         5,131.5
`release_1_3`_              harq_top    release (fail)    -51.2     -394.0     -196.7   0         0         8,460.5
`signoff_lane_11`_          harq_lane   sign-off (pass)   +41.4     0.0        +14.8    0         0         5,131.5
`signoff_top_9`_            harq_top    sign-off          -51.2     -394.0     -196.7   0         0         8,460.5
`top_eco_1`_                harq_top    ECO to GDS        +2.0      0.0        +15.9    not read  0         8,652.3
`signoff_top_eco_1`_        harq_top    sign-off (ECO)    -51.3     -390.0     -196.8   0         0         8,652.3
`release_1_4`_              harq_lane   release (pass)    +41.4     0.0        +14.8    0         0         5,131.5
`release_1_4`_              harq_top    release (fail)    -51.2     -394.0     -196.7   0         0         8,460.5
`release_1_4`_              harq_top    release (ECO,     -51.3     -390.0     -196.8   0         not read  8,652.3
                                        fail, disk full)
`release_1_4`_              harq_top    release (ECO,     -51.3     -390.0     -196.8   0         0         8,652.3
                                        fail)
`top_eco_2`_                harq_top    ECO to GDS        +2.1      0.0        +14.1    not read  0         8,660.0
`top_clock_feed`_           harq_top    GDS (trials)      +19.8     0.0        +15.5    not read  0         8,077.8
`signoff_lane_12`_          harq_lane   sign-off (pass)   +43.8     0.0        +15.1    0         0         5,149.4
`release_1_5`_              harq_lane   release (pass)    +43.8     0.0        +15.1    0         0         5,149.4
`signoff_top_10`_           harq_top    sign-off          +29.0     0.0        -191.4   0         0         8,077.8
`signoff_lane_13`_          harq_lane   sign-off (pass)   +39.1     0.0        +15.3    0         0         5,165.1
`signoff_top_11`_           harq_top    sign-off (fail,   +18.1     0.0        -211.1   0         0         8,352.5
                                        levels)
`signoff_lane_14`_          harq_lane   sign-off (pass)   +39.1     0.0        +15.3    0         0         5,165.1
`signoff_top_12`_           harq_top    sign-off          +18.1     0.0        -211.1   0         0         8,352.5
`release_1_6`_              harq_lane   release (pass)    +39.1     0.0        +15.3    0         0         5,165.1
==========================  ==========  ================  ========  =========  =======  ========  ========  ===============

.. _lane_place_1: lane_place_1.rst
.. _top_place_1: top_place_1.rst
.. _top_global_place_1: top_global_place_1.rst
.. _lane_place_2: lane_place_2.rst
.. _top_place_2: top_place_2.rst
.. _lane_route_1: lane_route_1.rst
.. _top_route_1: top_route_1.rst
.. _signoff_lane_1: signoff_lane_1.rst
.. _signoff_lane_2: signoff_lane_2.rst
.. _signoff_top_1: signoff_top_1.rst
.. _signoff_lane_3: signoff_lane_3.rst
.. _top_route_2: top_route_2.rst
.. _top_route_3: top_route_3.rst
.. _signoff_top_2: signoff_top_2.rst
.. _signoff_top_3: signoff_top_3.rst
.. _signoff_lane_4: signoff_lane_4.rst
.. _top_clock_trunk: top_clock_trunk.rst
.. _top_route_4: top_route_4.rst
.. _signoff_lane_5: signoff_lane_5.rst
.. _signoff_lane_6: signoff_lane_6.rst
.. _top_route_5: top_route_5.rst
.. _signoff_top_4: signoff_top_4.rst
.. _release_1: release_1.rst
.. _top_clock_taps: top_clock_taps.rst
.. _top_route_reserve: top_route_reserve.rst
.. _top_route_overflow: top_route_overflow.rst
.. _lane_clock_tree: lane_clock_tree.rst
.. _top_clock_entry: top_clock_entry.rst
.. _signoff_lane_7: signoff_lane_7.rst
.. _signoff_top_5: signoff_top_5.rst
.. _signoff_lane_8: signoff_lane_8.rst
.. _signoff_top_6: signoff_top_6.rst
.. _release_1_1: release_1_1.rst
.. _top_clock_tail: top_clock_tail.rst
.. _signoff_lane_9: signoff_lane_9.rst
.. _signoff_top_7: signoff_top_7.rst
.. _release_1_2: release_1_2.rst
.. _top_clock_balance: top_clock_balance.rst
.. _signoff_lane_10: signoff_lane_10.rst
.. _signoff_top_8: signoff_top_8.rst
.. _release_1_3: release_1_3.rst
.. _signoff_lane_11: release_1_4.rst
.. _signoff_top_9: release_1_4.rst
.. _top_eco_1: top_eco_1.rst
.. _top_eco_2: top_eco_2.rst
.. _top_clock_feed: top_clock_feed.rst
.. _signoff_lane_12: release_1_5.rst
.. _release_1_5: release_1_5.rst
.. _signoff_top_10: release_1_5.rst
.. _signoff_lane_13: release_1_6.rst
.. _signoff_top_11: release_1_6.rst
.. _signoff_lane_14: release_1_6.rst
.. _signoff_top_12: release_1_6.rst
.. _release_1_6: release_1_6.rst
.. _signoff_top_eco_1: release_1_4.rst
.. _release_1_4: release_1_4.rst

The lane quantizer count was chosen from trial syntheses, recorded in
`lane_quantizers <lane_quantizers.rst>`_.

The directed tests of the weaknesses left after RTL freeze, and the changes
that they led to, are recorded in `bench_weaknesses_top
<bench_weaknesses_top.rst>`_ and `bench_weaknesses_lane
<bench_weaknesses_lane.rst>`_.

The project's own checks of the targets that the sign-off command does not
measure, on the build that signoff_lane_6 and signoff_top_4 read, are
recorded in `own_checks <own_checks.rst>`_.

The aligned retransmission case of release 1.4, its cause and the fix are
recorded in `aligned_retx <aligned_retx.rst>`_, the surviving mutants of the
top's draw in `mutants_top <mutants_top.rst>`_, and the releases before 1.4
in `releases <releases.rst>`_.

The seed regression (``make regress``) and the causes of the lane bench's
random failures are recorded in `random_regression
<random_regression.rst>`_.

Release 1.5, the new layout of both levels from the mended RTL, its
sign-off runs and the seed regression on it are recorded in `release_1_5
<release_1_5.rst>`_, and the clock feed trials on its netlists in
`top_clock_feed <top_clock_feed.rst>`_. The top_clock_feed row gives the
flat timing of the kept trial, whose database is the release build's.

Release 1.6, the new layout of both levels with the last faults of release
1.5 mended, its sign-off runs and the seed regression on it are recorded in
`release_1_6 <release_1_6.rst>`_, and the feed trials on its netlists in
section 4 of `top_clock_feed <top_clock_feed.rst>`_.
