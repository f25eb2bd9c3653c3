=================================================
top_route_5: the rebuilt top with its hold stage
=================================================

The top was rebuilt from a clean checkout by ``make signoff``, on the
outline and placement settings of `top_route_4 <top_route_4.rst>`_ and
around the lane of `signoff_lane_6 <signoff_lane_6.rst>`_. Three things
changed since top_route_4. The RTL takes the fixes of three failing directed
tests (`bench_weaknesses_top <bench_weaknesses_top.rst>`_). The repair on the
routed database reads the constraints after the parasitics, so each port
budget counts from the routed tree's mean arrival as sign-off does. A hold
stage after that repair (``8_eco_hold``) then mends every hold end left
under 10 ps at SS and FF.

At commit ``2b699a5`` the build stopped at the top's clock tree stage,
because ``build/harq_lane/harq_lane_ff.lib`` did not exist yet. The tree,
route and repair stages load the slow and the fast corner, so they read the
lane's FF view. The makefile did not list that view among their inputs, and
in a clean checkout it was built only for the top's sign-off, after the
layout. Commit ``39ace99`` makes the top's floorplan, and with it every
later layout stage of the top, depend on the lane's TT and FF views and
changes nothing else, and the top was then built in the same folder. Its
netlists, DEF, parasitics and reports are byte for byte those of the top
that the project's own checks had read before in the working checkout. The
figures below are the flow's own reports (routed parasitics, setup at SS and
hold at FF) and the project's own checks on this database.

1. Hold after the routed repair
===============================

The flat timing of top_route_4 missed hold at FF by up to 2.3 ps on the AXI
read data capture registers. The routed repair had read the port budgets
before the parasitics, so it counted the AXI inputs from the placed tree and
saw them 28 ps better than sign-off does. With the constraints read after
the parasitics, the repair sees those paths short and mends them. It found
524 hold ends short of its margin, the worst at -6.1 ps on
``u_datapath.u_axi.capture_data_q[9]``, and ended at +20.4 ps on
``u_lane2/dec_ready`` with 3,153 hold buffers and 131 cells resized.

The hold stage that follows found nothing left to do. Its report
(``8_eco_hold.rpt``) lists no end under its 10 ps target before or after the
repair, and the stage inserted no delay cell:

.. code-block:: text

   Hold ends under 10.0 ps at SS, FF: 0
   stage        hold     setup  end
   Hold ends under 0 ps after repair: 0
   Design area 106699 um^2 65% utilization.
   worst slack max 11.4
   worst slack min 20.3
   tns max 0.0

The stage still routes the fillers again and extracts anew, so the flow's
final figures are those of its report, not those of the repair before it
(setup +13.2 ps, hold +25.0 ps). The worst hold end at FF is now
``u_lane2/dec_ready`` at +20.3 ps, and the flat timing of both levels meets
hold at FF by 15.1 ps, on ``llr1_data`` into lane 1. The AXI capture
registers have +28.0 ps at FF there.

2. Routing
==========

Global routing ended with 3 tracks over, on 3 gcell edges that all have free
tracks, from 6 in top_route_4. The tightest area, at x = 256.5 um and y =
204.1 um, asks for 122% of what detailed routing
can fill, and 2.5% of the die is over 100%. The incremental route of the
repair after it left 22 tracks over, which the detailed router took in. It
ended with no violation after 5,300 in its first pass, and the routed repair
and the hold stage also left none.

3. Result
=========

The table compares the two builds.

==============================  ===============  ===============
Figure                          top_route_4      top_route_5
==============================  ===============  ===============
Global-route overflow           6                3
Overflow after the repair       not read         22
Router violations               0                0
Worst setup, flow's report      +20.6 ps         +11.4 ps
Worst hold, flow's report       +15.3 ps         +20.3 ps
Hold ends under 10 ps before    no hold stage    0
the hold stage
Flat hold at FF                 -2.3 ps          +15.1 ps
Top flip-flop insertion, SS     398.6 ps         411.1 ps
Top skew                        32.4 ps          41.3 ps
Latest SRAM clock pin           -16.9 ps         -18.4 ps
Cell area                       8,343.4 um2      8,626.5 um2
Hold-buffer area                6.58%            7.58%
                                                 (10,440 cells,
                                                 653.5 um2)
==============================  ===============  ===============

The clock figures, the flat hold and the hold-buffer area are the project's
own checks (`own_checks <own_checks.rst>`_). The cell area is that of the
top's own cells, without fillers, decaps, taps, macros or lanes. The
hold-buffer area grew by one point with the hold buffers that the routed
repair now adds at the AXI inputs, and stays under the 10% limit. Setup at SS
lost 9.2 ps and the top's flip-flops see their clock 12.5 ps later than in
top_route_4. The insertion stays over its 350 ps limit, as listed in
``tb/pending``.

4. Not checked
==============

The flow's reports time each lane through its view, with the flow's own
extraction. The hold stage had nothing to repair on this database, so its
delay cells, which it adds only where the repair leaves an end short, were
not exercised here.
