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

The figures below come from the release 1.2 build of commit ``f898ca8``,
which ``make signoff`` made from a clean checkout, read by the project's own
checks (run own_checks) and by the whole sign-off of the top (run
signoff_top_7).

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
5% OCV and the setup uncertainty. The whole sign-off run signoff_top_7 lists
only its worst paths by group, and these paths are not among them, so its
own figures for them were not read.

The worst setup paths of the flat sessions in the functional mode are
listed below.

=============================  ==============================================  ==========  ==========
path                           worst start and end at SS                       SS          FF
=============================  ==============================================  ==========  ==========
path 1 (bank read)             pair 0 even SRAM to                             +165.6 ps   +391.3 ps
                               ``u_read_bcast.g_bus[0].bus_q[87]``
issue loop                     ``starve_q[1]`` to ``starve_q[2]``              +102.2 ps   +464.9 ps
precedence matrix insertion    ``command_deadline_q[1]`` to                    +87.4 ps    +474.7 ps
                               ``precede_q[11][12]``
=============================  ==============================================  ==========  ==========

The issue loop's registers are the pair busy vector (``issued_pair_q``), the
starvation counter (``starve_q``) and the issue registers (``issue_*_q``).
The worst path into them at SS starts and ends inside the loop, and at FF
it starts at the registered lane claim vector (``claims_q[1]``). The precedence matrix is written at insertion and read by the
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
clock-tree check), against a mean of 334.3 ps over the top's 8,274
flip-flops (309.3 to 345.0 ps). A negative figure means that the SRAM is
clocked later than the mean.

=======  ===============  ===============  ===============  ===============
pair     even SRAM        against mean     odd SRAM         against mean
=======  ===============  ===============  ===============  ===============
0        345.2 ps         -10.9 ps         344.4 ps         -10.1 ps
1        341.3 ps         -7.0 ps          341.2 ps         -6.9 ps
2        339.0 ps         -4.8 ps          338.3 ps         -4.1 ps
3        338.9 ps         -4.6 ps          339.4 ps         -5.1 ps
4        347.2 ps         -12.9 ps         335.8 ps         -1.5 ps
5        339.3 ps         -5.0 ps          339.2 ps         -4.9 ps
6        316.6 ps         +17.7 ps         316.2 ps         +18.1 ps
7        317.5 ps         +16.7 ps         320.4 ps         +13.9 ps
=======  ===============  ===============  ===============  ===============

Every SRAM is within 20 ps of the mean, and the tree check passes on them.
The farthest are the SRAMs of pairs 6 and 7, 13.9 to 18.1 ps before the
mean, and the latest is pair 4's even SRAM, 12.9 ps after it. The two SRAMs
of pair 4 lie 11.4 ps apart and those of every other pair within 2.9 ps. A late SRAM clock costs
hold on the paths into the SRAM and setup on path 1 out of it, and gives
setup to the address and write paths into it.

The descriptor and staging macros are not held to this allowance. Their
clock pins see 341.3 to 352.1 ps at SS, 7.0 to 17.8 ps after the mean.
