=====================================================================
aligned_retx: eight retransmissions that start on one clk_dem edge
=====================================================================

1 Run
=====

Run ``+test=aligned_retx`` of the top testbench sends identical 768-word
blocks (three pages) on every lane at the ingress peak. After the first
transmissions of blocks 0 to 2, each round sends the new block k + 3 and,
directly behind it, the retransmission of block k, so the eight
retransmissions offer their first word on one ``clk_dem`` edge with no idle
word while the previous block is still being admitted, and their pages 1
and 2 start on one edge too. A round is queued when every lane has at most
one word left, so a lane that lost cycles is waited for and the next round
starts aligned again. Four rounds give four aligned starts. SPILL_LOW_WATER
is 64, each lane grants the pages of its next retransmission during the
current one, and DDR answers reads in 150 ns and writes in 75 ns, inside
the bound of the specification's section 6.2, so spill and prefetch bursts
run through every page start (31% of written pages spilled and 18%
fetched back on the release 1.3 RTL, shortest grant lead 1,210 cycles).

The run fails if ``llr_ready`` falls on any lane while the lane's demapper
offers a word, if LATE_PAGES is not zero, or if the scoreboard finds a
decoder word that differs from the reference model. It prints
``FIGURE aligned_llr_low_cycles`` (clk_dem cycles low, summed over lanes).
Built with the define ``LANE_PROBES``, the bench also reads the lanes' page
ports, the head queues and the line arbiter's read port registers, and
prints, for each aligned start, the order and latency of the OPEN answers
(from the edge at which an OPEN transfers to the edge at which the lane
samples its answer), the cycles that each line 0 read waited in its port
register for a bus and a pair, the head-queue fill, and
``FIGURE aligned_open_answer_cycles``.
The sign-off command's build leaves the probes out, because its bench may
not reach inside the design. All figures below come from the simulator with
the probes, seed 1.

The run also follows another test in the same simulation (``+test=X
+then=aligned_retx``), after a reset of every domain, and then prints
``FIGURE aligned_llr_low_cycles_after_X`` in place of the plain figure. The
ECO's bench list runs it behind ``workload``, ``codebook``, ``beyond``,
``one_page`` and ``fetch_regrant``.

2 Result on the release 1.3 RTL: fail
=====================================

.. code-block:: text

   aligned start 1 at clk_dem edge 4611: pages 0 to 2 spread over edges 0 5 5, spill/prefetch bursts 2/3 3/2 2/2
     page 0 OPENs answered, lane:cycles in order: 4:6 5:7 6:8 7:12 0:13 1:15 2:17 3:18
   ERROR lane 1: llr_ready low for 2 cycles around the aligned starts
   ERROR lane 2: llr_ready low for 5 cycles around the aligned starts
   ERROR lane 3: llr_ready low for 7 cycles around the aligned starts
   ERROR lane 7: llr_ready low for 1 cycles around the aligned starts
   FIGURE aligned_llr_low_cycles 15
   FIGURE aligned_open_answer_cycles 18
   BENCH FAIL

The cycles low by lane and start are listed below. Every lane's head queue
was full (12 entries) before its first word was admitted.

=======  ========  ========  ========  ========  =====
lane     start 0   start 1   start 2   start 3   total
=======  ========  ========  ========  ========  =====
0        0         0         0         0         0
1        1         1         0         0         2
2        0         4         0         1         5
3        0         5         0         2         7
4 to 6   0         0         0         0         0
7        0         0         1         0         1
=======  ========  ========  ========  ========  =====

The answers of page 0 came in round-robin order from the lane after the
last one served, 6 cycles for the first and 15 to 18 for the last. Pages 1
and 2, whose lines the lanes read ahead on the frame of their LOOKUP, lost
nothing but at start 0, where page 2 of lane 2 waited 15 cycles.

3 Cause
=======

A trace of the page port, the descriptor pipeline's stage A and the line
reads of each lane shows three parts.

* The pipeline takes one operation a cycle, so the eighth OPEN of an edge
  enters stage A seven cycles after the first and is answered at k + 13 at
  best (k is the edge at which the OPENs transfer).
* Stage B waits a cycle whenever its macro is written back, and that write
  belongs to the operation three places ahead. Page 0 of lanes 0 and 1 lies
  in one macro and page 0 of lanes 2 and 3 in the other (index bit 0 XOR
  lane bit 1), so OPENs taken in lane order meet the write-back of the same
  macro three places ahead twice in a burst. The specification's reason for
  that macro selection counted the write-back two places ahead.
* Spill and prefetch reports went ahead of every lane request, and with
  bursts in flight one to three of them entered among the eight OPENs, each
  costing a cycle and sometimes a stage B wait.

The lane sends its OPEN one or two cycles after the page's first word
enters the head queue. Its first line read transfers two cycles after the
answer, the line returns four cycles later, and the first word is admitted
in the next cycle. The traces show ``llr_ready`` falling whenever that first
admission came at k + 22 or later (the 16-word crossing FIFO is full by then,
seen through its synchronized read pointer), and staying high up to k + 21.
Uncontended, the first word is admitted at k + 13, so the lane's 28 words
cover eight cycles of contention, and the eighth answer alone takes seven.

4 Fix and the alternatives
==========================

The fix is in ``top_desc_table`` alone (Tyree-HARQ specification, section
5.2):

* The lane pick, made a cycle ahead, passes over a lane whose request would
  read the macro that the operation now in stage C writes back, as long as
  another lane is eligible. A lane passed over at four grants is taken in
  plain turn again, so no lane waits without bound.
* A lane request on its first try goes ahead of the spill and prefetch
  reports. A retried request stays behind them, since the retries of a late
  OPEN would otherwise keep out the prefetch report that it waits for (the
  hang of run ``beyond`` in an earlier version, ``bench_weaknesses_top``,
  section 1.3), and a report that has waited seven cycles goes first.

The alternatives were judged as follows.

* The pipeline's issue rate: a second issue path through both macros
  doubles the modify stage, with its frame allocator and page rules, and the
  issue loop's timing. It is far larger than the fix.
* When the lane sends its OPEN: the OPEN already leaves with the page's first
  word in the head queue. Taking it from the crossing FIFO's write side
  would save one or two cycles, and the lane, its eight copies and the top's
  timing with the new views would all change.
* The lane's buffering: four more head-queue entries (320 flip-flops) would
  cover four cycles and take the lane from 58.4% utilization past its limit
  of 60%.
* The pair mapping of the page buffer: every lane reads line 0 of its page
  from pair 0, so first line reads can meet. Skewing the pair by the frame
  (pair = line + frame, modulo 8) changes the arbiter and the prefetch
  scheduler. It was tried, and on its own left 4 cycles low. With the fix,
  the first line reads of page 0 still wait up to two cycles for pair 0 at
  some starts, which the skew would remove, but the fix passes without it.

The variants below were run on ``aligned_retx``. The outcome moves by a
cycle with small changes of order, so a variant that passes has a margin of
about one cycle, and the chosen fix is the smallest that passed without
moving descriptors between the macros. Selecting the macro by lane bit 0 also
passes, but it moves half the descriptors, and a trial of that change in the
ECO stage touched 442 register inputs.

==================================================  ===========  ===============
variant                                             cycles low   longest answer
==================================================  ===========  ===============
release 1.3                                         15           18
pick mask only                                      4            15
pick mask, first lane tries ahead of reports        1            15
the fix (with the pass-over bound and report age)   0            15
the fix with the macro selected by lane bit 0       0            15
macro selected by lane bit 0 alone                  0            17
frame-skewed pairs alone                            4            18
frame-skewed pairs with the pick mask               0            15
==================================================  ===========  ===============

With the fix, the eight page-0 OPENs of every aligned start are answered
within 13 cycles, and the longest answer of the run, 15 cycles, belongs to
a page-1 or page-2 OPEN whose lines were read ahead. The reference model
needs no change, because it has no timing, and the page protocol models need
none, because they let stage A choose among ready operations in any order.

5 Result with the fix: pass
===========================

.. code-block:: text

   aligned start 0 at clk_dem edge 3074: pages 0 to 2 spread over edges 0 0 0, spill/prefetch bursts 2/4 1/4 1/2
     page 0 OPENs answered, lane:cycles in order: 0:6 2:7 4:8 6:9 1:10 3:11 5:12 7:13
   aligned start 1 at clk_dem edge 4610: pages 0 to 2 spread over edges 0 0 0, spill/prefetch bursts 2/3 1/3 1/2
     page 0 OPENs answered, lane:cycles in order: 6:6 0:7 2:8 4:9 7:10 1:11 3:12 5:13
   FIGURE aligned_llr_low_cycles 0
   FIGURE aligned_open_answer_cycles 15
   BENCH PASS

Every other run of the top bench passes on the patched RTL in the
simulator, and the workload run reads ``llr_gsps`` 7.8703 on the slowest
lane. Two development copies of ``release_peak`` without the one-word
offsets (all eight lanes on one edge, with and without lanes 6 and 7 one
block behind) pass too, with the longest answer 14 cycles.

==========================================  ==============  ==============
figure                                      release 1.3     fix
==========================================  ==============  ==============
cycles of ``llr_ready`` low                 15              0
lanes with ``llr_ready`` low                4               none
longest page-0 answer at an aligned start   18 cycles       13 cycles
longest OPEN answer of the run              18 cycles       15 cycles
verdict                                     BENCH FAIL      BENCH PASS
==========================================  ==============  ==============

6 Not covered
=============

The margin is thin. With the fix, the latest first admission of a page-0
word in the run comes at k + 21 (lane 5 at start 3, answered at k + 13, its
first line read waiting two cycles for pair 0), the last edge before
``llr_ready`` falls. One more cycle of wait for pair 0, or a stage B wait
among the eight OPENs, costs a cycle of ``llr_ready``. The probes of
release 1.4 printed ``line 0 reads waited 0`` for every lane, because they
counted the wait at the lane's read handshake, which the line arbiter's port
register always takes at once. They now count the cycles that a read is held
in the port register. Read so, the page 0 line reads of this run waited up
to 2 cycles (lane 1 at starts 0 and 3) and lane 5's at start 3 none, so the
wait of lane 5 for pair 0 named above is not confirmed. The figures come
from seed 1, and the run's timing does not depend on the seed, which sets
only data.

7 Runs behind other tests on the release 1.4 patch: fail
=========================================================

The five runs behind other tests fail on the RTL of release 1.4, as listed
below with the longest OPEN answer of each. The run on its own still passes.

=====================================  ==========  ===============  ==========
run                                    cycles low  longest answer   verdict
=====================================  ==========  ===============  ==========
aligned_retx alone                     0           15               BENCH PASS
behind workload                        1           18               BENCH FAIL
behind codebook                        1           15               BENCH FAIL
behind beyond                          2           19               BENCH FAIL
behind one_page                        2           19               BENCH FAIL
behind fetch_regrant                   2           19               BENCH FAIL
=====================================  ==========  ===============  ==========

Sign-off's build of the bench (run so_bench of the ECO configuration, with
``clk_dem`` at 1.017254 ns) gives other phases again. There the run behind
``beyond`` passes with no cycle low, the run behind ``workload`` fails its
own traffic check (``aligned start 2 page 1: 1 spills and 0 prefetch bursts
in flight``) with no cycle low, and the other three lose the cycles listed
above.

The second test starts after a reset of every domain, so the design starts
from the same state as at power-up. What differs is the phase of the four
clocks when the reset is released. A development copy of the bench that only
delays the power-up reset, in steps of 0.3 ns over the 12.6 ns in which
``clk_core`` and ``clk_dem`` return to the same phase, lost 1 cycle at 6 of
42 delays and 2 cycles at 3. The round-robin pointer, the mover reports
waiting at an aligned start and the page-buffer traffic around it all follow
from that phase. Two causes were found in traces of the lanes' page ports,
stage A and the line arbiter.

7.1 Page 0: the last line 0 read waits for its read bus
-------------------------------------------------------

Behind ``workload`` and ``codebook``, lane 3 loses a cycle at start 2. Its
OPEN was the eighth and was answered at k + 13, as at every start, but its
line 0 read waited two cycles. Lanes 0 to 3 share the north read bus, and
the bus's round-robin candidate was the line 1 read of lane 2, which lost
pair 1 to the south bus in the first of those cycles.

.. code-block:: text

   12036  OPENs of all eight lanes transfer (k)
   12045  lane 3's OPEN enters stage A, the eighth in eight cycles
   12049  lane 3 answered (k + 13)
   12052  lane 3's line 0 read held; north candidate lane 2 line 1 on pair 1, pair 1 granted south
   12053  lane 3's line 0 read held; north bus grants lane 2 line 1
   12054  lane 3's line 0 read granted
   12058  first word admitted (k + 22)
   12062  llr_ready low at word 28 of the page

The eighth answer leaves one cycle for the read, so any wait of two cycles
for the bus or the pair costs a cycle of ``llr_ready``.

7.2 Page 1: a late OPEN behind the round robin and stage B waits
----------------------------------------------------------------

Behind ``beyond``, ``one_page`` and ``fetch_regrant``, lane 1 loses two
cycles at the start of page 1. The lanes send their page 1 OPENs over six
cycles, each behind its own LOOKUP, and the CLOSEs of page 0 follow. Lane 1's
OPEN came in after the pointer had passed it, the pick mask passed it over
once, the CLOSEs of lanes 6 and 7 went ahead of it in turn, and stage B
waited three cycles twice, so it entered stage A 12 cycles after its
transfer and was answered after 19. Its lines were read ahead, and its first
word was admitted two cycles after the answer, 27 cycles after the word was
offered.

.. code-block:: text

   10645  first words of page 1 offered on all lanes
   10651  lane 1's OPEN transfers
   10651  stage A takes lanes 0, 4, 6, 7, 2 and 3 in turn, lane 1 passed over at 10655
   10657  stage B waits 3 cycles (lanes 6, 7 and 2 write the macro of lane 3's OPEN)
   10660  stage A takes lane 5's OPEN and the CLOSEs of lanes 6 and 7
   10663  stage A takes lane 1's OPEN
   10664  stage B waits 3 cycles
   10670  lane 1 answered (19 cycles)
   10675  llr_ready low at word 28 of the page, for 2 cycles

The runs stay in tb/pending with these figures until a fix passes them.

8 Fixes tried
=============

Each change below was added to the RTL of release 1.4 and run in the
simulator with the probes, seed 1, from reset and behind the five tests
(cycles low, with the longest OPEN answer where it differs from 15), and in
the development copy of the bench at 42 reset delays of 0.3 ns. A star marks
a run that also failed its own traffic check.

=======================================  =======  ========  ========  ======  ========  =============  =================
change on release 1.4                    reset    workload  codebook  beyond  one_page  fetch_regrant  delays with loss
=======================================  =======  ========  ========  ======  ========  =============  =================
none (release 1.4)                       0        1 (18)    1         2 (19)  2 (19)    2 (19)         9, up to 2
A: frame-skewed pairs                    0        0         0         0 (16)  2 (22)    1              24, up to 3
A with the pick mask alone               11 (23)  4         2 (22)    7 (22)  4 (22)    1 (21)         27, up to 11
B: line 0 reads first                    0        5 (17)    1         4 (19)  6 (19)    3 (18)         23, up to 4
C: macro selected by lane bit 0          0* (17)  1         0* (16)   0*      0 (14)    0              13, up to 2
A, B and C                               0        3         0 (14)    0       0         0 (16)         4, up to 1
D: A, B, C and the own-index compare     1        0 (13)    0 (14)    0 (13)  0 (14)    0              4 of 14 at 0.9 ns
E: D and answered frames' pairs claimed  0        0 (13)    0         0       0 (14)    0 (14)         none of 42
=======================================  =======  ========  ========  ======  ========  =============  =================

The changes are the following.

* A: line 0 of a frame lies in the pair of the frame's low bits and each
  further line in the next pair (pair = line + frame, modulo 8), in the
  line arbiter and in the prefetch scheduler's pair of each burst.
* A with the pick mask alone takes the stage A order of release 1.3 back
  (mover reports ahead of lane requests). Section 4 lists this pair of
  changes with no cycle low from reset; that development copy was not kept,
  and the copy here lost 11.
* B: a held read of line 0 goes ahead of the other reads of its bus and
  wins a pair against other buses, because its lane has no data of the page.
* C: index bit 0 XOR lane bit 0 selects the descriptor macro, so lane
  requests taken in turn alternate between the macros and stage B does not
  wait among them.
* The own-index compare: a request accepted at the edge is compared with the
  op entering stage C by its own index, not by the old contents of its queue
  slot.
* E: for three cycles from each answer, the pair of line 0 of the answered
  frame is claimed against prefetch writes, whose reservation is decided
  three cycles ahead of the write and so before the lane's read reaches the
  arbiter.

Change E passed every run of the bench in both lists, the reference model
matching, behind the five tests and at 42 and again at 73 reset delays
(0.173 ns apart), with ``llr_gsps`` 7.8695 in the workload run. Taking any
one part out lost cycles again at 14 delays of 0.9 ns or behind a test:
without A, 4 delays and up to 7 cycles; with the macro of release 1.4, 1
delay; without B, 1 cycle behind ``codebook`` and behind ``one_page``; with
B on the bus alone, 1 cycle behind ``codebook``; without the own-index
compare, 1 delay; with the claims a cycle later, 1 delay; with B on the bus
alone and no claim for a request in the cycle that it is accepted, 3
delays.

8.1 ECO stage of change E
-------------------------

Change E moves every line between the pairs, so the pair commands, the pair
data registers and the arbiter's claims change function at 1,887 endpoints
(168 in release 1.4). It went through ``make eco`` three times, and setup at
SS failed each time, as listed below from ``eco.rpt`` of each build. No
start cell moved.

=========================================  ===============  ===========  ===================  ========  ========
version                                    cells added,     start cells  setup at SS before,  setup FF  hold FF
                                           removed          resized      after repair (ps)    (ps)      (ps)
=========================================  ===============  ===========  ===================  ========  ========
pairs added in the arbiter                 6,926 / 2,290    170          -667.9 / -447.6      +112.2    +18.7
pairs kept in the port registers           7,990 / 2,743    397          -189.0 / -185.5      +182.9    +17.5
as above, line 0 first on the bus alone    8,781 / 3,123    434          -213.7 / -165.9      +184.3    +11.8
=========================================  ===============  ===========  ===================  ========  ========

In the second and third versions the prefetch scheduler also carries the
pair of each write one-hot to the arbiter, and stage E of the descriptor
pipeline gives the pair of each answered frame, so that no adder lies on
the arbitration.

.. code-block:: text

   -185.5 ps  u_lane4/pb_rd_addr[6] -> pair adder -> u_datapath.u_line_arb.claims_q[7]
   -168.8 ps  u_datapath.u_prefetch_sched.wp_valid_q -> reservation, bus candidates -> u_datapath.u_line_arb.claims_q[3]
   -165.9 ps  u_datapath.u_prefetch_sched.wp_valid_q -> u_datapath.g_pair[2].u_bank_pair.data_q[5]   (third version)

In the routed top of release 1.3 the same endpoints have +67.7 ps
(``claims_q[7]``), +122.3 ps (``rd_ready_q[3]``) and +42.7 ps (``data_q[0]``
of pair 0) at SS. The changed cones lie on paths that start far from the
arbiter, and the gates of the patch go onto free sites, so the stage cannot
recover the added logic. Change E is therefore not in the patch, and the
runs behind other tests stay listed in tb/pending with the figures of
section 7.

9 Not covered
=============

The flat timing checks, the equivalence proof, coverage and mutants were
not run on any layout of change E, since each missed setup in the ECO stage
already. The bound in the specification rests on seed 1, on the five runs
behind other tests and on reset delays of one development copy of the bench;
a start state outside those was not tried. The simulator and sign-off's
build disagree on two of the five runs, because their clocks differ in the
last digit of the period.

10 Release 1.5 layout
=====================

Release 1.5 takes the lane pick restructure and the staging fix into the
RTL and lays both levels out again. Its descriptor pipeline also picks a
lane that was passed over ahead of the others, compares a new request by
its own index, and lets a held candidate step aside (specification 5.2,
design review S28). Sections 7 and 8 above describe release 1.4's patch and
the ECO trials; their figures are not those of the present RTL.

In the simulator, every ``aligned_retx`` run of the top's sign-off bench,
the five behind other tests included, reads 0 cycles low on the present
RTL, where the four behind ``workload``, ``one_page``, ``codebook`` and
``fetch_regrant`` failed on the RTL of commit ``0f0b49a`` (the release 1.5
patch alone). Run ``aligned_late`` (the same starts behind 512-word first
transmissions, with spills running and slower DDR reads) still fails seeds
3, 4 and 18 of 1 to 26, with 6 cycles low at worst, from the last lane's
line 0 read waiting for its read bus and pair 0.

Change B of section 8 (line 0 reads first on their bus and pair) was tried
again on the present RTL. It kept every start of ``aligned_late`` seeds 1 to
26 within 2 cycles, but four runs of ``aligned_retx`` behind other tests
lost 2 or 3 cycles and ``page_races`` failed its abort-word check, and a
trial layout of it from the floorplan read flat setup of -0.2 ps at SS
(flow's own final report +13.6 ps). It was not kept, and the failing seeds
are listed in ``tb/pending``.

11 Release 1.6: the first line read's order
============================================

Traces of the four failing ``aligned_late`` seeds of section 10, made in
the simulator with probes outside the repository, showed where the last
lane's cycles went (k is the edge at which the eight OPENs transfer).

=========  =================  ==========================================================
seed       start, lane        what held it
=========  =================  ==========================================================
3          0, lane 7, 6       a sweep step's stage B wait put the burst's first OPEN at
                              k + 4, and lane 7 was answered at k + 16. Its line 0 read
                              then waited 4 cycles: behind lane 6's line 1 read, which
                              lost pair 1 to the north bus and left the south bus idle,
                              then a prefetch write reserved pair 0 and the bus's turn
                              moved past lane 7 to lanes 4 and 5
4          6, lanes 3 and 4   lane 3 answered at k + 14, its line 0 read 2 cycles behind
                              lane 1's line 0 and lane 2's line 1; lane 4's line 0 read
                              waited 4 cycles behind lanes 6 and 7 and lost pair 0 twice
                              to the rotating bus order
18         0, lane 5, 4       prefetch starts on one macro before the burst, the last
                              OPEN answered at k + 15, its line 0 read 3 cycles behind a
                              line 1 read that lost its pair and a pair 0 reservation
37         6, lane 3, 3       a sweep step on lane 4's page held lane 4's candidate and
                              lane 3 was answered at k + 15; its line 0 read waited 2
                              cycles behind lane 2's line 1 read
=========  =================  ==========================================================

The descriptor pipeline now flags each OPEN answered HIT to the line
arbiter, and the lane's next read goes next on its read bus once a first
read already under the bus's turn is granted. A lane passed over for a
reserved pair keeps its turn, a bus that lost a pair at the last edge takes
it first at the next conflict (the write data source follows the same
order), and a lane candidate of the descriptor pipeline that was clear but
kept out of stage A keeps its turn (specification 3.2, 4.3 and 5.2). The
change adds 28 flip-flops. The new terms feed the bus pointers' and the
lost flags' registers and the priority side of the pair compare, which
registers feed, and the candidate search and pair compare are unchanged.
Synthesis put the line arbiter's worst slack, ideal clocks and no wires, at
+160.1 ps, against +186.2 ps before.

===========================================  ==================  ==================
run (simulator)                              before              after
===========================================  ==================  ==================
``aligned_late`` seeds 1 to 50               4 failed            50 passed, worst
                                                                 start 2 cycles on
                                                                 one lane (seed 14)
``aligned_retx``, ``page_races``,            150 passed          150 passed
``workload`` 1 to 20 and nine other runs
1 to 10
===========================================  ==================  ==================

Holding a sweep step in stage A while its macro is written back removed the
late answers but moved spill and prefetch timing, so that the run's own
traffic check failed in one to four bench runs, and it was not kept. The
answers at k + 15 and k + 16 therefore remain, and the last lane's margin
in ``aligned_late`` is one or two cycles.

The sign-off bench's build in Verilator then failed the traffic check of
``aligned_retx`` behind ``workload`` (``aligned start 1 page 1: 0 spills and
2 prefetch bursts in flight``) with no cycle of ``llr_ready`` low. The
check asks every page start to have a spill and a prefetch burst open in
its first 64 ``clk_dem`` edges, and the workload test's random lengths,
which differ between the two simulators, leave that traffic one burst from
the limit at several starts.

The run's DDR reads now take 200 ns (inside the 280 ns of the DDR bound),
so that each prefetch burst stays open across a page start. In a Verilator
build of the bench, every page start of the six lines that run
``aligned_retx`` then had at least two prefetch bursts and one spill open,
and ``llr_ready`` stayed high at every start; ``aligned_retx`` seeds 1 to 30
pass in the simulator. A write latency of 90 ns or a SPILL_LOW_WATER of 72,
tried in the same build, left ``llr_ready`` low one cycle on one lane in
two of the six lines, so a little more DDR traffic at an aligned start
still costs the last lane its margin. The spill counts at pages 1 and 2
stay at one, because the spill reader takes one command at a time.
