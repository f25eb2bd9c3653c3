=====================================================
release_1_2: release runs and hand-off views of 1.2
=====================================================

Release 1.2 is the build of `signoff_lane_9 <signoff_lane_9.rst>`_ and
`signoff_top_7 <signoff_top_7.rst>`_, which ``make signoff`` made from RTL in
the project's checkout at commit ``f898ca8``, with an empty build folder and
nothing uncommitted. Commit ``3091872`` then added the figures that those
runs recorded in ``runs/signoff.csv``, and nothing that the build reads.
``make release-lane`` and ``make release-top`` ran at that commit in the
same checkout and build folder, one after the other, and ``make handoff``
built the views beside them.

1. Release run of the lane
==========================

``make release-lane`` ran the lane's release bars (``signoff run --release``,
signoff 1.6d) in 8 minutes. Every check passed, the lock check too, and the
record check found the figures within their bounds of the ones that the
whole run recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 95 s
   PASS  drc          3 of 3 items passed, 353 s
   PASS  clocks       16 of 16 items passed, 410 s
   PASS  ir           2 of 2 items passed, 418 s
   PASS  mutants      2 of 2 items passed, 487 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS harq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

2. Release run of the top
=========================

``make release-top`` ran the top's release bars in 37 minutes and ended
SIGNOFF FAIL on the slack check alone, 29 checks passing, the lock, levels,
goals and record checks among them. In a release run the command counts an
open item as a failure, so the seven ``tool:`` items of the llr ports that
the whole run signoff_top_7 left open fail here, with the same figures. The
record check found all 16 figures within their bounds of the ones that the
whole run recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        35 of 42 items passed, 276 s
   PASS  ir           2 of 2 items passed, 1580 s
   PASS  clocks       22 of 22 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 1964 s
   PASS  mutants      2 of 2 items passed, 2213 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL harq_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The project's flat timing and its clock-tree check on the same build pass
(`own_checks <own_checks.rst>`_): the top's flip-flops come at up to
345.0 ps against 350 ps, and 10.7 ps after their mean at SS and 11.7 ps at
FF against 12 ps. Global routing ended 9 tracks over, which stands in
``tb/pending``.

3. Hand-off views
=================

``make handoff`` built the views of both levels from the release build into
``build/handoff/harq_lane/`` and ``build/handoff/harq_top/`` in under 2
minutes, each with a manifest that names the same views as in `release_1
<release_1.rst>`_. Each of the lane's Liberty views was written in a session
with its corner alone, and the clock-to-output of ``llr_ready`` at the
smallest load and slew reads 252.9 ps at SS, 186.0 ps at TT and 149.3 ps at
FF (276.7, 200.9 and 159.4 ps in release 1.1), since the lane's tree no
longer has a buffer at its pin. None of the views is committed.
