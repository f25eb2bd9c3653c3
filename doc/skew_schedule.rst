==============================================================================
Tyree-HARQ clock skew schedule
==============================================================================

1 Schedule
==============================================================================

The ``clk_core`` trees of both levels are built balanced, and no offset is
scheduled. Offsets of up to 150 ps are allowed at the page-buffer SRAM clock
pins and the issue-loop registers only (specification, section on scheduled
offsets), and each would be listed in the table below with its endpoints,
offset, reason and the slack that it bought.

==========================  ==========  ======================================  ====================
endpoints                   offset      reason                                  slack bought
==========================  ==========  ======================================  ====================
none                        0 ps
==========================  ==========  ======================================  ====================

2 Paths that could call for an offset
==============================================================================

The two kinds of path that an offset may serve met setup at SS on the first
routed top without one. The slacks below are from extracted parasitics of
that layout, with 5% OCV and the setup uncertainty in.

========================================================  ==============  ==========
path                                                      worst slack     corner
========================================================  ==============  ==========
path 1, SRAM clock to read bus register at the spine      +122.8 ps       SS
paths into the issue loop (scheduler registers)           +92.3 ps        SS
========================================================  ==============  ==========

3 SRAM clock pins
==============================================================================

The SRAM clock pins are taken off the clock net while the tree is built.
Each then gets a buffer of its own at the SRAM's edge, a copy of the nearest
leaf buffer that has the same clock behind the same clock gates, driven from
that leaf buffer's input. An SRAM is therefore clocked at about the latency
of the registers around it, with no offset of its own. The staging register
files have their write and read clocks served in the same way, each from a
leaf of its own clock.

In the routed top that run signoff_top_3 read, the page-buffer SRAM clock
pins see 361.5 to 386.6 ps at SS, against 345.0 to 378.3 ps (362.7 ps on
average) at the top's flip-flops, so the latest of them is 23.9 ps behind the
top's mean.
