=================================================
release_1: release runs and hand-off views of 1.0
=================================================

Release 1.0 is the build of `signoff_lane_6 <signoff_lane_6.rst>`_ and
`signoff_top_4 <signoff_top_4.rst>`_, made by ``make signoff`` from a clean
checkout (commit ``2b699a5``, with the Makefile fix of ``39ace99`` for the
top). The release runs and the hand-off views were made in the same folder
afterwards.

1. Release run of the lane
==========================

``make release-lane`` ran the lane's release bars (``signoff run --release``)
in 18 minutes. Every check passed, and the record check found the figures
within their bounds of the ones that the whole run recorded.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 1040 s
   PASS  ir           2 of 2 items passed, 1060 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS harq_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The lock check reads N/A in a checkout outside the project's own folder. It
passes in the project's checkout (``signoff run --only lock`` on both
levels).

2. Release run of the top
=========================

``make release-top`` ran the top's release bars on the same build (signoff
1.6d) in 82 minutes, beside layout trials on the same machine. It ends
SIGNOFF FAIL on slack alone. Under ``--release`` the pending rows count as
failures, and the seven items that fail are the ``tool:`` rows of the llr
ports, with the figures of the whole run. Every other check passed, and the
record check found the figures within their bounds of the ones that the
whole run recorded.

.. code-block:: text

   FAIL  slack        35 of 42 items passed, 506 s
   PASS  drc          3 of 3 items passed, 4657 s
   PASS  mutants      2 of 2 items passed, 4882 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
         fail output_setup/func/SS: -0.10038 ns (at least 0), u_lane1/llr_ready to llr1_ready
         fail hold/func/SS: -0.24851 ns (at least 0), llr1_data[49] to u_lane1/llr_data[49]
         fail hold/func/FF: -0.19658 ns (at least 0), llr1_data[55] to u_lane1/llr_data[55]
   SIGNOFF FAIL harq_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults

The hold rows at TT and the three rows of the shift mode read as in the
functional mode (-0.21108 ns at TT). The own clock-tree check, which the
command does not make, fails on the top's insertion as before
(`own_checks <own_checks.rst>`_).

3. Hand-off views
=================

``make handoff`` built the views of both levels from the release build into
``build/handoff/harq_lane/`` and ``build/handoff/harq_top/`` in about 10
minutes, each with a manifest. The lane's LEF and Liberty views are the ones that the
top was built and signed off with. The list below is the lane's manifest,
and the top's names the same views.

.. code-block:: text

   View                   File                     Source
   database               harq_lane.odb            build/harq_lane/final.odb, from 8_eco.odb
   layout                 harq_lane.gds            build/harq_lane/final.gds, the DEF merged with the cells' layouts
   placed and routed      harq_lane.def            build/harq_lane/final.def
   abstract               harq_lane.lef            build/harq_lane/harq_lane.lef, flow/abstract.tcl
   timing ss              harq_lane_ss.lib         build/harq_lane/harq_lane_ss.lib, flow/abstract.tcl
   timing tt              harq_lane_tt.lib         build/harq_lane/harq_lane_tt.lib, flow/abstract.tcl
   timing ff              harq_lane_ff.lib         build/harq_lane/harq_lane_ff.lib, flow/abstract.tcl
   netlist                harq_lane.v              final.odb without fillers, decaps and taps, flow/handoff.tcl
   physical netlist       harq_lane_physical.v     final.odb, flow/handoff.tcl
   parasitics ss          harq_lane_ss.spef        final.odb extracted, flow/handoff.tcl
   parasitics tt          harq_lane_tt.spef        final.odb extracted, flow/handoff.tcl
   parasitics ff          harq_lane_ff.spef        final.odb extracted, flow/handoff.tcl
   constraints func       harq_lane_func.sdc       constraints/harq_lane.func.sdc after the tree, flow/handoff.tcl
   constraints shift      harq_lane_shift.sdc      constraints/harq_lane.shift.sdc after the tree, flow/handoff.tcl

The kit has one set of extraction rules, so the three SPEF files of a level
differ only in the extractor's run-to-run scatter. None of the views is
committed.
