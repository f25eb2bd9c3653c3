==================================================
top_clock_feed: the top's tree behind a new netlist
==================================================

The first full layout of the release 1.5 top (commit ``0f0b49a``, the
release 1.5 patch taken into the RTL, on release 1.3's lane) met flat timing
but failed the own clock-tree check. The top's tree came out about 16 ps
later than release 1.3's, so its latest flip-flop missed the insertion limit
and the lanes ran ahead of the top by more than the window allows.

.. code-block:: text

   FAIL  top flip-flop insertion 362.4 ps (limit 350)
   FAIL  SS lane flip-flops ahead of the top's by 28.1 ps (means: lanes 322.9 over 48776, top 351.0 over 8333; window 0 to 20)
   FAIL  FF lane flip-flops ahead of the top's by 24.9 ps (means: lanes 221.8 over 48776, top 246.8 over 8333; window 0 to 20)

1 Cause
=======

The tree builder made eight levels of buffers for the top's 8,333
``clk_core`` sinks, where release 1.3's 8,274 sinks got seven (``CTS-0017``
in the tree stage's log). The estimate after the tree stage put the top's
mean at 366.3 ps at SS, against 343.1 ps for release 1.3's netlist in the
same flow. The lanes' trunk was unchanged (373.1 to 403.1 um from the root
to the lane pins), so the lanes' mean stayed at 322.9 ps.

The builder's root, near the port, is driven by a feed buffer on the trunk
root's net. That feed stood beside the split, about 120 um of wide wire
from the builder's root, which suited seven levels. The feed's wire is the
one place where the top's tree is set against the lanes' without changing
the builder's balance, since it delays every top sink alike.

2 Fix and runs
==============

The feed now stands ``lane_trunk_feed_lift`` north of the split. The trunk
script moves it clear of the lane macros along x, so it lands in the
channel between lanes 0 and 1. Each trial rebuilt the top from the
floorplan on the same RTL and lane and ran the clock-tree check, which also
runs flat timing at SS and FF.

=====================  ==========  ==========  ==========
figure                 lift 0      lift 45 um  lift 90 um
=====================  ==========  ==========  ==========
feed wire to the root  about 120   about 94    about 49 um
top's latest flop, SS  362.4 ps    357.0 ps    341.4 ps
top's mean, SS         351.0 ps    345.8 ps    330.0 ps
lanes ahead, SS        28.1 ps     23.1 ps     10.3 ps
lanes ahead, FF        24.9 ps     16.5 ps     5.2 ps
flat setup, SS         +12.7 ps    +22.4 ps    +18.3 ps
flat hold, FF          +15.0 ps    +8.1 ps     +15.0 ps
clock-tree check       FAIL        FAIL        PASS
=====================  ==========  ==========  ==========

The delay per micron of the feed's wire is not linear in these trials,
because the first step also moved the feed 26 um west and added a branch to
the root's net.

3 The mended lane and top
=========================

The release netlists (the descriptor pipeline's aging and lane pick, and the
lane's synchronized demapper reset) changed both trees. The builder made
nine levels for the top's 8,345 sinks, and the new lane's first clock
branch stands 55 um from its pin where release 1.3's stood 48 um, so each
lane's pin drives 62 um of its own wire instead of 51 and the lane pins
came 6 to 9 ps later (189.8 to 200.6 ps at SS). With the lift at 90 um the
top then ran 3.9 ps ahead of the lanes. Three trials on the same netlists,
each rebuilt from the floorplan, are listed below.

=====================  ==========  ==========  ==================  ==================
figure                 lift 90     lift 70     lift 70, tail 3.5   lift 60, tail 3.5
=====================  ==========  ==========  ==================  ==================
lane pins, SS          189.8-196.5 196.0-200.6 198.7-210.8         not read
lanes' mean, SS        335.3 ps    339.9 ps    346.9 ps            335.0 ps
top's mean, SS         331.4 ps    339.8 ps    340.1 ps            342.4 ps
top's latest, SS       340.5 ps    349.0 ps    350.8 ps            351.4 ps
lanes ahead, SS        -3.9 ps     -0.1 ps     -6.8 ps             7.4 ps
lanes ahead, FF        -3.5 ps     1.1 ps      -4.0 ps             6.0 ps
top's latest, FF       12.8 ps     11.3 ps     not read            12.7 ps
                       after mean  after mean                      after mean
clock-tree items      3           1           4                   2
=====================  ==========  ==========  ==================  ==================

The lanes' mean moves by up to 12 ps between trials whose only change is at
the top, through the routes of the trunk's last legs and the taps'
thresholds, so the window between the lanes' mean and the top's insertion
limit, under 1 ps wide in these builds, cannot be hit by the feed alone. A
tighter tail aim (3.5 ps for 5) did not shorten the top's spread. The lift of
70 um is kept, with the lanes 0.1 ps behind the top at SS, which the
clock-tree check fails and ``tb/pending`` lists. Flat timing of that trial
passed at +19.8 ps setup at SS and +15.5 ps hold at FF.

4 Release 1.6 netlists
======================

Release 1.6 changes the lane's page control (a short register and a compare)
and the top's line arbiter and lane pick (28 flip-flops). With the feed at
70 um, the first build of the release 1.6 lane with release 1.5's top RTL
put the top's mean 13 ps before the lanes'. The top's tree moves by up to
16 ps between netlists that differ this little, so the feed was set from
two builds of the final netlists that differ only in the feed, each built
from RTL with the same placement. The feed's wire moves the top's tree by
0.36 ps per um at SS and 0.33 ps per um at FF, close to the lanes' own
scaling between corners, where a threshold step on the feed buffer moves
SS 2.8 times as far as FF (+5.0 and +1.8 ps for LVT, measured on the lift
75 database).

=====================  ==============  ==============  ==============
figure                 lift 40         lift 75         lift 60
=====================  ==============  ==============  ==============
top's mean, SS         345.2 ps        333.1 ps        337.9 ps
lanes' mean, SS        352.1 ps        335.0 ps        335.0 ps
lanes ahead, SS        -6.9 ps         -1.8 ps         3.0 ps
lanes ahead, FF        -7.4 ps         -3.5 ps         1.5 ps
top's latest, SS       357.3 ps        343.1 ps        352.3 ps
lane pins apart, SS    12.3 ps         8.6 ps          13.2 ps
flat setup, SS         +1.4 ps         +1.8 ps         +5.5 ps
clock-tree items      6               2               4
=====================  ==============  ==============  ==============

From the lift 75 build, the window asks the top 3.5 to 6.9 ps later at FF
and SS, which is a lift of 59 to 61 um. At 60 um the window is met at both
corners, as computed. Its other misses do not come
from the feed. The trunk's north-west branch of both clocks took a detour
of 15 and 11 um on M6 and M7 beside the other clock's leg to the same two
lane pins, so lanes 0 and 1 see their clocks 11 ps after the other lanes,
which also widens the spread of the llr capture registers at FF to 12.2 ps.
The routed threshold balance slows one tap at a time and cannot narrow a
spread that one late pair sets. The lift 40 build shows the same kind of
detour on the split net (248 um for 196 um), and the lift 75 build on the
south-west branch, where the spread still stayed within 10 ps. The top's
latest flip-flop came 14.4 ps after its mean, a leaf group that the tail
step's threshold moves did not reach, so the top's latest flip-flop is at
352.3 ps. These items are listed in ``tb/pending``. Flat timing across both
levels passes.

The lane was then laid out again to hold its ``llr_ready`` output to the
top's budget, and its new views moved the top's tree once more. With the
same top netlist at 60 um, the top's mean came 5.5 ps before the lanes' at
SS (2.3 ps at FF), the trunk kept the lane pins within 3.0 ps, and flat
setup read -4.4 ps on the ``dec_ready`` paths. The sensitivity above asked
for a lift near 40 um, and builds at 38 and 42 um were made side by side on
eight threads each.

=====================  ==============  ==============  ==============
figure                 lift 60         lift 42         lift 38
=====================  ==============  ==============  ==============
top's mean, SS         325.3 ps        330.3 ps        330.3 ps
lanes' mean, SS        330.8 ps        332.5 ps        333.6 ps
lanes ahead, SS        -5.5 ps         -2.2 ps         -3.4 ps
lanes ahead, FF        -2.3 ps         0.3 ps          -1.2 ps
top's latest, SS       339.6 ps        349.0 ps        344.0 ps
latest after mean, SS  14.2 ps         18.7 ps         13.7 ps
lane pins apart, SS    3.0 ps          6.5 ps          3.0 ps
flat setup, SS         -4.4 ps         +9.7 ps         +7.2 ps
clock-tree items      3               5               3
=====================  ==============  ==============  ==============

The top's mean did not follow the lift this time: both builds put it at
330.3 ps, and the lanes' mean moved by 1 ps between them through the
routes of the trunk's last legs. The lift of 38 um is kept, because it
meets flat timing with the fewest misses. It leaves the lanes 3.4 ps
behind the top at SS and 1.2 ps at FF, and the top's latest flip-flop 13.7
ps after its mean, against the clock plan's 0 to 20 ps and 12 ps. These
three items of the own clock-tree check are listed in ``tb/pending``. The
top's tree moved by up to 16 ps between builds whose inputs differ only
slightly, more than the window is wide, so a feed set by hand cannot hold
it.
