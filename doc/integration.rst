==============================================================================
Tyree-HARQ integration notes
==============================================================================

==============================================================================
1 Block
==============================================================================

Tyree-HARQ is delivered to the SoC as one hard block, ``harq_top``, on ASAP7.
It contains eight instances of the hardened lane ``harq_lane`` in two rows,
the 22 SRAMs of the page buffer, descriptors and staging on the spine and in
the north-west corner, and the top's own logic around them. The ports,
protocols and registers are specified in Tyree-HARQ interface, and the
design in Tyree-HARQ specification.

Every figure below names the run that gave it. The notes describe release
1.6, whose lane and top were laid out again from RTL (section 1.3). Its
runs are signoff_lane_14, signoff_top_12 and own_checks_1_6. Figures that
name runs of earlier releases were not measured again on release 1.6, and
the outline, floorplan, pins and power grid are those of release 1.3.

1.3 Changes in release 1.6
--------------------------

For the SoC:

* Ports, pins, the outline, the floorplan, the power grid, the port budgets
  and the SDC are those of release 1.5. Every view is new, and the scan
  chains were stitched again, so the test program must be generated again
  from the new scan order.
* A lane no longer sends a CLOSE just ahead of the next transmission's OPEN
  after a short last page, and at aligned retransmission starts
  ``llr_ready`` falls for at most 2 cycles on one lane in simulation
  (section 11).
* The ``llr<i>_ready`` outputs meet their budgets in sign-off again: the
  lane's layout holds that output to the top's budget (Tyree-HARQ
  specification, section 8.2).
* Flat setup at SS is +7.2 ps and hold at FF +15.6 ps over both levels
  (own_checks_1_6). The top's flip-flops arrive at up to 344.0 ps at SS.

1.2 Changes in release 1.5
--------------------------

For the SoC:

* Ports, pins, the outline, the floorplan, the power grid and the port
  budgets are those of release 1.3. Every view (database, GDS, LEF,
  Liberty, netlists, SPEF, SDC) is new, and the scan chains were stitched
  again, so the test program must be generated again from the new scan
  order.
* The top's constraints bound the two staging reset request registers to
  half their clock's period into the other domain (section 10).
* A ``clk_dem`` reset between transmissions sends no abort word and no
  CLOSE (Tyree-HARQ interface, section 4.2), a register access cut by
  ``rst_core_n`` is answered once with a register's value or ERROR
  (interface, section 13.3), and lane STATUS resets to 0x2.
* When all eight lanes start a retransmission on the same ``clk_dem`` edge,
  ``llr_ready`` can fall for several cycles (section 11).
* Flat setup at SS is +19.8 ps and hold at FF +15.5 ps over both levels
  (own_checks_1_5). The top's flip-flops arrive at up to 349.0 ps at SS.

1.1 Outline
-----------

The outlines of both levels, as routed and signed off, are listed below. The
origin is the die's south-west corner.

==================  ==========================  ========================  ==============
item                harq_top                    harq_lane                 run
==================  ==========================  ========================  ==============
die                 497.016 x 331.560 um        95.256 x 95.040 um        signoff_top_8,
                                                                          signoff_lane_10
die area            164,791 um2                 9,053 um2                 signoff_top_8,
                    (goal 164,800 um2)          (goal 9,060 um2)          signoff_lane_10
core                494.856 x 329.400 um        94.176 x 93.960 um        signoff_top_8,
                                                                          signoff_lane_10
keep-out            x 417.344 to 497.016 um,                              signoff_top_8
                    y 0 to 103.360 um
                    (79.672 x 103.360 um,
                    5.0% of the die)
routing layers      M1 to M7                    M1 to M5
==================  ==========================  ========================  ==============

The keep-out holds the SoC's voltage monitor. The block places no cells in it
and has placement and routing blockages on M1 to M5 there, so only the
block's own M6 and M7 wires and its M7 supply straps cross it. The block uses
no layer above M7, and M8 and above are free for the SoC over the whole
outline. The LEF view of the block obstructs M1 to M7 over the whole die.

==============================================================================
2 Pins
==============================================================================

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Each lane's LLR and decoder ports stand on the outer edge beside
their lane. The pins by edge in the routed top (run signoff_top_8) are
listed below.

=======  =====  ======  ====================================================
edge     layer  pins    ports
=======  =====  ======  ====================================================
north    M5     627     ``llr0_`` to ``llr3_``, ``dec0_`` to ``dec3_``,
                        ``clk_core``, ``clk_dem``, ``clk_axi``
south    M5     624     ``llr4_`` to ``llr7_``, ``dec4_`` to ``dec7_``
west     M4     654     ``axi_`` (410), ``ahb_`` (90), ``scan_`` (149),
                        ``rst_`` (4), ``clk_fab``
east     M4     66      ``grant_``
=======  =====  ======  ====================================================

The clock pins are placed as follows. ``clk_core`` and ``clk_dem`` enter on
the north edge at x = 205.60 and 208.00 um, over the west end of lane 1,
where the longest way to a lane's clock pin is shortest. ``clk_axi`` enters on the north edge at x = 23.68 um, above the
staging macros, and ``clk_fab`` on the west edge at y = 204.35 um.

A lane has 156 signal pins on its outer edge (``llr_``, ``dec_``) and 420 on
its inner edge (``pb_``, ``pg_``, ``cfg_``, clocks, resets, scan), all on M5,
and its supply pins are M5 straps. These matter to the SoC only where it
repeats the flat timing across the levels.

==============================================================================
3 Supply and IR drop
==============================================================================

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal. Setup
is signed off at 0.63 V (SS). There are no power domains, switches or
isolation cells. The straps of the two levels are listed below.

=======  ===========  ===========  ===========  ===============================
level    layer        width        pitch        use
=======  ===========  ===========  ===========  ===============================
both     M1, M2       0.018 um     rows         cell rails
lane     M5           0.120 um     5.4 um       straps and supply pins
top      M5           0.120 um     5.4 um       straps between the macros
top      M5           0.120 um     1.08 um      straps over each SRAM
top      M6           0.288 um     5.4 um       straps across the lanes and
                                                macros
top      M7           0.544 um     5.4 um       upright straps over the whole
                                                core, the block's supply pins
=======  ===========  ===========  ===========  ===============================

The SoC's grid connects to the block's M7 straps, 91 for VDD and 91 for
VSS, which run over the full core height, through vias from M8. The top
reaches the lanes' M5 straps from its M6 straps, and each SRAM from M5 straps
of its own.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The lane has 1% (7 mV) and the top's grid 2% (14
mV), each analysed with ideal supplies at its own supply pins. The drops
measured are listed below.

=======  ========  ===================  ===================  ===============
level    share     VDD                  VSS                  run
=======  ========  ===================  ===================  ===============
lane     1%        0.24% (1.69 mV)      0.24% (1.71 mV)      signoff_lane_10
top      2%        1.23% (8.61 mV)      1.01% (7.09 mV)      signoff_top_8
sum      3%        1.47% (10.30 mV)     1.25% (8.80 mV)
=======  ========  ===================  ===================  ===============

The drop of the SoC's own grid down to the block's M7 straps is outside this
budget and belongs to the SoC. The SRAM views carry no power data, so the
analysis takes 5 mW per ``fakeram_256x128`` and 3 mW per other SRAM (98 mW
for the 22 macros), and the IR figures are estimates.

==============================================================================
4 Clocks
==============================================================================

The block takes four clocks, asynchronous to one another. No divided or
generated clock enters the block, and each port belongs to exactly one
clock. Hold uncertainty is 8 ps on every clock, and in the ``shift`` mode
every clock runs at 10 ns. The clocks and the mean arrival at the top's
port registers, from the clock pin, are listed below as the sign-off command
measured them (run signoff_top_8). Each register's arrival is taken midway
between its early and late arrival.

============  ==========  ============  ==========  ==========  ==========
clock         frequency   setup unc.    SS          TT          FF
============  ==========  ============  ==========  ==========  ==========
clk_core      1.0625 GHz  28.24 ps      314.4 ps    252.9 ps    221.6 ps
clk_dem       983.04 MHz  30.52 ps      see 4.2     see 4.2     see 4.2
clk_axi       800 MHz     37.5 ps       135.7 ps    103.2 ps    86.6 ps
clk_fab       400 MHz     75 ps         81.7 ps     61.6 ps     51.6 ps
============  ==========  ============  ==========  ==========  ==========

The registers on the port paths of each clock stay within 5% of the period
of their mean arrival. The sign-off command found the farthest register
21.7 ps from its clock's mean over all clocks (47.1 ps allowed on
``clk_core``, 62.5 ps on ``clk_axi``).

4.1 clk_core inside the block
-----------------------------

``clk_core`` reaches the eight lanes' clock pins through a balanced trunk of
SLVT buffers on M6 and M7, and the top's own registers through the tree
builder's tree, which hangs on a feed beside the trunk's split, with its
late leaf groups trimmed (Tyree-HARQ specification, section 8.2). Each lane
pin drives the wire to its tree's first branch, with no buffer at the pin,
and the trunk's tap buffers take the threshold that brings the eight pins
closest on the routed wires. The late arrivals at SS that the
project's flat timing session reads across both levels are listed below
(run own_checks).

=========================================  ======================  ==========
sinks                                      late arrival at SS      limit
=========================================  ======================  ==========
lane clock pins                            186.7 to 188.4 ps
top flip-flops (8,274)                     308.0 to 345.7 ps,      350 ps
                                           mean 335.0 ps
SRAM clock pins (20)                       327.2 to 352.3 ps
lane flip-flops (48,776)                   316.8 to 336.8 ps,      595 ps
                                           mean 325.0 ps
skew over top flip-flops and SRAMs         44.4 ps                 80 ps
skew within a lane                         18.1 ps                 80 ps
lane flip-flops to top flip-flops          28.9 ps                 100 ps
=========================================  ======================  ==========

At FF the lane pins see 132.2 to 136.6 ps, the top's flip-flops 221.7 to
245.7 ps (mean 233.8 ps) and the lanes' 214.0 to 233.0 ps (mean 224.0 ps).
The lanes lead the top by 10.0 ps at SS and 9.8 ps at FF, which keeps the
``dec_`` and ``grant_`` port registers together within the 47.1 ps that the
port budgets allow. No clock offset is scheduled (Tyree-HARQ clock skew
schedule).

4.2 clk_dem and the lanes' LLR registers
----------------------------------------

``clk_dem`` is distributed to the eight lanes only, through a trunk of its
own beside that of ``clk_core``, and the top has no ``clk_dem`` register of
its own. The registers that capture ``llr<i>_valid`` and ``llr<i>_data``
(the ingress FIFO's entry registers) and launch ``llr<i>_ready`` are the
lanes' own, and the ``llr`` port budgets count from a reference register
near their mean. The demapper's clock must therefore be balanced to the
insertion of those registers, not to the ``clk_dem`` pin. The arrivals that
the flat timing sessions read over all eight lanes are listed below (run
own_checks).

=============================================  ===============  ===============
registers and arrival                          SS               FF
=============================================  ===============  ===============
lane ``clk_dem`` pins, late                    196.7 to         142.0 to
                                               199.4 ps         147.1 ps
capture registers, early                       270.1 to         187.8 to
                                               277.9 ps         198.2 ps
capture registers, late                        313.4 to         216.4 to
                                               323.5 ps         229.4 ps
capture registers, late mean                   318.1 ps         223.5 ps
=============================================  ===============  ===============

The capture registers of all eight lanes lie within 10.0 ps of one another
at SS and 13.0 ps at FF (7.0 ps of their mean at FF), against the 50.9 ps
that 5% of the ``clk_dem`` period allows.

The slack that these sessions give on the ``llr`` ports of all eight lanes
is listed below (run own_checks, from the flat timing report).

==================================  ================  ================
path                                SS                FF
==================================  ================  ================
``llr<i>_valid``, ``llr<i>_data``   setup +146.8 ps,  setup +308.2 ps,
into the lanes                      hold +84.2 ps     hold +26.6 ps
``llr<i>_ready`` out of the lanes   setup +238.5 ps,  setup +404.2 ps,
                                    hold +138.8 ps    hold +58.3 ps
==================================  ================  ================

==============================================================================
5 Resets
==============================================================================

The four resets are active low, may assert asynchronously, and are each
synchronized inside the block in their own domain. Each may be applied
alone, at any time relative to its clock, and its clock must run while it is
released. The reset inputs are bounded from the pin by one period of their
clock, and ``rst_dem_n`` by three quarters of a ``clk_dem`` period to the
lanes' pins. Their effect at the ports is given in Tyree-HARQ interface,
section 13. The order of events after the release of each reset is listed
below, in edges of the reset's own clock.

=============  ===================================================================
reset          after release
=============  ===================================================================
rst_core_n     The top leaves reset at edge 2 and the lanes at edge 3. The
               descriptor macros are cleared from edge 3 to edge 258
               (STATUS.INIT_BUSY reads 1). ``grant_ready`` and the lanes' page
               ports rise at edge 259. Every lane's CTRL.ENABLE is 0.
rst_dem_n      ``llr<i>_ready`` rises at the fifth ``clk_dem`` edge after the
               release, if the lane's CTRL.ENABLE is 1.
rst_axi_n      ``axi_bready`` rises at edge 3. Bursts start once the staging's
               reset handshake has completed on both sides.
rst_fab_n      ``ahb_hreadyout`` rises at edge 2. A data phase waits until 15
               ``clk_fab`` cycles have passed since the reset.
=============  ===================================================================

At power-on all four resets are asserted with their clocks running and may
be released in any order. Software then waits for STATUS.INIT_BUSY to read
0, writes DDR_BASE and the codebooks, and sets each lane's CTRL.ENABLE. A
reset must also follow every scan session before functional traffic.

``ahb_hreadyout`` is held low while ``rst_fab_n`` is asserted and for two
``clk_fab`` edges after its release. This deviates on purpose from the
AHB-Lite convention that a slave drives HREADYOUT high in reset. A transfer
addressed to the block during its reset waits in wait states, and an
interconnect that uses a slave's HREADYOUT while the slave is not selected
must allow for it.

==============================================================================
6 Scan
==============================================================================

The block has 74 scan chains with 67,771 flip-flops in all. Each chain holds
the flip-flops of one clock, so no chain crosses clocks and no lockup latch
is needed. The reset synchronizers and the first stages of the other
synchronizers are on no chain, and at the top the second stages stay off
too. The chains of the ECO'd top are listed below (run top_eco_2). The 59
flip-flops that the ECO adds sit in chains 68 to 71, and the order of every
chain is in the ECO's ``scan_order.txt``.

===================================  ===========  ========  ==========  ==============
``scan_in`` and ``scan_out`` bits    level        clock     chains      length
===================================  ===========  ========  ==========  ==============
8i and 8i + 1 (lane i, 0 to 7)       harq_lane    clk_dem   16          648 and 649
8i + 2 to 8i + 7                     harq_lane    clk_core  48          1,015 each
64                                   harq_top     clk_fab   1           89
65                                   harq_top     clk_axi   1           297
66, 67, 72 and 73                    harq_top     clk_core  4           1,028 or 1,029
68                                   harq_top     clk_core  1           1,030
69 to 71                             harq_top     clk_core  3           1,048 each
===================================  ===========  ========  ==========  ==============

Shift runs at 100 MHz on every clock, so the longest chain loads in 10.48
us. ``scan_en`` is held static, at 1 in the ``shift`` mode and at 0 in the
functional mode, and is never timed. It also drives the clock gates' test
enable, and it reaches every scan flip-flop through a buffer tree that meets
the slew and fanout limits, so the tester must hold it stable for one shift
period (10 ns) before the first shift edge and after the last. The scan
ports are budgeted at 40% of their chain's clock period for input and for
output delay. The project's scan simulation shifted every chain in order
through the top's ports, on release 1.3's top (run own_checks) and on the
ECO'd top (run top_eco_2).

==============================================================================
7 Port budgets
==============================================================================

Each port budget is a share of its clock's period for the SoC's side of the
interface, referred to the mean arrival of the block's port registers of
that clock (section 4, and section 4.2 for ``clk_dem``). Inputs are
characterized with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF
load. The budgets that the SoC must keep are listed below.

============================  ==========  =====================  =====================
ports                         clock       input delay            output delay
============================  ==========  =====================  =====================
``llr<i>_``                   clk_dem     45% (457.8 ps)         40% (406.9 ps)
``grant_``, ``dec<i>_``       clk_core    50% (470.6 ps)         50% (470.6 ps)
``axi_``                      clk_axi     40% (500.0 ps)         40% (500.0 ps)
``ahb_``                      clk_fab     50% (1250 ps)          45% (1125 ps)
``scan_in``, ``scan_out``     per chain   40%                    40%
============================  ==========  =====================  =====================

The input delay is the time the SoC may take from the edge at the block's
port registers to valid data at the pin, and the output delay the time the
SoC needs after the pin before its own capture edge. Hold is checked with
zero external delay on both sides.

==============================================================================
8 Power
==============================================================================

Power is taken from the activity of the benches' workload run, with every
lane at the ingress peak and combining on, at TT. The figures are listed
below.

=================================  ==============  ==============
item                               power           run
=================================  ==============  ==============
one lane, total                    15.91 mW        signoff_lane_10
one lane, of it in the clock tree  3.01 mW         signoff_lane_10
block, total                       322.5 mW        signoff_top_8
block, in the SRAMs and lanes      299.8 mW        signoff_top_8
block, top's clock tree            6.73 mW         signoff_top_8
block, leakage of the top's cells  3.01 mW         signoff_top_8
=================================  ==============  ==============

Each lane counts in the block's total with the power of its own workload
run. The activity comes from a simulation without cell delays, so glitch
power is left out, and the SRAM power is what their views and the assumed
macro powers of section 3 give, so the totals are estimates.

==============================================================================
9 Lane timing view against flat timing
==============================================================================

The top's sign-off times each lane through its Liberty view, and the
project's flat timing links every lane's routed netlist and parasitics under
the top's netlist. The flat reports list the worst three endpoints of each
clock, and the sign-off run gives the worst path into every endpoint, so the
two are compared below on the top endpoints that both name, and on the
``llr`` ports. The ``llr`` rows come from release 1.3 (runs signoff_top_8 and
own_checks, worst over all lanes). The other rows come from release 1.0
(runs signoff_top_4 and its own checks) and were not compared again.

=======================================================  ======  ======  ==========  ==========
path                                                     check   corner  lane view   flat
=======================================================  ======  ======  ==========  ==========
``llr`` inputs into the lanes                            hold    SS      -196.7 ps   +84.2 ps
``llr`` inputs into the lanes                            hold    FF      -174.6 ps   +26.6 ps
lanes' ``llr_ready`` to ``llr<i>_ready``                 setup   SS      -51.2 ps    +238.5 ps
``axi_wready`` to the spill staging read address         setup   SS      +175.7 ps   +166.5 ps
``ahb_hsize[2]`` to ``u_ahb.bus_addr[7]``                setup   SS      +728.8 ps   +725.4 ps
spill staging read data to ``axi_wdata[40]``             setup   FF      +415.5 ps   +408.1 ps
scan input of ``u_axi.capture_data_q[109]``              hold    SS      +57.6 ps    +58.1 ps
scan input of ``u_axi.r_ready_q``                        hold    FF      +27.4 ps    +27.7 ps
scan input of ``u_ahb.ahb_hrdata[21]``                   hold    FF      +27.2 ps    +28.5 ps
=======================================================  ======  ======  ==========  ==========

The differences on the ``llr`` ports come from the reference edge and not
from the lane's view. With no ``clk_dem`` register of its own at the top,
the sign-off command counts the ``llr`` budgets from the ideal edge, while
flat timing counts them from the lanes' registers, about 320 ps later at SS
(section 4.2). On the paths inside the top the two differed by up to 9.2 ps,
in either direction, since the sign-off command times with its own
extraction and the flat sessions with the flow's extraction. In release
1.0 the worst ``clk_core`` setup of the sign-off run, +14.2 ps at lane 7's ``pg_rsp_words``
pin, ends at a lane pin, and the worst of the flat session, +7.9 ps from
``dec6_ready`` into lane 6's page control, ends inside a lane, so neither
report names the other's path. No lane port path of ``pb_``, ``pg_``,
``cfg_`` or ``dec_`` appears in both reports, so the view was not compared
on those ports.

==============================================================================
10 Hand-off views
==============================================================================

``make handoff`` collects the views of each level in a folder of its own,
``build/handoff/harq_lane/`` and ``build/handoff/harq_top/``, and lists them
with their sources in ``manifest.txt`` there. Netlists, parasitics and
constraints are written from the final database, one corner or one mode a
session. The views are listed below, with ``LEVEL`` standing for
``harq_lane`` or ``harq_top``.

=================================  ==============================  ==============================================
view                               files                           source
=================================  ==============================  ==============================================
database                           ``LEVEL.odb``                   final database, after the ECO stage (lane) or
                                                                   the hold stage that follows it (top)
layout                             ``LEVEL.gds``                   routed DEF merged with the cells' layouts, and
                                                                   at the top with the lane's GDS
placed and routed design           ``LEVEL.def``                   final DEF
abstract                           ``LEVEL.lef``                   routed database, pins and obstructions
timing at SS, TT and FF            ``LEVEL_ss.lib``,               routed database, one corner a session, from
                                   ``LEVEL_tt.lib``,               constraints without the driving cell
                                   ``LEVEL_ff.lib``
netlist                            ``LEVEL.v``                     final database without fillers, decaps and
                                                                   taps
physical netlist                   ``LEVEL_physical.v``            final database with every cell
parasitics at SS, TT and FF        ``LEVEL_ss.spef``,              extracted from the final database
                                   ``LEVEL_tt.spef``,
                                   ``LEVEL_ff.spef``
constraints of each mode           ``LEVEL_func.sdc``,             ``constraints/LEVEL.func.sdc`` and
                                   ``LEVEL_shift.sdc``             ``.shift.sdc`` as read after the tree
=================================  ==============================  ==============================================

The kit has one set of extraction rules, so the three SPEF files hold the
same extraction. The written constraints carry no layout exception, hold
``scan_en`` by case analysis, and refer each port budget to a register near
the mean arrival of its clock over the three corners, as the sign-off
command reads them. The SoC should still take its budgets from section 7,
since a register of the written file stands for the mean only in this
layout. The top's constraints bound each staging reset request register to
half its own clock's period into the other clock's synchronizer
(specification 8.5). The SoC's timing must keep these two bounds, since the
staging flush after a reset of one side relies on them. The lane abstract is handed over because the top's own sign-off
times the lanes through it. The SoC needs it only to repeat the flat timing
across the levels.

``make signoff`` does not build these views. For release 1.6 ``make
handoff`` built them at commit ``9a993ec`` in a copy of the sign-off build
folder. Their GDS and DEF files of both levels are byte for byte those that
signoff_lane_14 and signoff_top_12 judged, and they were not checked
against those runs beyond that. The hand-off SDC of each mode carries the two
staging order bounds.

==============================================================================
11 Open items
==============================================================================

The block is not signed off. The lane passed its whole sign-off
(signoff_lane_14), and the top's (signoff_top_12) ended SIGNOFF OPEN, with
27 checks passed and the slack check open on the row listed in
``tb/pending``. The items below are open.

* The sign-off command counts the ``llr`` inputs' hold budgets from the
  ideal ``clk_dem`` edge (section 9). At SS the 648 ``llr`` inputs miss
  hold by up to 211.1 ps (182.4 ps at FF) in signoff_top_12. Flat timing,
  which counts from the lanes' registers, meets them by 82.1 ps at SS and
  25.2 ps at FF (own_checks_1_6), and meets setup and hold over both levels
  in both modes. The ``llr<i>_ready`` outputs meet their budgets in
  sign-off.
* The project's clock-tree check finds the lanes' mean ``clk_core``
  arrival 3.4 ps after the top's at SS and 1.2 ps at FF, where the top's
  clock plan asks the lanes 0 to 20 ps ahead, and the top's latest
  flip-flop 13.7 ps after its mean at SS, where the plan allows 12 ps
  (Tyree-HARQ specification, section 8.2).
* The DRC deck ran on 340 of the top's 1,700 windows, which the sign-off
  command draws. The other windows were not checked.
* Four of the top's 30 mutants and three of its 20 control mutants survive
  (run signoff_top_12). Six are argued in the run record of the top's
  mutants, and control mutant 105, which removes the lane pick's bound of
  four pass-overs, has no better test yet.
* With all eight lanes starting a retransmission on the same ``clk_dem``
  edge, ``llr_ready`` falls for up to 2 cycles on one lane in simulation
  (Tyree-HARQ specification, section 3.2). The demapper must hold the
  offered word and 2 more words on each lane for every such start.
  At the ingress peak the lane takes no more than a word a ``clk_dem``
  cycle, so that backlog drains only in the demapper's idle cycles, before
  the next aligned start. A grant burst that arrives while earlier
  prefetches still hold scheduler entries has not been simulated. The known
  limits of the next-page lookup and of a re-grant of a page being fetched
  are stated in Tyree-HARQ specification, sections 3.3 and 5.3.
* The top's bench runs took 47 s together in signoff_top_12, against the
  40 s that the sign-off command asks for. The figure is wall time and moves
  with the machine's load.
* The SRAM views are typical only and carry no power, so every timing,
  power and IR figure that rests on an SRAM is an estimate.
