=====================================================
bench_weaknesses_lane: lane mutants and better checks
=====================================================

The mutants check of the lane's sign-off configuration was run on the frozen
RTL (commit d975884) with the default draw, before and after the lane bench
was changed, each time as ``signoff run signoff/harq_lane.toml --only
mutants``. The bench check (``--only bench``) was run beside each, so that
the runs' time could be compared. The RTL was not changed.

1 Survivors before
==================

Before the change the bench caught 26 of the 30 mutants drawn over all
modules and 14 of the 20 drawn in control logic, the bars being 26 and 14.
The check reported ten survivors:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 759 s
   note: survivor 3 (all): rtl/lane/lane_quant_array.sv:108: the value after 'if (pair_line_end[slot[j]]) begin' inverted, in the logic of u_quant_array.issue_page_end
   note: survivor 15 (all): rtl/lane/lane_page_ctrl.sv:941: u_page_ctrl.hint_valid inverted in 'hint_valid && (hint_process == front_process)', in the logic of u_page_ctrl.hint_for_next
   note: survivor 18 (all): rtl/lane/lane_page_ctrl.sv:584: u_page_ctrl.answer_lookup inverted
   note: survivor 30 (all): rtl/lane/lane_page_ctrl.sv:677: 'front_open && front_answered' stuck at 0, in the logic of u_page_ctrl.close_hold
   note: survivor 92 (control): rtl/lane/harq_lane.sv:340: s1_quantize stuck at 1 in 's1_valid && s1_quantize', in the logic of u_quant_array.in_valid
   note: survivor 94 (control): rtl/lane/lane_page_ctrl.sv:504: u_page_ctrl.early_owed stuck at 1 in '!early_owed', in the logic of u_page_ctrl.early_open
   note: survivor 95 (control): rtl/lane/lane_page_ctrl.sv:944: 'front_open && front_combine && front_answered && hint_for_next' stuck at 0, in the logic of u_page_ctrl.hint_start
   note: survivor 104 (control): rtl/lane/lane_packer.sv:153: u_packer.known_valid[1] inverted in 'first_frame_valid_next = known_valid[1];', in the logic of u_packer.first_frame_valid_next
   note: survivor 108 (control): rtl/lane/lane_packer.sv:64: 'offset == 5'(j)' stuck at 0, in the logic of u_packer.filled
   note: survivor 110 (control): rtl/lane/lane_page_ctrl.sv:561: u_page_ctrl.early_hit stuck at 1

Most of them change only when something happens, not what is written or
decoded: the OPEN made ahead of a retransmission, the lines read ahead on a
lookup's frame, and the CLOSE held back for the page being admitted. The
bench scored data and request contents, and at the ingress peak the lane's
spare rate hides a few lost cycles, so none of these failed a run. The
others need a sequence that no run made: a ``clk_dem`` reset between two
pages, and a page's first line that waits for its frame behind a stalled
write.

2 Checks added
==============

Six of the survivors (15, 30, 92, 94, 95 and 104) were first made by hand in
a copy of the RTL outside the checkout, and the bench was run against each.
The checks that catch them are listed below, with the run that caught each
in the sign-off command's run after the change.

=========  =============================================  ===========================================
mutant     check                                          caught by
=========  =============================================  ===========================================
15         first line of every looked-up page read        workload
           before the page's OPEN is raised
18         same check as 15                               workload
30         no CLOSE raised while the page being admitted  regs (every run fails it)
           has fewer than 32 words in and a page slot
           is free
92         ``rst_dem_n`` alone while a transmission       reset_dem (``pb_wr_valid`` to a frame of no
           waits between two pages                        open page)
94         OPEN of a retransmission made ahead while      one_page
           ``dec_ready`` holds the last words of the
           transmission before it at the head
95         same check as 15                               workload
104        ``pb_wr_valid`` only with the frame of an      stalls (40-cycle page answers, write port
           open page, taken or not, and a first line      ready in 15% of cycles)
           waiting for its frame behind a write stall
=========  =============================================  ===========================================

The read-ahead check fails only in the workload run, where every
retransmission page is looked up at full rate. The other runs count its
misses, and none had any. The bench's page tracker now expects the CLOSE of
a full page from the page's last word on, since the lane may close it before
the next word arrives. The reset between two pages needs that. Without a
page open, the abort word goes to the decoder and into no page, so the
mutant that quantizes it anyway writes a stray line.

3 Survivors after
=================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 536 s
   note: survivor 3 (all): rtl/lane/lane_quant_array.sv:108: the value after 'if (pair_line_end[slot[j]]) begin' inverted, in the logic of u_quant_array.issue_page_end
   note: survivor 108 (control): rtl/lane/lane_packer.sv:64: 'offset == 5'(j)' stuck at 0, in the logic of u_packer.filled
   note: survivor 110 (control): rtl/lane/lane_page_ctrl.sv:561: u_page_ctrl.early_hit stuck at 1

An earlier run of the same bench, before its last changes of wording and
layout, gave the same verdict for every mutant.

Mutants 108 and 110 change no port or register in any sequence that keeps to
the port protocol. The arguments stand in Tyree-HARQ specification, section
13.2. In short, no group of five quantizers starts at pair 9 of a line, and
``early_hit`` matters only for an OPEN answered NEW, whose stored word count
is zero. The second argument rests on the top keeping that rule of the page
port. A top that answered NEW with a nonzero count would make the lane read
priors from a new frame.

Mutant 3 inverts the page-end flag that a group takes when its first pair
ends a line (in the netlist the inverted value passes the four later pairs'
selections). Such a group is only the last pair of a four-word line at the
end of a page, left alone after three groups of five. That needs at least
three of the line's words waiting when the line starts, behind a write stall
at the line before, and the fourth following within a cycle. Worked through
cycle by cycle, that timing cannot occur. The first group of five must issue
in the cycle after the previous line's last group, and the line's fourth
word must then be admitted while its first three words and a pair of the
previous line hold 13 pairs of the credit, which admits a word only at 12
or fewer. Tyree-HARQ specification, section 13.2, states the argument. A
simulation probe over all nine runs saw no group start at a line's last
pair among 50 four-word lines, and the credit always equal to the pairs in
the queue and the two stages before it. A model check of the array with its
clock gates written as enables, under that credit, proved that no one-pair
group ends a line, and found such a group at step 24 once a word was
admitted with up to 14 pairs charged. The model and its proof are not kept in the repository, so
the argument stands as reasoning.

The results before and after are listed below.

=================================  =================  =================
figure                             before             after
=================================  =================  =================
mutants caught, all modules        26 of 30 (86.7%)   29 of 30 (96.7%)
mutants caught, control logic      14 of 20 (70.0%)   18 of 20 (90.0%)
survivors                          10                 3
simulated time of the nine runs    240 us             241 us
runs' wall time (sign-off figure)  5.49 s             5.14 s
bench check                        13 of 13, 282 s    13 of 13, 260 s
``FIGURE llr_gsps``                7.8649             7.8649
=================================  =================  =================

The wall time of the runs moves with the machine's load. The simulated time
grew by the stalls run's added phase, about 1 us. The bench still has nine
runs.

4 Not checked
=============

Mutant 3 remains a survivor, which no run can reach. A later run of the
bench and mutants checks on the same RTL and bench (``signoff run
signoff/harq_lane.toml --only bench,mutants``, signoff 1.6d) gave the same
result, 29 of 30 and 18 of 20 caught with survivors 3, 108 and 110, and the
runs took 5.9 s together. The mutants check was run with the default draw
only, and the added checks were not seen on other draws. The coverage check
was not run again.
