Top bench, run random
---------------------

Run ``random`` was run at seeds 1 to 100 in the simulator on release 1.3's
sources, before and after the run was shortened, and on the same sources
with the staging fix of the release 1.5 patch (``eco/harq_top_reset.diff``).
Every failure fell into one of two causes.

The failures are listed below by cause.

=====  ==================================  ========================  ===========================
cause  first line of the failure           seeds of 1 to 100         verdict
=====  ==================================  ========================  ===========================
A      ERROR AXI read (or write) address   8, 28, 42, 57, 62, 63,    RTL fault in the staging
       xxxxxxxX00 is not a page of the     66, 67, 69, 81, 94        reset handshake, fixed in
       DDR window                                                    the release 1.5 patch
B      ERROR FREE_COMBINES 42, expected    15, 30, 41, 45, 49, 67,   bench check, corrected
       41                                  70, 75, 88, 91, 99
=====  ==================================  ========================  ===========================

Cause A
~~~~~~~

A ``clk_core`` reset raises the staging's reset request and, one cycle later,
clears the write pointers of the queues that ``clk_axi`` reads. Both pass
two-stage synchronizers, and at seed 8 the edge of ``clk_axi`` that samples
the cleared pointer also samples the request, because the two leave
``clk_core`` only 941 ps apart. The AXI side's flush register follows the
synchronized request one cycle later, so for that cycle the queues look full
of stale entries with ``flush_axi`` low. Sampled at the falling edge of
``clk_axi`` at seed 8::

  8551250000 A: cseen 10 aflush 0 flush_axi 0 | fr: wgs 000 rb 001 empty 0 arload 1 addr xxxxxxxx
  8552500000 A: cseen 10 aflush 1 flush_axi 1 | fr: wgs 000 rb 010 empty 0 arload 0
  8553125000 ERROR AXI read address xxxxxxxX00 is not a page of the DDR window

The fix ORs the synchronized request into the flush on each side
(``flush_axi = axi_flush_q || core_seen_by_axi[1]``, and likewise
``flush_core``). It adds two gates and no register, and renames nothing. The
request leaves its domain one source cycle before any pointer is cleared, and
every crossing is bounded to 941 ps, so no destination edge can see a cleared
pointer bit without also seeing the request. Torn values of the multi-bit
pointer clear are then masked too, and the read side clears before the flush
falls. The added term is the output of the destination's own synchronizer and
feeds only logic of that domain, so no new crossing is made.

The mirror path after ``rst_axi_n`` shows no fault in a zero-delay
simulation, because a ``clk_core`` edge always falls in the 1250 ps between
the request and the pointer clear. A probe that delayed each request by
0.9 ns, inside the crossing bound, and flagged a synchronized pointer that
changed while the request was seen and the flush was low, found such arrivals
in the table below.

=================================  ===========  ==================  ==================
sources (seeds 1 to 100)           bench        clk_axi arrivals    clk_core arrivals
=================================  ===========  ==================  ==================
release 1.3, no delay              79 pass      6 of 40 seeds       0
release 1.3, request delayed       69 pass      67 seeds            17 seeds
``flush_axi`` fix, delayed         100 pass     0                   17 seeds
both lines fixed, delayed          100 pass     0                   0
both lines fixed, no delay         100 pass     0                   0
=================================  ===========  ==================  ==================

The first row's arrivals are counted on the shortened run. The delayed rows
were run with the probe only, and were not run in Verilator. No bench error
followed the ``clk_core`` arrivals, so the mirror fault stands in
``tb/pending`` as a weakness found by the probe.

Cause B
~~~~~~~

At seed 15 a ``clk_dem`` reset at 7243.75 ns dropped the first word of a
retransmission on lane 7 (process 4, page 0, FREE since the ``clk_core``
reset). The lane had already raised the OPEN, which was answered NEW and
counted 2.4 ns after the reset, while the bench counts a FREE combine only
at the page's first decoder word::

  7243750000       random reset 1 at cycle 2287
  7246114024 PROBE free combine index 464 (lane 7 process 4 page 0) live 1
  14709639704 PROBE free combine index 464 (lane 7 process 4 page 0) live 1
  14715757348 trace lane 7 open process 4 page 0 combine 1 stored 0

FREE_COMBINES counts OPENs with ``combine`` = 1 that found the page FREE
(Tyree-HARQ interface, section 11.2), so both counts are right and the
check was wrong. The scoreboard already treats a dropped first word as a page
that may have been opened (LOST_PAGES has a range), and the FREE_COMBINES
check now takes the same range. With the old exact check on the shortened
run, seeds 9, 15 and 30 of 1 to 40 failed by one, each inside the new range.

Run length and configured seeds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Transmissions per lane went from 5 to 8 to 4 to 6 and the longest grant lead
from 2600 to 2000 cycles. The shared ``clk_core`` reset steps of runs
``reset_core`` and ``random`` are one set of tasks. The simulated length is
given below.

============  ================  ================
run random    mean (100 seeds)  longest
============  ================  ================
before        20.6 us           24.3 us
after         17.1 us           21.8 us
============  ================  ================

After shortening, seeds 1 to 100 pass with the staging fix, and seed 28 of
1 to 40 fails without it (cause A). Seeds 1, 2 and 15 ride on lines of the
top bench with ``+then``, and seed 28 on a line of the ECO bench, where it
passes only once ``eco/harq_top_reset.diff`` is part of the release 1.5
patch. Before the fix it fails there as on release 1.3. A seed reproduces
its failure only as the first test of a line, since a restart moves the clock
phases at each reset.

The Verilator time was not measured after the change. One seed took 2.3 to
4.1 s in Verilator before it, and the simulated length fell by 17%, so the
three seeds are estimated at 10.2 s at most, which with the 27.3 s of the
other runs stays under the 40 s budget. No new Verilator build and no
mutant run were made.
