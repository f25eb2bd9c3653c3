=====================================================================
top_eco_2: new registers of the release 1.4 ECO on the scan chains
=====================================================================

1 Stage
=======

Release 1.4's ECO left its 59 new registers as plain flip-flops outside the
scan chains, and the floorplan check's scan target failed on them (run
top_eco_1). The patch stage (``flow/eco_function.tcl``) now sources
``flow/eco_scan.tcl`` after its repair on global routes. Each new DFFHQN
becomes the SDFH of the same size and threshold in its place, takes scan
enable from the nearest net of the buffer tree, and is stitched into a
chain of its clock between two flip-flops that follow each other there.
The rule is in Tyree-HARQ specification, sections 12 and 14.3. The stage
traces the chains from the database and writes ``scan_order.txt`` and
``scan_chains.tsv``, which make takes in place of the base order. Every
run below started from the same release 1.3 database and the same patch.

2 Trials
========

2.1 Swap before the placement of the patch
------------------------------------------

The first run swapped the registers as soon as the patch was in, ahead of
the spreading, and stitched them once placed.

.. code-block:: text

   worst setup at SS                -24.0 ps before repair,      -1.3 ps after
     u_desc_table.lane_wait[0] -> ... eco_55255_ ... hold50043 -> lane_candidate_op[39]

The path is the lane pick path of run top_eco_1, already of SLVT gates
from end to end. The scan flip-flop is five sites wider than the DFFHQN, so
the patch spread and repaired differently. A second run placed the patch
without scan and swapped in place, legalizing the wider cells afterwards,
and ended 11.5 ps short on the same endpoint (from ``wr_held[1]``).

2.2 Swap after the repair on global routes
------------------------------------------

The original scripts, run again into a scratch folder, gave release 1.4's
figures to the digit (+2.0 ps at SS after repair), so the layout tools are
repeatable and the loss came from the earlier swap. The swap and the stitch
now follow the repair on global routes, where the placement and repair of
the patch are those of release 1.4. The legalizer then makes room for the
wider cells, and the changed nets are routed with the rest. This run closed
at +2.1 ps at SS, and it is the run kept.

3 Result
========

The figures of the kept run and of the own checks on its database (run
own_checks_eco) are listed below, against release 1.4's ECO.

=====================================  ======================  =====================
figure                                 release 1.4 ECO         this run
=====================================  ======================  =====================
cells added                            2,786                   2,856
cells removed                          712                     712
start cells resized                    25 (threshold only)     47 (threshold only)
start cells moved                      0                       0
nets routed again, patch stage         3,018                   3,054
new registers on the scan chains       0 of 59                 59 of 59
scan wire added (Manhattan)                                    132.5 um
setup at SS after repair               +2.0 ps                 +2.1 ps
hold at FF after repair                +15.9 ps                +14.1 ps
flat setup, func SS / FF               +5.0 / +189.9 ps        +4.2 / +189.9 ps
flat hold, func SS / FF                +38.8 / +15.0 ps        +35.5 / +14.1 ps
flat setup, shift SS / FF              +4,268.8 / +4,447.5 ps  +4,268.3 / +4,447.5 ps
flat hold, shift SS / FF               +38.8 / +15.0 ps        +35.5 / +14.1 ps
hold-buffer area                       6.85%                   6.86%
cell area of the top                   8,652.3 um2             8,660.0 um2
SLVT share                             15.8%                   15.8%
top insertion at SS                    346.8 ps                346.6 ps
equivalence with the patched RTL       EQUIVALENT              EQUIVALENT
=====================================  ======================  =====================

The chains of the top are listed below. The lanes' chains do not change.

======  ========  ==================  ==================  =============
chain   clock     release 1.4 ECO     this run            new
======  ========  ==================  ==================  =============
64      clk_fab   89                  89                  0
65      clk_axi   297                 297                 0
66      clk_core  1,029               1,029               0
67      clk_core  1,029               1,029               0
68      clk_core  1,029               1,030               1
69      clk_core  1,028               1,048               20
70      clk_core  1,029               1,048               19
71      clk_core  1,029               1,048               19
72      clk_core  1,029               1,029               0
73      clk_core  1,028               1,028               0
======  ========  ==================  ==================  =============

The new registers lie in the bands of chains 69 to 71, which reach the 2% limit
(1,048) and take 58 of them. The last one goes to chain 68 with 53.6 um of
added wire. Without the limit, chain 70 would have taken 37 in a trial on
release 1.4's placement. The 118 scan inputs on the new links (the new
flip-flops' and those of the flip-flops after them) have at least +14.1 ps
of hold at FF and +35.5 ps at SS in the stage's own timing of the repaired
database, which times scan enable free and so these links at the
functional period. The worst hold of the whole top at FF is one of them
(``lane_passed_q[2]/SI``). The own hold-buffer check counts 9,490 hold
cells in the top against 9,464, so 26 of the 70 more cells added are hold
cells. The rest come from the repair, which was not read cell by cell.

.. code-block:: text

   FLOORPLAN ok   flip-flops swapped to scan (8675 scan, 56 first synchronizer stages plain, 0 left plain)
   FLOORPLAN ok   every scan input stitched (0 held on their own outputs)
   SCAN_TRACE PASS harq_top: 74 chains of 67771 flip-flops traced in order
   SCAN_SHIFT PASS harq_top: 74 chains, 89 to 1048 flip-flops, 1112 shifts
   CHECKS PASS

4 Not covered
=============

No sign-off run was made on this database. The electrical items (slew and
fanout on the scan enable nets that took the new loads, at most four each)
and the sign-off command's frozen, equiv and slack checks were not run. The
frozen table that make writes is unchanged. The order of the chains that
took new flip-flops differs from release 1.3's, and no test program was
generated from it. The lane pick path has +2.1 ps of setup at SS in the
stage's timing and +4.2 ps in flat timing, 0.8 ps less than release 1.4's.
