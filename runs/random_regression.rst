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
