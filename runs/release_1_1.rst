=====================================================
release_1_1: release runs and hand-off views of 1.1
=====================================================

Release 1.1 is the build of `signoff_lane_8 <signoff_lane_8.rst>`_ and
`signoff_top_6 <signoff_top_6.rst>`_, which ``make signoff`` made from RTL in
the project's checkout at commit ``ded52a2``, with an empty build folder and
nothing uncommitted. Its layout and code are those of commit ``a29ba81``;
the commits between change only records, documents, the pending rows' text
and a report line of the flat timing check. ``make release-lane`` and ``make
release-top`` then ran in the same checkout and build folder, one after the
other, and ``make handoff`` built the views beside them. The commits after
``ded52a2`` add the records of these runs and nothing that the build reads.

1. Release run of the lane
==========================

``make release-lane`` ran the lane's release bars (``signoff run --release``,
signoff 1.6d) in 8 minutes. Every check passed, the lock check too, and the
record check found the figures within their bounds of the ones that the
whole run recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 82 s
   PASS  mutants      2 of 2 items passed, 450 s
   PASS  clocks       16 of 16 items passed, 464 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS harq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

2. Release run of the top
=========================

``make release-top`` ran the top's release bars in 36 minutes and ended
SIGNOFF FAIL on the slack check alone, 29 checks passing, the lock, levels,
goals and record checks among them. In a release run the command counts an
open item as a failure, so the seven ``tool:`` items of the llr ports that
the whole run `signoff_top_6 <signoff_top_6.rst>`_ left open fail here, with
the same figures. The record check found all 16 figures within their bounds
of the ones that the whole run recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        35 of 42 items passed, 270 s
   PASS  ir           2 of 2 items passed, 1529 s
   PASS  clocks       22 of 22 items passed, 1540 s
   PASS  drc          3 of 3 items passed, 1894 s
   PASS  mutants      2 of 2 items passed, 2154 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL harq_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

.. code-block:: text

   fail output_setup/func/SS: -0.02029 ns (at least 0), u_lane0/llr_ready to llr0_ready; 8 of 839 endpoints miss, by 0.1278 ns in all
   fail hold/func/SS: -0.19725 ns (at least 0), llr0_data[54] to u_lane0/llr_data[54]; 648 of 22132 endpoints miss, by 117.1 ns in all
   fail hold/func/TT: -0.17779 ns (at least 0), llr0_data[54] to u_lane0/llr_data[54]; 648 of 22132 endpoints miss, by 108.5 ns in all
   fail hold/func/FF: -0.16979 ns (at least 0), llr0_data[10] to u_lane0/llr_data[10]; 648 of 22132 endpoints miss, by 105.8 ns in all

The ``shift`` mode repeats the three hold lines. The project's flat timing
on the same build stands in for these rows and passes (`own_checks
<own_checks.rst>`_). The project's own clock-tree check fails on the top's
insertion (362.2 ps against 350 ps) and on its latest flip-flop at SS
(15.4 ps after the mean against 12 ps), and global routing ended 9 tracks
over; both stand in ``tb/pending``.

3. Hand-off views
=================

``make handoff`` built the views of both levels from the release build into
``build/handoff/harq_lane/`` and ``build/handoff/harq_top/`` in under 2
minutes, each with a manifest that names the same views as in `release_1
<release_1.rst>`_. The lane's LEF and Liberty views are the ones that the
top was built and signed off with; each Liberty view was written in a
session with its corner alone, and the clock-to-output of ``llr_ready`` at
the smallest load reads 276.7 ps at SS, 200.9 ps at TT and 159.4 ps at FF.
The top's timing views carry the clock entry of release 1.1. None of the
views is committed.
