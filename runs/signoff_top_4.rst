=================================================
signoff_top_4: whole sign-off of the release top
=================================================

The whole sign-off of the top ran on the build of `top_route_5
<top_route_5.rst>`_, around the lane of `signoff_lane_6
<signoff_lane_6.rst>`_, in both modes at SS, TT and FF with ``--record``.
Both levels come from a clean checkout built by ``make signoff``. At commit
``2b699a5`` the build stopped at the top's clock tree stage before this
run could start, for want of the lane's FF view, and commit ``39ace99``,
which adds that dependency and nothing else, built the top and ran this
check in the same folder. It took 95 minutes beside other jobs on the
machine.

1. Verdict
==========

.. code-block:: text

   PASS  size         2 of 2 items passed, 67 s
   PASS  placement    4 of 4 items passed, 88 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  crossings    11 of 11 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 565 s
   PASS  electrical   19 of 19 items passed, 592 s
   PASS  parasitics   3 of 3 items passed, 594 s
   OPEN  slack        35 of 42 items passed, 600 s
   PASS  corners      11 of 11 items passed, 602 s
   PASS  rtl          6 of 6 items passed, 688 s
   PASS  lvs          7 of 7 items passed, 1122 s
   PASS  coverage     3 of 3 items passed, 3160 s
   PASS  bench        18 of 18 items passed, 3361 s
   PASS  macros       19 of 19 items passed, 3450 s
   PASS  routing      6 of 6 items passed, 3794 s
   PASS  gatesim      24 of 24 items passed, 3879 s
   PASS  power        6 of 6 items passed, 3980 s
   PASS  ir           2 of 2 items passed, 4455 s
   PASS  drc          3 of 3 items passed, 5148 s
   PASS  mutants      2 of 2 items passed, 5386 s
   PASS  clocks       22 of 22 items passed, 5714 s
   PASS  exceptions   3 of 3 items passed, 5714 s
   PASS  constrained  19 of 19 items passed, 5715 s
   PASS  sdc          23 of 23 items passed, 5718 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN harq_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check passed but slack, which is open on the rows of ``tb/pending``
alone, so the run ends SIGNOFF OPEN. Lock, frozen, antenna, rebuilt, faults
and record do not apply. Both pending rows that failed in signoff_top_3
(``clocks`` and ``record``) are gone, and the goals check holds the die to
164,791 um2 against the goal of 164,800 um2.

The static IR drop is 0.92% (6.42 mV) on VDD and 1.03% (7.21 mV) on VSS,
within the top's 2%, over 91 M7 pin shapes of each rail. The DRC deck ran on
340 of the die's 1,700 windows and found no violation beyond the 165,586
markers in 15 rules that stock blocks break too. The mutants check caught
enough to pass, with eight survivors:

.. code-block:: text

   survivor 8 (all): rtl/top/top_axi.sv:152: u_datapath.u_axi.rst_axi_sync_n stuck at 1 in 'if (!rst_axi_sync_n) begin', in the logic of u_datapath.u_axi.w_strobe_q
   survivor 10 (all): rtl/top/top_bank_pair.sv:37: u_datapath.g_pair[1].u_bank_pair.valid_q stuck at 1
   survivor 15 (all): rtl/lane/lane_regs.sv:92: u_lane6.u_regs.words_discarded[27] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)
   survivor 17 (all): rtl/top/top_spill.sv:210: bit 1 of the value after 'if (!rst_n) begin' inverted, in the logic of u_spill.victim_index (Yosys's $mux, pin Y, bit 1 of 9)
   survivor 91 (control): rtl/lane/lane_page_ctrl.sv:1048: u_lane3.u_page_ctrl.slot_head inverted as the condition of 'slot_used[slot_head]', in the logic of u_lane3.u_page_ctrl.head_release
   survivor 98 (control): rtl/lane/lane_packer.sv:64: '5'(p) >= position' inverted, in the logic of u_lane1.u_packer.filled
   survivor 106 (control): rtl/lane/lane_page_ctrl.sv:1049: u_lane2.u_page_ctrl.slot_head stuck at 0 as the condition of 'slot_arrived[slot_head]', in the logic of u_lane2.u_page_ctrl.head_release
   survivor 110 (control): rtl/top/top_desc_table.sv:956: 'd_op.code == OP_LOOKUP' stuck at 1, in the logic of u_desc_table.hint_held

Seven are those of signoff_top_3, and the reasons for the four of the first
draw stand in `bench_weaknesses_top <bench_weaknesses_top.rst>`_. Survivor
110 is new. It sits in the hold of a looked-up page that the fix of the
``hint_reuse`` test added, and no run of the bench told it apart, so it
calls for a better test.

2. Open and failed items
========================

Setup meets on every register path at every corner and in both modes, by
14.2 ps at SS in the functional mode (``u_desc_table.pg_rsp_words[8]`` to
lane 7's ``pg_rsp_words`` pin). The seven open items are the ``llr``
ports, as in signoff_top_3:

.. code-block:: text

   fail output_setup/func/SS: -0.10038 ns (at least 0), u_lane1/llr_ready to llr1_ready; 8 of 839 endpoints miss, by 0.7803 ns in all
   fail hold/func/SS: -0.24851 ns (at least 0), llr1_data[49] to u_lane1/llr_data[49]; 648 of 22132 endpoints miss, by 146.7 ns in all
   fail hold/func/TT: -0.21108 ns (at least 0), llr1_data[49] to u_lane1/llr_data[49]; 648 of 22132 endpoints miss, by 128.7 ns in all
   fail hold/func/FF: -0.19658 ns (at least 0), llr1_data[55] to u_lane1/llr_data[55]; 648 of 22132 endpoints miss, by 121.8 ns in all

The ``shift`` mode repeats the three hold lines. The ``llr`` budgets count
from the ideal ``clk_dem`` edge, because the top has no ``clk_dem`` register
of its own, while the lanes capture and launch some 300 to 360 ps later.
These stay as ``tool:`` rows. The project's flat timing, which sees the
lanes' registers, meets the same ports by +122.2 ps of setup and +57.5 ps
of hold at SS and +15.1 ps of hold at FF on the inputs, and by +217.6 ps of
setup on ``llr<i>_ready`` (`own_checks <own_checks.rst>`_). The rows in
``tb/pending`` still quote the figures of signoff_top_3.

The two hold misses at FF into the spill staging's read enable, which
signoff_top_3 left open, are gone. The least hold slack into a staging
register file at FF is now +36.9 ps, and the worst hold at FF apart from
the ``llr`` inputs is +21.1 ps, from ``dec2_ready`` to lane 2's pin.

3. Figures
==========

The table compares the run with `signoff_top_3 <signoff_top_3.rst>`_, which
read the top of `top_route_3 <top_route_3.rst>`_ on the larger outline.

=================================  ==================  ==================
Figure                             signoff_top_3       signoff_top_4
=================================  ==================  ==================
Die                                513.216 x           497.016 x
                                   342.360 um          331.560 um
Setup slack, SS, func, registers   +22.0 ps            +14.2 ps
Setup slack, SS, ``llr_ready``     -115.7 ps           -100.4 ps
Setup slack, SS, shift             +4,247.6 ps         +4,203.2 ps
Hold slack, SS, ``llr`` inputs     -270.3 ps           -248.5 ps
Hold slack, FF, ``llr`` inputs     -204.0 ps           -196.6 ps
Hold slack, FF, other endpoints    -0.2 ps (staging)   +21.1 ps
Path 1 setup, SS                   +129.3 ps           +88.4 ps
Issue loop setup, SS               +107.8 ps           +65.8 ps
``clk_core`` port registers,       341.3 ps            360.4 ps
mean arrival, SS
Timed hold endpoints               21,800              22,132
llr_gsps                           7.8664              7.8686
Bench run time                     43.8 s              43.4 s
Static IR drop, VDD and VSS        0.81%, 1.00%        0.92%, 1.03%
Port-register spread, SS,          17.3 ps             10.8 ps
``clk_core``
Power (workload, TT)               324.3 mW            324.9 mW
Cell area, own logic               8,317 um2           8,627 um2
Lines and branches covered         98.2%, 97.1%        98.6%, 97.3%
Mutants caught (control)           86.7% (80.0%)       86.7% (80.0%)
DRC windows checked, violations    364 of 1,820, 0     340 of 1,700, 0
Mutant survivors                   8                   8
Checks passed                      26                  27
=================================  ==================  ==================

Register setup at SS is 7.8 ps lower than on the earlier top, and the two
one-cycle paths have about 40 ps less, on the smaller outline and with the
RTL of the three directed-test fixes, and all still meet setup. The
``clk_core`` arrival rose with the tree of the rebuilt top (top_route_5).
The cell area grew by 310 um2, of which 132 um2 are hold buffers (6.28% of
the area before, 7.58% now, in the own checks).

4. Not checked
==============

The DRC deck ran on a fifth of the die's windows, which the command draws,
and the other windows were not checked. The lock check does not apply in a
clean checkout, which has no locked limits beside it. Among the checks that
passed, the crossings check judges structure only, does not see inside the
lanes and the staging register files, and left the ``shift`` mode
unsearched. Equivalence was proved with ``scan_en`` at 0 and without the
scan outputs. The kit has no LVS deck, so the GDS's metal and vias were
traced to the cells' and macros' pins, and the lanes were traced to their
pins and not inside. The slack check times each lane through its Liberty
view, and every path through an SRAM rests on typical-only views and is an
estimate.
