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

The lift of 90 um is kept. The delay per micron of the feed's wire is not
linear in these trials, because the first step also moved the feed 26 um
west and added a branch to the root's net. The release build's figures are
in the release 1.5 record. The lift depends on the builder's depth, so a
netlist for which the builder makes seven levels again would need it
lowered.
