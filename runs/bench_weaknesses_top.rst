================================================================
bench_weaknesses_top: directed tests of page-protocol weaknesses
================================================================

Each item below is a directed run of the top bench, or an assertion, aimed
at a weakness of the page protocol that was found by tracing. It was run on
the frozen RTL (commit d975884) in the simulator, and the record gives its
outcome there. A failing run is the reason for an RTL change, whose cause and
fix are given with it, and a passing run comes with the mechanism that covers
the case.

1 Item a: release bursts beside page opens
==========================================

1.1 Run
-------

Run ``+test=release_peak`` streams 512-word blocks on all eight lanes at the
ingress peak, with no idle word and DDR inside the bound (read latency
150 ns, write response 75 ns), so pages spill and return meanwhile. Lanes 6
and 7 run one block behind lanes 0 to 5. Page 0 of new blocks on one group
therefore opens together with page 0 of retransmissions on the other, and
each new block's OPEN releases the older block's pages 1 to 3 (rule 5).
Release grants of the decoded blocks arrive at the same time, and each lane
starts one word behind the one before. ``llr_ready`` must not fall anywhere
in the run, and LATE_PAGES must stay 0.

1.2 Result on the frozen RTL: fail
----------------------------------

.. code-block:: text

   11887523468 ERROR lane 6: llr_ready low for 6 cycles at the peak
   11887523468 ERROR lane 7: llr_ready low for 8 cycles at the peak
   BENCH FAIL

1.3 Cause and fix
-----------------

Stage A of the descriptor pipeline took the rule-5 releases ahead of every
lane request. They are issued for one lane at a time, with a free cycle
between lanes, so while six lanes began new blocks the retransmission OPENs
of lanes 6 and 7 got one slot in four, and every new-block OPEN served in
such a slot queued three more releases. A development copy of the bench that
timed the page port inside the top saw OPEN answers of up to 23 cycles,
against 6 uncontended. ``llr_ready`` falls at word 28 of the page, once the
lane's 16-word ingress FIFO and 12-word head queue are full. A second cause
added to it. Page 0 of every lane lay in one descriptor macro (index bit 0),
and a read in stage B waits a cycle for a write-back to its macro, so the
OPENs of several lanes passed at one every two cycles.

``top_desc_table`` now takes lane requests ahead of the rule-5 releases and
behind the spill and prefetch reports. A lane's own requests still wait
until its releases have been selected, so rule 5 holds. The macro is
selected by index bit 0 XOR bit 7 (lane bit 1), so lane requests taken in
turn use the macros in pairs of lanes and no longer meet the write-back of
the request two ahead. A first version that also put lane requests ahead of
the reports hung run ``beyond``: OPENs of late pages, retried every seven
cycles, took every slot, and the prefetch reports that they waited for never
entered. Tyree-HARQ specification, section 5.2, states the new order and the
macro selection. The reference model needs no change, because it has no
timing.

The run's outcome before and after the change is listed below.

======================================  ==================  ==================
figure                                  frozen RTL          fixed RTL
======================================  ==================  ==================
lanes with ``llr_ready`` low            6 and 7             none
cycles low, worst lane                  8                   0
longest OPEN answer (probe), cycles     23                  9
verdict                                 BENCH FAIL          BENCH PASS
======================================  ==================  ==================

The workload run reads ``bench_llr_gsps`` 7.8686 on the fixed RTL under the
sign-off command, every lane with 0 stalled ingress cycles in its window.

1.4 Not covered
---------------

With every lane's blocks on the same ``clk_dem`` edge, that is the same run
without the one-word offsets, ``llr_ready`` still falls on the fixed RTL, for
1 to 3 cycles on five lanes, with OPEN answers of up to 15 cycles. Eight
OPENs that arrive in one cycle leave the last one at least eight cycles
behind the first at one operation a cycle, and the lane's 28 words of
buffering cover about 13 cycles of answer latency. This case is not in the
bench and stays open.

2 Item b: frame of the next-page lookup
=======================================

2.1 Run
-------

Run ``+test=hint_reuse`` of the top bench builds the sequence at the ports
twice. Lane 0 retransmits a two-page block, and the demapper pauses once 40
words of page 0 are in, after the LOOKUP of page 1 has been answered HIT.
SPILL_LOW_WATER is then raised to 128 for up to 1,000 cycles, so the sweep
may spill the looked-up page. Lane 1 writes a two-line block into the
lowest free frame and releases it. In the first case the rest of page 0 is
sent, the lane reads the first two lines of page 1 on the lookup's frame, and
a grant fetches page 1 before its first word arrives. In the second case the
OPEN of page 1 finds the page in DDR and fetches it itself. The decoder
output is checked word by word against the reference model, and the run
fails if the looked-up page is spilled before its OPEN.

2.2 Result on the frozen RTL: fail
----------------------------------

The sweep spilled page 1 during the pause, lane 1's block took its frame
(frame 1, the lowest free one), and page 1 came back into frame 1 in both
cases. The OPEN answered HIT with frame 1, bank 0 and 256 words, as the
LOOKUP had, so the lane combined the two lines that it had read from lane
1's block:

.. code-block:: text

   5934585268 ERROR page 1 spilled between its look-up and its open
   6473879116 ERROR lane 0 page 1 word 0: decoder word 017f365191e882b374, expected 013a76d1d16880f334
   6474820292 ERROR lane 0 page 1 word 1: decoder word 01595af903b578467f, expected 01195af903807f461d
   7401878652 ERROR page 5 spilled between its look-up and its open
   7864937244 ERROR lane 0 page 5 word 0: decoder word 057ff9e632dfb45016, expected 057ff97f727f805096
   34 errors
   BENCH FAIL

Words 0 to 15 of the looked-up page were wrong in both cases, 32 decoder
words in all, with the DDR latency at 40 ``clk_axi`` cycles each way.

2.3 Cause and fix
-----------------

The lane keeps lines read on the lookup's frame when the OPEN returns the
same frame, bank and stored word count. Those three cannot change while the
page stays in its frame, but the sweep could spill a looked-up page and the
allocator could give the frame back to it, lowest free first, after another
page had written it. The lane cannot see that, so the fix is placed in the
descriptor pipeline (``top_desc_table``). Each lane's last LOOKUP that
answers HIT holds its page until the lane's next OPEN or LOST is answered, or
until its next LOOKUP. The sweep neither spills nor drops a held page, and a
held page is not taken as a reserve victim. A release or a loss still frees
it. The rule is stated in Tyree-HARQ specification, sections 3.3 and 5.4, and
in Tyree-HARQ interface, section 5.2. The reference model needs no change,
because it always expected the page's own stored data. Its page store has no
spills.

The run's outcome before and after the change is listed below.

==========================================  ============  ============
figure                                      frozen RTL    fixed RTL
==========================================  ============  ============
looked-up page spilled before its OPEN      2 of 2        0 of 2
wrong decoder words                         32            0
LATE_PAGES at the end                       1             0
SPILLS at the end                           4             2
spill of the page once it is opened         yes           yes
verdict                                     BENCH FAIL    BENCH PASS
==========================================  ============  ============

The twelve earlier runs of the top bench pass in the simulator on the
frozen RTL with this change alone, and the workload run gives ``FIGURE
llr_gsps 7.8680`` there. The sign-off command's bench check passes all 12
runs of the present bench on the RTL with the changes of items a, b and d
(18 of 18 items, ``bench_llr_gsps`` 7.8686), with this run taking 1.9 s. The
runs took 50 s in all on a loaded machine, against 40 s.

3 Item c: grant of a page being fetched
=======================================

3.1 Run
-------

Run ``+test=fetch_regrant`` puts eight pages in DDR and grants them at a read
latency of 224 ``clk_axi`` cycles (280 ns, the bound of Tyree-HARQ
specification, section 6.2). The target page's read is the last, and its
scheduler entry takes a deadline 100,000 cycles ahead, behind the other seven.
While its read is outstanding a second grant moves its deadline to the bound's
shortest lead (1,088 cycles, item d), ahead of every other page, and four
lanes write first transmissions meanwhile. Rule 6 of section 5.3 states that
the scheduler keeps the first deadline. The retransmission of the target is
started six cycles before the new deadline, so its OPEN reaches the
descriptors on the deadline, and LATE_PAGES must not rise.

3.2 Result on the frozen RTL: pass
----------------------------------

.. code-block:: text

   7040467068       target's last read beat 500 cycles ahead of its new deadline
   7281250000       LATE_PAGES 0 LOST_PAGES 0 FREE_COMBINES 0 SPILLS 15 PREFETCHES 8 AXI_ERRORS 0
   BENCH PASS

The page was on chip by its new deadline with 500 cycles to spare, and the
seven other pages combined with their own data. The run passes unchanged on
the fixed RTL, in 1.5 s under the sign-off command. With the second grant
only 300 cycles ahead of its deadline, as a bad input, the run fails:

.. code-block:: text

   6615996692       target's last read beat -292 cycles ahead of its new deadline
   6633750000 ERROR LATE_PAGES rose by 1 for the page granted again while fetched

3.3 Why the stale deadline does no harm
---------------------------------------

The deadline held in a scheduler entry orders only the line writes of pages
that are already staged. Read bursts are requested in the order in which the
entries were inserted, whatever their deadlines, and the lead time of section
6.2 already takes the page's read as the last of 16 and its line writes
after every earlier burst. The issue loop writes a staged line a cycle over
WP, which reserves its pair ahead of the lanes, while AXI stages 0.753 line a
cycle, so lines of other pages do not pile up in front of the target's. A
later grant therefore cannot make the page later than the case the lead time
covers. Rule 6 stands as written.

4 Item d: deadlines under a grant burst
=======================================

4.1 Run
-------

Run ``+test=grant_deadlines`` spills 16 pages (lanes 0 to 3, process 6, four
pages each) with every frame free. Four prefetch grants of four pages then
arrive on consecutive cycles, each deadline at the shortest lead of the DDR
bound after the grant's acceptance. The read latency is at the bound's
280 ns (224 ``clk_axi`` cycles), the write response latency at 90 ns, and
lanes 4 to 7 write and combine at the peak meanwhile. A page is on chip at
the latest 44 cycles after its last read beat (the beat crossing and 32 line
writes of the lead-time table), and its margin is its deadline less that
time. The run fails on a negative margin, and the retransmissions of the 16
pages start on their deadlines and must not raise LATE_PAGES. It follows run
``axi_errors`` in the same simulation.

4.2 Result on the frozen RTL: fail
----------------------------------

At the lead that the specification then stated, 768 cycles:

.. code-block:: text

   deadline margins in cycles, lanes 0 to 3, pages 0 to 3: 374 77 332 32 290 -10 248 -95 206 -201 164 -814 -405 122 -50 -1365
   ERROR a granted page reached the chip 1365 cycles after its deadline
   ERROR LATE_PAGES rose by 2 for retransmissions started on their deadlines

4.3 Causes and fixes
--------------------

The scheduler's command register takes a fetch command at most every second
cycle, so about every second page of the burst met it busy. Four of those
pages fit the retry queue, and the rest waited for the sweep, which starts
one page at the end of each pass over the 512 descriptors. The retry queue
in ``top_spill`` now holds 16 pages, as many as the scheduler has entries, so
no page of a burst inside the bound is left to the sweep.

With that change the least margin at a 768-cycle lead was still -265 cycles.
The lead-time table of Tyree-HARQ specification, section 6.2, counted the 16
bursts at the AXI rate from the first command. From an idle read channel the
first beat comes only after the read latency L, and with eight reads
outstanding the last burst ends L + 16 x 40 ns = 920 ns after the first
command. The table now carries that latency (981.5 ns, 1,042.8 cycles), and
the bound asks for a lead of 1,088 cycles (1,024 ns). Section 5.4 gives the
retry queue's 16 entries. The reference model has no timing and needs no
change.

The least margins are listed below. Rows marked as simulator runs come from
the project's simulator, the last from the sign-off command's bench check.

==================================  ==============  ==============
lead, run                           frozen RTL      fixed RTL
==================================  ==============  ==============
768 cycles, simulator               -1,365          -265
1,088 cycles, simulator             -1,035          +55
1,088 cycles, sign-off bench        not run         +54
==================================  ==============  ==============

On the fixed RTL at 1,088 cycles the 16 margins are 695, 352, 652, 54, 611,
310, 568, 268, 527, 141, 484, 226, 443, 185, 400 and 100 cycles, and
LATE_PAGES does not move.

4.4 Not covered
---------------

The burst starts with the read channel idle and the scheduler empty. A
burst that arrives while earlier prefetches still hold scheduler entries was
not run.

5 Item e: reserve spill after its page stopped waiting
======================================================

5.1 Run
-------

Run ``+test=reserve_recheck`` fills the page buffer with 112 one-line pages,
all granted with deadlines 200,000 cycles or more ahead, so FREE_FRAMES is 16.
A granted page in DDR, due in 4,000 cycles, then waits, and the end of the
next sweep spills the stored page with the latest deadline. Its write
response is held while the waiting page stops waiting in one of three ways:
its lane opens it, a release grant frees it, or a second grant moves its
deadline behind every stored page. The run checks that no further reserve
spill follows within 800 cycles, that the spilled page is fetched back once a
frame is free, that every spilled page and the reopened page combine with
their own data, that LOST_PAGES stays 0, and that all 128 frames return after
every process is released.

5.2 Result on the frozen RTL: pass
----------------------------------

.. code-block:: text

   7471525676       reserve spill of page 500 for page 60, case 0
   9452701156       reserve spill of page 436 for page 124, case 1
   11412229588       reserve spill of page 372 for page 188, case 2
   12943750000       LATE_PAGES 2 LOST_PAGES 0 FREE_COMBINES 0 SPILLS 8 PREFETCHES 5 AXI_ERRORS 0
   BENCH PASS

Each case spilled exactly one page, and each spilled page came back at the
next sweep's end after a frame above the reserve was free. The two late pages
are the opened waiting page and the reopened page at the end, both fetched by
their own OPEN. The run passes unchanged on the fixed RTL, in 2.4 s under the
sign-off command. With a spill engine that keeps the
waiting page of the previous sweep, as a bad input, the run fails:

.. code-block:: text

   8224466476 ERROR 1 more reserve spills after page 60 stopped waiting
   15756698004 ERROR fetch of the reserve-spilled page: page 500 has 0 r bursts after 8000 cycles, expected 1

5.3 Why a stale reserve decision does no harm
---------------------------------------------

The reserve operation checks the page that it spills again in the
descriptor pipeline: it must still be ONCHIP and granted, without release
pending or write outstanding, with FREE_FRAMES at or below 16. The spill is
then an ordinary spill under rules 7 and 8, and the page keeps grant pending.
Once its write response has freed the frame, the page waits by rule 12, and
the sweep fetches it as the waiting page with the earliest deadline as soon
as a frame above the reserve is free. A decision made for a page that no
longer waits therefore costs one round trip to DDR of a page due later, and
never loses a page or holds a frame. Note that a page fetched back keeps its
DDR copy valid, so a later reserve decision makes it INDDR without a write.
The run gives each fetched page an earlier deadline to keep the next case's
spill visible on AXI.

5.4 Not covered
---------------

The waiting page stops waiting while the spill is in flight. The case in
which it stops between the sweep's pass over it and the sweep's end was not
aimed at, but the reserve operation never reads the waiting page, so its
outcome is the same.

6 Item f: surviving mutants of the top
======================================

6.1 Run
-------

``signoff run signoff/harq_top.toml --only mutants`` (run ``mut1``) ran on
the frozen RTL and the bench before the runs of this record. 26 of the 30
drawn mutants and 16 of the 20 control mutants were caught, and the check
passed. The four survivors of the first draw are these.

.. code-block:: text

   survivor 8 (all): rtl/top/top_axi.sv:152: u_datapath.u_axi.rst_axi_sync_n stuck at 1 in 'if (!rst_axi_sync_n) begin', in the logic of u_datapath.u_axi.w_strobe_q
   survivor 10 (all): rtl/top/top_bank_pair.sv:37: u_datapath.g_pair[1].u_bank_pair.valid_q stuck at 1
   survivor 15 (all): rtl/lane/lane_regs.sv:92: u_lane6.u_regs.words_discarded[27] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)
   survivor 17 (all): rtl/top/top_spill.sv:210: bit 1 of the value after 'if (!rst_n) begin' inverted, in the logic of u_spill.victim_index (Yosys's $mux, pin Y, bit 1 of 9)

6.2 Result: no port or register check can catch them
----------------------------------------------------

Each survivor was traced through the RTL. None changes a port or register in
a way that a specification states, so no better test is written, and the
reasons stand in Tyree-HARQ specification, section 13.3. They are summed up
below.

======  ==================================================================
number  reason
======  ==================================================================
8       ``w_strobe_q`` keeps its value through a ``clk_axi`` reset, so
        WSTRB differs only while WVALID is low, until the next burst's
        first beat loads it. AXI gives WSTRB no meaning without WVALID.
10      The idle pair reads row 0 of one SRAM in every idle cycle. The read
        bus register takes a pair's output only in the cycle after a
        scheduled read, so only the SRAM's pins differ.
15      The bit first sets after 2^27 discarded words, 137 ms at one word a
        ``clk_dem`` cycle, and the counter cannot be written. It is a long
        counter that no short run reaches, not an equivalent mutant.
17      ``victim_index`` is read only while ``victim_valid`` is set, which
        reset clears and which is set in the cycle that loads the index.
        The mutant is equivalent at every register.
======  ==================================================================

The checks suggested for them were weighed as follows. The bench already
fails a write beat with a partial strobe, a zero strobe outside a
``clk_core`` reset, and any change of a beat held without WREADY, so a
WSTRB assertion under WVALID does not see mutant 8. Only an assertion on
WSTRB while WVALID is low would, and no document states a value for it. A
check of bank-pair reads against the scheduled ones would have to look
inside the top, which the bench does not do. Reading WORDS_DISCARDED at its
full width does not help while the count stays below 2^27.

6.3 Not covered
---------------

The mutant check was not run again after the RTL changes of items a, b and
d, which touch ``top_spill`` and ``top_desc_table``.

7 Item g: time of the top bench
===============================

7.1 Changes
-----------

The sign-off command takes at most twelve runs, and the bench now has
seventeen tests. A run may name a second test with ``+then=NAME``, which
follows a reset of every domain that returns the bench's agents and
scoreboard to their power-up state, so five runs hold two tests each. No
check was removed. The runs were shortened where they ran longer than their
purpose needs:

* ``workload``: 20 blocks a lane instead of 32. The measured window still
  spans 24 transmissions of every lane between two retransmission starts,
  and the figure reads 7.8686 (least squares 7.8636 to 7.8650 per lane).
* ``beyond``: 3 blocks a lane instead of 6. LATE_PAGES still rises (16 in
  the simulator), with no page lost.
* ``one_page``: 12 blocks a lane instead of 16, with spills still made.
* ``grant_burst``: the check that no prefetch starts while four write
  responses are owed watches 1,200 cycles, two sweeps, instead of 3,000.
* The final release of every run polls FREE_FRAMES until all 128 frames are
  back, instead of waiting 500 cycles.

7.2 Result: fail, 42.7 s against 40 s
-------------------------------------

``signoff run signoff/harq_top.toml --only bench`` (run ``bench2``) passes
every run and prints the following.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1162 s
   note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_llr_gsps=7.8686 bench_min_llr_gsps=7.8686 bench_max_llr_gsps=7.8686 rtl_simulation_s=42.652

The seconds are the runs' processor time, which rises with the load that
other jobs put on the machine (its load average was 9 to 13 on 15 cores).
The table gives each run's simulated time and processor time, before the
changes (the whole sign-off run ``signoff_top_3``) and after them.

==================================  =======  =======  =======  =======
run                                 us       s        us       s
                                    before   before   after    after
==================================  =======  =======  =======  =======
workload                            32       6.24     22       4.18
beyond                              34       6.35     14       2.39
reset_axi, then reset_core          37       6.37     35       5.69
reset_dem, then one_page            25       4.09     23       3.97
reset_fab, then prefetch_order      21       4.01     20       3.57
axi_errors, then grant_deadlines    12       2.17     22       3.71
page_races                          35       7.02     33       5.04
grant_burst                         21       4.26     19       3.30
codebook, then release_peak         20       3.28     33       5.41
hint_reuse                                            11       1.92
fetch_regrant                                         8        1.40
reserve_recheck                                       14       2.08
total                               237      43.78    254      42.65
==================================  =======  =======  =======  =======

The twelve earlier tests now take about 200 us instead of 237 us, and the
five new ones about 55 us. A run before these changes (``bench1``, the same
tests with the longer ``beyond`` and ``one_page``) took 48.2 s for 259 us.
At the rate of the earlier run alone (about 30 s for 237 us) the bench would
take about 32 s, but that was not measured.

7.3 Not done
------------

The setup of every test writes 128 codewords and reads 75 registers at
their reset values, about 5 us, which is a third of the bench's simulated
time. An AHB master that overlaps each address phase with the previous data
phase would save about one cycle in nine of every access, about 11 us in
all. It was not written.

8 Item h: control mutant of the look-up hold
============================================

8.1 Survivor
------------

The whole runs of the release build (signoff_top_4 and the top's release
run in release_1) left this control mutant alive:

.. code-block:: text

   survivor 110 (control): rtl/top/top_desc_table.sv:956: 'd_op.code == OP_LOOKUP' stuck at 1, in the logic of u_desc_table.hint_held

With it, every answered request of a lane rewrites that lane's hold. A CLOSE
or LOST answered after the LOOKUP of the next page (status DONE) ends the
hold early, and an OPEN answered HIT holds the opened page instead, until
the next LOOKUP. Tyree-HARQ specification, section 5.4, ends the hold only
at the lane's next OPEN, LOST or LOOKUP.

8.2 Why ``hint_reuse`` missed it
--------------------------------

In run ``+test=hint_reuse`` no request of lane 0 is answered between the
LOOKUP of page 1 and that page's OPEN while spills are wanted. The CLOSE of
the first transmission's page 1 is answered long before the
retransmission's LOOKUP. In the case with a prefetch grant, page 0 of the
retransmission closes after the LOOKUP, and the mutant does drop the hold
there, but spills are no longer wanted by then. The mutant's other effect,
holding an opened page, is undone by the next LOOKUP and cannot be seen at
the ports.

8.3 Change and result
---------------------

The case with a prefetch grant now wants spills again once page 0 has
closed behind the look-up. It waits for the spill of page 0, which shows
that the sweep has reached the lane's pages, then watches page 1 for 1,100
cycles, two sweeps, because a sweep passes a page by while the spill
command register still holds the one before. A write burst of page 1 fails
the run, and otherwise FREE_FRAMES must read one frame short of all (page 0
in DDR, page 1 held). The step adds about 1.2 us to the run.

The mutant, built by hand in a copy of the RTL, fails the run in the
simulator with three seeds and under Verilator:

.. code-block:: text

   7728466724 ERROR page 1 spilled after the close of page 0, before its open
   BENCH FAIL

The RTL passes with three seeds (SPILLS 3, PREFETCHES 1, no late or lost
page). ``signoff run signoff/harq_top.toml --only bench,coverage,mutants``
(run ``bench3``, signoff 1.6d, on the release build) then gave the figures
below against the whole run.

=================================  ==================  ==================
figure                             signoff_top_4       bench3
=================================  ==================  ==================
mutants caught, all modules        26 of 30 (86.7%)    26 of 30 (86.7%)
mutants caught, control logic      16 of 20 (80.0%)    17 of 20 (85.0%)
control survivors                  91, 98, 106, 110    91, 98, 106
lines and branches covered         98.6%, 97.3%        98.6%, 97.3%
runs' wall time                    43.4 s              44.5 s
``bench_llr_gsps``                 7.8686              7.8686
=================================  ==================  ==================

The runs' time moves with the load of other jobs on the machine, and stays
over the 40 s of section 7.

8.4 Not checked
---------------

The three control survivors left are in the lanes' RTL, which the top bench
drives only through the lanes' ports: 98 on the packer's line that the
lane's argument for mutant 108 covers with a different change (Tyree-HARQ
specification, section 13.2), and 91 and 106 in the page control's head
release. None of the three was worked through for the top's draw.
