==========================================================
signoff_top_5: whole sign-off of the release 1.1 top
==========================================================

``make signoff`` built the top of release 1.1 from a clean checkout of
commit ``a29ba81`` on eight threads, around the lane of `signoff_lane_7
<signoff_lane_7.rst>`_, and ran its whole sign-off with ``--record``
(signoff 1.6d), in both modes at SS, TT and FF. The top has the clock entry
and trunks of `top_clock_entry <top_clock_entry.rst>`_. Its routed DEF is
byte for byte the one that the same commit gave in the project's own
checkout. The run took 92 minutes, the first 23 of them beside a CI run.

1. Verdict
==========

.. code-block:: text

   OPEN  slack        35 of 42 items passed, 946 s
   PASS  lvs          7 of 7 items passed, 1479 s
   PASS  bench        18 of 18 items passed, 3065 s
   PASS  gatesim      24 of 24 items passed, 3360 s
   PASS  ir           2 of 2 items passed, 3924 s
   PASS  drc          3 of 3 items passed, 4886 s
   PASS  mutants      2 of 2 items passed, 5094 s
   PASS  clocks       22 of 22 items passed, 5508 s
   SIGNOFF OPEN harq_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every check passed but slack, which is open on the ``tool:`` rows of
``tb/pending`` alone, as in `signoff_top_4 <signoff_top_4.rst>`_. The goals
check holds the die to 164,791 um2 against 164,800 um2.

2. Open items
=============

The seven open items are the ``llr`` ports. Their misses shrank with the
lanes' earlier clock, and their cause is unchanged: the budgets count from
the ideal ``clk_dem`` edge, because the top has no ``clk_dem`` register of
its own, and the report shows no clock delay on the port's side.

.. code-block:: text

   fail output_setup/func/SS: -0.02029 ns (at least 0), u_lane0/llr_ready to llr0_ready; 8 of 839 endpoints miss, by 0.1278 ns in all
   fail hold/func/SS: -0.19725 ns (at least 0), llr0_data[54] to u_lane0/llr_data[54]; 648 of 22132 endpoints miss, by 117.1 ns in all
   fail hold/func/TT: -0.17779 ns (at least 0), llr0_data[54] to u_lane0/llr_data[54]; 648 of 22132 endpoints miss, by 108.5 ns in all
   fail hold/func/FF: -0.16979 ns (at least 0), llr0_data[10] to u_lane0/llr_data[10]; 648 of 22132 endpoints miss, by 105.8 ns in all

The ``shift`` mode repeats the three hold lines. The project's flat timing,
which sees the lanes' registers, meets the same inputs by +83.0 ps of hold
at SS and +26.8 ps at FF, and the ``llr_ready`` outputs by +269.1 ps of
setup at SS (`own_checks <own_checks.rst>`_).

Apart from the ``llr`` ports, the worst setup path that the run lists at SS
in the functional mode has +59.1 ps (``u_desc_table.lane_candidate_slot`` to
``lane_candidate_op[28]``), and the worst hold path at FF +13.6 ps (scan
input 73 to ``cfg_wdata_stage[145]``).

3. Figures
==========

The table compares the run with signoff_top_4 of release 1.0.

=================================  ==================  ==================
Figure                             signoff_top_4       signoff_top_5
=================================  ==================  ==================
Setup slack, SS, ``llr_ready``     -100.4 ps           -20.3 ps
Hold slack, SS, ``llr`` inputs     -248.5 ps           -197.3 ps
Hold slack, FF, ``llr`` inputs     -196.6 ps           -169.8 ps
Setup slack, SS, shift             +4,203.2 ps         +4,323.1 ps
Mean clk_core arrival at the       360.4 ps            324.8 ps
port registers, SS
Mean clk_core arrival, FF          245.5 ps            225.6 ps
Clock skew at the port registers   not read            25.0 ps
Cell area                          8,626.5 um2         8,173.2 um2
Wire length                        not read            1,294,660 um
Static IR drop                     1.03% (7.21 mV)     1.02% (7.12 mV)
Power (workload, TT)               324.9 mW            322.8 mW
Lines and branches covered         98.6%, 97.3%        98.6%, 97.3%
Mutants caught (control)           86.7% (85.0%)       86.7% (85.0%)
llr_gsps                           7.8686              7.8686
Bench run time                     44.5 s (bench3)     44.7 s
=================================  ==================  ==================

The mutants check keeps the eight survivors of signoff_top_4 less the
look-up hold mutant 110, which the bench now catches: 8, 10, 15 and 17 of
the whole draw and the lanes' control mutants 91, 98 and 106.

4. Not checked
==============

The DRC deck ran on 340 of the die's 1,700 windows, which the command
draws, and 158,296 markers in 15 rules that stock blocks break too were not
judged. The SRAMs are black boxes taken as their LEF pins in DRC and LVS,
and their views are typical only, so timing, power and IR drop that rest on
them are estimates. The lock check does not apply in a clean checkout
outside the project's folder, and passes in the project's own checkout at
the same commit.
