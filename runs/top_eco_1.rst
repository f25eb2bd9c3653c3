=====================================================
top_eco_1: functional ECO of the routed top, release 1.4
=====================================================

1 Stage
=======

``make eco`` copies the sources, applies the patch of release 1.4 (the lane
pick and stage A order of ``top_desc_table`` and the top bench's run
``aligned_retx``), synthesizes the patched top with the frozen top's script,
finds the endpoints whose function changed, and edits the routed database of
release 1.3 in two layout stages: the patch itself with its placement,
incremental routing and repair on global routes (``1_function``), then the
repair on extracted wires (``2_repair``). It finishes with fill, DEF, netlist,
parasitics and GDS, and ``make eco-equivalence`` proves the ECO'd netlist equal
to the patched RTL. The stage and the specification's description of it are
in Tyree-HARQ specification, section 14. Every trial below started from the
same release 1.3 database, which make rebuilt byte for byte.

2 Trials
========

2.1 Trial patch
---------------

The stage was first built on a one-line trial change (the descriptor macro
selected by index bit 0 XOR bit 6). It moves half the descriptors between the
macros, so 442 endpoints changed. A cone copy of the stage's own, which
keeps matching gates and proved nets and copies the rest of each changed
cone, needed about 1,500 gates and closed at +0.3 ps. The layout tool's own
netlist update made the same change with 3 gates in and 3 out, 21 repair
buffers and 51 nets rerouted, setup +2.7 ps at SS and hold +26.1 ps at FF,
and the sign-off command's frozen and equiv checks passed on it. The stage
takes the tool's update where the tool has one, and the cone copy stays as
the fallback.

2.2 First run of the release patch: a start cell moved
------------------------------------------------------

.. code-block:: text

   [INFO ECO-0023] Of 86015 cells 314 go and 1121 come; 314 pins of cells that stay change nets
   Error: eco_function.tcl, 329 start cell _52514_ moved from 185274 166860 to 189810 167298

Synthesis numbers its gates afresh, and the patched netlist's ``_52514_`` is
an OA331 where the routed top's ``_52514_`` is an AO21. The tool pairs cells
by name, so it rebuilt the routed gate as another one and the placer moved
it. Gates of the new netlist whose name meets a routed gate now take a new
name, so that only registers and blocks pair by name.

2.3 Second run: the lane pick path 100 ps short
-----------------------------------------------

.. code-block:: text

   worst setup at SS                -99.9 ps before repair,     -99.9 ps after
   Ends under 0.0 ps of setup: 59
     u_desc_table.lane_candidate_op[0]$_SDFF_PP0_/D

All 59 late endpoints were the bits of the lane candidate's operation. The
masked pick put the macro compare of each lane's next entry against the
operation in stage C in series with the round-robin search, ahead of the
59-bit operation select (release 1.3 had +80.6 ps there in flat timing). The
patch now makes the compare a cycle ahead, against the operation that moves
from stage B into stage C, and registers it for both queue entries of each
lane. The order that it gives is the same, and ``aligned_retx`` still passes
with no cycle low.

2.4 Third run: 1.3 ps short through held start cells
----------------------------------------------------

.. code-block:: text

   worst setup at SS                -11.0 ps before repair,      -1.3 ps after
     u_desc_table.lane_wait[4] -> ... _53462_ (OA332x1_ASAP7_75t_L) ... hold50043 (HB1xp67) -> lane_candidate_op[39]

The repair holds the start cells, and the remaining paths ran through start
gates of the LVT and RVT sets. Gates on paths within 15 ps of setup now take
the SLVT cell of the same footprint, which moves nothing and needs no new
wire. This run reached +0.1 ps at SS, and its whole sign-off was started.

2.5 Fourth run: one leaf net with 65 sinks
------------------------------------------

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/SS: 5 pins over; worst clkbuf_leaf_158_clk_core/Y 65 (at most 32), clkbuf_leaf_160_clk_core/Y 38 (at most 32)
   FAIL  SS latest top flip-flop 14.1 ps after the top's mean (349.4 ps; limit 12)

The whole sign-off of the third run's layout failed its fanout items, and
the own clock-tree check failed, so the sign-off was stopped. The stage hung
each new register on the leaf net nearest to it, and 32 of the 59 lie
beside the registers of one leaf. Spreading them over leaves with room
(at most four each, under 30 sinks) took some to leaves 60 um away and the
latest top flip-flop to 357.2 ps, past the 350 ps limit. A leaf that would
pass 30 sinks now gets copies of its buffer on the same parent net, each
placed among up to 16 of the new registers: seven buffers, three of them
beside ``clkbuf_leaf_158_clk_core``. The swaps may now also take the
launching flip-flop, since the last path started at an LVT flip-flop.

3 Result
========

The figures of the final stage and of the own checks on its database
(run own_checks_eco) are listed below, against the routed top of release
1.3.

=====================================  ======================  =====================
figure                                 release 1.3 (start)     release 1.4 ECO
=====================================  ======================  =====================
cells added                                                    2,786: 1,435 of the
                                                               patch, 7 clock
                                                               buffers, the rest
                                                               repair buffers
cells removed                                                  712
start cells resized                                            25 (threshold only)
start cells moved                                              0
new registers                                                  59, off the scan
                                                               chains
changed endpoints                                              168 (118 new)
flat setup at SS                       +11.5 ps                +5.0 ps
flat hold at FF                        +15.0 ps                +15.0 ps
top insertion at SS                    345.7 ps                346.8 ps
latest top flip-flop after the mean    10.8 ps SS, 11.9 FF     10.8 ps SS, 11.4 FF
hold-buffer area                       7.00%                   6.85%
SLVT share                             13.8%                   15.8%
equivalence with the patched RTL                               EQUIVALENT
=====================================  ======================  =====================

The ECO touched the whole lane pick cone of ``top_desc_table``: synthesis
maps the changed logic afresh, and the tool's update replaced 712 gates with
1,435. The repair on global routes then added buffers for the new gates,
which sit on free sites beside the start logic. At FF the top's latest
flip-flop moved from 11.9 to 11.4 ps after the mean, because the new
registers on the copied leaf buffers raise the mean by 0.6 ps while the
latest flip-flop moves by 0.2 ps. The sign-off figures of the ECO'd top are
in the record of its whole sign-off.

4 Not covered
=============

The 59 new registers are plain flip-flops outside the scan chains
(specification, section 14.3), and the floorplan check's scan target fails
on them. The lane pick path has 5.0 ps of setup in flat timing at SS and is
made of SLVT gates from end to end.
