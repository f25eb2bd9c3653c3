==========================================================
release_1_5: new layout of both levels and their sign-off
==========================================================

Release 1.5 takes the release 1.4 change of the descriptor pipeline and the
staging reset fix into the RTL, mends six design faults (design review S17
and S26 to S30), and lays both levels out again from RTL. It is not
tagged as signed off: the top's whole sign-off ends SIGNOFF OPEN on the
``tool:`` row of the llr inputs' hold budgets, and one own check misses by
0.1 ps.

1 Runs
======

``make gds views`` built both levels from RTL in a fresh clone of commit
``56fbf42`` with an empty build folder, on four threads, in 9.7 minutes.
The RTL, constraints and layout scripts of both levels are the same at
every later commit of this release, which changed benches, documents and
records only. The sign-off runs followed in the same clone and build
folder, each at the commit named below, one at a time, with signoff 1.6d.
The lock check reads N/A in these runs, because the clone stands outside
the project's folder.

=====================  ===============  ===========  ===========================================
run                    configuration    commit       verdict
=====================  ===============  ===========  ===========================================
signoff_lane_12        harq_lane        ``15e33b0``  SIGNOFF PASS, 26 passed, 10.0 minutes
release_1_5 (lane)     harq_lane        ``3f094db``  SIGNOFF PASS, 27 passed, record 16 of 16
signoff_top_10         harq_top         ``3f094db``  SIGNOFF OPEN, 27 passed, slack open, 114 minutes
own_checks_1_5         both levels      ``3f094db``  all pass but check-clock-tree (1 item)
CI (``.ci/run``)       both levels      ``911873d``  3 passed, 0 failed, in 54 minutes beside the
                                                     top's sign-off and the regression
=====================  ===============  ===========  ===========================================

The release run of the top was not made: the top's whole sign-off took
114 minutes on the loaded machine, and a second one would not have
ended before this release had to land.

Two bench commits followed the sign-off runs: the lane bench takes the
demapper reset for its page requests at the lane's second ``clk_core`` edge
(``3ee66d7``), and the top bench's scoreboard widens FREE_COMBINES and
LOST_PAGES for first words dropped without an abort word (``0075a60``).
Both were faults of the benches found by the seed regression on the mended
RTL (section 5). The sign-off runs above ran the benches before them; their
configured runs pass with and without them, and the regression after them
is in section 5.

2 Changes
=========

The faults, their mends and the runs that show each failing before and
passing after are in the design review (S26 to S30) and the specification.
In short:

- Stage A of the descriptor pipeline lets a release, grant, prefetch start
  or sweep step that has waited seven cycles go ahead of retried lane
  requests (``retry_sweep``: no spill in 9,352 cycles before, 19 spills and
  every word decoded in 1,512 cycles after, in the sign-off bench).
- A lane counts a transmission as active from its first admitted word, and
  a page opened before that is only reported LOST after a ``clk_dem``
  reset (``reset_dem_idle`` in both benches).
- The lane pick takes a lane that was passed over ahead of later requests,
  compares a new request by its own index, and lets a held candidate step
  aside. Every ``aligned_retx`` run of the sign-off bench reads 0 cycles
  low, where the four behind ``workload``, ``one_page``, ``codebook`` and
  ``fetch_regrant`` failed on the RTL of ``0f0b49a``.
- The register handshake keeps a given answer through a core reset and its
  fields through a fabric reset (``reg_reset_read``).
- The lane's ``clk_core`` side sees the demapper reset only through a
  two-stage synchronizer (the lane's crossing check without the former
  waiver failed before, 5 of 7 items, and passes after, 9 of 9).
- The staging flush's request registers are bounded to half their clock's
  period into the other domain (specification 8.5).
- The top's register feed stands 70 um north of the split
  (``top_clock_feed``).

3 Figures
=========

The table compares the delivered databases of release 1.4 (the lane of
signoff_lane_11 and the ECO'd top of signoff_top_eco_1 with its own checks)
with those of release 1.5.

=============================================  ====================  ====================
figure                                         release 1.4           release 1.5
=============================================  ====================  ====================
lane setup at SS, functional                   +41.4 ps              +43.8 ps
lane hold (FF)                                 +14.8 ps              +15.1 ps
lane cells (synthesis)                         25,247                25,377
lane mutants caught (control)                  96.7% (90.0%)         96.7% (95.0%)
lane lines, branches covered                   98.5%, 98.4%          98.9%, 99.4%
lane IR drop                                   0.24%                 0.34%
top setup at SS, functional, register paths    +4.9 ps               +29.0 ps
``llr_ready`` outputs' setup (sign-off)        -51.3 ps (``tool:``)  met
llr inputs' hold at SS (sign-off)              -196.8 ps             -191.4 ps (``tool:``)
top setup at SS, shift                         +4,262.6 ps           +4,281.7 ps
flat setup at SS, hold at FF                   +5.0 ps, +15.0 ps     +19.8 ps, +15.5 ps
top cells (own logic, synthesis)               35,374                35,236
top cell area                                  8,652.3 um2           8,077.8 um2
top flip-flops' latest clock arrival, SS       346.8 ps              349.0 ps
lanes' mean ahead of the top's, SS / FF        10.8 / 10.3 ps        -0.1 / 1.1 ps
hold-buffer area, top                          6.85%                 5.40%
SLVT share, top                                15.8%                 13.2%
top IR drop                                    1.23%                 1.02%
top mutants caught (control)                   86.7% (85.0%)         86.7% (85.0%)
top lines, branches covered                    98.6%, 97.5%          98.7%, 97.8%
registers outside the scan chains              59                    0
``aligned_retx`` behind other tests            1 to 2 cycles low     0
=============================================  ====================  ====================

4 Sign-off reports
==================

Lane, whole run and release run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 116 s
   PASS  mutants      2 of 2 items passed, 592 s
   SIGNOFF PASS harq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Top, whole run. The ``llr_ready`` output row of ``tb/pending`` matched
nothing and was removed; the hold row stands:

.. code-block:: text

   OPEN  slack        36 of 42 items passed, 410 s
           fail hold/func/SS: -0.19137 ns (at least 0), llr1_data[19] to u_lane1/llr_data[19]; 648 of 22273 endpoints miss
           note: nothing fails under the pending row harq_top:slack:output_setup/func/* in signoff 1.6d: remove the row if its fault is mended
   PASS  crossings    11 of 11 items passed, 142 s
   PASS  bench        18 of 18 items passed, 3465 s
   PASS  mutants      2 of 2 items passed, 6393 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN harq_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

Own checks on the same databases:

.. code-block:: text

   FLAT_TIMING PASS func SS: setup 19.8 ps (TNS 0.0), hold 36.6 ps (TNS 0.0)
   FLAT_TIMING PASS func FF: setup 203.2 ps (TNS 0.0), hold 15.5 ps (TNS 0.0)
     FAIL  SS lane flip-flops ahead of the top's by -0.1 ps (means: lanes 339.9 over 48784, top 339.8 over 8345; window 0 to 20)
   SCAN PASS harq_top
   XCHECK PASS harq_top
   CHECKS FAIL: check-clock-tree

The top's run took 114 minutes, most of it in the mutants' build and
proofs, beside CI and the seed regression on the same machine.

5 Seed regression
=================

The seed regression ran in parts, in the simulator, on the RTL of the
sign-off runs, with ``make regress`` and a list of its own for each part.
The first part ran before the two bench commits of section 1, the second
after them.

================  ==============  =====  ======  ==================================
bench             run             seeds  failed  cause
================  ==============  =====  ======  ==================================
harq_lane         random          100    13      bench: a page request raised in the
                                                 two cycles before the lane's
                                                 ``clk_core`` side sees the demapper
                                                 reset was booked in the new epoch
harq_lane         reset_dem_idle  20     0
harq_lane         reset_dem       20     0
harq_top          random          20     2       bench: first words dropped without
                                                 an abort word did not widen
                                                 FREE_COMBINES (seeds 9 and 15)
harq_top          reset_dem_idle  20     0
harq_top          reg_reset_read  20     0
harq_top          retry_sweep     10     0
harq_top          retry_flood     10     0
harq_top          aligned_late    26     3       design: seeds 3, 4 and 18, the line
                                                 0 read's wait for its read bus
                                                 (``tb/pending``)
harq_top          aligned_retx    10     0
harq_top          reset_core      10     0
harq_top          reset_fab       10     0
harq_top          random          30     0       after ``0075a60``
harq_top          reset_dem       6      0       after ``0075a60``
harq_top          reset_dem_idle  6      0       after ``0075a60``
================  ==============  =====  ======  ==================================

The whole list of ``tb/regress.list`` (2,020 seeds in 32 runs) then ran on
commit ``979a63d`` in 9 minutes on ten jobs and failed 8 seeds:

==============  ==============  =====  ======  ==================================
bench           run             seeds  failed  first error
==============  ==============  =====  ======  ==================================
harq_lane       random          500    3       seeds 303, 445, 481: a page held in
                                               the reference model but freed in
                                               the bench's top at the end of run
harq_top        workload        50     1       seed 46: lane 6's ``llr_ready`` low
                                               2 cycles in steady state
harq_top        aligned_late    50     4       seeds 3, 4, 18 and 37
==============  ==============  =====  ======  ==================================

Every other run passed all its seeds. Both new causes were then traced.
The lane's three seeds were a fault of the bench: a LOST that no abort
word or later word handed to the reference model stayed queued at the end
of the run, so the model kept the page that the bench's top had freed. The
bench now hands such a LOST over before its end-of-run checks, and random
seeds 1 to 500 passed after that change. The top's seed 46 is a fault of
the lane RTL: the page control lifts its CLOSE hold as soon as a short
last page ends, so a CLOSE transfers two cycles ahead of the next
transmission's OPEN, waits for the lane's line writes, and the OPEN is
answered at k + 14 (specification 3.3 asks the CLOSE to wait). It is listed
in ``tb/pending`` and needs a new layout.

After the lane bench's commit, random seeds 1 to 200 of the lane passed, and
after the scoreboard's, seeds 1 to 100 of the top's run random passed, in
runs made while the commits were written. Both bench faults came from the
mended lane's behaviour at a ``clk_dem`` reset, which the benches had not
followed; the RTL was traced and keeps to specification 3.3 and interface
4.2 in each.

6 Not run and open
==================

- The release run of the top (section 1).
- The mend of the lane's CLOSE hold after a short last page (section 5).
- The hand-off views were built at commit ``c994b40`` in a second build folder whose top DEF is byte for byte that of the sign-off runs; they were not checked against the runs beyond that. An interrupted ``make handoff`` in the release clone, started while the top's mutants ran, re-ran the top's final stage and removed its DEF; the final stage was restored from the second build (same checksum) after the sign-off.
- Open items are listed in ``tb/pending``: the llr inputs' hold budgets
  (``tool:``), the lanes' mean 0.1 ps behind the top's at SS in the own
  clock-tree check, and run ``aligned_late`` at seeds 3, 4 and 18.
