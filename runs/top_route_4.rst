=================================================
top_route_4: the top on the frozen outline
=================================================

The top was rebuilt around the lane of `signoff_lane_4 <signoff_lane_4.rst>`_,
which gives the die of 497.02 x 331.56 um (164,791 um2 against the goal of
164,800 um2). The first build, with the settings of `top_route_3
<top_route_3.rst>`_, ended global routing with 1,710 tracks of overflow, and
`top_route_3` itself had been detail-routed with 1,379. This record traces
the overflow and the fix. The runs used the RTL of commit ``d975884`` and
four threads each.

1. Where the overflow lies
==========================

The congestion report of the first build puts almost all of it in the two
bands between the spine and the lane rows, between x = 120 and 320 um, and
nearly all of it is horizontal: M4 946 tracks, M6 450, M2 288. The bands are
24.5 um high. The placement picture shows why: the top's logic gathers in
the north band west of the die's centre and in the pair channels below it,
where the lanes' write and read buses meet the line arbiter and the read
broadcast, while the east half of the north band and most of the south band
stay empty.

The table lists the overflow by region of the first build.

==============================  ==================
Region                          Overflow (tracks)
==============================  ==================
north band, x 120 to 320        1,334
south band, x 120 to 320        246
rest of the die                 130
==============================  ==================

2. Trials
=========

Each trial changed one thing that the map pointed to. The figures are the
overflow at the end of the first global route, and for the full builds
the detailed router's violations too.

==========================================================  ==============  ============
Trial                                                       Overflow        Detailed
                                                            (tracks)        route
==========================================================  ==============  ============
first build: density 0.60, reserve 0.25 on M2 to M7         1,710           0 violations
spine 6.5 um lower, north band 31 um, south band 18 um      2,333           0 violations
reserve 0.10 on M6 and M7 (global route only)               10
reserve 0.15 on M2 and M4, 0.10 on M6 and M7 (same)         1
reserve 0.15 on M2 to M7 (same)                             44
density 0.50, reserve 0.10 on M6 and M7                     10              0 violations
density 0.45, reserve 0.20 on M2 and M4, 0.10 on M6, M7     6               0 violations
==========================================================  ==============  ============

Lowering the spine moved the overflow into the south band (1,570 tracks
there), so the south lanes' buses need the band as it is. M6 and M7 were
used to 21% and 9% while the lower layers overflowed, and the uniform reserve
of 25% on them, on top of the M6 and M7 grid that the router already counts,
kept the router off them. With less reserve there the router moves the
long bus wires up, and the lower density spreads the logic along the band.

3. Result
=========

The flow now places at a density of 0.45 and keeps 0.20 of M2 and M4, 0.25
of M3 and M5 and 0.10 of M6 and M7 in reserve. Global routing ends with 6
tracks over on 6 gcells, one track each, on the upper and lower edges of
page-buffer SRAMs in pairs 2 to 4. A run with 400 rounds in place of 100
ended with 3. The detailed router closed them with no violation. This is
short of no overflow at the start of detailed routing, which the flow does
not yet reach.

The table compares the full builds with the first one (flow's reports,
routed parasitics, setup at SS and hold at FF).

==============================  ===============  ===============  ===============
Figure                          first build      density 0.50     density 0.45
==============================  ===============  ===============  ===============
Global-route overflow           1,710            10               6
Worst setup, flow's report      not read         +24.8 ps         +20.6 ps
Worst hold, flow's report       not read         +13.3 ps         +15.3 ps
Top flip-flop insertion, SS     not read         399.7 ps         398.6 ps
Top skew                        not read         41.5 ps          32.4 ps
Latest SRAM clock pin           not read         -16.5 ps         -16.9 ps
Hold-buffer area                not read         6.62%            6.58%
==============================  ===============  ===============  ===============

The flat timing of both builds missed hold at FF on the AXI read data
capture registers by up to 2.3 ps, the paths that the routed repair saw
28 ps better than sign-off because it read the port budgets before the
parasitics. That order is fixed in the ECO stage, and the hold stage after
it is the one that closes them (`top_route_5 <top_route_5.rst>`_).
