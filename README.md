# Tyree-HARQ

Tyree-HARQ is the HARQ soft-buffer compressor and DDR spill engine of a 5G
handset modem, built on ASAP7 at 1.0625 GHz. Eight hardened lane partitions
(`harq_lane`), one for each downlink component carrier, quantize demapper
LLRs 4:1 against programmable codebooks and combine every retransmission with
all that was received before. The shared top (`harq_top`) holds the 64 KB page
buffer in 16 SRAMs on the spine, 512 page descriptors behind one
read-modify-write pipeline, the deadline-ordered prefetch scheduler, the spill
and prefetch staging, the AXI4 master and the AHB-Lite registers: 22 SRAMs
and about 237,000 logic cells in all.

![harq_top layout](doc/figures/harq_top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with the runs that cover them are in
`doc/design_review.rst`, and the notes for the SoC integrator are in
`doc/integration.rst`.

## Release 1.0

Release 1.0 is commit `ae23887`, tagged `v1.0`. **It is not signed off.** The lane
is: its whole sign-off gives SIGNOFF PASS. The top is not: its whole sign-off
ends SIGNOFF OPEN, with slack open only on the `tool:` rows of the llr ports,
and the project's own clock-tree check fails on the top's insertion. The
figures below come from one build of commit `2b699a5` from a clean checkout,
continued after the Makefile fix of commit `39ace99` (the top's stages now
wait for the lane's TT and FF views), which changes no result: the lane's
whole sign-off `signoff_lane_6`, the top's `signoff_top_4`, the project's
own checks on the same databases (`own_checks`), the layout records
`top_route_5` and `top_route_4`, and the lane's release run `release_1`.
The top's release run (`release_1`, signoff 1.6d, on the same build) ends
SIGNOFF FAIL on slack alone: under `--release` the pending rows count, and
the seven items that fail are the `tool:` rows of the llr ports; its record
check passes 16 of 16. After the tag, a clock-tree trial was built and taken
back (commits `c32bd8a` and `f91f9f0`, which together leave the code
unchanged), one bench step was added that catches a control mutant of the
top's look-up hold (run `bench3`, on the release build, gives the top's
bench, coverage and mutant figures below), and the other commits change only
documents, records and pending rows. The layout figures below therefore
stand for the code of the tag. Each run has a record in `runs/`.

| target | limit | harq_lane | harq_top | run |
|---|---|---|---|---|
| die area | 9,060 um2 lane, 164,800 um2 top | 9,053.1 um2 (95.256 x 95.040 um) | 164,791 um2 (497.02 x 331.56 um) | signoff_lane_6, signoff_top_4 |
| setup at SS, functional mode | >= 0 | +37.1 ps | +14.2 ps on every register path; the 8 `llr_ready` outputs -100.4 ps against the ideal `clk_dem` edge (open, `tool:`) | signoff_lane_6, signoff_top_4 |
| setup at SS, shift mode | >= 0 | +1,598.9 ps | +4,203.2 ps | signoff_lane_6, signoff_top_4 |
| hold at SS, TT and FF, both modes | >= 0 | +13.2 ps | met at every endpoint but the 648 llr inputs, which read -248.5 ps at SS and -196.6 ps at FF against the ideal `clk_dem` edge (open, `tool:`) | signoff_lane_6, signoff_top_4 |
| flat timing across the levels, SS and FF, both modes | >= 0 | | setup +7.9 ps, hold +15.1 ps | own_checks |
| llr_gsps of the workload run | >= 7.86 | 7.8649 | 7.8686 on the slowest lane | signoff_lane_6, signoff_top_4 |
| clk_core insertion at SS | 350 ps top flops, 595 ps lane flops | 169 ps inside the lane (160 planned) | 411.1 ps at top flops (open); 403.2 ps at lane flops | signoff_lane_6, own_checks |
| clk_core skew at SS | 80 ps per level, 100 ps lane to top | 17.1 ps | 41.3 ps; lane to top 67.9 ps | signoff_lane_6, own_checks |
| scheduled offsets | <= 150 ps, SRAM and issue-loop endpoints only | none | none; page-buffer SRAM clock pins within 18.4 ps of the top's mean | own_checks |
| hold-buffer area | < 8% lane, < 10% top | 4.96% | 7.58% | own_checks |
| SLVT share of cells | <= 35% | 4.4% | 13.9% | own_checks |
| lane utilization | 58% +- 2 points | 59.4% | | own_checks |
| plain channels | <= 12 um | | 8.02 um | own_checks |
| static IR drop | 1% lane, 2% top | 0.27% | 1.03% | signoff_lane_6, signoff_top_4 |
| global-route overflow before detailed routing | none | 1 track | 3 tracks (open) | top_route_5 |
| DRC and router violations | 0 | 0 (the deck on 36 of 100 windows) | 0 (the deck on 340 of the 1,700 windows that the command draws) | signoff_lane_6, signoff_top_4 |
| scan chains shift in order | every chain | 8 chains, 7,387 flip-flops | 74 chains, 67,712 flip-flops | own_checks |
| no control output unknown after each reset | every output | pass | pass | own_checks |
| mutants caught | 85% | 96.7% (control 90.0%) | 86.7% (control 85.0%) | signoff_lane_6, bench3 |
| lines and branches covered | 90% | 98.5%, 98.4% | 98.6%, 97.3% | signoff_lane_6, bench3 |
| bench runs together | 40 s | 5.7 s | 44.5 s (open) | signoff_lane_6, bench3 |
| cells | about 25,000 lane, 16,000 top (corrected to about 30,000) | 25,247 | 34,934 own logic | signoff_lane_6, signoff_top_4 |

## Closed since RTL freeze

- Both levels are built on the outline fixed at RTL freeze, and both die
  area goals are met. The lane fills 59.4% of its core with a hold repair
  margin of 15 ps, which flat timing of the top showed was needed at its
  decoder inputs (`runs/signoff_lane_5.rst`).
- Five weaknesses found by tracing were tested at the ports
  (`runs/bench_weaknesses_top.rst`). Three failed on the frozen RTL and led
  to RTL changes, entered as S7 to S9 in `doc/design_review.rst`: a looked-up
  page is now held on chip until the lane's OPEN, lane requests go ahead of
  page releases in the descriptor pipeline and the descriptor macro is chosen
  by index bit 0 XOR lane bit 1, and the prefetch retry queue holds 16 pages
  with a shortest grant lead of 1,088 cycles. A re-grant during a prefetch
  and a reserve spill whose page stops waiting pass unchanged.
- Top congestion: global routing ended 1,710 tracks over on the new outline,
  and ends 3 over at placement density 0.45 with less reserve on M6 and M7
  (`runs/top_route_4.rst`).
- The staging register files' hold at FF: the routed repair read the port
  budgets before the parasitics and saw the AXI inputs 28 ps better than
  sign-off. The order is fixed, and a scripted hold stage after the ECO mends
  what is left (`runs/top_route_5.rst`).
- Lane mutants: 29 of 30 caught, 18 of 20 control mutants, with new bench
  checks (`runs/bench_weaknesses_lane.rst`).
- Top mutants: the control mutant of the look-up hold (`d_op.code ==
  OP_LOOKUP` stuck at 1 in `top_desc_table`) is caught by a new step of the
  look-up run, 17 of 20 control mutants (`runs/bench_weaknesses_top.rst`,
  item h).
- `make handoff` builds every hand-off view of both levels, and `make
  release-lane` and `make release-top` run the release bars.

## Open items

Every miss of a sign-off check or an own check stands in `tb/pending` with
its figure. In short:

- Top port budgets on `clk_dem` (`tool:` rows): the sign-off command counts
  the budget of the llr ports from the mean arrival of the top's own
  `clk_dem` registers, and the top has none, since every `clk_dem` register
  lies inside a hardened lane. It therefore counts from the ideal edge, while
  the lanes capture and launch about 350 ps later, and the 648 llr inputs
  miss hold and the eight `llr_ready` outputs miss setup. The project's flat
  timing across both levels, which sees the lanes' registers, stands in for
  them and passes (setup +7.9 ps at SS, hold +15.1 ps at FF). signoff 1.6d,
  run again on the release build, gives the same figures.
- Top clock insertion: the top's flip-flops see up to 411.1 ps at SS against
  350 ps. The tree builder balances each lane's `clk_core` pin against the
  top's registers by the insertion of the lane view (about 180 ps), and lane
  4's pin lies 475 um from the port, which no tree reached in under 218 ps.
  A tree of the lanes' own took the top's flip-flops to 332.4 ps, but put the
  lanes 111.6 ps behind them (100 allowed) and their `dec_` registers 60 to
  80 ps behind the port budget's reference, so flat timing failed by 76.9 ps
  (`runs/top_clock_taps.rst`). Three trunks of our own came in later than the
  builder's tree (`runs/top_clock_trunk.rst`). Closing the target needs a
  lane tree of about 150 ps, so the lane would be hardened again; the flow
  keeps the builder's tree.
- Top congestion: global routing ends 3 tracks over on 3 gcells at the page
  buffer SRAMs' upper and lower edges, so detailed routing does not start from
  a route without overflow. It closes them with no violation. Less reserve on
  M2 to M5 (0.15 or 0.10 in place of 0.20 to 0.25) left 4 and 3 tracks over
  at global routing and 2 and 5 after the repair's incremental route, on the
  release build's placement, so the setting was kept
  (`runs/top_route_reserve.rst`).
- Known weaknesses: with all eight lanes starting a retransmission on the
  same `clk_dem` edge, `llr_ready` still drops for 1 to 3 cycles on five
  lanes (not in the bench); the top bench's runs take 44.5 s together
  against 40 s (shorter runs brought them from 43.8 s to 43.4 s, and the
  look-up hold step below added about 1 s); four of the top's 30 mutants
  survive with no effect on any documented port or register, one of them
  equivalent (`doc/specification.rst`, section 13.3); three control mutants
  of the lanes' RTL survive the top's draw without an argument for that
  draw; lane mutant 3 survives, and a cycle-by-cycle argument shows that no
  sequence at the lane's ports reaches it (section 13.2); the Murphi models leave out word
  counts, banks, look-ups, deadlines and the clk_core reset
  (`doc/protocol.rst`); the DRC deck reads the windows of the top that the
  sign-off command draws, not the whole die; the lane's RTL keeps a few
  comments that the style pass did not reach, since an edit there rebuilds
  the signed-off lane.
- The lock check reads N/A in a clone outside the project's folder; it was
  run from the project's own checkout and passes.

## RTL

The RTL was frozen at commit `d975884`. Later RTL changes come only from the
three failing directed tests above (commit `ebd3699`), and change the top
alone; the lane's RTL is as frozen.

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
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/`: database, GDS, DEF, LEF, Liberty at SS, TT and FF, netlist with and without physical cells, SPEF at each corner and SDC of each mode, with a manifest |
| `make model` | the Murphi models of the page protocol (outside CI; needs the Debian package `rumur`) |
| `make checks` | the project's own checks on the final databases (`make checks-bad` shows each failing on its bad input) |
| `make signoff` | every level from a clean checkout to GDS, then the whole sign-off of the lane and of the top with their figures recorded, then the own checks |
| `make release-lane`, `make release-top` | the release runs of each level |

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
