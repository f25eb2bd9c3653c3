======================================================
lane_clock_tree: a shorter clk_core tree in the lane
======================================================

The top's clock entry of release 1.1 holds the lanes' mean ``clk_core``
arrival 0 to 20 ps ahead of the top's, and the top's latest flip-flop within
350 ps, which asks for a lane tree of about 150 ps from the lane's pin. The
release 1.0 lane took 175.2 to 195.4 ps (mean 184.3 ps) in the measure
below. The lane was hardened again with larger clock gates, a sharper slew
aim and its clock pins at the middle of its inner edge, on its fixed outline.

1. Trials at the tree stage
===========================

Each trial started from the placed lane, sized its 70 clock gates, built the
tree and read the arrival of every ``clk_core`` register with the placement
estimate at SS (clock wires as M5), the port driven by the constraints'
BUFx4 cell. The table gives the register arrivals.

==============================================  ========================
Tree                                            clk_core (ps)
==============================================  ========================
release 1.0 (ICGx1 RVT gates)                   184.2 to 201.5, mean 191.5
ICGx2 SLVT                                      174.1 to 196.1
ICGx4 SLVT                                      165.5 to 188.3, mean 175.6
ICGx8DC SLVT (30.6 um2 more)                    169.6 to 182.0, mean 174.9
ICGx4 SLVT, slew aim 40 ps                      155.1 to 181.5, mean 168.4
ICGx4 SLVT, slew aim 30 ps                      172.0 to 182.5, mean 176.6
ICGx4 SLVT, slew aim 25 ps                      174.6 to 188.9, mean 180.3
ICGx4 SLVT, slew aim 80 ps                      176.1 to 188.7, mean 181.7
ICGx4 SLVT, skew limits 20 and 80 ps            165.5 to 188.3, mean 175.6
ICGx4 SLVT, the gates' own buffer taken out     154.3 to 188.3, mean 175.6
ICGx4 SLVT, slew 40, no insertion balance       148.3 to 248.4, mean 184.0
==============================================  ========================

ICGx8DC saves no more than ICGx4 on the mean and costs ten times the area,
so the lane takes ICGx4 SLVT (3 um2 more than the RVT x1 gate) and a slew
aim of 40 ps. Clusters of 16 and 64 sinks, spans of 60 and 80 um and buffer
spans of 60 um moved the mean by 3 ps either way, no more than the tree
builder's spread between runs. Taking out the buffer that the builder puts
behind each gate shortened the gated branches, but the builder had already
delayed the free branches to them, so the mean stayed. Without its insertion
balance the builder left the gated branches 100 ps late.

2. Routed lane
==============

The lane was then hardened through routing with these settings, the clock
pins at the middle of the inner edge (``clk_core`` at 46.43 um, ``clk_dem``
at 48.83 um) and 25 ps of hold margin on the llr inputs (15 ps elsewhere).
The table compares its routed tree with release 1.0, in the same measure
(lane alone, routed parasitics, SS).

=========================================  ==================  ==================
Figure                                     release 1.0         release 1.1
=========================================  ==================  ==================
clk_core registers (ps)                    175.2 to 195.4      161.6 to 179.2
clk_core mean (ps)                         184.3               168.8
clk_dem registers (ps)                     171.4 to 180.6      155.1 to 162.1
cell area (utilization of the core)        5,252 um2 (59%)     5,167 um2 (58%)
=========================================  ==================  ==================

In flat timing of the top, the lanes' registers come 167 ps after their pin
on average and 178 ps at the latest. That is 17 ps short of the 150 ps that
the top's insertion needs (section 8.2 of the specification), and no
setting of the tree builder tried here comes nearer. A tree of the lane's
own, with the gated groups' leaves hung on larger gates and the free
branches not delayed to them, is the remaining way, and was not built.

3. The pin's buffer taken out
=============================

In flat timing of the release 1.1 build, the path from the top's trunk tap
to a lane's first branch passed two buffers: the tap (BUFx12f, 39.9 ps at
SS) and the buffer that the tree builder puts at the lane's pin (BUFx24,
37.1 ps), which drove 48 um of wire to the lane's centre. The tap already
drives the pin from 12 um away, so the buffer at the pin only adds a stage.
The tree stage now takes it out after the tree is built, for both clocks,
and the pin drives the wire to the first branch itself. Trees of the lane's
own were tried first, on the placed lane with the placement estimate (SS,
mean of the registers' early and late arrivals, port driven by the
constraints' BUFx4 cell).

==============================================================  =====================
Tree                                                            clk_core mean (ps)
==============================================================  =====================
builder, release 1.1 settings                                   163.9
builder, no skew limit                                          158.0
own centre, quadrant and tap buffers, builder below each tap    197.9
own centre, quadrants, taps and leaf buffers of 28 registers    177.1
own centre buffer, builder below it and below each gate         up to 290 ps late
==============================================================  =====================

The builder adds a root buffer and two or three levels to every net that it
is given, so trees of 215 registers below a tap took 57 to 104 ps. With its
own leaves the tree had four levels, but each carried 30 to 60 fF and took
38 to 47 ps, and the small gated groups came 111 ps apart from the rest.
Given a gated net of its own, the builder does not balance it against the
rest of the tree. The builder's tree with the pin's buffer taken out was
then built to GDS and read in flat timing of the top (SS).

==========================================  ==================  ==================
Figure                                      release 1.1         pin buffer out
==========================================  ==================  ==================
lane alone, clk_core arrival (sign-off)     155.0 ps            140.9 ps
lane pin to its latest register, flat       178.4 ps            148.5 ps
lane clk_core pins, flat                    171.3 to 175.2 ps   183.3 to 192.6 ps
lanes' mean, flat                           340.9 ps            326.8 ps
==========================================  ==================  ==================

The tap now drives two pins' wires into the lanes as well, so its stage took
5 ps more and the pins came 9.3 ps apart (limit 10). The taps were made
BUFx16f, which brought the pins to 4.6 ps apart in the next build. The lane
keeps its outline, 58.4% utilization and a whole sign-off to SIGNOFF PASS
(setup +41.4 ps, hold +14.8 ps).

4. Not checked
==============

The trials of section 1 are placement estimates, which read 5 to 10 ps later
than the routed lane. The lane's sign-off figures are those of its whole run.
The trees of the lane's own in section 3 were built once each on the placed
lane and not routed. The lane without the pin's buffer was signed off in
`signoff_lane_9 <signoff_lane_9.rst>`_, and its flat figures are those of
the release 1.2 build (`own_checks <own_checks.rst>`_).
