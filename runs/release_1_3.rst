=====================================================
release_1_3: release runs and hand-off views of 1.3
=====================================================

Release 1.3 is the build of `signoff_lane_10 <signoff_lane_10.rst>`_ and
`signoff_top_8 <signoff_top_8.rst>`_, which ``make signoff`` made from RTL in
the project's checkout at commit ``0ae2f0d``, with an empty build folder and
nothing uncommitted. Commit ``173adea`` then added the figures that those
runs recorded in ``runs/signoff.csv``, and nothing that the build reads.
``make release-lane`` and ``make release-top`` ran at that commit in the
same checkout and build folder, one after the other, and ``make handoff``
built the views beside them.

1. Release run of the lane
==========================

``make release-lane`` ran the lane's release bars (``signoff run --release``,
signoff 1.6d) in 9 minutes. Every check passed, the lock check too, and the
record check found the figures within their bounds of the ones that the
whole run recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 70 s
   PASS  clocks       16 of 16 items passed, 267 s
   PASS  drc          3 of 3 items passed, 320 s
   PASS  ir           2 of 2 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 521 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS harq_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

2. Release run of the top
=========================

``make release-top`` ran the top's release bars in 38 minutes and ended
SIGNOFF FAIL on the slack check alone, 29 checks passing, the lock, levels,
goals and record checks among them. In a release run the command counts an
open item as a failure, so the seven ``tool:`` items of the llr ports that
the whole run signoff_top_8 left open fail here, with the same figures. The
record check found all 16 figures within their bounds of the ones that the
whole run recorded.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   FAIL  slack        35 of 42 items passed, 274 s
   PASS  ir           2 of 2 items passed, 1644 s
   PASS  clocks       22 of 22 items passed, 1726 s
   PASS  drc          3 of 3 items passed, 2064 s
   PASS  mutants      2 of 2 items passed, 2302 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL harq_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on the same build pass (`own_checks
<own_checks.rst>`_): the top's flip-flops come at up to 345.7 ps against
350 ps, 10.8 ps after their mean at SS and 11.9 ps at FF against 12 ps, the
lane pins 1.7 ps apart, and flat timing passes with setup +11.5 ps and hold
+15.0 ps. The route stage of the build ended its first and its second global
route with no overflow (4 tracks after the repair's incremental route in
between), and detailed routing with 0 violations.

.. code-block:: text

   Total         13418682       2346448           17.49%             0 /  0 /  0
   [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.
   Total         13421516       2344672           17.47%             0 /  0 /  0

3. Hand-off views
=================

``make handoff`` built the views of both levels from the release build into
``build/handoff/harq_lane/`` and ``build/handoff/harq_top/`` in under 2
minutes, each with a manifest that names the same views as in `release_1
<release_1.rst>`_. The lane's views are those of release 1.2, byte for byte
(its database did not change). None of the views is committed.
