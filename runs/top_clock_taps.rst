=========================================================
top_clock_taps: the lanes' clk_core pins on a tree apart
=========================================================

The top's flip-flops are reached at up to 411.1 ps at SS (`own_checks
<own_checks.rst>`_ of the release build) against 350 ps. Trials at placement
traced this to the lanes' clock pins, and one structure was built to GDS in
commit ``c32bd8a`` and taken back in the next commit. Every trial started
from the placed top of the release build (``5_place``, the same database as
in `top_route_5 <top_route_5.rst>`_).

1. Cause
========

The tree builder balances each lane's clk_core pin against the top's
registers by the insertion of the lane view (146.5 to 176.3 ps between its
minimum and maximum clock tree path at SS). Lane 4's pin lies 475 um from
the port by the shortest Manhattan way, and no tree reached it in under
218 ps at placement. The whole tree is then held back by that lane. With the
lanes' pins taken off, the builder reached the top's flip-flops at 306.7 to
326.1 ps (placement estimate, SS), against 400.6 to 423.5 ps with them.

2. Trials at placement
======================

Each trial below was judged by the placement estimate at SS, late arrivals,
before repair. The first table gives the trees that kept the lane pins on
the builder's tree, with a skew on purpose set on the pins.

======================================  ====================  ====================
Tree                                    Top flip-flops (ps)   Lane pins (ps)
======================================  ====================  ====================
builder, all sinks (release flow)       400.6 to 423.5        203.3 to 218.0
builder, lane pins 60 ps late           352.9 to 369.4        221.9 to 239.7
builder, lane pins 90 ps late           342.1 to 361.5        245.3 to 261.6
builder, lane pins taken off            306.7 to 326.1        not connected
======================================  ====================  ====================

With the builder left to the top's registers, the lane pins were fed by a
tree of their own from the port. The next table compares those trees.

======================================  ====================
Lane pin tree                           Lane pins (ps)
======================================  ====================
builder, BUFx12f, BUFx16f and BUFx24    246.5 to 246.8
builder, BUFx12f and BUFx16f            238.3 to 239.6
H-tree of BUFx24                        249.1 to 255.7
H-tree of BUFx16f                       228.6 to 234.1
H-tree of BUFx12f                       220.3 to 224.6
H-tree of BUFx10                        252.0 to 256.6
H-tree of BUFx8                         280.1 to 284.4
======================================  ====================

The H-tree has a root at the port, a repeater below it at the north row's
inner edge, a centre at the pins' centroid, a west and an east branch, and
one tap between each pair of pins in a row, so every stage drives about
100 um. Three other placements of the repeater and the centre came out 0 to
12 ps later.

3. Trial to GDS
===============

Commit ``c32bd8a`` built the H-tree of BUFx12f in the flow's clock tree
stage and carried the top through routing, the ECO and the hold stage. The
own checks read it with routed parasitics (flat timing, func SS).

==========================================  ==================  ==================
Figure (SS, late arrivals)                  Release build       Trial
==========================================  ==================  ==================
top flip-flop insertion (limit 350 ps)      411.1               332.4
top flip-flops, earliest                    369.8               291.0
lane flip-flops                             343.3 to 403.2      373.5 to 402.6
lane to top (limit 100 ps)                  67.9                111.6
flat timing setup, func SS                  +7.9                -76.9
flat timing failing endpoints               0                   2,169
layout's own setup and hold at the end      +11.4 and +20.3     +4.8 and +7.4
global-route overflow (tracks)              3                   8
standard-cell area (um2)                    8,626.5             8,508.3
==========================================  ==================  ==================

Every failing endpoint of the flat run lies behind a clk_core port: 2,105
egress entries, 20 ``egress_reserved`` and 8 ``head_valid`` registers of the
lanes behind ``dec_ready``, and 36 entries of the grant queue behind the
grant inputs. The worst path is shown below.

.. code-block:: text

   Startpoint: dec6_ready (input port clocked by clk_core)
   Endpoint: u_lane6/u_page_ctrl.egress_reserved[2]$_SDFF_PP0_
    374.4  374.4   clock network delay (propagated)
    470.6  845.0 v input external delay
     71.3  964.7 v hold30133/Y (HB3xp67_ASAP7_75t_R)
     43.0 1007.6 v hold30134/Y (HB1xp67_ASAP7_75t_R)
           1283.5   data arrival time
           1206.6   data required time
            -76.9   slack (VIOLATED)

The port budgets count from the mean arrival of the clk_core registers. In
flat timing that mean is 374.4 ps, set by the lanes' 48,776 registers, while
the layout counts from the top's own registers at 291 to 332 ps, as the
sign-off command does at the top. The lanes' ``dec_`` registers then sit 60
to 80 ps behind the top's registers, against the 5% of the period (47 ps)
that the specification allows the port registers of one clock. The layout
padded the ``dec_ready`` inputs by up to 145 ps for hold against its own
budget, and those paths miss setup against the flat one. The grant inputs
miss the other way, since the top's registers capture them 80 ps before the
flat reference.

4. Outcome
==========

The flow keeps the builder's tree over all sinks, and top flip-flop
insertion stays open (`tb/pending`, clock_tree). On the trial's figures the
two clock limits alone could just both hold: a top tree 12 ps later (303 to
344 ps) would leave the lanes 99.6 ps behind it. The ``dec_`` registers
would still sit 60 to 80 ps behind the top's, and flat timing would still
fail. To keep them within 47 ps while the lane pins are reached at 218 ps
at best, the lane's own tree must take about 150 ps at most, against 184.2
to 201.5 ps for its present tree by the lane's placement estimate. No
setting of the lane's tree that was tried came below that (a slew aim of
60 ps gave 183.8 to 201.1 ps, and the larger buffers alone 189.4 to
206.8 ps), so closing the target means hardening the lane again with a
shorter tree. That was not done.

The lane's latest flip-flop on its routed database (signoff_lane_6) shows
where such a tree would save time. A third of the path lies in the clock
gate and the two levels behind it.

.. code-block:: text

   clkbuf_0_clk_core                  BUFx24_ASAP7_75t_SL   fanout  1    30.0 ps
   clkbuf_1_0__f_clk_core             BUFx12f_ASAP7_75t_SL  fanout  4    57.9 ps
   clkbuf_leaf_3_clk_core             BUFx12f_ASAP7_75t_SL  fanout 12    92.0 ps
   u_ingress.g_head[5].u_head_gate    ICGx1_ASAP7_75t_R     fanout  1   134.8 ps
   clkbuf_0__07408_                   BUFx24_ASAP7_75t_SL   fanout  3   166.1 ps
   clkbuf_leaf_1__07408_              BUFx12f_ASAP7_75t_SL  fanout 29   191.8 ps
   u_ingress.g_head[5].head_word[52]  clock pin                         195.4 ps

The clock gates are the smallest RVT cell, which the RTL's wrapper names
and the flow keeps from resizing, and each takes about 43 ps. Larger low-Vt
gates, placed where a gated group's leaves can hang on them directly, would
be the first change of such a lane tree. With all 70 clock gates swapped
before the tree, the lane's placement estimate read 174.1 to 196.1 ps with
ICGx2 SLVT, 165.5 to 188.3 ps with ICGx4 SLVT and 169.6 to 182.0 ps with
ICGx8DC SLVT, against 184.2 to 201.5 ps. Cluster sizes of 16 and 32, spans
of 20 to 80 um, a skew limit of 80 ps and a slew aim of 60 ps left it
between 183.8 and 208.5 ps. None of these reaches 150 ps alone.

5. Not checked
==============

The trial was not run through sign-off, and flat timing ran at func SS
only. The router left no violation, and the deck's DRC was not run. The placement figures of section 2 are estimates, and the routed
figures of the trial are not comparable with them.
