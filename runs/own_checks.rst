==========================
own_checks: project checks
==========================

The project's own checks measure the targets that the sign-off command does
not. Each prints one line with its name, PASS or FAIL and its figure, and
exits non-zero on a failure or when it cannot run. ``make checks`` runs them
all on the final databases of both levels, and ``make checks-bad`` shows each
one failing on its bad input in ``tests/cases``. ``CHECK_STAGE=5_place`` runs
them on the placed databases instead, with parasitics estimated from the
placement and ideal clocks.

1. Checks
=========

The checks, their make targets and their limits are listed below.

========================  ======================  ===========================================  ==============================
Check                     Target                  Limit                                        Bad input
========================  ======================  ===========================================  ==============================
Lane utilization          ``check-utilization``   58% +- 2 points of the core                  outline far too large
Plain channels            ``check-channels``      at most 12 um                                lanes 20 um apart
Hold-buffer area          ``check-hold-buffers``  under 8% (lane), 10% (top) of cell area      hold cells half of the area
SLVT share                ``check-slvt``          at most 35% of cells at each level           six of ten cells SLVT
Flat timing               ``check-flat-timing``   no negative slack, SS and FF, both modes     600 ps more setup uncertainty,
                                                                                               a lane SPEF missing
clk_core tree             ``check-clock-tree``    section 2.2                                  skew 130 ps, offset of 200 ps,
                                                                                               offset on a grant register
Scan shift                ``check-scan``          every chain shifts in order                  two links swapped, a chain cut
Four-state reset          ``check-reset-xcheck``  no control output unknown after each reset   egress count without reset
========================  ======================  ===========================================  ==============================

2. Method
=========

2.1 Layout figures
------------------

Utilization is the area of cells and taps over the core, fill and decap left
out. The 2 points either side of 58% allow for the final area moving by a few
percent after the outline is fixed from one routed run. A plain channel is the
gap between two facing lane edges, or between a lane edge and the keep-out or
the die edge, that holds no macro. Hold cells are the ones that hold repair
inserts, all named ``holdN``. Cells that it only resizes are not counted. The
area and the SLVT share are taken over the level's own cells, without fill,
decap, taps, macros or lanes.

2.2 Flat timing and the clock tree
----------------------------------

The lane's netlist is linked under each of the eight lane instances of the
top's netlist, every lane instance reads the lane's SPEF and the top reads its
own. Each mode and corner is timed in a session of its own with the top's
constraints. The lane's crossing between ``clk_dem`` and ``clk_core`` is
bounded in the same session as the lane's constraints bound it, since the
top's constraints see the lane as a macro and cannot name it.

The functional session at SS writes the late ``clk_core`` arrival at every
register clock pin and SRAM clock pin of both levels. The tree check adds each
endpoint's scheduled offset (early is positive) from the skew schedule, and
then holds the figures below to their limits.

===========================================================  ==========
Figure                                                       Limit (ps)
===========================================================  ==========
insertion at top flip-flops                                  350
insertion at lane flip-flops                                 595
skew over top flip-flops and SRAM clock pins                 80
skew within each lane                                        80
lane flip-flops to top flip-flops, any pair                  100
scheduled offset                                             150
scheduled endpoint against its stated offset                 20
===========================================================  ==========

Offsets are allowed only at the clock pins of the page-buffer SRAMs
(``fakeram_256x128``) and at registers of ``u_datapath.u_prefetch_sched``. The
measured offset of an endpoint is the mean arrival of the top's unscheduled
flip-flops less its own arrival. A page-buffer SRAM that the schedule leaves
out must measure within the same 20 ps of no offset. The schedule is read
from the table in the skew schedule document whose header has an endpoints
column (name patterns in double back quotes) and an offset column in ps. A
row with no endpoint and an offset of 0 ps stands for an empty schedule.

2.3 Simulations
---------------

The scan check traces every chain of the netlist against the stitch's order
file, through buffers and inverters, and then writes a bench that loads the
netlist with the kit's cell models, holds ``scan_en`` at 1 and shifts random
bits through all chains at once for the longest chain plus 64 shifts. At every
shift each flip-flop must hold what its predecessor held, inverted where the
link inverts, and every ``scan_out`` must show the bit that entered its chain
one chain length earlier. At the top, lane i's chains run from top ports
``8i`` to ``8i + 7``.

The four-state benches start each level's RTL from X, apply each reset alone
in turn, then each reset alone again with traffic running. The control
outputs are checked at every ``clk_core`` edge from four cycles into the last
reset of power-on to the end of the run, through every later reset, so an
output must stay known while its reset is asserted too. The control outputs
are listed below.

=====  ==========================================================================
Level  Control outputs
=====  ==========================================================================
lane   ``llr_ready``, ``dec_valid``, ``pg_req_valid``, ``pb_wr_valid``,
       ``pb_rd_valid``
top    every ``llr<i>_ready`` and ``dec<i>_valid``, ``grant_ready``, the AXI
       valids and readies, ``ahb_hreadyout``, ``ahb_hresp``
=====  ==========================================================================

3. Results
==========

The figures below come from the routed databases that the whole run
`signoff_top_3 <signoff_top_3.rst>`_ read (the top of `top_route_3
<top_route_3.rst>`_ with its M7 straps narrowed) and of the lane of
`signoff_lane_3 <signoff_lane_3.rst>`_
(``build/harq_lane/final`` and ``build/harq_top/final``, the top built on that
lane's views), with the parasitics that the flow extracted.

==================  ==========  ==================================================  =======
Check               Level       Figure                                              Verdict
==================  ==========  ==================================================  =======
Lane utilization    lane        55.2% (5,125.1 um2 over 97.20 x 95.58 um)           FAIL
Plain channels      top         widest 8.02 um (lane 7 to the keep-out)             PASS
Hold-buffer area    lane        2.73% (1,746 hold cells, 139.0 um2)                 PASS
Hold-buffer area    top         6.28% (8,218 hold cells, 521.9 um2)                 PASS
SLVT share          lane        4.2% (1,232 of 29,246 cells)                        PASS
SLVT share          top         12.7% (7,650 of 60,101 cells)                       PASS
Flat timing         func SS     setup +13.0 ps, hold +5.9 ps                        PASS
Flat timing         func FF     setup +178.2 ps, hold +0.9 ps                       PASS
Flat timing         shift SS    setup +4,239.3 ps, hold +5.9 ps                     PASS
Flat timing         shift FF    setup +4,435.9 ps, hold +0.9 ps                     PASS
clk_core tree       both        see below                                           FAIL
Scan shift          lane        8 chains, 648 to 1,015 flip-flops, 1,079 shifts     PASS
Scan shift          top         74 chains, 67,546 flip-flops, 1,079 shifts          PASS
Four-state reset    lane RTL    all control outputs known in every step             PASS
Four-state reset    top RTL     all control outputs known in every step             PASS
==================  ==========  ==================================================  =======

The tree check gave the figures below at SS, with no offset in the schedule.

===================================================  ==========  ==========
Figure                                               Measured    Limit
===================================================  ==========  ==========
insertion at top flip-flops                          378.4 ps    350 ps
skew over top flip-flops and SRAM clock pins         52.4 ps     80 ps
insertion at lane flip-flops                         388.7 ps    595 ps
skew within a lane                                   18.5 ps     80 ps
lane flip-flops to top flip-flops                    43.6 ps     100 ps
unscheduled page-buffer SRAM against the top mean    -23.9 ps    20 ps
===================================================  ==========  ==========

The top's flip-flops see 345.0 to 378.3 ps, 362.7 ps on average, so the tree
is over its insertion limit as a whole and not at a few far sinks. The tree
builder takes 11 to 12 levels from the north edge to the spine, most with a
fanout of one to three, and none of its settings tried in `top_route_2
<top_route_2.rst>`_ shortened that. The page-buffer SRAM clock pins see 361.5
to 386.6 ps, each from a buffer of its own beside its SRAM.

The routed lane is 3 points under its utilization target. Its cells and taps
grew 4.7% from placement to routing, against the 15% that the outline was
derived with.

The first routed top (before run `top_route_2 <top_route_2.rst>`_) read
setup -344.4 ps in flat timing, on the scan ports, which its constraints then
timed in the functional mode too, and -87.8 ps on the ``cfg_`` bus to lane 3,
which the top now registers once for each lane. The build of top_route_2 read
-76.1 ps on the demapper reset into lane 7 and -9.8 ps of hold at FF into the
staging register files, both mended in top_route_3.

Every bad input failed its check (``make checks-bad``, on the databases of
top_route_3), with the lines below. The tightened clock moved the worst
``clk_core`` path by exactly the added 600 ps, from +27.7 to -572.3 ps.

.. code-block:: text

   UTILIZATION FAIL 12.5% (0.7 um2 of cells and taps over a core of 5.40 x 1.08 um, 10 cells, 0 taps; target 58% +- 2)
   CHANNELS FAIL widest plain channel 62.16 um of 22 (limit 12 um), 10 over the limit
   HOLD_BUFFERS FAIL harq_lane 44.44% (8 hold cells, 0.5 of 1.0 um2; limit under 8%)
   SLVT FAIL harq_lane 60.0% (6 SLVT, 0 LVT, 4 RVT of 10 cells; limit 35%)
   FLAT_TIMING FAIL func SS: setup -572.3 ps (TNS -18873568.2), hold 6.4 ps (TNS 0.0)
   FLAT_TIMING FAIL func SS: no file build/own_checks/missing/harq_lane.spef
   CLOCK_TREE FAIL top insertion 370.0 ps, lane insertion 400.0 ps, skew top 130.0 and lane 30.0 ps, lane to top 150.0 ps, 2 scheduled endpoints (6 items failed)
   SCAN FAIL check_scan_example_swapped
   SCAN FAIL check_scan_example_cut
   XCHECK FAIL harq_lane: 3 resets left a control output unknown

4. Not checked
==============

The parasitics are the flow's own extraction, not the sign-off command's. The
SRAM views are typical only, so the flat slack and the arrivals at SRAM clock
pins are estimates. The flat sessions do not count how many nets the SPEF
files annotate, since unloaded drivers have no parasitics in them, so a
partial SPEF would be timed with no warning beyond the timer's own. The scan
check shifts only, with no capture cycle, and the four-state benches start
from X in every register but not in the SRAM models' contents.
