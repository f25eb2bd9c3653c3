==========================================================
release_1_6: new layout of both levels and their sign-off
==========================================================

Release 1.6 mends the last design faults of release 1.5 (design review S28
and S31), lays both levels out again from RTL, and holds the lane's
``llr_ready`` output to the top's budget in the lane's layout. It is not
tagged as signed off: the top's whole sign-off ends SIGNOFF OPEN on the
``tool:`` row of the llr inputs' hold budgets, and three items of the own
clock-tree check miss.

1 Runs
======

The lane was built from RTL with ``make build/harq_lane/final.gds abstract
THREADS=4`` in a clone of commit ``af6440c``, and a second build of the
same commit in another folder gave a byte-identical DEF. The top was built
with ``make gds THREADS=8`` in a clone of commit ``54437aa`` with that
lane's build copied in and the feed at 38 um. That setting was then
committed (``422085f``), and ``make gds`` in the same clone found nothing to
redo in the layout stages.

The top's first whole sign-off (signoff_top_11) failed its levels check.
Make, which goes by the files' dates for the GDS, had merged the lane's GDS
again from the same DEF in the top's clone, and the new file differed from
the one that signoff_lane_13 had judged in its header dates alone. Commit ``9a993ec``
makes the GDS merge leave the dates out. In the top's clone ``make gds``
then wrote both GDS files again from the unchanged DEFs, a second merge of
the lane gave the same bytes, and both levels were signed off again on
them, one at a time, with signoff 1.6d. The RTL, constraints and layout
scripts of both levels are the same at every later commit of this
release, which changed documents and records only. The lock check reads
N/A in these runs, because the clones stand outside the project's folder.

=====================  ===============  ===========  ===========================================
run                    configuration    commit       verdict
=====================  ===============  ===========  ===========================================
signoff_lane_13        harq_lane        ``af6440c``  SIGNOFF PASS, 26 passed, 11.0 minutes
signoff_top_11         harq_top         ``422085f``  SIGNOFF FAIL, 26 passed, slack open, levels
                                                     failed (the lane's GDS above), 118 minutes
signoff_lane_14        harq_lane        ``9a993ec``  SIGNOFF PASS, 26 passed, 17.6 minutes
signoff_top_12         harq_top         ``9a993ec``  SIGNOFF OPEN, 27 passed, slack open,
                                                     130 minutes
release_1_6 (lane)     harq_lane        ``9a993ec``  SIGNOFF PASS, 27 passed, record 16 of 16,
                                                     11.6 minutes
own_checks_1_6         both levels      ``af6440c``  all pass but check-clock-tree (3 items)
                                        and lift 38
CI (``.ci/run``)       both levels      ``9a993ec``  3 passed, 0 failed, in 70 minutes beside the
                                                     sign-off runs
=====================  ===============  ===========  ===========================================

The own checks read the DEFs and databases, which the GDS change left as
they were. The lane's release run followed the top's whole run, on the same GDS, and
compared the lane's figures with those recorded by signoff_lane_14. The
top's release run was not made: it would fail on the open ``tool:`` row,
since a release run fails on every open item.

2 Changes
=========

The faults, their mends and the runs that show each failing before and
passing after are in the design review (S28 and S31), the specification
and ``aligned_retx`` section 11. In short:

- The lane keeps a CLOSE back for up to 7 cycles after a short last page,
  until the next page is opened (run ``close_hold``: 50 of 50 seeds failed
  on the RTL before, 50 of 50 pass; the top's ``workload`` seed 46 failed
  before and passes).
- The line arbiter sends the first read after an OPEN answered HIT next on
  its read bus, keeps the turn of a lane passed over for a reserved pair,
  and lets the bus that lost a pair take it first at the next conflict; the
  descriptor pipeline's clear candidate keeps its turn (``aligned_late``
  seeds 3, 4, 18 and 37 failed before, and all 50 seeds pass).
- The lane's layout gives ``llr_ready`` an output delay of 0.40 of the
  period plus 215 ps from its own pin. The first release 1.6 lane took
  450 ps from its pin to ``llr_ready`` behind two rebuffer inverters, and a
  partial sign-off of a top built on it (``--only`` the layout groups)
  failed ``output_setup/func/SS`` by 103.9 ps. The lane of this release
  takes 279.7 ps and the output budget passes.
- The top bench's ``aligned_retx`` reads DDR with 200 ns of latency. Its
  traffic check had failed in the Verilator build behind ``workload``.
- The top's register feed stands 38 um north of the split
  (``top_clock_feed`` section 4).

3 Figures
=========

The table compares the databases of release 1.5 with those of release 1.6.

=============================================  ====================  ====================
figure                                         release 1.5           release 1.6
=============================================  ====================  ====================
lane setup at SS, functional                   +43.8 ps              +39.1 ps
lane hold (FF)                                 +15.1 ps              +15.3 ps
lane cells (synthesis)                         25,377                25,492
lane mutants caught (control)                  96.7% (95.0%)         96.7% (95.0%)
lane lines, branches covered                   98.9%, 99.4%          98.9%, 99.4%
lane IR drop                                   0.34%                 0.27%
top setup at SS, functional                    +29.0 ps              +18.1 ps
``llr_ready`` outputs' setup (sign-off)        met                   met
llr inputs' hold at SS (sign-off)              -191.4 ps (``tool:``) -211.1 ps (``tool:``)
flat setup at SS, hold at FF                   +19.8 ps, +15.5 ps    +7.2 ps, +15.6 ps
llr inputs' hold in flat timing, SS and FF     +77.5 ps, +23.6 ps    +82.1 ps, +25.2 ps
top flip-flops' latest clock arrival, SS       349.0 ps              344.0 ps
lanes' mean ahead of the top's, SS / FF        -0.1 / 1.1 ps         -3.4 / -1.2 ps
hold-buffer area, top                          5.40%                 6.86%
SLVT share, top                                13.2%                 14.1%
top IR drop                                    1.02%                 1.02%
top mutants caught (control)                   86.7% (85.0%)         86.7% (85.0%)
top lines, branches covered                    98.7%, 97.8%          98.9%, 97.9%
``aligned_late`` seeds failing (of 50)         4                     0
seed regression failures                       8 of 2,020            0 of 2,070
=============================================  ====================  ====================

4 Sign-off reports
==================

Lane, whole run on the GDS without dates:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 183 s
   PASS  drc          3 of 3 items passed, 974 s
           note: the deck ran on 36 of the die's 100 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1046 s
   SIGNOFF PASS harq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Lane, release run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 133 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top, whole run. The hold row of ``tb/pending`` stands:

.. code-block:: text

   OPEN  slack        36 of 42 items passed, 423 s
           fail hold/func/SS: -0.21114 ns (at least 0), llr0_valid to u_lane0/llr_valid; 648 of 22329 endpoints miss, by 120.7 ns in all
   PASS  drc          3 of 3 items passed, 5063 s
           note: the deck ran on 340 of the die's 1700 windows; --seed draws others
   PASS  power        6 of 6 items passed, 6283 s
           note: each harq_lane counts with the 16.03 mW of its own run
   PASS  ir           2 of 2 items passed, 6502 s
   PASS  mutants      2 of 2 items passed, 7763 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN harq_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

In signoff_top_11 the levels check had read ``FAIL levels 0 of 1 items
passed`` (``harq_lane: no run of its own has judged this GDS``), and the
power and IR figures left the lanes out (193.7 mW and 0.81%, against
321.9 mW and 1.02% here). Of the figures that both runs recorded, only
the power differs.

Own checks on the same databases:

.. code-block:: text

   FLAT_TIMING PASS func SS: setup 7.2 ps (TNS 0.0), hold 35.6 ps (TNS 0.0)
   FLAT_TIMING PASS func FF: setup 193.8 ps (TNS 0.0), hold 15.6 ps (TNS 0.0)
     FAIL  SS lane flip-flops ahead of the top's by -3.4 ps (means: lanes 333.6 over 48808, top 330.3 over 8373; window 0 to 20)
     FAIL  SS latest top flip-flop 13.7 ps after the top's mean (344.0 ps; limit 12)
     FAIL  FF lane flip-flops ahead of the top's by -1.2 ps (means: lanes 229.6 over 48808, top 228.4 over 8373; window 0 to 20)
   SCAN PASS harq_top
   XCHECK PASS harq_top
   CHECKS FAIL: check-clock-tree

5 Seed regression
=================

The whole list of ``tb/regress.list`` (2,070 seeds in 33 runs, with the
lane's new run ``close_hold``) ran in the simulator on commit ``6d9ac13``,
whose RTL and benches are those of the sign-off runs, in 30 minutes on four
jobs. Every seed passed (``REGRESS PASS 2070 seeds in 33 runs``), among
them ``aligned_late`` seeds 1 to 50 and the top's ``workload`` seeds 1 to
50.

6 Not run and open
==================

- The top's release run (section 1).
- The hand-off views were built with ``make handoff`` at commit
  ``9a993ec`` in a copy of the sign-off build folder. Make ran the top's
  final stage again there, which gave a byte-identical DEF, and a second
  ``make`` found nothing to redo. The GDS and DEF files of both levels are
  byte for byte those of the sign-off runs. The views were not checked
  against the runs beyond that.
- The probe of control mutant 105 (``mutants_top`` section 7) found that
  the top bench's ``aligned_retx`` run, behind ``workload`` seeds 5 and 6,
  fails its own check that spills and prefetch bursts are in flight at
  each aligned start. That check confirms the run's traffic. The sign-off
  bench's default seed and the seed regression, which runs
  ``aligned_retx`` alone, pass. It is listed in ``tb/pending``.
- Open items are listed in ``tb/pending``: the llr inputs' hold budgets
  (``tool:``), three items of the own clock-tree check, the top's mutant
  survivors, and the run above.
