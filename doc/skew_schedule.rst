==============================================================================
Tyree-HARQ clock skew schedule
==============================================================================

==============================================================================
1 Schedule
==============================================================================

The ``clk_core`` trees of the lane and the top are built balanced, and no
offset is scheduled at either level. The specification allows offsets of at
most 150 ps, and only at the page-buffer SRAM clock pins and the registers of
the scheduler's issue loop (Tyree-HARQ specification, section 7.4). The schedule is
given in the table below, and the project's clock-tree check reads it from
there and compares it with the clock arrivals of the routed trees.

==========================  ==========  ======================================  ====================
endpoints                   offset      reason                                  slack bought
==========================  ==========  ======================================  ====================
none                        0 ps
==========================  ==========  ======================================  ====================

An offset is positive when the endpoint's clock arrives earlier than the mean
of the top's unscheduled flip-flops. A row names its endpoints as patterns in
double back quotes, and the slack bought is taken from the routed timing.

==============================================================================
2 One-cycle paths without an offset
==============================================================================

Both paths that the architecture fixes at one cycle meet setup in the routed
top without an offset. Path 1 runs from the SRAM clock through the SRAM read,
the pair select, the bus select and the spine wire to the read bus register
at the spine's centre (edge E4). The issue loop looks up the free pairs,
selects the entry with the earliest deadline and updates the pair busy
vector. Their worst setup slacks in the functional mode are listed below,
from the whole sign-off run signoff_top_3 with extracted parasitics, 5% OCV
and the setup uncertainty.

=============================  ==============================================  ==========  ==========
path                           worst start and end                             SS          FF
=============================  ==============================================  ==========  ==========
path 1 (bank read)             pair 7 odd SRAM ``rd_out[118]`` to              +129.3 ps   +376.8 ps
                               ``u_read_bcast.g_bus[1].bus_q[118]``
issue loop                     lane claim vector ``u_line_arb.claims_q[6]``    +107.8 ps   +463.4 ps
                               to ``issued_pair_q[7]``
precedence matrix insertion    ``command_deadline_q[0]`` to                    +84.9 ps    +483.7 ps
                               ``precede_q[4][14]``
=============================  ==============================================  ==========  ==========

The issue loop's registers are the pair busy vector (``issued_pair_q``), the
starvation counter (``starve_q``) and the issue registers (``issue_*_q``).
The worst path into them starts at the registered lane claim vector, so the
paths that start and end inside the loop have at least the same slack. The
precedence matrix is written at insertion and read by the loop. The SRAM's
clock-to-output time comes from typical-only Liberty (derated by 10% instead
of 5%), so the slack of path 1 is an estimate.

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
mean of the top's flip-flops. The arrivals at SS in the routed top that run
signoff_top_3 read are listed below, from the own checks' flat timing
session, against a mean of 362.7 ps over the top's 8,108 flip-flops (345.0 to
378.4 ps). A negative figure means that the SRAM is clocked later than the
mean.

=======  ===============  ===============  ===============  ===============
pair     even SRAM        against mean     odd SRAM         against mean
=======  ===============  ===============  ===============  ===============
0        367.9 ps         -5.3 ps          367.6 ps         -5.0 ps
1        372.4 ps         -9.8 ps          371.5 ps         -8.8 ps
2        369.5 ps         -6.8 ps          369.1 ps         -6.4 ps
3        374.7 ps         -12.1 ps         374.5 ps         -11.8 ps
4        365.3 ps         -2.6 ps          377.0 ps         -14.3 ps
5        379.3 ps         -16.6 ps         379.2 ps         -16.5 ps
6        386.6 ps         -23.9 ps         361.5 ps         +1.2 ps
7        362.9 ps         -0.2 ps          362.7 ps         0.0 ps
=======  ===============  ===============  ===============  ===============

The even SRAM of pair 6 is 23.9 ps late, over the 20 ps allowed without a
scheduled offset, and the tree check fails on it. Every other SRAM is within
16.6 ps. A late SRAM clock costs hold on the paths into the SRAM and setup
on path 1 out of it, and gives setup to the address and write paths into it.
The write data of this SRAM (``g_pair[6].u_bank_pair.data_q[26]`` to
``wd_in[26]``) has the least hold slack into any SRAM at FF, +11.0 ps, and
path 1 has +129.3 ps at worst at SS.

This SRAM is either balanced by its clock buffer, so that it sits within 20
ps of the mean, or entered in the schedule of section 1 with its endpoint,
its offset, the reason and the slack bought. Neither has been done in the
layout that signoff_top_3 read.
