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
design in Tyree-HARQ specification. Every figure below names the run that
gave it. The runs are whole sign-off runs of each level (signoff_lane_3,
signoff_top_3) and the project's own checks on the same routed databases
(own_checks).

1.1 Outline
-----------

The outlines of both levels, as routed and signed off, are listed below. The
origin is the die's south-west corner.

==================  ========================  ========================  ==============
item                harq_top                  harq_lane                 run
==================  ========================  ========================  ==============
die                 513.216 x 342.360 um      98.280 x 96.660 um        signoff_top_3,
                                                                        signoff_lane_3
core                511.056 x 340.200 um      97.200 x 95.580 um        signoff_top_3,
                                                                        signoff_lane_3
keep-out            x 429.44 to 513.216 um,                             signoff_top_3
                    y 0 to 104.98 um
                    (83.78 x 104.98 um, 5.0%
                    of the die)
routing layers      M1 to M7                  M1 to M5
==================  ========================  ========================  ==============

The keep-out holds the SoC's voltage monitor. The block places no cells in it
and has placement and routing blockages on M1 to M5 there, so only the
block's own M6 and M7 wires and its M7 supply straps cross it. The block uses
no layer above M7, and M8 and above are free for the SoC over the whole
outline. The LEF view of the block obstructs M1 to M7 over the whole die.

The specification derives a smaller outline from the routed lane (die 497.02
x 331.56 um with a lane of 95.256 x 95.040 um, Tyree-HARQ specification,
section 10). It has not been built, and every figure below is that of
the outline above.

==============================================================================
2 Pins
==============================================================================

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges. Each lane's LLR and decoder ports stand on the outer edge beside
their lane. The pins by edge in the routed top (run signoff_top_3) are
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
the north edge at x = 296.41 and 296.51 um, in the channel between lanes 1
and 2. ``clk_axi`` enters on the north edge at x = 29.82 um, above the
staging macros, and ``clk_fab`` on the west edge at y = 214.24 um.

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
top      M6           0.288 um     5.4 um       straps across the lanes and
                                                macros
top      M7           0.544 um     5.4 um       upright straps over the whole
                                                core, the block's supply pins
=======  ===========  ===========  ===========  ===============================

The SoC's grid connects to the block's M7 straps, 94 for VDD and 94 for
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
lane     1%        0.31% (2.16 mV)      0.27% (1.89 mV)      signoff_lane_3
top      2%        0.81% (5.66 mV)      1.00% (6.98 mV)      signoff_top_3
=======  ========  ===================  ===================  ===============

Both levels together drop 1.12% on VDD and 1.27% on VSS at most. The drop of the SoC's own
grid down to the block's M7 straps is outside this budget and belongs to the
SoC. The SRAM views carry no power data, so the analysis takes 5 mW per
``fakeram_256x128`` and 3 mW per other SRAM (98 mW for the 22 macros), and
the IR figures are estimates.

==============================================================================
4 Clocks
==============================================================================

The block takes four clocks, asynchronous to one another. No divided or
generated clock enters the block, and each port belongs to exactly one
clock. Hold uncertainty is 8 ps on every clock, and in the ``shift`` mode
every clock runs at 10 ns. The clocks and their mean arrival at the top's
port registers, from the clock pin, are listed below as the sign-off command
measured them (run signoff_top_3). Each register's arrival is taken midway
between its early and late arrival.

============  ==========  ============  ==========  ==========  ==========
clock         frequency   setup unc.    SS          TT          FF
============  ==========  ============  ==========  ==========  ==========
clk_core      1.0625 GHz  28.24 ps      341.3 ps    269.3 ps    232.6 ps
clk_dem       983.04 MHz  30.52 ps      see 4.2     see 4.2     see 4.2
clk_axi       800 MHz     37.5 ps       129.0 ps    98.5 ps     83.3 ps
clk_fab       400 MHz     75 ps         111.2 ps    89.6 ps     78.8 ps
============  ==========  ============  ==========  ==========  ==========

The registers on the port paths of each clock stay within 5% of the period
of their mean arrival. At SS the farthest register was 17.3 ps from the mean
on ``clk_core`` (47.1 ps allowed), 10.9 ps on ``clk_axi`` and 1.9 ps on
``clk_fab``.

4.1 clk_core inside the block
-----------------------------

An M7 trunk of SLVT buffers takes ``clk_core`` from the north edge to the
spine's centre, and a balanced tree serves the top and each lane's clock
pin. The late arrivals at SS that the project's flat timing session reads
across both levels are listed below (run own_checks).

=========================================  ======================  ==========
sinks                                      late arrival at SS      limit
=========================================  ======================  ==========
top flip-flops                             345.0 to 378.4 ps,      350 ps
                                           mean 362.7 ps
page-buffer SRAM clock pins                361.5 to 386.6 ps
lane flip-flops                            up to 388.7 ps          595 ps
skew over top flip-flops and SRAMs         52.4 ps                 80 ps
lane flip-flops to top flip-flops          43.6 ps                 100 ps
=========================================  ======================  ==========

Inside a lane, ``clk_core`` takes 169.4 ps at SS, 130.5 ps at TT and 110.2
ps at FF from the lane's pin to its registers (run signoff_lane_3). No
clock offset is scheduled (Tyree-HARQ clock skew schedule).

4.2 clk_dem and the lanes' LLR registers
----------------------------------------

``clk_dem`` is distributed to the eight lanes only, and the top has no
``clk_dem`` register of its own. The registers that capture ``llr<i>_valid``
and ``llr<i>_data`` and launch ``llr<i>_ready`` are the lanes' ingress
registers, and the ``llr`` port budgets count from their mean arrival. The
demapper's clock must therefore be balanced to the insertion of those
registers, not to the ``clk_dem`` pin. The arrivals that the flat timing
sessions read at these registers are listed below (run own_checks).

===================================================  ==========  ==========
register and arrival                                 SS          FF
===================================================  ==========  ==========
reference register of the ``llr`` budgets, early     306.8 ps    207.9 ps
reference register of the ``llr`` budgets, late      360.4 ps    241.8 ps
reference register, midway                           333.6 ps    224.9 ps
lane 1 data capture (``entry_data[66]``), late       364.0 ps    245.8 ps
lane 7 ready register (``ready_q``), early           308.9 ps    216.6 ps
===================================================  ==========  ==========

Inside a lane, ``clk_dem`` takes 158.3 ps at SS, 120.2 ps at TT and 100.2 ps
at FF from the lane's pin to its registers (run signoff_lane_3), so about 175
ps at SS lie in the top's distribution from the pin to the lanes. The
spread of the ``llr`` registers across all eight lanes was not measured.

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
rst_dem_n      ``llr<i>_ready`` rises about five ``clk_dem`` edges after the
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

The block has 74 scan chains with 67,546 flip-flops in all. Each chain holds
the flip-flops of one clock, so no chain crosses clocks and no lockup latch
is needed. The reset synchronizers and the first stages of the other
synchronizers are on no chain, and at the top the second stages stay off
too. The chains in the routed databases are listed below (runs
signoff_lane_3 and signoff_top_3).

===================================  ===========  ========  ==========  ==============
``scan_in`` and ``scan_out`` bits    level        clock     chains      length
===================================  ===========  ========  ==========  ==============
8i and 8i + 1 (lane i, 0 to 7)       harq_lane    clk_dem   16          648 and 649
8i + 2 to 8i + 7                     harq_lane    clk_core  48          1,015 each
64                                   harq_top     clk_fab   1           89
65                                   harq_top     clk_axi   1           297
66 to 73                             harq_top     clk_core  8           1,008 each
===================================  ===========  ========  ==========  ==============

Shift runs at 100 MHz on every clock, so the longest chain loads in 10.15
us. ``scan_en`` is held static, at 1 in the ``shift`` mode and at 0 in the
functional mode, and is never timed. It also drives the clock gates' test
enable, and it reaches every scan flip-flop through a buffer tree that meets
the slew and fanout limits, so the tester must hold it stable for one shift
period (10 ns) before the first shift edge and after the last. The scan
ports are budgeted at 40% of their chain's clock period for input and for
output delay. The project's scan simulation shifted every chain in order
through the top's ports (run own_checks).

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
one lane, total                    16.05 mW        signoff_lane_3
one lane, of it in the clock tree  3.11 mW         signoff_lane_3
block, total                       324.3 mW        signoff_top_3
block, in the SRAMs and lanes      300.9 mW        signoff_top_3
block, top's clock tree            6.74 mW         signoff_top_3
block, leakage of the top's cells  3.00 mW         signoff_top_3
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
clock, so the two can be compared only where both name the same path. Those
paths are listed below (runs signoff_top_3 and own_checks).

=======================================================  ======  ======  ==========  ==================
path                                                     check   corner  lane view   flat
=======================================================  ======  ======  ==========  ==================
``llr1_data[66]`` into lane 1                            hold    SS      -270.3 ps   +40.2 ps
``llr1_data[66]`` into lane 1                            hold    FF      -204.0 ps   +7.5 ps
lane 1 ``llr_ready`` to ``llr1_ready``                   setup   SS      -115.7 ps   at least +187.0 ps
line arbiter ``read_addr[9]`` to ``spill_wait_q[1]``     setup   SS      +22.0 ps    +13.0 ps
``grant_data[22]`` to ``u_grant.ready_q``                setup   FF      +175.2 ps   +178.2 ps
``axi_wready`` to the spill staging read enable          hold    FF      -0.2 ps     +0.9 ps
=======================================================  ======  ======  ==========  ==================

The differences on the ``llr`` ports come from the reference edge and not
from the lane's view. With no ``clk_dem`` register of its own at the top,
the sign-off command counts the ``llr`` budgets from the ideal edge, while
flat timing counts them from the lanes' registers, about 334 ps later at SS.
The flat session's worst ``clk_dem`` endpoint is a lane register at +187.0
ps, so every ``llr<i>_ready`` output has at least that slack. On the paths
inside the top the two differ by up to 9.0 ps, in either direction, since
the sign-off command times with its own extraction and the lanes' views and
the flat sessions with the flow's extraction and the lanes' netlists. No lane port path of ``pb_``, ``pg_``, ``cfg_`` or ``dec_``
appears in both reports, so the view was not compared on those ports.

==============================================================================
10 Hand-off views
==============================================================================

``make handoff`` builds the routed layout of both levels, merges the GDS and
writes the abstract and timing views. The views and where they stand in the
build folder are listed below.

=====================================  ==============================================  =================
view                                   files                                           levels
=====================================  ==============================================  =================
database                               ``final.odb``                                   lane, top
GDS, with the lanes merged             ``final.gds``                                   lane, top
DEF                                    ``final.def``                                   lane, top
LEF abstract                           ``harq_lane.lef``, ``harq_top.lef``             lane, top
Liberty at SS, TT and FF               ``harq_lane_ss.lib``, ``_tt``, ``_ff``, and     lane, top
                                       ``harq_top_ss.lib``, ``_tt``, ``_ff``
netlist with physical cells            ``final.v``                                     lane, top
SPEF                                   ``final.spef``, one extraction                  lane, top
SDC, functional mode, as written out   ``final.sdc``                                   lane, top
=====================================  ==============================================  =================

The views that ``make handoff`` does not build yet are a netlist without
physical cells (fill, decap and taps), a SPEF for each corner, and a
written-out SDC of the ``shift`` mode. The kit's extraction has one set of
rules, so the one SPEF serves every corner. The constraints of both modes
stand in the repository (``constraints/``) and source the sign-off command's
SDC procedures for the port budgets. In the written-out ``final.sdc`` of the top
the ``llr`` budgets count from the ideal ``clk_dem`` edge, the ``clk_core``
budgets from one page-buffer SRAM clock pin, and the case analysis on
``scan_en`` is missing, so the SoC should take its budgets from section 7.

The lane abstract is handed over because the top's own sign-off times the
lanes through it. The SoC needs it only to repeat the flat timing across the
levels.

==============================================================================
11 Open items
==============================================================================

The block is not signed off. The lane passed its whole sign-off
(signoff_lane_3), and the top's (signoff_top_3) passed 26 checks and left
the items below open.

* The sign-off command counts the ``llr`` port budgets from the ideal
  ``clk_dem`` edge (section 9). At SS the 648 ``llr`` inputs miss hold by up
  to 270.3 ps and the eight ``llr<i>_ready`` outputs miss setup by up to
  115.7 ps. Flat timing, which counts from the lanes' registers, meets setup
  by 13.0 ps and hold by 0.9 ps at both corners and in both modes.
* Hold at FF into the read enable of both spill staging register files misses
  by 0.2 ps and 0.1 ps from ``axi_wready`` in the sign-off command's timing.
  An ECO on the routed top has not been made.
* ``clk_core`` reaches the top's flip-flops at up to 378.4 ps at SS, over
  the 350 ps limit.
* The even SRAM of page-buffer pair 6 is clocked 23.9 ps after the mean of
  the top's flip-flops, over the 20 ps allowed without a scheduled offset
  (Tyree-HARQ clock skew schedule, section 3).
* The routed lane is at 55.2% utilization against 58%, and the smaller
  outline derived from it has not been built (section 1.1).
* The spread of the lanes' ``clk_dem`` port registers across the eight lanes
  was not measured (section 4.2).
* The DRC deck ran on 364 of the top's 1,820 windows, which the sign-off
  command draws. The other windows were not checked.
* The top's bench runs took 43.8 s together on a loaded machine, against
  40 s.
* Four of the top's 30 mutants survive with no change at the ports, and four
  of its 20 control mutants survive in the lanes' page control and packer.
  The known limits of the next-page lookup and of a re-grant of a page being
  fetched are stated in Tyree-HARQ specification, sections 3.3 and 5.3.
* The hand-off lacks a netlist without physical cells, a SPEF per corner and
  a written-out SDC of the ``shift`` mode, and the written-out functional
  SDC does not carry the budgets' reference points (section 10).
* The SRAM views are typical only and carry no power, so every timing,
  power and IR figure that rests on an SRAM is an estimate.
