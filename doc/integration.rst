==============================================================================
Tyree-HARQ integration notes
==============================================================================

==============================================================================
1 Block
==============================================================================

Tyree-HARQ is delivered as one hard block, ``harq_top``, which contains eight
instances of the hardened lane partition ``harq_lane`` and 22 SRAMs. Its
outline is a 3:2 rectangle on ASAP7, derived in Tyree-HARQ specification,
section 10, from the routed lane: 497.02 x 331.56 um, with a keep-out of
79.67 x 103.36 um at its south-east corner for the SoC's voltage monitor.
The present build, whose lane was sized before that derivation, is 513.22 x
342.36 um (run top_route_1). The outline is fixed at RTL freeze. The ports, protocols and registers are specified in Tyree-HARQ
interface.

==============================================================================
2 Hand-off
==============================================================================

The views handed to chip integration are listed below. They are produced by
the make target for hand-off views from the signed-off databases, and until
sign-off passes they come from the best routed database, which the README
then marks as not signed off. The lane's routed database, GDS, abstract and
timing views exist and the lane has passed sign-off (run signoff_lane_2).
The top has been routed to GDS (run top_route_1) but misses timing and its
clock-tree targets, so its views are not yet fit for hand-off.

=================================  ===========================================================
view                               content
=================================  ===========================================================
lane and top databases             routed layout of ``harq_lane`` and ``harq_top``
GDS                                merged layout of the top with eight lanes and all SRAMs
LEF                                abstract of the top, pins on M4 and M5, obstructions on M1 to M7
Liberty                            timing views of the top at SS, TT and FF
netlist                            routed netlist of the top and of the lane
SPEF                               parasitics of the top and of the lane at each corner
SDC                                constraints of each mode, ``func`` and ``shift``
lane abstract                      LEF and Liberty (SS, TT, FF) of ``harq_lane``
=================================  ===========================================================

The lane abstract is handed over because the top's own timing is checked
against it. Chip integration needs it only to repeat the flat timing across
the hierarchy.

==============================================================================
3 Clocks
==============================================================================

The block takes four clocks, asynchronous to one another. Their requirements
at the ports are listed below.

============  ==============  ==============================================  ==========
port          frequency       source and constraint                           pin edge
============  ==============  ==============================================  ==========
clk_core      1.0625 GHz      modem PLL, setup uncertainty 28.24 ps           north
clk_dem       983.04 MHz      demapper, setup uncertainty 30.52 ps            north
clk_axi       800 MHz         DRAM fabric, setup uncertainty 37.5 ps          west
clk_fab       400 MHz         AHB fabric, setup uncertainty 75 ps             west
============  ==============  ==============================================  ==========

Hold uncertainty is 8 ps on every clock. In ``shift`` every clock runs at 10
ns. The block's internal insertion of ``clk_core`` is budgeted at 330 ps to
the top's flops and about the same to the lanes' flops. The routed top
measured 387.7 ps on average and 420.9 ps at worst to its flops, and 408.0 ps
at worst to the lanes' flops, at SS (run own_checks), so the budget is not yet
met. The SoC must balance its clock source against that insertion, or
constrain the interfaces with the block's Liberty, which carries it. No divided clock enters the block, and each
port belongs to exactly one clock.

The port budgets, as a percentage of the period, are those of Tyree-HARQ
specification, section 8.4. The SoC side of each interface must keep within
the complementary share, with inputs driven by a ``BUFx4_ASAP7_75t_R`` or
stronger and outputs loaded by at most 10 fF.

==============================================================================
4 Resets
==============================================================================

The four resets are active low and may assert asynchronously. Each is
synchronized inside the block in its own domain, so it may be released at
any time relative to its clock, and the port readies show when each port
takes traffic again. Each reset may be applied alone, and its clock must run
while it is released. What a
reset of one domain alone does, and when each port accepts traffic again, is
given in Tyree-HARQ interface, section 13. After a core reset the descriptor
memories are cleared for 256 ``clk_core`` cycles, during which grants and the
lanes' page requests are held off and STATUS.INIT_BUSY reads 1. Software must
then write the codebooks and set each lane's CTRL.ENABLE. A reset must follow
every scan session before functional traffic.

``ahb_hreadyout`` is held low while ``rst_fab_n`` is asserted and for two
``clk_fab`` edges after its release. This deviates on purpose from the
AHB-Lite convention that a slave drives HREADYOUT high in reset. A transfer
addressed to the block during its reset is held in wait states until then,
and an interconnect that uses a slave's HREADYOUT while the slave is not
selected must allow for it.

==============================================================================
5 Floorplan, keep-out and routing
==============================================================================

The LLR and decoder ports of lanes 0 to 3 are on the north edge and those of
lanes 4 to 7 on the south edge, each beside its lane. AXI, AHB, scan and reset
ports are on the west edge, grants on the east edge, and ``clk_core`` and
``clk_dem`` on the north edge between lanes 1 and 2.

The block uses no routing above M7. Over the keep-out at the south-east corner
it places no cells and no routing below M6, and the block's own M6 and M7 may
cross it. The assumed keep-out is a rectangle of 83 x 97 um, 5% of the
outline. The SoC must confirm the voltage monitor's real outline and layers
before RTL freeze, because the die width is derived from it.

==============================================================================
6 Supply and IR drop
==============================================================================

The block has one supply, VDD, and one ground, VSS, at 0.7 V nominal, with
timing signed off at 0.63 V. Its power grid reaches M7, and the SoC connects
to it on M7 or above. The static IR-drop limit of 3% per rail is shared as 1%
in the lanes and 2% in the top's own grid, so the SoC's grid up to the block's
M7 straps must add no more than the SoC's own budget. The block's analysis
takes 5 mW per ``fakeram_256x128`` and 3 mW per other SRAM, 98 mW for the 22
macros. These are assumptions, since the SRAM views have no power data, so the
IR figures are estimates. The block has no power domains and no isolation.

==============================================================================
7 Scan
==============================================================================

The block has 74 scan chains, each within one clock domain and about 800
flip-flops long: eight per lane on ``scan_in`` and ``scan_out`` bits ``8i``
to ``8i + 7`` for lane i, and ten for the top's own logic on bits 64 to 73.
Shift runs at 100 MHz on every clock with ``scan_en`` held at 1. ``scan_en``
is untimed and reaches every scan flop and clock-gate test enable through its
own buffer tree, so the tester must hold it stable for one shift period (10
ns) before the first shift edge and after the last. Reset synchronizers and the
first stages of synchronizers are not on any chain.

==============================================================================
8 Not yet delivered
==============================================================================

The lane is routed and signed off on an outline sized with the planned 15%
growth, at 55.2% utilization against the 58% target (run signoff_lane_2).
The outline of section 1 is derived from it and has not yet been built. The
top is routed to GDS but misses setup on scan ports in the functional mode
and exceeds its ``clk_core`` insertion and skew limits (runs top_route_1 and
own_checks), and it has not been through a whole sign-off run. Static IR
drop of the top and the hand-off views of the top are not yet produced.
Results, and any target that is missed, are listed in the README with the
run that gave them.
