==================================================================
release_1_4: whole sign-off and release runs of release 1.4
==================================================================

1 Runs
======

``make gds views`` built both levels from RTL in a fresh clone of commit
``5ff7324`` with an empty build folder, on four threads. The lane's and the
top's RTL, constraints and layout scripts are the same at every later commit
of release 1.4, and both databases came out byte for byte as release 1.3's
(same DEF and Liberty checksums). The whole sign-off runs and the release
runs followed in the same clone and build folder, each at the commit named
below, one at a time, with signoff 1.6d. At each run's commit the clone
had nothing uncommitted. ``make signoff-eco`` built the ECO from that folder
before its sign-off.

=====================  ===============  ==========  ===================================
run                    configuration    commit      verdict
=====================  ===============  ==========  ===================================
signoff_lane_11        harq_lane        ``5ff7324``  SIGNOFF PASS, 26 passed
signoff_top_9          harq_top         ``f5135ba``  SIGNOFF OPEN, 27 passed, slack open
signoff_top_eco_1      harq_top_eco     ``a64b515``  SIGNOFF OPEN, 28 passed, slack open
release_1_4 (lane)     harq_lane        ``964e507``  SIGNOFF PASS, 27 passed
release_1_4 (top)      harq_top         ``964e507``  SIGNOFF FAIL on slack alone, 28 passed, record 16 of 16
release_1_4 (ECO)      harq_top_eco     ``2dcbd5e``  SIGNOFF FAIL on slack alone, 29 passed (a first run failed on a full disk)
=====================  ===============  ==========  ===================================

The lock check reads N/A in these runs, because the clone stands outside the
project's folder and finds no locked limits beside it. It was run from the
project's own checkout and passes (``signoff lock``: 0 of 2 locked files
missing or changed).

2 Lane
======

The lane is release 1.3's, and its figures are those of signoff_lane_10:
setup +41.4 ps and hold +14.8 ps, 98.5% of lines and 98.4% of branches
covered, 96.7% of mutants caught (control 90.0%), ``llr_gsps`` 7.8649.

.. code-block:: text

   SIGNOFF PASS harq_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

3 Release 1.3 top
=================

The base top is release 1.3's database, signed off again with the base
bench's new step in run ``hint_reuse``. Slack is open on the same seven
``tool:`` items as in signoff_top_8, and every other check passed. Mutant
106 of the draw is now caught, so 26 of 30 mutants are caught (86.7%) and
18 of 20 control mutants (90.0%, from 85.0%).

.. code-block:: text

   fail output_setup/func/SS: -0.051169 ns (at least 0), u_lane4/llr_ready to llr4_ready; 8 of 839 endpoints miss
   fail hold/func/SS: -0.19668 ns (at least 0), llr4_data[57] to u_lane4/llr_data[57]; 648 of 22132 endpoints miss
   SIGNOFF OPEN harq_top (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

4 ECO'd top
===========

``make signoff-eco`` rebuilt the ECO in the clone (the same DEF checksum as
in the development build) and ran its whole sign-off in 45 minutes. Every
check passed but slack, which is open on the same seven ``tool:`` items as
the base top's, now listed under ``harq_top_eco`` too. The frozen check
passed with every kept item, both goals were met, and the fanout items that
had failed on the first ECO layout (``top_eco_1``, section 2.5) passed.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  slack        35 of 42 items passed
   goals bench_aligned_llr_low_cycles pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   slack setup/func/SS pass 0.004921 ns (at least 0), dec4_ready to u_lane4/dec_ready
   SIGNOFF OPEN harq_top_eco (not signed off): 28 passed; open: slack; not applicable: lock, antenna, rebuilt, faults, record

The figures that differ from the release 1.3 top are listed below.

=========================  ==================  ==================
figure                     signoff_top_9       signoff_top_eco_1
=========================  ==================  ==================
worst register setup, SS   +5.2 ps             +4.9 ps
cells added / removed                          2,786 / 712
start cells resized/moved                      25 / 0
nets rerouted                                  6,129
logic cells                33,227              35,374
cell area                  8,460.5 um2         8,652.3 um2
power (workload, TT)       322.5 mW            322.9 mW
lines, branches covered    98.6%, 97.3%        98.6%, 97.5%
mutants caught             86.7% (control 90)  86.7% (control 85)
IR drop VDD                1.23%               1.23%
``aligned_llr_low_cycles``                     0
=========================  ==================  ==================

The ECO configuration draws its own 30 mutants from the patched RTL, so its
control share differs from the base top's draw.

5 Own checks
============

``make checks`` on the base databases (run own_checks) gave the figures of
release 1.3 unchanged and CHECKS PASS. ``make checks-eco`` on the ECO'd top
(run own_checks_eco) passed every check but the floorplan check's scan
target, which counts the 59 new registers outside the chains:

.. code-block:: text

   FLAT_TIMING PASS func SS: setup 5.0 ps (TNS 0.0), hold 38.8 ps (TNS 0.0)
   FLAT_TIMING PASS func FF: setup 189.9 ps (TNS 0.0), hold 15.0 ps (TNS 0.0)
   CLOCK_TREE PASS top insertion 346.8 ps, lane insertion 336.9 ps, skew top 44.5 and lane 18.1 ps, lane to top 29.9 ps
     ok    SS latest top flip-flop 10.8 ps after the top's mean (346.8 ps; limit 12)
     ok    FF latest top flip-flop 11.4 ps after the top's mean (245.9 ps; limit 12)
   HOLD_BUFFERS PASS harq_top 6.85% (9464 hold cells, 592.9 of 8652.3 um2; limit under 10%)
   SLVT PASS harq_top 15.8% (10392 SLVT, 8136 LVT, 47326 RVT of 65854 cells; limit 35%)
   FLOORPLAN FAIL flip-flops swapped to scan (8616 scan, 56 first synchronizer stages plain, 59 left plain)
   SCAN PASS harq_top
   XCHECK PASS harq_top
   CHECKS FAIL: check-floorplan-final

6 Release run of the ECO'd top
==============================

The first release run of ``harq_top_eco`` (``make release-eco`` at commit
``2dcbd5e``) ended SIGNOFF FAIL. Slack failed on the seven ``tool:`` items
alone, as the release bar requires, and the record check passed (17 of 17).
Two checks could not run, because the machine's disk filled up during the
run, and a check that cannot run fails:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 1882 s
           error run: deck.drc left no readable report in $report: no element found: line 7597, column 14
   ERROR mutants      0 of 1 items passed, 2162 s
           error run: signoff itself failed (OSError(28, 'No space left on device'))
   SIGNOFF FAIL harq_top_eco (not signed off): 27 passed; failed: mutants, drc, slack; not applicable: lock, antenna, rebuilt, faults

The old trial build folders were removed and the run was made again at the
same commit. It ended SIGNOFF FAIL on slack alone, the seven ``tool:`` items
of the llr ports, with every other check passed, as the release runs of the
release 1.3 top:

.. code-block:: text

   FAIL  slack        35 of 42 items passed, 284 s
   SIGNOFF FAIL harq_top_eco (not signed off): 29 passed; failed: slack; not applicable: lock, antenna, rebuilt, faults
