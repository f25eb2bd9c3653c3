# Tyree-HARQ

Tyree-HARQ is the HARQ soft-buffer compressor and DDR spill engine of a 5G
handset modem, built on ASAP7 at 1.0625 GHz. Eight hardened lane partitions
(`harq_lane`), one for each downlink component carrier, quantize demapper
LLRs 4:1 against programmable codebooks and combine every retransmission with
all that was received before. The shared top (`harq_top`) holds the 64 KB page
buffer in 16 SRAMs on the spine, 512 page descriptors behind one
read-modify-write pipeline, the deadline-ordered prefetch scheduler, the spill
and prefetch staging, the AXI4 master and the AHB-Lite registers: 22 SRAMs
and about 236,000 logic cells in all.

![harq_top layout](doc/figures/harq_top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with the runs that cover them are
in `doc/design_review.rst`.

## Status

**Not signed off.** The lane passes the whole sign-off (SIGNOFF PASS, run
`signoff_lane_3`). The top has been taken to GDS and through a whole sign-off
run (`signoff_top_3`), in which 26 checks pass and slack stays open on the
items listed in `tb/pending` and below; its clocks and record checks failed
only on two pending rows that had nothing left under them, and those rows are
gone. Both runs read the layouts that the flow of commit `9d7b1b9` builds
from the frozen RTL, and the figures below come from those runs and from the
project's own checks on the same databases (`runs/own_checks.rst`). Each run
has a record in `runs/`.

| target | limit | harq_lane | harq_top | run |
|---|---|---|---|---|
| setup at SS, functional mode | >= 0 | +33.0 ps | +22.0 ps on every register path; the 8 `llr_ready` outputs -115.7 ps against the ideal `clk_dem` edge (open) | signoff_lane_3, signoff_top_3 |
| setup at SS, shift mode | >= 0 | +1,610.1 ps | +4,247.6 ps | signoff_lane_3, signoff_top_3 |
| hold at SS, TT and FF, both modes | >= 0 | +10.2 ps | -270.3 ps at SS and -204.0 ps at FF on the 648 llr inputs, against the ideal `clk_dem` edge, and -0.2 ps at FF into the staging register files' read enable (open) | signoff_lane_3, signoff_top_3 |
| flat timing across the levels, SS and FF, both modes | >= 0 | | setup +13.0 ps, hold +0.9 ps | own checks |
| llr_gsps of the workload run | >= 7.86 | 7.8649 | 7.8664 on the slowest lane | signoff_lane_3, signoff_top_3 |
| clk_core insertion at SS | 350 ps top flops, 595 ps lane flops | 169 ps inside the lane (160 planned) | 378.4 ps at top flops (open); 388.7 ps at lane flops | signoff_lane_3, own checks |
| clk_core skew at SS | 80 ps per level, 100 ps lane to top | 18.5 ps | 52.4 ps; lane to top 43.6 ps | own checks |
| scheduled offsets | <= 150 ps, SRAM and issue-loop endpoints only | none | none; the latest page-buffer SRAM is 23.9 ps behind the top's mean where 20 ps is allowed unscheduled (open) | own checks |
| hold-buffer area | < 8% lane, < 10% top | 2.73% | 6.28% | own checks |
| SLVT share of cells | <= 35% | 4.2% | 12.7% | own checks |
| lane utilization | 58% +- 2 points | 55.2% (open) | | own checks |
| plain channels | <= 12 um | | 8.02 um | own checks |
| static IR drop | 1% lane, 2% top | 0.31% | 1.00% | signoff_lane_3, signoff_top_3 |
| DRC and router violations | 0 | 0 | 0 (the deck on 364 of 1,820 windows) | signoff_lane_3, signoff_top_3 |
| scan chains shift in order | every chain | 8 chains, 7,387 flip-flops | 74 chains, 67,546 flip-flops | own checks |
| no control output unknown after each reset | every output | pass | pass | own checks |
| mutants caught | 85% | 86.7% | 86.7% | signoff_lane_3, signoff_top_3 |
| lines and branches covered | 90% | 98.5%, 98.4% | 98.2%, 97.1% | signoff_lane_3, signoff_top_3 |
| cells | about 25,000 lane, 16,000 top (corrected to about 30,000) | 25,247 | 33,868 own logic | signoff_lane_3, signoff_top_3 |

## Open items

Every miss stands in `tb/pending` with its figure. In short:

- Top port budgets on `clk_dem`: the sign-off command counts the budget of
  the llr ports from the mean arrival of the top's own `clk_dem` registers,
  and the top has none, since every `clk_dem` register lies inside a hardened
  lane. It therefore counts from the ideal edge, while the lanes capture and
  launch about 350 ps later, and the 648 llr inputs miss hold and the eight
  `llr_ready` outputs miss setup. These stand as `tool:` rows. The project's
  flat timing across both levels, which sees the lanes' registers, stands in
  for them and passes.
- Top hold at FF into the staging register files: `axi_wready` reaches their
  read enable 0.2 ps and 0.1 ps short, because each file's read clock comes
  through its own buffer about 45 ps after the neighbouring leaf, and the
  layout's repair, with both corners loaded on one set of parasitics, saw the
  paths as met. An ECO on the routed top is due.
- Top clock tree: the top's flip-flops see 345.0 to 378.3 ps at SS against
  350 ps. The tree builder takes 11 to 12 levels from the north edge to the
  spine, and none of its settings tried shortened that (`runs/top_route_2.rst`);
  a trunk of our own down the channel to the spine is not built. The latest
  page-buffer SRAM clock pin is 23.9 ps behind the top's mean, where 20 ps is
  allowed without a scheduled offset.
- Lane utilization 55.2% against 58%: the outline was sized for 15% growth
  after placement and the cells grew 4.7%.
- Known weaknesses, found by the benches and by tracing: with an earlier bench
  the top workload run showed one `clk_dem` cycle of `llr_ready` low on one
  lane (a page answer delayed 14 cycles by releases queued in the descriptor
  pipeline, so the lane's 28 words of buffering ran out); the next-page hint
  cannot detect a frame freed, reused and refetched between the look-up and
  the open; a re-grant of a page being prefetched leaves the scheduler entry
  at its old deadline; a granted page waiting in DDR gets one prefetch start
  per descriptor sweep; the reserve spill does not check again that the page
  it makes room for still waits. Four of the top's 30 mutants survive with
  no change at the ports (an AXI write strobe while WVALID is low, an extra
  read of an idle bank pair, bit 27 of a lane counter, a reset value that is
  loaded before it is read), and four of its 20 control mutants survive in
  the lane's page control and packer. The Murphi models leave out word
  counts, banks, look-ups, deadlines and the clk_core reset
  (`doc/protocol.rst`).
- The top bench's runs take about 30 s together on an idle machine, and the
  whole run of the top measured 43.8 s with other checks beside it, against
  40 s.
- The DRC deck ran on a fifth of the top's windows, which the sign-off
  command draws; the rest were not checked.

## RTL freeze

The RTL is frozen at commit `d975884` (the last RTL change). Later changes
need a reason from a report, a review finding or a failing test. The lane
outline derived from it is 98.28 x 96.66 um (58% of the synthesized area with
scan flip-flops plus 15%), which gives a die of 513.22 x 342.36 um with the
keep-out at the south-east corner; the routed lane reads 55.2% utilization,
so the outline is due to be derived again from the routed area
(`doc/specification.rst`, floorplan section).

## Build and test

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also says
which tool runs each step), OpenROAD, KLayout, Verilator and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` should be a link
to a folder outside the checkout (for example under `/var/cache`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants checks of the lane, lock, design, bench and coverage of the top, the lane through global placement with its stage checks and the proof of its netlist, early sign-off of both levels and the floorplan check; ends with `N passed, M failed` |
| `make all` | both levels from RTL to placement, and the lane's views |
| `make gds` | both levels to routed, filled GDS |
| `make handoff` | GDS, DEF, netlist, SPEF and SDC of both levels, with LEF and SS, TT and FF Liberty views of each |
| `make model` | the Murphi models of the page protocol (outside CI; needs the Debian package `rumur`) |
| `make checks` | the project's own checks on the final databases (`make checks-bad` shows each failing on its bad input) |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off of the lane and of the top, then the own checks |

CI runs `.ci/run`, which installs what it needs and calls `make ci`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` (package, wrappers of SRAMs, clock gates and synchronizers), `lane/`, `top/` |
| `model/` | the SystemVerilog reference model that both benches score against |
| `tb/` | the lane and top benches, the four-state reset benches, `tb/pending` |
| `sim/` | behavioural models of the SRAMs and the clock-gate cell for simulation |
| `protocol/` | Murphi models of the page protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the layout flow, one Tcl script per stage, and its make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, review table, protocol models, integration notes, skew schedule |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs the project wrote for its checks and the protocol counterexamples |
