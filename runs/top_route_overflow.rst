=====================================================
top_route_overflow: the last global-route overflow
=====================================================

Global routing of the release top (`top_route_5 <top_route_5.rst>`_) ends
3 tracks over its adjusted capacity on 3 gcell edges. Less reserve on M2 to
M5 (`top_route_reserve <top_route_reserve.rst>`_) only moved them. The
overflow was located on the release build's clock tree database
(``6_cts``), its cause traced, and changes to the routing set-up, the grid,
the floorplan and the placement were tried (sections 1 to 6), and none
ended global routing without overflow. Section 7 gives the setting that
does, adopted in release 1.3: long nets held to M6 and M7 through global
routing and the repair on it, and a second full route.

1. Location
===========

The congestion report of the route stage lists three edges, all on the
horizontal layers (two on M2 and one on M4 in the final summary).

.. code-block:: text

   comment: capacity:25 usage:26 congestion:1
   bbox = (164.1600, 216.6000) - (164.7300, 217.1700) on Layer -
   comment: capacity:23 usage:24 congestion:1
   bbox = (196.6500, 218.3100) - (197.2200, 218.8800) on Layer -
   comment: capacity:17 usage:18 congestion:1
   bbox = (164.1600, 218.8800) - (164.7300, 219.4500) on Layer -

The three gcells lie in the north band, the 24.5 um between the top edge of
the page-buffer SRAMs (y = 207.70 um) and the inner edge of the north lanes
(y = 232.20 um). They are 8.9 to 11.8 um above the SRAMs, not at an SRAM
edge or in a halo. The tightest area of the same route, (256.5, 204.1) to
(258.8, 206.3) um at the north-west corner of pair 4's even SRAM, is 122%
full but holds no overflow.

Both x positions are gcell columns of the M5 strap pairs (VSS at
x = 164.58 and 196.98 um, VDD 0.19 um east of it). The pair is tied down to
the M2 rails by a via stack on every rail, one each 0.27 um, and the M4
landing of each stack takes an M4 track. Such a column loses about two M4
tracks of twelve in every gcell row.

2. Cause
========

The north band is full on all three horizontal layers over x = 150 to
290 um, while the vertical layers there stay half empty. The table gives
the global router's use of the overflowing gcell at (164.4, 216.9) um in
tracks, blockages included.

=======  ==========  =====  =========
Layer    Direction   Used   Capacity
=======  ==========  =====  =========
M2       horizontal  15     15
M3       vertical    7      16
M4       horizontal  13     12
M5       vertical    8      12
M6       horizontal  9      9
M7       vertical    2      9
=======  ==========  =====  =========

The route guides give the number of crossings of a vertical line in each
band on M2, M4 and M6, where a net counts once on each layer. The north
band carries up to 1,122, against an estimated 1,170 tracks left after the
rails, the M6 straps and the reserve.

===========  ==========  ==========
x (um)       North band  South band
===========  ==========  ==========
120.0        858         633
150.3        933         646
164.4        1,082       775
167.0        1,122       not read
200.0        1,098       907
230.0        1,023       1,018
283.0        1,095       875
===========  ==========  ==========

Of the 1,025 nets behind the crossings at x = 164.4 um, 235 run
between two parts of bank pairs 0, 1 and 2. The placer put most of the
logic of those pairs near the spine's centre, at a median x of 228, 212
and 216 um, while their SRAMs stand between x = 12.7 and 179.2 um, so their
buffered buses run the length of the north band. Pairs 6 and 7 do the same
from the east (median x of 339 and 342 um). No pair has logic in the south
band. Among the other crossing nets are 114 of the read broadcast, 115 of
the prefetch scheduler and 95 of the descriptor table.

The SRAM edges are not the cause. The farthest end of an SRAM pin's net
lies a median 11.5 to 36.0 um from the SRAM, and at most two pins of an
SRAM reach more than 50 um. Room is left beside the band but not reached by
the routes. Over the north lanes, M6 carries 118 crossings in 95 um, and
over the SRAMs 454 in 84 um.

The band is so close to its limit that small changes decide where the last
tracks land. A reserve of 0.15 instead of 0.10 on M6 takes one M6 track
from each gcell and gives 213 tracks over. Without any M5 strap the route
still ends 4 over, at other places, so the strap columns only mark where
the full band overflows first.

3. Routing and grid trials
==========================

Each trial ran the route stage's global route alone (100 congestion
rounds, slow and fast corners loaded) on the release clock tree database.
The grid trials rebuilt the grid on that database with the given straps.
The table compares the overflow at the end of the global route.

==============================================  ===================
Change from the release flow                    Overflow (tracks)
==============================================  ===================
none                                            3
M6 reserve 0.05                                 3
M6 reserve 0                                    6
M6 and M7 reserve 0                             11
M6 reserve 0.15                                 213
M2 reserve 0.15                                 2
M2 reserve 0.25                                 11
M4 reserve 0.15                                 4
M4 reserve 0.25                                 9
M2 and M4 reserve 0.15, M6 0.05                 4
M3 and M5 reserve 0.20                          8
M7 reserve 0                                    7
routes without timing weights                   9
300 congestion rounds                           3
incremental pass after the route                3
M6 straps at offset 5.2 um (4 pairs a band)     14
M6 straps at offset 0.2, 4.8 and 5.6 um         6, 10 and 6
M6 offset 5.2 um and M6 reserve 0               4
M6 offset 5.2 um and M2 reserve 0.15            4
M6 offset 5.2 um, M2 and M4 reserve 0.15        3
M5 VDD and VSS straps 2.7 um apart              7
M5 straps at 10.8 um pitch                      13
no M5 straps (grid not usable)                  4
==============================================  ===================

Every trial that ended within a few tracks stopped after 23 to 26 rounds,
whatever the limit. The M6 offset of the release grid (2.0 um) puts five
strap pairs into each band, where offsets from 4.5 to 5.9 um put four, yet
that extra M6 room did not help either.

4. Floorplan and placement trials
=================================

Four changes that move cells were run from the floorplan or the global
placement through the clock tree stage, followed by the same global route.
The pair regions held each bank pair's logic over its own pair (from 8 um
west of the even SRAM to 8 um east of the odd one, between the lane rows)
during global placement. The split by band held the logic of the even pairs
in the north band and that of the odd pairs in the south band during global
placement. The spine was moved 1.08 um south, which widens the north band
by two rows, and the macro halo was narrowed from 2.0 to 1.0 um. The table
compares the stage reports and the overflow.

=======================  ===========  ===========  ===========  ==========
Trial                    Setup,       Setup,       Hold,        Overflow
                         placement    clock tree   clock tree   (tracks)
=======================  ===========  ===========  ===========  ==========
release flow             +47.7 ps     +11.4 ps     +24.4 ps     3
pair regions             -1,157.8 ps  -1,183.4 ps  +7.0 ps      933
pairs split by band      -469.9 ps    -512.2 ps    +10.9 ps     94
spine 1.08 um south      +40.5 ps     +0.2 ps      +24.1 ps     24
macro halo 1.0 um        +20.1 ps     -45.5 ps     +23.4 ps     21
=======================  ===========  ===========  ===========  ==========

The pair regions fail setup on the one-cycle paths between the centre and
the pairs (``u_datapath.g_pair[1].u_bank_pair.data_q[6]``), and the split
by band on the descriptor table's paths (``u_desc_table.b_op[55]``), so
the placer's choice of place for that logic is bound by timing. With the
spine moved or the halo narrowed, the overflow again lands on strap columns
of the north band (x = 175.4, 202.4, 218.6, 224.0, 234.8 and 245.6 um) and,
with the spine moved, also in the south band.

5. Result
=========

No change was adopted, and the route stage keeps its figures.

==============================  ===============
Figure                          top_route_5
==============================  ===============
Global-route overflow           3
Overflow after the repair       22
Router violations               0
Setup, route report             +13.2 ps
Hold, route report              +25.0 ps
Setup, hold stage report        +11.4 ps
Hold, hold stage report         +20.3 ps
==============================  ===============

The remaining overflow asks for fewer east-west nets through the north band
or more horizontal room in it. The placement of the outer pairs' logic
decides the first, and closing their one-cycle paths from the pair channels
needs a change in the pipeline or the floorplan.

6. Trials after release 1.1
===========================

Release 1.1 ends global routing 9 tracks over (M2 5, M4 4) on 9 horizontal
gcell edges, all on M5 strap columns of the bands beside the spine: five at
x = 207.48 um in the north band, others at x = 293.6 and 299.3 um (north)
and 234.3 um (south). The release 1.1 database was read again.

Each via stack from a rail to the M5 straps puts a 104 x 24 nm M4 pad off
the M4 tracks, which blocks two tracks. The adjusted M4 capacity of a gcell
is 11 tracks, 9 to 10 on a strap column, and 8 to 9 where the VDD and VSS
straps fall in one gcell, as at x = 207.48 um. The north band is also
packed with the top's flip-flops, whose M2 obstructions cover three of the
seven M2 tracks along each SDFHx1, so its adjusted M2 capacity ranges from 5
to 14 tracks a gcell. The cut at x = 207.5 um is the busiest, with about 930
track uses over the band's 43 rows against 870 to 900 at the neighbouring
strap columns. 668 of the 957 nets across it are buffered bus segments of
50 to 100 um, and the descriptor table's lane-entry logic (259 cells in a
5.4 um strip) and 82 of the prefetch scheduler's write-data nets sit there.
The clock trunks' north legs run on M6 in the same band, and with the
wide-wire rule taken off every clock net, as a diagnostic, the route ends 6
over. The router stops after 20 to 26 rounds once every remaining edge is
over its adjusted capacity, and any small change moves that end by about 3
tracks either way.

The table gives the overflow at the first global route and after the
repair's incremental route. Unless marked, each trial is a global route
alone on the release 1.1 tree database.

==============================================================  ============  ========================================
Trial                                                           Overflow      Timing or note
==============================================================  ============  ========================================
release 1.1 flow                                                9 / 21        route +33.5 ps, hold stage +37.7 ps
via stacks on the M3 and M4 tracks                              6 / 10
M6 straps 0.160 um wide, with stacks on the tracks              3 / 3         setup after repair +26.9 ps (estimate)
stacks on the tracks, VDD and VSS M5 straps 2.7 um apart        3
M3 straps in place of M5                                        3
routability-driven global placement                             9             placement unchanged
placement density 0.40, stacks on the tracks, M6 0.160 um       1             tree-stage setup +27.5 ps (+36.3)
placement density 0.35, stacks on the tracks                    1             tree-stage setup +6.7 ps
a second full route after the repair                            11
nets spanning 40, 50, 60 or 80 um held to M6 and M7             0, 0, 1, 13
the same at 50 um, held through detailed routing (full flow)    0 / 0         210,447 router violations, stopped
the same, let go before detailed routing (full flow)            0 / 0         flat setup at SS -1.8 ps (fails)
long nets with 100 ps of slack or more, stacks on the tracks    0 / 2
the same and a second full route (full flow)                    0 / 0         routed repair from -20.1 ps, not kept
nets spanning 50 um held to M4 to M7                            1 / 1
==============================================================  ============  ========================================

Only holding the long nets on M6 and M7 over the lanes and the SRAMs reached
zero, and the detours cost about 15 ps on the descriptor table's
lane-candidate paths and the decoder outputs, so that flat setup at SS
failed by 1.8 ps. Leaving the nets with less slack in the band brought the
overflow back to 1 to 7 tracks. The stacks on the tracks changed the grid,
and with it the placement and the clock tree.

The long nets at 50 um were then tried on the release 1.2 flow (shorter
lane tree and trimmed top tree), through GDS and the project's own checks.
Global routing of that build ended 1 track over, flat setup at SS passed
with +13.4 ps, and the clock-tree check failed on two items that pass in
the release 1.2 build: the top's latest flip-flop came 12.0 ps after the
top's mean at FF, and the lane pins 10.3 ps apart at SS. No change was
adopted.

7. Long nets held to M6 and M7, release 1.3
============================================

The trials of section 6 had reached zero only by holding the long nets on
M6 and M7. In the release 1.1 flow they cost flat setup, and in the first
trial on the release 1.2 flow the route ended 1 track over and two clock
items failed. Those trials held only the nets that spanned 50 um when the
route began, and routed once. The repair on the global routes then splits
long nets with its buffers, and its incremental route reroutes only around
its changes, so it ended 4 to 27 tracks over whatever the first route had
reached.

The route stage now holds every signal net whose pins lie 50 um or more
apart in x to M6 and M7, routes, repairs, takes the long nets again (the
repair's new nets included) and routes the whole top a second time. The
nets are let go before detailed routing, which follows their guides.

The table gives each trial's overflow in tracks at the first global route,
after the repair's incremental route and after the second full route, with
the worst setup slack on the global routes' parasitics after the repair and
after the second route (the layout's constraints, an estimate). Each trial
is a global route, repair and second route alone on the release 1.2 tree
database (``6_cts`` of the release 1.2 build).

=============================================================  =============  ==============================
Trial                                                          Overflow       Setup after repair, second
=============================================================  =============  ==============================
release 1.2 flow, with a second full route                     9 / 27 / 12    +19.8 ps, +13.3 ps
nets spanning 50 um with 100 ps of slack at placement (5,821)  2 / 6 / 1      +1.1 ps, -5.1 ps
nets spanning 40 um with 100 ps of slack (7,385)               2 / 3 / 3      +0.7 ps, -0.6 ps
nets spanning 50 um with 50 ps of slack; 58 others on M4-M7    1 / 0 / 0      +0.4 ps, -5.0 ps
nets spanning 50 um with 20 ps of slack; 5 others on M4-M7     0 / 23 / 0     +0.5 ps, +3.2 ps
every net spanning 50 um (6,192)                               0 / 4 / 0      +1.3 ps, -5.7 ps
=============================================================  =============  ==============================

The slack bound left out few nets and did not help, so every net spanning
50 um is held. Its estimate after the second route missed setup on the
decoder ready outputs of lanes 6 and 7 (-5.7 ps), which the repair on the
routed database mends.

That setting was then run through GDS and the project's own checks from
the top's floorplan, on the release 1.2 lane (trial build A). Trial builds
B and C reran the routed repair and hold stages on A's routed database
with the two balancing steps that `top_clock_balance
<top_clock_balance.rst>`_ records.

=====================================  ==============  ==============  ==============  ==============
Figure                                 release 1.2     A               B               C
=====================================  ==============  ==============  ==============  ==============
Overflow, first / repair / second      9 / 27 / none   0 / 4 / 0       0 / 4 / 0       0 / 4 / 0
Router violations                      0               0               0               0
Flat setup at SS                       +30.9 ps        +13.0 ps        +10.8 ps        +11.5 ps
Flat hold at FF                        +12.4 ps        +15.0 ps        +15.0 ps        +15.0 ps
Lane clk_core pins apart at SS         9.8 ps          10.0 ps         1.5 ps          1.7 ps
Top's latest flop after mean, SS / FF  10.7 / 11.7 ps  10.8 / 11.9 ps  10.7 / 11.9 ps  10.8 / 11.9 ps
Page-buffer SRAM pins off the mean     18.1 ps         19.8 ps         19.8 ps         14.4 ps
Top hold-buffer area                   6.28%           6.99%           6.98%           7.00%
=====================================  ==============  ==============  ==============  ==============

Build A ends global routing without overflow both times that detailed
routing reads, and passes every own check, but the lane pins' spread sits
on its limit and two other clock items pass by less than a ps. Builds B and
C bring the lane pins and the SRAM pins well inside their limits. The held
nets detour over the lanes and the SRAMs, and the flat setup margin falls
from +30.9 to +11.5 ps; the worst path is now a page-buffer response into
lane 4 (``u_lane4/u_egress.entry[66]``). The second route takes about 4 s.

Build C's settings are those of release 1.3, whose own build from an empty
folder gives the figures of `release_1_3 <release_1_3.rst>`_.

8. Not checked
==============

Each trial of sections 3 and 4 is one global route on one placement, and
none was routed in detail or timed after the repair. The clock ports at
their new position on the north edge were not part of them. The trials of
section 6 are one build each, and only the four marked full flow were
routed in detail. The trials of section 7 were run on the release 1.2 tree
database, and only builds A to C were routed in detail. No grid trial was
analysed for IR drop; the grid of release 1.3 is that of release 1.2.
