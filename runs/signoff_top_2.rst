=================================================
signoff_top_2: whole run on top_route_3, stopped
=================================================

The whole sign-off of the top started on the build of `top_route_3
<top_route_3.rst>`_, at commit ``09d1bfd``, in both modes at SS, TT and FF
with ``--record``. It was stopped after 55 minutes, once the DRC check had
failed on the M7 straps, since every later check would have read a layout
that had to change. The clock, exception and SDC checks did not run, and no
record was written.

1. Verdicts
===========

The verdicts of the checks that ran are listed below.

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 161 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  electrical   19 of 19 items passed, 429 s
   OPEN  slack        35 of 42 items passed, 438 s
   PASS  rtl          6 of 6 items passed, 891 s
   PASS  lvs          7 of 7 items passed, 971 s
   PASS  coverage     3 of 3 items passed, 1258 s
   PASS  bench        18 of 18 items passed, 1462 s
   PASS  gatesim      24 of 24 items passed, 1599 s
   PASS  routing      6 of 6 items passed, 1697 s
   PASS  power        6 of 6 items passed, 1701 s
   PASS  macros       19 of 19 items passed, 1955 s
   PASS  ir           2 of 2 items passed, 2154 s
   FAIL  drc          3 of 4 items passed, 3259 s
   PASS  mutants      2 of 2 items passed, 3314 s

The crossings, the static drop (1.04% on VSS, 0.90% on VDD) and the mutants
(26 of 30) pass for the first time at the top. Setup meets on every register
path at every corner, +15.9 ps at SS in the functional mode, and the open
slack items are the two ``tool:`` rows of the llr ports. The eight
``llr_ready`` outputs miss setup by 118.6 ps at SS, and the 648 llr inputs
miss hold by 267.5 ps at SS and 204.2 ps at FF. No other endpoint misses.

2. The DRC miss
===============

The M7 straps of the denser grid, 1.088 um wide, break the kit's largest
width on M7, 0.64 um. The deck ran on 364 of the die's 1,820 windows and
found them wherever it looked.

.. code-block:: text

   fail rule/M7.W.2: 94 of 'Max. horizontal width of M7 : 640nm' at (221.08, 171.18) in harq_top,
        (222.30, 171.18) in harq_top, (264.28, 171.18) in harq_top and 91 more; stock blocks have none

The straps are now 0.544 um wide at 5.4 um in place of 10.8 um, the same
share of M7, and the whole run was made again on that build
(`signoff_top_3 <signoff_top_3.rst>`_).
