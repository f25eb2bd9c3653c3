======================================================================
random_regression: seed regression and the lane bench's random run
======================================================================

1 Regression
============

``make regress`` runs each line of ``tb/regress.list`` (bench, run, seed
count) once for every seed from 1 up, in ``build/regress``, outside CI. The
seeds are shared over ``REGRESS_JOBS`` (12) simulations of one thread each,
and a seed has ``REGRESS_SECONDS`` (300 s) of wall time. A seed passes only
with a zero exit and ``BENCH PASS`` as its last line, so a crash, a time-out
or a log without a verdict fails it. The summary, printed and written to
``build/regress/summary.txt``, gives per run the seeds run, passed and
failed and the first error line of each failing seed, and ends with
``REGRESS PASS`` or ``REGRESS FAIL``. The exit status is nonzero on any
failed seed or any line of the list that cannot be read.

The list holds the lane's random run with 500 seeds and every other run that
draws from the seed with 50. Which top runs draw from the seed was read from
``tb/top`` and measured: each run was made with seeds 1 and 2 and a digest of
every ``llr_`` word, its ``clk_dem`` cycle and every ``dec_`` word was
compared. Every top run but release_peak draws its LLR values from the seed,
and workload, beyond, reset_fab and one_page also their timing. The seed
is read only by the bench's main process, so the demapper, decoder and DDR
models draw the same stalls whatever the seed. aligned_retx exists only in
the patched top bench. The lane bench draws everything from its own
generator, so all eight of its runs depend on the seed.

The regression was seen to fail on bad input before it was used. A list
with a run that the bench does not know, a design without a design file and
a line without a seed count gave ``REGRESS FAIL 2 of 7 seeds failed, 1 list
errors``, and make exited with 2. With ``REGRESS_SECONDS=1`` a top run and a lane run
both ended ``timed out`` and failed. The first whole run, on the unmodified
bench, failed on seed 33 and 29 other seeds of the lane's random run
(section 4).

2 Runs made
===========

Both whole runs took the list as committed, 2,500 seeds in 41 runs. The
first ran the unmodified benches and RTL of commit 4b7fa05 (regression at
f992199) and took 25 minutes of wall time, with every simulation building on
several threads on a machine with a load average of up to 94. The second ran the changed lane
bench (d803435) and took 13 minutes, with builds on one thread. A third ran
the bench with the reset_dem step of section 3.3 (90b628f) and passed all
2,500 seeds in 10 minutes.

The lane's random run was also made with seeds 1 to 2,000 in the simulator
alone, on scratch copies of the bench that held some of the changes, to
group the failures and to look for causes that 500 seeds miss. The RTL and
the reference model were not changed.

3 Failures by cause
===================

The table gives each cause with its verdict. Seeds are those of the random
run that failed by that cause, out of 500 before the changes, or out of
2,000 where a cause appeared only with an earlier change in place.

=====  ===========================================  ===============  ==========  ==============
cause  failure                                      seeds failed     kept seed   verdict
=====  ===========================================  ===============  ==========  ==============
A      held-CLOSE check, a later transmission of    28 of 500        33          bench check
       the same page counted
B      decoder words combined with an older         1 of 500         68          bench top side
       block's page
C      held-CLOSE check, a slot counted free        1 of 500         466         bench check
       before the lane saw its CLOSE answered
D      a transmission that ended normally           4 of 2,000       3           bench check
       required to be LOST                          (after B)
=====  ===========================================  ===============  ==========  ==============

The 28 seeds of cause A are 23, 33, 66, 79, 96, 131, 133, 139, 143, 144,
154, 204, 221, 246, 260, 271, 284, 290, 291, 330, 337, 338, 342, 369, 383,
446, 464 and 475. The seeds of cause D are 3, 597, 1148 and 1218. The lane's
RTL follows the specification in all four, and so does the reference model.

The lines below marked ``PROBE`` come from a probe module outside the
checkout that printed the page control's state (``lane_page_ctrl``) at each
CLOSE it loaded. The other lines are the bench's own ``+trace`` output.

3.1 Cause A: the page being admitted
-------------------------------------

Section 3.3 of the specification holds a CLOSE back until the page being
admitted has 32 words in, while a page slot is free. The bench counted the
words of the page last seen at the LLR port and took it for the page last
opened when the process and page numbers matched. When a short transmission
is followed at once by a retransmission of the same process, the port
already takes the retransmission's words while the lane is still admitting
or closing the first transmission. In seed 33 process 5's first transmission
has 16 words, all admitted, so no page was being admitted and the lane
rightly sent the CLOSE of process 6 page 1. The 24 words were those of the
retransmission, whose OPEN the lane may send only after the CLOSE of the
same page is answered (section 3.3):

.. code-block:: text

   17962.815 ns: pg_ op 1 process 5 page 0 combine 0 bank 1 words 0 last 0
   17986.344 ns: PROBE close_send slot 3 front_open 0 answered 1 front 5/0 words 16 page_valid 1001 tail 1 hold 0
   17987.285 ns: pg_ op 2 process 6 page 1 combine 1 bank 1 words 97 last 1
   ERROR 17987.285 ns: CLOSE of process 6 page 1 raised with 24 words of process 5 page 0 in, a slot free
   17996.697 ns: pg_ op 2 process 5 page 0 combine 0 bank 1 words 16 last 1
   18005.167 ns: pg_ op 1 process 5 page 0 combine 1 bank 1 words 0 last 0

The second error of seed 33, at 44007 ns, is the same case with the front
page at exactly 32 words (``front 3/0 words 32``). The check now carries a
serial number for each page start at the LLR port and judges a CLOSE only
when the page last opened is that start.

3.2 Cause C: a slot freed by an answer the lane has not yet seen
-----------------------------------------------------------------

The bench took a slot as free from the edge at which it answered a CLOSE,
and judged only cases with at most two pages held. The lane registers the
answer that it samples before it frees the slot, so a slot is free only for
a CLOSE loaded three edges after its answer. Two answers in a row left the
lane with all four slots in use when it decided, and it sent the CLOSE at
once.
Section 3.3 lets it do so, because no slot was free. In seed 466:

.. code-block:: text

   61792.440 ns: pg_ answer op 2 process 3 page 1: state 2 frame 29 bank 0 words 256
   61794.322 ns: PROBE close_send slot 1 front_open 1 answered 1 front 6/0 words 5 page_valid 1111 tail 3 hold 0
   61794.322 ns: pg_ answer op 2 process 3 page 2: state 2 frame 47 bank 0 words 11
   61795.263 ns: pg_ op 2 process 1 page 0 combine 1 bank 0 words 2 last 1
   ERROR 61795.263 ns: CLOSE of process 1 page 0 raised with 30 words of process 6 page 0 in, a slot free

The interface states no time for this, so the check now counts a page as
held until four cycles after its CLOSE is answered.

3.3 Cause B: an older block kept by the bench's top side
---------------------------------------------------------

Rule 5 of section 5.3 releases pages 1 to 3 of a process when an OPEN of
page 0 with ``combine`` = 0 is answered, because a ``clk_dem`` reset can cut
the new block before its last page, and rule 4 gives ``pg_req_last`` no
effect. Section 5.5 names the case: a longer retransmission of the new block
meets a zero prior past its stored pages. The bench's top side released the
higher pages only at a last CLOSE. In seed 68 a new block of process 5 was
cut by a reset just after its page 1 was full, so page 1 closed with last =
0 and no page was open for the abort word. Pages 2 and 3 of the older block
stayed in the bench's top, and the next retransmission combined with page 2
while the model, rightly, expected a zero prior:

.. code-block:: text

    8195.290 ns: pg_ op 1 process 5 page 0 combine 0 bank 0 words 0 last 0
    8919.996 ns: dec_ last 1 abort 1 process 5 page 1 sums 0000000000000000
    8924.701 ns: pg_ op 2 process 5 page 1 combine 0 bank 0 words 256 last 0
    8930.348 ns: pg_ op 3 process 5 page 0 combine 0 bank 0 words 0 last 0
   16288.462 ns: pg_ op 1 process 5 page 2 combine 1 bank 0 words 0 last 0
   16404.227 ns: pg_ answer op 1 process 5 page 2: state 1 frame 113 bank 0 words 256
   ERROR 16417.404 ns: decoder word 10001 (word 0): last 0 abort 0 process 5 page 2 sums 037f3480f604ca47, expected last 0 abort 0 process 5 page 2 sums 437ff480f604ca47

The bench's top side now releases pages 1 to 3 at that OPEN's answer, marks
an open one for release at its own CLOSE or LOST (rule 9), and ignores
``last``. Freeing frames scrambles them with draws from the bench's
generator, so the change moves every later draw, and seed 68 no longer
reaches the case. A probe that flagged a combining OPEN of a page which the
old rule would have kept found none in seeds 1 to 2,000 after the change.
Run reset_dem therefore now makes the case itself: it cuts a new block of
process 5 between its first two pages over an older four-page block and
retransmits four pages. With the old release rule that step fails at word 0
of page 1 (``decoder word 8973``), and it passes with the new one.

3.4 Cause D: LOST required of a transmission that ended
--------------------------------------------------------

With B changed, seeds 3, 597, 1148 and 1218 failed. A CLOSE with last = 1
that arrives while a ``clk_dem`` reset is pending can end a transmission or
be the abort's close, so the bench defers the transmission until the reset
is settled. Once any deferred transmission had a LOST, it required every
deferred transmission to lose every page. In seed 3 process 2's
retransmission ended before the reset, and its last CLOSE came during it,
while process 1's transmission was cut and its page lost:

.. code-block:: text

   50478.563 ns: dec_ last 1 abort 0 process 2 page 0 sums 3f80cfcd802a16fe
   50509.461 ns: rst_dem_n asserted
   50511.504 ns: pg_ op 2 process 2 page 0 combine 1 bank 0 words 237 last 1
   50513.387 ns: dec_ last 1 abort 1 process 1 page 0 sums 0000000000000000
   50519.975 ns: pg_ op 2 process 1 page 0 combine 1 bank 0 words 21 last 1
   50521.857 ns: pg_ op 3 process 1 page 0 combine 0 bank 0 words 0 last 0
   ERROR 50551.975 ns: process 2 page 0 of the cut transmission was not reported LOST

Section 3.3 sends LOST for the pages of the cut transmission alone. The bench
now keeps the deferred transmissions that had a LOST and requires every page
LOST of those only.

4 Results
=========

The results before and after the changes are listed below.

=========================================  ===================  ===================
figure                                     before (f992199)     after (d803435)
=========================================  ===================  ===================
lane random, seeds 1 to 500                470 passed, 30 fail  500 passed
lane random, cause A / B / C               28 / 1 / 1           0 / 0 / 0
lane random, seeds 1 to 2,000 (simulator)  not run              2,000 passed
other lane runs, 7 x 50 seeds              350 passed           350 passed
top runs, 16 x 50 seeds                    800 passed           800 passed
patched top runs, 17 x 50 seeds            850 passed           850 passed
summary line                               REGRESS FAIL 30 of   REGRESS PASS 2500
                                           2500                 seeds in 41 runs
=========================================  ===================  ===================

The held-CLOSE check still fails where the lane is wrong. With a scratch copy
of ``lane_page_ctrl`` whose ``close_hold`` was tied to 0, the bench of
d803435 failed on it in every configured run, the seven directed runs and
random seeds 1, 2, 3, 33, 68 and 466.

5 Configured runs
=================

The lane bench's configured runs in ``designs/harq_lane.json`` now hold
random seeds 1, 3, 33, 68 and 466, one failing seed of each cause and
one more, beside the seven directed runs, twelve runs in all, the most
that the sign-off command takes. Seed 2 of the earlier configuration was
left out for that bound. Seed 68 keeps its number but no longer meets
cause B, which run reset_dem now covers.

The sign-off command's bench check (signoff 1.6d, ``--only lock,bench``),
run on the bench of 90b628f with seed 2 among these runs, passed 17 of 17
items. Those 13 runs took 6.24 s of Verilator wall time together (``rtl_simulation_s``),
against the 40 s that the design file allows, and 5.14 s for the nine runs
before (bench_weaknesses_lane). ``FIGURE llr_gsps`` stays 7.8649.

6 Not checked
=============

The sign-off command's coverage and mutants checks were not run with the
changed bench, and its lock check could not compare the project from this
checkout. The regression runs each top run alone, not in the pairs that the
top's design files configure with ``+then``. No cause was left open, so
``tb/pending`` gets no row. The held-CLOSE check still judges only clear
cases, with at most two pages held and the page at the port told apart, so
it cannot see a lane that sends a CLOSE too early while three pages are
held.

7 Top bench, run random
=======================

Run ``random`` was run at seeds 1 to 100 in the simulator on release 1.3's
sources, before and after the run was shortened, and on the same sources
with the staging fix of the release 1.5 patch (``eco/harq_top.patch``, ``top_staging``).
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
passes with the release 1.5
patch. Before the fix it fails there as on release 1.3. A seed reproduces
its failure only as the first test of a line, since a restart moves the clock
phases at each reset.

The Verilator time was not measured after the change. One seed took 2.3 to
4.1 s in Verilator before it, and the simulated length fell by 17%, so the
three seeds are estimated at 10.2 s at most, which with the 27.3 s of the
other runs stays under the 40 s budget. No new Verilator build and no
mutant run were made.

8 Crossing delays behind the staging fix
========================================

The fix relies on the flush request being seen no later than a cleared
pointer (design review S17). The paths were read from the ECO'd database
of the lane pick restructure (``make eco`` at 230599b, SS and FF with its
extracted parasitics). The request leaves its register at the reset edge
and the pointers a ``clk_core`` cycle later.

=========================================  ==========  ==========
path into the ``clk_axi`` synchronizers      SS max      FF max
=========================================  ==========  ==========
``core_request_q``                          192.2 ps     88.0 ps
``u_fetch_requests`` write pointer          132.2 ps     57.1 ps (min of bits)
``u_spill_pages`` write pointer             151.3 ps     67.4 ps (min of bits)
``u_slot_returns`` write pointer            131.8 ps     58.7 ps (min of bits)
=========================================  ==========  ==========

A pointer therefore reaches its synchronizer at least about 800 ps after the
request, so a request taken an edge late by metastability is still taken no
later than the pointer. The margin rests on the layout, and the RTL alone
gives none against the crossing bound of 941 ps; it is listed as S17.
