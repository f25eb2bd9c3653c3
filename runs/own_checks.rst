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
Clock tree                ``check-clock-tree``    sections 2.2 and 2.3                         skew 130 ps, offset of 200 ps,
                                                                                               offset on a grant register,
                                                                                               lanes behind the top, a late
                                                                                               top flip-flop, lane ports
                                                                                               17.5 ps apart, an llr register
                                                                                               21.1 ps off the mean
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

2.3 Clock entry
---------------

The functional sessions at SS and FF both write their arrivals
(``arrivals.tsv`` and ``arrivals_FF.tsv``). Besides the ``clk_core`` register
and SRAM clock pins, each file holds the arrival at the ``clk_core`` and
``clk_dem`` pins of every lane instance, and the ``clk_dem`` arrival at every
register that an ``llr`` input reaches before any other register (the llr
capture registers). A fifth column gives the kind of pin. The tree check
holds the figures below to their limits.

=========================================================  ======  ==========
Figure                                                     Corner  Limit (ps)
=========================================================  ======  ==========
lane flip-flops' mean ahead of the top flip-flops' mean    SS, FF  0 to 20
latest top flip-flop after the top flip-flops' mean        SS, FF  12
spread of the eight lane ``clk_core`` pins                 SS      10
llr capture register from the mean of all of them          FF      10
=========================================================  ======  ==========

The top's mean is taken over its unscheduled flip-flops and the lanes' over
all lane flip-flops, with SRAM clock pins left out of both. The latest top
flip-flop is taken net of its scheduled offset. Each lane's tree from its
``clk_core`` pin to its latest flip-flop and its ``clk_dem`` pin arrival are
printed beside the lane's pin for reference, without a limit. The llr valid
inputs also reach the enables of the ingress clock gates, which are counted
in the file's comment line and not judged.

The floorplan check holds the top's clock entry to the ``clock_port_x`` of
the top's settings. Both clock ports must stand on the north edge within
5 um of that x, and no ``llr1_`` or ``dec1_`` pin may lie within 10 um of
it. Settings without ``clock_port_x`` fail the check. On the routed top
(``make check-floorplan-final``) the nets whose names begin with
``clk_core_trunk`` and ``clk_dem_trunk`` must have at least 90% of their wire
length on M6 and M7, for each clock. A placed layout has no trunk wires, so
there the check prints a note that the trunk layers were not read.

Each entry case of the tree check breaks one item of a small pair of files
that passes, and the bad target requires the check's FAIL line and the
failed item both. The floorplan's bad top has ``clk_core`` at x = 286.24 um
against 207.00 um, an ``llr1_`` pin 5 um from that x and a ``clk_core`` trunk
with 58% of its wire on M5, in settings of its own that need no build.

2.4 Simulations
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

The figures below come from the routed databases of release 1.3 (layout and
code of commit ``0ae2f0d``) that the whole runs `signoff_lane_10
<signoff_lane_10.rst>`_ and `signoff_top_8 <signoff_top_8.rst>`_ read, with
the parasitics that the flow extracted. ``make signoff`` built them from RTL
in the project's checkout at commit ``0ae2f0d`` with an empty build folder,
and ran the checks after the top's sign-off. Release 1.2's figures are in
brackets where they changed. The lane's database is that of release 1.2.

==================  ==========  ==================================================  =======
Check               Level       Figure                                              Verdict
==================  ==========  ==================================================  =======
Lane utilization    lane        58.4% (5,167.2 um2 over 94.18 x 93.96 um)           PASS
Plain channels      top         widest 8.02 um (lane 7 to the keep-out)             PASS
Hold-buffer area    lane        3.87% (2,599 hold cells, 198.8 um2)                 PASS
Hold-buffer area    top         7.00% (9,456 hold cells, 592.4 um2) [6.28%]         PASS
SLVT share          lane        5.0% (1,498 of 30,125 cells)                        PASS
SLVT share          top         13.8% (8,824 of 63,780 cells) [14.2%]               PASS
Flat timing         func SS     setup +11.5 ps, hold +43.7 ps [+30.9, +33.7]        PASS
Flat timing         func FF     setup +197.8 ps, hold +15.0 ps [+199.9, +12.4]      PASS
Flat timing         shift SS    setup +4,269.2 ps, hold +43.7 ps                    PASS
Flat timing         shift FF    setup +4,455.4 ps, hold +15.0 ps                    PASS
clk_core tree       both        see below                                           PASS
Floorplan, routed   top         clock ports, lane 1's pins, trunk layers            PASS
Scan shift          lane        8 chains, 648 to 1,015 flip-flops, 1,079 shifts     PASS
Scan shift          top         74 chains, 67,712 flip-flops, 1,093 shifts          PASS
Four-state reset    lane RTL    all control outputs known in every step             PASS
Four-state reset    top RTL     all control outputs known in every step             PASS
==================  ==========  ==================================================  =======

The tree check gave the lines below, with no offset in the schedule.

.. code-block:: text

   ok    top flip-flop insertion 345.7 ps (limit 350)
   ok    top skew 44.4 ps over 8294 flip-flops and SRAM clock pins (limit 80)
   ok    lane flip-flop insertion 336.8 ps (limit 595)
   ok    worst skew within a lane 18.1 ps (limit 80)
   ok    lane flip-flops to top flip-flops at most 28.9 ps apart (limit 100)
   ok    16 unscheduled page-buffer SRAM clock pins within 20 ps of the top's mean (worst: u_datapath.g_pair[4].u_bank_pair.u_ram_even.u_ram/clk measured -14.4 ps)
   ok    SS lane flip-flops ahead of the top's by 10.0 ps (means: lanes 325.0 over 48776, top 335.0 over 8274; window 0 to 20)
   ok    SS latest top flip-flop 10.8 ps after the top's mean (345.7 ps; limit 12)
   ok    FF lane flip-flops ahead of the top's by 9.8 ps (means: lanes 224.0 over 48776, top 233.8 over 8274; window 0 to 20)
   ok    FF latest top flip-flop 11.9 ps after the top's mean (245.7 ps; limit 12)
   ok    SS lane clk_core ports within 1.7 ps (186.7 to 188.4 ps; limit 10)
   ok    FF llr capture registers within 7.0 ps of their mean 223.5 ps (10328 registers, 216.4 to 229.4 ps; limit 10)
   CLOCK_TREE PASS top insertion 345.7 ps, lane insertion 336.8 ps, skew top 44.4 and lane 18.1 ps, lane to top 28.9 ps, 0 scheduled endpoints, SS means lanes 325.0, top 335.0 ps, FF means lanes 224.0, top 233.8 ps, lane ports 1.7 ps apart, llr captures 7.0 ps off their mean

One item passes by less than 2 ps: the top's latest flip-flop at FF
(11.9 ps against 12; 11.7 ps in release 1.2). The lane pins' spread (1.7 ps,
from 9.8) and the SRAM clock pins (14.4 ps, from 18.1) now pass with room,
after the routed repair's balancing (`top_clock_balance
<top_clock_balance.rst>`_). The measured figure of a late SRAM pin prints
negative. The routed floorplan check puts ``clk_core`` at x = 205.60 um and
``clk_dem`` at 208.00 um, finds no ``llr1_`` or ``dec1_`` pin within 10 um,
and reads 99.7% of the ``clk_core`` trunk's 1,203.4 um and 99.7% of the
``clk_dem`` trunk's 1,202.0 um on M6 and M7.

The flat sessions meet setup and hold in both modes at both corners. On the
``llr`` ports over all lanes, the inputs meet hold by +84.2 ps at SS and
+26.6 ps at FF, and the ``llr_ready`` outputs setup by +238.5 ps at SS.

Besides the checks, two more sessions, one at SS and one at FF, loaded the
same databases exactly as the flat timing check does and were then queried
for the slack of the two one-cycle paths. They give figures and no verdict,
and the clock skew schedule (section 2) quotes them.

Every bad input failed its check (``make checks-bad``, on the databases of
top_route_3), with the lines below. The tightened clock moved the worst
``clk_core`` path by exactly the added 600 ps, from +27.7 to -572.3 ps.
``make signoff`` does not run the bad inputs, and they were not run again
on this build.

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

The clock entry items were first run on copies of the routed databases of
release 1.0, which reproduce that release's flat timing and tree figures,
with the figures below. The window between the two means holds at both corners,
while the top's latest flip-flop, the spread of the lane pins and the clock
ports fail. The routed top has no trunk nets, and its settings have no
``clock_port_x`` yet, so the port figures come from a run with the clock
entry case's 207.0 um.

===============================================  ====================  ====================  ============  =======
Figure                                           SS                    FF                    Limit         Verdict
===============================================  ====================  ====================  ============  =======
lanes' mean ahead of the top's mean              3.1 ps (381.9,        0.4 ps (259.8,        0 to 20 ps    ok
                                                 385.0)                260.2)
latest top flip-flop after the top's mean        26.2 ps (411.1)       22.4 ps (282.6)       12 ps         FAIL
lane ``clk_core`` pins apart                     46.4 ps (168.3 to                           10 ps         FAIL
                                                 214.7)
llr capture registers off their mean                                   8.9 ps (238.0 to      10 ps         ok
                                                                       252.6, mean 243.7)
``clk_core`` and ``clk_dem`` ports at x          286.24 and 286.33 um                        207 +- 5 um   FAIL
``llr1_`` and ``dec1_`` pins within 10 um        none (nearest at                            none          ok
                                                 221.15 um)
trunk wire on M6 and M7                          no trunk net                                90%           FAIL
===============================================  ====================  ====================  ============  =======

The lane pins are 200.9 to 214.7 ps except lane 3's at 168.3 ps, and each
lane's own tree adds 188.4 to 195.2 ps. The 10,328 llr capture registers are
the 1,280 entry registers of each lane's ingress FIFO, at 238.0 to 249.0 ps,
and the 11 write pointer and ready registers of each lane, at 249.0 to
252.6 ps.

The entry cases and the floorplan's bad top failed with the lines below,
and again on the release 1.1 checkout (``make check-clock-tree-bad
check-floorplan-bad``).

.. code-block:: text

   FAIL  SS lane flip-flops ahead of the top's by -5.2 ps (means: lanes 342.5 over 24, top 337.2 over 4; window 0 to 20)
   FAIL  FF latest top flip-flop 14.0 ps after the top's mean (222.0 ps; limit 12)
   FAIL  SS lane clk_core ports within 17.5 ps (160.0 to 177.5 ps; limit 10)
   FAIL  FF llr capture registers within 21.1 ps of their mean 244.9 ps (16 registers, 240.0 to 266.0 ps; limit 10)
   FLOORPLAN FAIL clock port clk_core on the top edge at x = 286.24 um (top edge at 207.00 +- 5 um)
   FLOORPLAN FAIL no llr1_ or dec1_ pin within 10 um of x = 207.00 um (1 found, such as llr1_data[0] at x = 212.00 um)
   FLOORPLAN FAIL clk_core trunk 42.4% of 347.0 um on M6 and M7 (1 nets; limit 90%)

4. Not checked
==============

The parasitics are the flow's own extraction, not the sign-off command's. The
SRAM views are typical only, so the flat slack and the arrivals at SRAM clock
pins are estimates. The flat sessions do not count how many nets the SPEF
files annotate, since unloaded drivers have no parasitics in them, so a
partial SPEF would be timed with no warning beyond the timer's own. The scan
check shifts only, with no capture cycle, and the four-state benches start
from X in every register but not in the SRAM models' contents. The lane
pins are held together at SS only, and the llr capture registers at FF only.
The clock gate enables that the llr inputs reach are not judged, and the
trunk layers are read on the routed top alone.
