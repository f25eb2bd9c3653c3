===================================================
top_clock_trunk: hand-built trunks for clk_core
===================================================

The tree builder reaches the top's flip-flops at 378.4 ps at SS (routed,
`signoff_top_3 <signoff_top_3.rst>`_) against 350 ps, through 11 to 12
buffers from the north edge. Three structures of our own were built ahead
of the tree builder on the placed database of `top_route_3
<top_route_3.rst>`_, and judged after the tree and repair by the estimate on
placement, at SS. None came in earlier than the builder's tree, so the flow
keeps the builder's tree.

1. Where the time goes
======================

The latest top flip-flop of the builder's tree (``u_rst_lane_stage2``) was
traced at SS with routed parasitics. The first four buffers below the port
each drive one or two loads and carry the clock from the north edge towards
the spine, which takes 118 ps. The builder then splits the sinks two ways
at each level, so 8,100 sinks take eight more levels of about 28 ps.

.. code-block:: text

   clk_core (in)                                   5.5
   clkbuf_0_clk_core/Y     BUFx24_ASAP7_75t_SL    30.7
   clkbuf_1_0_0_clk_core/Y BUFx12f_ASAP7_75t_SL   60.1   fanout 1
   clkbuf_2_0_0_clk_core/Y BUFx12f_ASAP7_75t_SL   92.0   fanout 2
   clkbuf_3_0_0_clk_core/Y BUFx12f_ASAP7_75t_SL  117.8   fanout 1
   ...
   clkbuf_leaf_56_clk_core/Y                     359.3   fanout 29
   u_rst_lane.stage[1]/CLK                        361.6

The sinks' centre of mass lies at about x = 130 um, y = 205 um, while the
port is at x = 296 um on the north edge: the descriptor and staging macros,
the AXI and AHB ports and most of their logic sit in the west half.

2. Attempts
===========

Each attempt built the listed structure from SLVT buffers
(``BUFx24_ASAP7_75t_SL``, taps ``BUFx16f_ASAP7_75t_SL``) at positions found
by query (the port, the north row's lower edge, the SRAMs' upper edge, and
the sinks' locations), held it with dont_touch, and left the tree builder
the nets below it.

========================================  ==================  ====================  ==========
Structure                                 Top flip-flops      Setup WNS at the      Outcome
                                          after repair (SS)   start of repair
========================================  ==================  ====================  ==========
builder's tree alone (as built)           381.0 to 409.5 ps   -49.3 ps              kept
C: trunk of two buffers down the          tree below the      -256.5 ps             stopped
channel, builder on the trunk's end       trunk 144.6 to
                                          333.6 ps, 9 levels
D: same trunk, builder on the whole       228.3 to 435.4 ps   not reached           stopped
clock                                     (builder's figure)
E: trunk, 8 branch drivers at the         326.3 to 542.9 ps   -208.7 ps             worse
centres of an eight-way split, 64 taps
of 87 sinks, builder below the taps
F: trunk with a repeater every 70 um to   365.1 to 600.8 ps   not reached           worse
the sinks' centre, four-way split with    (after the tree)
repeaters, taps of 100 sinks
========================================  ==================  ====================  ==========

The figures of the builder's tree and of E and F are the estimate on
placement and are not comparable with routed figures. In C the builder still
took nine levels below the trunk, and the gated branches came out 190 ps
apart. In E the branch drivers sat at the end of unbuffered wires of up to
200 um and took 122 to 169 ps each, and the taps another 40 to 90 ps. In F
the trunk alone, five buffers over 305 um, took 207 ps.

3. Conclusion
=============

A repeated wire at the layers that the estimate uses cost about 0.6 ps per
um in F, and the farthest sinks lie about 500 um from the port, so a
balanced tree of our own spends some 250 to 300 ps before its taps and
leaves. The three structures came out later than the builder's tree, which
sizes its levels to the loads. The top's insertion target stays open with the
builder's tree (`tb/pending`, clock_tree). The page-buffer SRAM clock pins,
hung on their own buffers beside a leaf, came within 16.5 ps of the top's
mean on the rebuilt top, so no offset is scheduled.
