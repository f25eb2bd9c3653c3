==============================================================================
Tyree-HARQ clock skew schedule
==============================================================================

==============================================================================
1 Schedule
==============================================================================

The ``clk_core`` trees of the lane and the top are built balanced, and no
offset is scheduled at either level. The specification allows offsets of at
most 150 ps, and only at the page-buffer SRAM clock pins and the registers
of the scheduler's issue loop (Tyree-HARQ specification, section 7.4). The
schedule is given in the table below, and the project's clock-tree check
reads it from there and compares it with the clock arrivals of the routed
trees.

==========================  ==========  ======================================  ====================
endpoints                   offset      reason                                  slack bought
==========================  ==========  ======================================  ====================
none                        0 ps
==========================  ==========  ======================================  ====================

An offset is positive when the endpoint's clock arrives earlier than the mean
of the top's unscheduled flip-flops. A row names its endpoints as patterns in
double back quotes, and the slack bought is taken from the routed timing.

The figures below come from the release 1.3 build of commit ``0ae2f0d``,
which ``make signoff`` made from a clean checkout, read by the project's own
checks (run own_checks) and by the whole sign-off of the top (run
signoff_top_8).

==============================================================================
2 One-cycle paths without an offset
==============================================================================

Both paths that the architecture fixes at one cycle meet setup in the routed
top without an offset. Path 1 runs from the SRAM clock through the SRAM
read, the pair select, the bus select and the spine wire to the read bus
register at the spine's centre (edge E4). The issue loop looks up the free
pairs, selects the entry with the earliest deadline and updates the pair
busy vector. The figures below come from a session that links the lanes'
netlists and parasitics under the top, as the flat timing check does, with
5% OCV and the setup uncertainty. The whole sign-off run signoff_top_8 lists
only its worst paths by group, and these paths are not among them, so its
own figures for them were not read.

The worst setup paths of the flat sessions in the functional mode are
listed below.

=============================  ==============================================  ==========  ==========
path                           worst start and end at SS                       SS          FF
=============================  ==============================================  ==========  ==========
path 1 (bank read)             pair 0 odd SRAM to                              +61.8 ps    +356.7 ps
                               ``u_read_bcast.g_bus[1].bus_q[26]``
issue loop                     ``u_line_arb.claims_q[1]`` to                   +57.9 ps    +433.7 ps
                               ``issued_pair_q[4]``
precedence matrix insertion    ``command_deadline_q[2]`` to                    +76.6 ps    +468.9 ps
                               ``precede_q[7][8]``
=============================  ==============================================  ==========  ==========

Release 1.2 gave path 1 +165.6 ps and the issue loop +102.2 ps at SS. In
release 1.3 the long nets of the top are held to M6 and M7 while they are
globally routed (Tyree-HARQ specification, section 10.4), and path 1's
spine segment now runs through five small buffers (BUFx2 and BUFx3, LVT
and RVT) that the repairs left, since the path needs no faster cells;
both paths still meet setup with room.

The issue loop's registers are the pair busy vector (``issued_pair_q``), the
starvation counter (``starve_q``) and the issue registers (``issue_*_q``).
The worst path into them starts at the registered lane claim vector
(``claims_q[1]``) at both corners. The precedence matrix is written at insertion and read by the
loop. The SRAM's clock-to-output time comes from typical-only Liberty
(derated by 10% instead of 5%), so the slack of path 1 is an estimate.

==============================================================================
3 Page-buffer SRAM clock pins
==============================================================================

The SRAM clock pins are taken off the clock net while the tree is built.
Each then gets a buffer of its own at the SRAM's edge, a copy of the nearest
leaf buffer that has the same clock behind the same clock gates, driven from
that leaf buffer's input. Each SRAM is therefore clocked at about the latency
of the registers around it, with no offset of its own. The staging register
files have their write and read clocks served in the same way, each from a
leaf of its own clock.

An SRAM that the schedule leaves out must see its clock within 20 ps of the
mean of the top's flip-flops. The late arrivals at SS are listed below, from
the flat timing session of the own checks (``arrivals.tsv``, read by the
clock-tree check), against a mean of 335.0 ps over the top's 8,274
flip-flops (308.0 to 345.7 ps). A negative figure means that the SRAM is
clocked later than the mean.

=======  ===============  ===============  ===============  ===============
pair     even SRAM        against mean     odd SRAM         against mean
=======  ===============  ===============  ===============  ===============
0        346.1 ps         -11.1 ps         345.2 ps         -10.3 ps
1        342.2 ps         -7.3 ps          342.2 ps         -7.2 ps
2        339.9 ps         -4.9 ps          339.2 ps         -4.2 ps
3        337.6 ps         -2.6 ps          338.1 ps         -3.1 ps
4        349.4 ps         -14.4 ps         334.0 ps         +1.0 ps
5        338.0 ps         -3.0 ps          337.8 ps         -2.9 ps
6        332.3 ps         +2.7 ps          331.9 ps         +3.1 ps
7        333.3 ps         +1.7 ps          327.2 ps         +7.7 ps
=======  ===============  ===============  ===============  ===============

Every SRAM is within 20 ps of the mean, and the tree check passes on them.
The SRAMs of pairs 6 and 7 hang beside early leaf buffers at the east end
of the spine, and came 14.8 to 20.0 ps before the mean in the routed repair
stage's own timing; that stage gives an SRAM clock pin more than 12 ps
early at SS or FF a slower threshold on its own buffer (LVT, then RVT),
which brings them to 1.7 to 7.7 ps before the mean (18.1 ps in release
1.2). The farthest is now pair 4's even SRAM, 14.4 ps after the mean, whose
buffer is SLVT already. The two SRAMs of pair 4 lie 15.3 ps apart, pair 7's
6.1 ps and those of every other pair within 1 ps. A late SRAM clock costs
hold on the paths into the SRAM and setup on path 1 out of it, and gives
setup to the address and write paths into it.

The descriptor and staging macros are not held to this allowance. Their
clock pins see 341.8 to 352.3 ps at SS, 6.9 to 17.4 ps after the mean.

The ECO of release 1.4 schedules no offset either. It hangs its 59 new
registers on seven copies of leaf buffers of the ``clk_core`` tree, each on
the same parent net as the leaf that it copies, so the tree's levels and
the schedule are unchanged. In the ECO'd top the top's flip-flops come at up
to 346.8 ps at SS, 10.8 ps after their mean, and the page-buffer SRAM clock
pins within 13.7 ps of the mean (run own_checks_eco).
