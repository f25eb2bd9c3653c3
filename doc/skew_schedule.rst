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

The figures below come from the release 1.1 build of commit ``a29ba81``,
which ``make signoff`` made from a clean checkout, read by the project's own
checks (run own_checks) and by the whole sign-off of the top (run
signoff_top_5).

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
5% OCV and the setup uncertainty. The whole sign-off run signoff_top_5 lists
only its worst paths by group, and these paths are not among them, so its
own figures for them were not read.

The worst setup paths of the flat sessions in the functional mode are
listed below.

=============================  ==============================================  ==========  ==========
path                           worst start and end at SS                       SS          FF
=============================  ==============================================  ==========  ==========
path 1 (bank read)             pair 0 odd SRAM ``rd_out[0]`` to                +168.8 ps   +390.6 ps
                               ``u_read_bcast.g_bus[0].bus_q[0]``
issue loop                     ``starve_q[2]`` to ``issue_slot_q[0]``          +100.0 ps   +463.6 ps
precedence matrix insertion    ``command_deadline_q[11]`` to                   +119.9 ps   +486.0 ps
                               ``precede_q[1][2]``
=============================  ==============================================  ==========  ==========

The issue loop's registers are the pair busy vector (``issued_pair_q``), the
starvation counter (``starve_q``) and the issue registers (``issue_*_q``).
The worst path into them at SS now starts and ends inside the loop, and at
FF it starts at the registered lane claim vector (``claims_q[3]``). The precedence matrix is written at insertion and read by the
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
clock-tree check), against a mean of 346.8 ps over the top's 8,274
flip-flops (334.4 to 362.2 ps). A negative figure means that the SRAM is
clocked later than the mean.

=======  ===============  ===============  ===============  ===============
pair     even SRAM        against mean     odd SRAM         against mean
=======  ===============  ===============  ===============  ===============
0        351.4 ps         -4.6 ps          351.2 ps         -4.4 ps
1        348.3 ps         -1.5 ps          350.3 ps         -3.5 ps
2        351.2 ps         -4.4 ps          351.2 ps         -4.4 ps
3        358.3 ps         -11.5 ps         358.3 ps         -11.5 ps
4        354.7 ps         -7.9 ps          354.3 ps         -7.5 ps
5        340.5 ps         +6.3 ps          338.1 ps         +8.6 ps
6        351.4 ps         -4.6 ps          351.2 ps         -4.4 ps
7        353.4 ps         -6.6 ps          353.5 ps         -6.8 ps
=======  ===============  ===============  ===============  ===============

Every SRAM is within 20 ps of the mean, and the tree check passes on them.
The latest are the two SRAMs of pair 3, 11.5 ps after the mean, and the two
SRAMs of a pair lie within 2.4 ps of each other. A late SRAM clock costs
hold on the paths into the SRAM and setup on path 1 out of it, and gives
setup to the address and write paths into it.

The descriptor and staging macros are not held to this allowance. Their
clock pins see 361.9 to 366.5 ps at SS, 15.2 to 19.7 ps after the mean.
