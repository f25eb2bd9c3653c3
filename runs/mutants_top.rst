======================================================
mutants_top: survivors of the top's release 1.3 draw
======================================================

The mutants check of the top's release 1.3 sign-off (run signoff_top_8)
passed with 26 of 30 mutants caught over all modules and 17 of 20 in control
logic. This record follows the seven survivors. One is now caught by a new
step of run hint_reuse. The other six change no specified register and no
port of the top in a way that the interface states, and each reason was
checked by a probe outside the benches. The RTL was not changed.

1 Survivors
===========

The sign-off command reported these survivors.

.. code-block:: text

   8,all,survived,,"rtl/top/top_axi.sv:152: u_datapath.u_axi.rst_axi_sync_n stuck at 1 in 'if (!rst_axi_sync_n) begin', in the logic of u_datapath.u_axi.w_strobe_q"
   10,all,survived,,rtl/top/top_bank_pair.sv:37: u_datapath.g_pair[1].u_bank_pair.valid_q stuck at 1
   15,all,survived,,"rtl/lane/lane_regs.sv:92: u_lane6.u_regs.words_discarded[27] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)"
   17,all,survived,,"rtl/top/top_spill.sv:210: bit 1 of the value after 'if (!rst_n) begin' inverted, in the logic of u_spill.victim_index (Yosys's $mux, pin Y, bit 1 of 9)"
   91,control,survived,,"rtl/lane/lane_page_ctrl.sv:1048: u_lane3.u_page_ctrl.slot_head inverted as the condition of 'slot_used[slot_head]', in the logic of u_lane3.u_page_ctrl.head_release"
   98,control,survived,,"rtl/lane/lane_packer.sv:64: '5'(p) >= position' inverted, in the logic of u_lane1.u_packer.filled"
   106,control,survived,,"rtl/lane/lane_page_ctrl.sv:1049: u_lane2.u_page_ctrl.slot_head stuck at 0 as the condition of 'slot_arrived[slot_head]', in the logic of u_lane2.u_page_ctrl.head_release"

Each mutant was first made by hand in a copy of the RTL outside the
checkout, limited to its own instance, and all twelve runs of the top bench
were made in the simulator. A trace of every output port of the top, taken
at each clock's edges, was compared with the unmutated RTL's. The final
bench was then built with the draw's own mutated netlist under Verilator, as
the sign-off command builds it, and all twelve runs were made with no mutant
and with each of the seven.

2 Mutant 106: a dropped line slot released early
=================================================

2.1 Cause
---------

A lane holds two line slots in read order. A slot whose read was dropped is
released only after its response has come back, because responses fill the
slots in request order. In lane 2 the mutant takes slot 0's arrival flag for
this release. When slot 1 is at the head with its read dropped in flight,
and slot 0 is free with its old flag set, the slot is released at once. The
next two reads then go to slots 0 and 1, and the dropped read's response
sets slot 1's flag. The second line of the next retransmission is taken from
slot 1 at word 8 if its own data has not come back by then.

That needs a dropped read still in flight when the next retransmission
starts, and a second line read at least about eight cycles slower than the
first. No run made both. The drop happens when a retransmission ends one to
three words into a line, just after the read of the line after it was
issued. The slow second read happens when every lane reads the same pair at
once, since lines interleave over pairs by line number.

2.2 Check
---------

Run hint_reuse now ends with a step in which every lane holds a stored
block of processes 12 and 13, then queues an 18-word retransmission of
process 12 and a 24-word retransmission of process 13 behind a held decoder.
The decoder is then released on all lanes together. The decoder words are
checked against the reference model as in every run, and the pages are
released afterwards, so the counters at the run's end are unchanged.

On the mutant the run fails in the simulator and in the draw's Verilator
build:

.. code-block:: text

   11086582692 ERROR lane 2 page 180 word 8: decoder word 34536fb5cedf1fde31, expected 34132f800e7f1f9eb1
   BENCH FAIL

A probe in the mutant's page control saw the early release at 11063 ns, the
dropped read's response landing on the reissued slot 1 at 11069 ns, and word
8 taking that slot at 11084 ns before its own data. The unmutated RTL passes
the run with seeds 1 to 4 in the simulator, and with the sign-off command's
seed under Verilator.

The step does not depend on lane 2 alone. With the mutant in every lane, the
lengths below were tried for the first retransmission, and the lanes whose
decoder words failed are listed.

================  ==================================
first length      lanes caught
================  ==================================
16                none
17                1, 2, 3
18                0, 1, 2, 3, 5, 6, 7
19, 20            0, 1, 2, 3, 6, 7
21, 22            1, 2
23                none
================  ==================================

The bench uses 18. The catch rests on the pairs' arbitration at that moment,
so a later change of the top's timing can lose it while the run still
passes.

3 Mutants that no run catches
=============================

Each proof below puts the module and its mutant side by side on the same
inputs, from a start of zeros as the sign-off command's own proofs do, with
the clock gates as latches and every clock free. Each was also run once on a
bad input, where it must fail. The models stay outside the repository.

3.1 Mutant 8, ``top_axi``
-------------------------

Without its reset the strobe register is unknown from power-up until the
first burst, and keeps the last beat's value through a ``clk_axi`` reset.
The simulator's trace shows the difference at power-up in every run and
after the resets of run reset_axi, always with WVALID low. The proof asserts
that every output agrees, and that WSTRB agrees whenever WVALID is high.

.. code-block:: text

   [m8] summary: engine_0 (abc pdr) returned PASS
   [m8] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:13 (13)
   [m8_control] summary:   failed assertion probe_top_axi._witness_.check_617 at probe_top_axi.sv:240.13-240.30 step 3

The bad input compares WSTRB in every cycle. Under Verilator the register
starts at 0 or 1, both values that the interface allows, so no run could
tell.

3.2 Mutant 10, ``top_bank_pair``
--------------------------------

The SRAM model of the proof keeps one free row, and a read of any other row
returns a free value, so a property checked on reads of that row holds for
every row. The proof assumes what the arbiter guarantees, a write only with
a valid command, and no command at a reset edge. It asserts equal read data
in each cycle after the command register held a read.

.. code-block:: text

   [m10] summary: engine_0 (abc pdr) returned PASS
   [m10] summary: Elapsed clock time [H:MM:SS (secs)]: 0:00:29 (29)
   [m10_control_reset] summary:   failed assertion probe_bank_pair._witness_.check_199 at probe_bank_pair.sv:84.7-84.41 step 5
   [m10_control_every] summary:   failed assertion probe_bank_pair._witness_.check_200 at probe_bank_pair.sv:87.7-87.41 step 7

The first bad input lets a command meet a reset edge. The arbiter can
present a write in the first cycle of a ``clk_core`` reset, which the RTL
drops and the mutant carries out. This was not in the earlier reason. The
line lies in a frame that the reset frees, and after the reset a lane reads
only lines below a page's stored word count, all written since. It can reach
a port only as a spilled line past a later page's stored count, whose
content no document states. The second bad input compares the read data in
every cycle, which the idle reads break.

3.3 Mutant 15, ``lane_regs``
----------------------------

A counter of 33 bits in the proof counts ``clk_core`` cycles since reset.
The proof shows WORDS_DISCARDED never above it, so bit 27 cannot set within
2^27 cycles (126 ms) of a reset, and the bench runs for about 250 us in all.

.. code-block:: text

   [m15] summary: engine_0 (smtbmc yices) returned pass for induction
   [m15] summary: successful proof by k-induction.
   [m15_control] summary:   failed assertion probe_lane_regs._witness_.check_80 at probe_lane_regs.sv:62.5-62.41 step 5

The bad input asserts that bit 2 never sets, which fails after four
discarded words.

3.4 Mutant 17, ``top_spill``
----------------------------

.. code-block:: text

   [m17] summary: engine_0 (abc pdr) returned PASS
   [m17] summary: Elapsed clock time [H:MM:SS (secs)]: 0:04:41 (281)
   [m17_control] summary:   failed assertion probe_spill._witness_.assert_533 at probe_spill.sv:180.13-180.1327 step 1

The bad input inverts bit 0 of the scan pointer's reset value. A first bad
input, ``victim_valid`` set by reset, gave no difference within 22 steps,
since a sweep ends only after 512 results, and was stopped after 15 minutes.

3.5 Mutant 91, ``lane_page_ctrl``
---------------------------------

In lane 3 a head slot is released only while the other slot is also in use.
The probe, written into the mutant's copy of the page control, counted the
cycles with a release held back, and checked that no word took a line
that had already been consumed or whose response had not come back. It was
run over the twelve runs of the final bench, and with the mutant in the lane
under the lane bench's random run, seeds 1 to 40.

.. code-block:: text

   PROBE91 releases held 26090, false arrivals 0, stale uses 0, lines consumed twice 0
   PROBE91 releases held 39637, false arrivals 0, stale uses 0, lines consumed twice 0

The lines are those of run page_races and of the lane bench's seed 1. Over
the twelve runs the held cycles add up to 66,171, and over the 40 seeds to
1,446,658, with no stale use and no line consumed twice.

No output port of the top changed in any cycle of the twelve runs. The
mutant moves only when a line read is issued. There is no proof, so the
reason stands as reasoning backed by this probe.

3.6 Mutant 98, ``lane_packer``
------------------------------

The mutant differs only when a group starts at pair 9 of a line, the same
case as the lane's own mutant on that line (Tyree-HARQ specification,
section 13.2). The proof drives ``lane_quant_array`` with free inputs, keeps
the packer's fill position beside it, and asserts that no group starts at
pair 9. It assumes a reset first, scan enable low, a token returned only for
a line that took one, and a word written only with 12 or fewer pairs queued,
which follows from the lane's pair credit.

.. code-block:: text

   [m98] summary: engine_0 (abc pdr) returned PASS
   [m98] summary: Elapsed clock time [H:MM:SS (secs)]: 0:02:49 (169)
   [m98_control] summary:   failed assertion probe_groups._witness_.check_1153 at probe_groups.sv:84.5-84.49 step 37

The bad input allows a word with 16 pairs queued. An assertion over the
twelve runs of the top bench saw at most 12 pairs queued before a word and
no group at pair 9 in any lane, for example in run reset_dem then one_page:

.. code-block:: text

   PROBE98 42186 words written, at most 12 pairs queued before one, 0 groups at pair 9

4 Results
=========

The verdicts before and after are listed below. "Before" is the draw of
signoff_top_8, and "after" is the final bench in the draw's Verilator build,
twelve runs for each mutant.

======  ==================  ========  ========================================
number  module              before    after
======  ==================  ========  ========================================
8       ``top_axi``         survived  survives, proof (section 3.1)
10      ``top_bank_pair``   survived  survives, proof (section 3.2)
15      ``lane_regs``       survived  survives, proof (section 3.3)
17      ``top_spill``       survived  survives, proof (section 3.4)
91      ``lane_page_ctrl``  survived  survives, simulation probe (section 3.5)
98      ``lane_packer``     survived  survives, proof (section 3.6)
106     ``lane_page_ctrl``  survived  caught by hint_reuse
======  ==================  ========  ========================================

With the same draw the control figure would rise from 17 to 18 of 20, and
the figure over all modules stays 26 of 30. The added step makes run
hint_reuse 11.94 us long instead of 11.26 us. In the draw's Verilator build
the run took 1.68 s against 1.68 s for the sign-off command's build of the
earlier bench, with a spread of about 0.5 s between repeats on the shared
machine. The twelve runs took 33.4 s of Verilator wall time together.

5 Not checked
=============

The sign-off command's mutants check was not run again, because it took 35
minutes in signoff_top_8, so the figures above are this record's own runs
of the seven survivors and not a new draw. The coverage check was not run.
The bench's time was measured only in the mutated netlist's build, not in
the RTL build that the bench check uses. Mutant 91 can make a word wait at
the head where other lanes hold its second read up, which no run tried to
provoke.

The lane bench's random run failed its check of a held CLOSE with seed 33 on
the unmutated lane (``CLOSE of process 6 page 1 raised with 24 words of
process 5 page 0 in, a slot free``) and with seed 35 on mutant 91. Only
seeds 1 and 2 are in the lane bench's runs. This was not followed up here.

6 Release 1.5 draw
==================

The top's whole sign-off of release 1.5 (run signoff_top_10) passed the
mutants check with 26 of 30 mutants caught (86.7%) and 17 of 20 control
mutants (85.0%). Six survivors are the mutations of section 3, renumbered
where the draw changed: mutant 9 is section 3.1's mutant 8, and control
mutant 91 now lies at line 1069 of ``lane_page_ctrl``. The proofs of
sections 3.1 to 3.4 and 3.6 were made on RTL that release 1.5 did not
change. The simulation probe of section 3.5 ran on release 1.3's lane page
control, which release 1.5 changed, and was not made again.

The seventh survivor is new, in the lane pick of the descriptor pipeline:

.. code-block:: text

   105 (control): rtl/top/top_desc_table.sv:570: '!lane_exempt[lane]' stuck at 0, in the logic of u_desc_table.lane_pass_count

With the mutation a lane's pass-over count never rises, so no lane is
owed a turn or exempt from the clash rule, and the bound of four pass-overs
(specification 5.2) is gone. A lane is passed over only while its request
would read the descriptor macro that the operation in stage C writes, and
only while another lane is eligible, so the bound matters only where one
lane clashes at four grants in a row. The pass counts were not traced
on the release 1.5 RTL (see section 7 for release 1.6).
The mutant was made by hand in a copy of the RTL and run in the simulator
with ``aligned_late`` seeds 1 to 8 and ``aligned_retx`` seeds 1 to 4. Every
``aligned_retx`` seed passed as on the unmutated RTL, and the worst cycles
of ``llr_ready`` low per ``aligned_late`` seed were 2, 2, 6, 2, 2, 1, 1, 2
against 2, 1, 6, 2, 2, 1, 2, 2 unmutated (seed 4 failed its two-lane check
unmutated and passed mutated). The mutant therefore has no better test yet,
and is listed in ``tb/pending``.

7 Release 1.6 draw
==================

The top's whole sign-off of release 1.6 (run signoff_top_12) draws the
same seven survivors, with control mutant 105 at line 572 of
``top_desc_table``. It was probed again on the release 1.6 RTL (commit
``9a993ec``), in the simulator, with the mutation made by hand in a copy
of the RTL and compared run by run with the unmutated RTL.

=============================================  ==========  ==========
runs                                           mutant      unmutated
=============================================  ==========  ==========
``aligned_late`` seeds 1 to 50                 50 pass     50 pass
``aligned_retx`` seeds 1 to 50                 50 pass     50 pass
``random``, ``hint_reuse``, ``one_page``,      40 pass     40 pass
``workload``, seeds 1 to 10 each
the 12 runs of the sign-off bench              11 pass     12 pass
``workload`` seeds 2 to 7, then                4 pass      4 pass
``aligned_retx``
=============================================  ==========  ==========

The one sign-off run that fails on the mutant (``workload`` then
``aligned_retx``) fails the bench's check that spills are in flight at an
aligned start (``ERROR aligned start 3 page 1: 0 spills and 5 prefetch
bursts in flight``), which confirms the traffic rather than a property of
the design. The same check fails on the unmutated RTL after ``workload``
seeds 5 and 6. In the sign-off command's own run the mutant survives
every run of the sign-off bench. The probe's build for that command's
simulator was not finished, so the difference between the two was not
traced.

A monitor bound into the descriptor table, outside the repository, shows
that pass counts of four do occur on the unmutated RTL (``aligned_late``
seed 1 and the first run of the sign-off bench). With the mutation the
count never rises, so a lane that was passed over keeps its precedence
only at the very next pick. The shortest input found that changes the
order of ``pg_`` answers is seven OPENs over two ``clk_core`` edges, and it
delays one answer by a cycle. A lane can clash at no more than three
grants in a row, since the lane taken in its place reads the other macro
and is in stage C three picks later. The top bench checks ``llr_ready``,
the decoder's words and the registers, none of which measures the order
of page answers, and the worst ``llr_ready`` low cycles of every
``aligned_late`` seed stay within 2 on the mutant. The mutant therefore
still has no better test, and it is listed in ``tb/pending``.
