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

The figures below come from the build of commit ``2b699a5`` that ``make
signoff`` made from a clean checkout, read by its whole sign-off of the top
(run signoff_top_4) and by the project's own checks (run own_checks).

==============================================================================
2 One-cycle paths without an offset
==============================================================================

Both paths that the architecture fixes at one cycle meet setup in the routed
top without an offset. Path 1 runs from the SRAM clock through the SRAM
read, the pair select, the bus select and the spine wire to the read bus
register at the spine's centre (edge E4). The issue loop looks up the free
pairs, selects the entry with the earliest deadline and updates the pair
busy vector. The sign-off figures below come from the whole run
signoff_top_4, with the command's own extraction, 5% OCV and the setup
uncertainty, and with each lane timed through its view. The flat figures
come from a session that links the lanes' netlists and parasitics under the
top, as the flat timing check does (run own_checks).

The worst setup paths in the functional mode that the sign-off run reports
are listed below.

=============================  ==============================================  ==========  ==========
path                           worst start and end at SS                       SS          FF
=============================  ==============================================  ==========  ==========
path 1 (bank read)             pair 0 odd SRAM ``rd_out[103]`` to              +88.4 ps    +369.8 ps
                               ``u_read_bcast.g_bus[0].bus_q[103]``
issue loop                     lane claim vector ``u_line_arb.claims_q[3]``    +65.8 ps    +429.4 ps
                               to ``starve_q[1]``
precedence matrix insertion    ``command_deadline_q[1]`` to                    +125.7 ps   +492.9 ps
                               ``precede_q[3][5]``
=============================  ==============================================  ==========  ==========

The worst setup paths of the flat sessions are listed below.

=============================  ==============================================  ==========  ==========
path                           worst start and end at SS                       SS          FF
=============================  ==============================================  ==========  ==========
path 1 (bank read)             pair 0 odd SRAM ``rd_out[8]`` to                +93.4 ps    +372.1 ps
                               ``u_read_bcast.g_bus[0].bus_q[8]``
issue loop                     lane claim vector ``u_line_arb.claims_q[3]``    +52.1 ps    +423.4 ps
                               to ``starve_q[1]``
precedence matrix insertion    ``command_deadline_q[1]`` to                    +108.6 ps   +486.0 ps
                               ``precede_q[3][5]``
=============================  ==============================================  ==========  ==========

The issue loop's registers are the pair busy vector (``issued_pair_q``), the
starvation counter (``starve_q``) and the issue registers (``issue_*_q``).
The worst path into them starts at the registered lane claim vector, and the
worst path that starts and ends inside the loop has +119.6 ps at SS in the
flat session. The precedence matrix is written at insertion and read by the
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
clock-tree check), against a mean of 385.0 ps over the top's 8,274
flip-flops (369.8 to 411.1 ps). A negative figure means that the SRAM is
clocked later than the mean.

=======  ===============  ===============  ===============  ===============
pair     even SRAM        against mean     odd SRAM         against mean
=======  ===============  ===============  ===============  ===============
0        383.5 ps         +1.5 ps          385.2 ps         -0.2 ps
1        388.5 ps         -3.5 ps          388.3 ps         -3.3 ps
2        392.9 ps         -7.9 ps          392.8 ps         -7.8 ps
3        395.4 ps         -10.4 ps         395.6 ps         -10.6 ps
4        397.2 ps         -12.2 ps         396.7 ps         -11.8 ps
5        398.8 ps         -13.8 ps         399.0 ps         -14.0 ps
6        389.5 ps         -4.5 ps          389.6 ps         -4.6 ps
7        403.3 ps         -18.4 ps         403.1 ps         -18.1 ps
=======  ===============  ===============  ===============  ===============

Every SRAM is within 20 ps of the mean, and the tree check passes on them.
The latest is the even SRAM of pair 7, 18.4 ps after the mean, which leaves
1.6 ps of the allowance. The SRAMs run later from west to east over pairs 0
to 5, as the tree's leaves do along the spine, and the two SRAMs of a pair
lie within 0.5 ps of each other. A late SRAM clock costs hold on the paths
into the SRAM and setup on path 1 out of it, and gives setup to the address
and write paths into it. In the sign-off run the least
hold slack into a page-buffer SRAM at FF is +29.2 ps, from pair 4's
``valid_q`` to the chip enable of its even SRAM, and the least setup slack
of path 1 at SS is +88.4 ps.

The descriptor and staging macros are not held to this allowance. Their
clock pins see 397.9 to 401.9 ps at SS, 12.9 to 16.9 ps after the mean.
