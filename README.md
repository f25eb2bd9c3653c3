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

## Release 1.3

Release 1.3 is tagged `v1.3`, on commit `901791d`, which adds the release
runs' records and layout picture to commit `0ae2f0d`. `make signoff` built
both levels from RTL in the project's checkout at that commit, with an empty
build folder and nothing uncommitted, and the release runs followed at
commit `173adea`, which adds only the recorded figures. It ends the top's
global routing without overflow: the route stage holds every net whose pins
lie 50 um or more apart to M6 and M7 through global routing and the repair
on it, and routes the top globally a second time after the repair
(`doc/specification.rst`, section 10.4; `runs/top_route_overflow.rst`,
section 7). The routed repair stage also balances the lane trunks' pins and
the early SRAM clock pins by the threshold of their buffers
(`runs/top_clock_balance.rst`). The lane is that of release 1.2, unchanged.
The project's own checks all pass. **It is not signed off at the top**: the
lane's whole sign-off and release run give SIGNOFF PASS (`signoff_lane_10`,
`release_1_3`); the top's whole sign-off (`signoff_top_8`) ends SIGNOFF OPEN
and its release run SIGNOFF FAIL, both with slack failing only on the
`tool:` rows of the llr ports, as in releases 1.0 to 1.2.

The figures below come from the whole sign-off runs `signoff_lane_10` and
`signoff_top_8` and the project's own checks on the same databases
(`own_checks`), all made at commit `0ae2f0d`. Release 1.2's figures are in
brackets where they changed.

| target | limit | harq_lane | harq_top | run |
|---|---|---|---|---|
| die area | 9,060 um2 lane, 164,800 um2 top | 9,053.1 um2 (95.256 x 95.040 um) | 164,791 um2 (497.02 x 331.56 um) | signoff_lane_10, signoff_top_8 |
| setup at SS, functional mode | >= 0 | +41.4 ps | every register path met (worst listed +5.2 ps [+35.6], `dec4_ready` into lane 4); the 8 `llr_ready` outputs -51.2 ps [-50.4] against the ideal `clk_dem` edge (open, `tool:`) | signoff_lane_10, signoff_top_8 |
| setup at SS, shift mode | >= 0 | +1,593.9 ps | +4,262.9 ps [+4,292.1] | signoff_lane_10, signoff_top_8 |
| hold at SS, TT and FF, both modes | >= 0 | +14.8 ps | met at every endpoint but the 648 llr inputs, which read -196.7 ps at SS [-196.3] and -174.6 ps at FF [-173.1] against the ideal `clk_dem` edge (open, `tool:`) | signoff_lane_10, signoff_top_8 |
| flat timing across the levels, SS and FF, both modes | >= 0 | | setup +11.5 ps [+30.9], hold +15.0 ps [+12.4]; llr inputs' hold +26.6 ps at FF [+26.1] | own_checks |
| llr_gsps of the workload run | >= 7.86 | 7.8649 | 7.8686 on the slowest lane | signoff_lane_10, signoff_top_8 |
| clk_core insertion at SS | 350 ps top flops, 595 ps lane flops | 140.9 ps mean inside the lane | 345.7 ps at top flops [345.0]; 336.8 ps at lane flops [339.0] | signoff_lane_10, own_checks |
| lanes' mean ahead of the top's, SS and FF | 0 to 20 ps | | 10.0 ps and 9.8 ps [10.6, 8.9] | own_checks |
| top's latest flip-flop after its mean, SS and FF | 12 ps | | 10.8 ps [10.7] and 11.9 ps [11.7] | own_checks |
| lane clock pins apart (SS); llr capture registers off their mean (FF) | 10 ps each | | 1.7 ps [9.8]; 7.0 ps [7.7] | own_checks |
| clk_core skew at SS | 80 ps per level, 100 ps lane to top | 13.8 ps | 44.4 ps [42.8]; lane to top 28.9 ps [34.7] | signoff_lane_10, own_checks |
| scheduled offsets | <= 150 ps, SRAM and issue-loop endpoints only | none | none; page-buffer SRAM clock pins within 14.4 ps of the top's mean [18.1] | own_checks |
| hold-buffer area | < 8% lane, < 10% top | 3.87% | 7.00% [6.28%] | own_checks |
| SLVT share of cells | <= 35% | 5.0% | 13.8% [14.2%] | own_checks |
| lane utilization | 58% +- 2 points | 58.4% | | own_checks |
| plain channels | <= 12 um | | 8.02 um | own_checks |
| static IR drop | 1% lane, 2% top | 0.24% | 1.23% [1.24%] | signoff_lane_10, signoff_top_8 |
| global-route overflow before detailed routing | none | none | none: 0 tracks at the first global route and at the second, which detailed routing follows (4 after the repair's incremental route) [9] | signoff_top_8's build, top_route_overflow |
| DRC and router violations | 0 | 0 (the deck on 36 of 100 windows) | 0 (the deck on 340 of the 1,700 windows that the command draws) | signoff_lane_10, signoff_top_8 |
| scan chains shift in order | every chain | 8 chains, 7,387 flip-flops | 74 chains, 67,712 flip-flops | own_checks |
| no control output unknown after each reset | every output | pass | pass | own_checks |
| mutants caught | 85% | 96.7% (control 90.0%) | 86.7% (control 85.0%) | signoff_lane_10, signoff_top_8 |
| lines and branches covered | 90% | 98.5%, 98.4% | 98.6%, 97.3% | signoff_lane_10, signoff_top_8 |
| bench runs together (wall time) | 40 s | 3.0 s | 26.8 s (29.2 s in the release run; 44.7 s in signoff_top_5 of release 1.1, with other jobs on the machine) | signoff_lane_10, signoff_top_8, release_1_3 |
| cells | about 25,000 lane, 16,000 top (corrected to about 30,000) | 25,247 | 33,227 own logic | signoff_lane_10, signoff_top_8 |

## Release 1.2

Release 1.2 is tagged `v1.2` on commit `898f2eb` and stays buildable from
its tag. It took the buffer out at the lane's clock pins and trimmed the
top's late leaf groups, which met top insertion (345.0 ps against 350). It
is not signed off at the top: its release run ended SIGNOFF FAIL on the same
`tool:` rows, and global routing ended 9 tracks over. Its runs are
`signoff_lane_9`, `signoff_top_7` and `release_1_2`.

## Release 1.1

Release 1.1 is tagged `v1.1` on commit `8370ad3` and stays buildable from
its tag. It moved the clock ports to x = 205.6 um, fed the lane pins through
balanced trunks and hardened the lane with a shorter tree. It is not signed
off at the top: its release run ended SIGNOFF FAIL on the same `tool:` rows,
the top's flip-flops came at up to 362.2 ps, 15.4 ps after the top's mean,
and global routing ended 9 tracks over. Its runs are `signoff_lane_8`,
`signoff_top_6` and `release_1_1`.

## Release 1.0

Release 1.0 is commit `ae23887`, tagged `v1.0`, and stays buildable from its
tag. It is not signed off at the top: the top's release run ended SIGNOFF
FAIL on the `tool:` rows of the llr ports, and the top's flip-flops came at
up to 411.1 ps. Its runs are `signoff_lane_6`, `signoff_top_4` and
`release_1`.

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
- Release 1.1 clock entry: the ports stand where the longest way to a lane
  clock pin is shortest (387 um, from 468 um), and each of `clk_core` and
  `clk_dem` reaches the lane pins through a balanced SLVT trunk on M6 and M7
  (lane pins 4.0 ps apart at SS). The lanes lead the top by 5.9 ps at SS and
  5.1 ps at FF, the llr capture registers lie within 6.7 ps of their mean at
  FF, and flat timing passes with setup +38.3 ps and hold +11.0 ps (from
  +7.9 and +15.1). The llr inputs' flat hold at FF rose from +15.1 to +26.8
  ps. Findings R19 to R23 of `doc/design_review.rst` each have their check
  and outcome (`runs/top_clock_entry.rst`, `runs/lane_clock_tree.rst`).
- Release 1.2 clock targets: the lane's clock pins drive the wire to the
  tree's first branch, since the top's trunk branch drives each pin from
  12 um away (the lane's mean after its pin 137.4 ps in flat timing, from
  167.6), and the top's late leaf groups are trimmed after the tree is
  built and again, by gate threshold alone, on the routed wires. The top's
  flip-flops come at up to 345.0 ps (limit 350) and 10.7 ps after their
  mean at SS, 11.7 ps at FF (limit 12), and the own clock-tree check
  passes. Trees of the lane's own were tried and came later than the
  builder's (`runs/lane_clock_tree.rst`, `runs/top_clock_tail.rst`).
- Release 1.3 global routing: the top's global routes end without
  overflow (9 tracks in releases 1.1 and 1.2). Nets whose pins lie 50 um or
  more apart are held to M6 and M7 through global routing and the repair on
  it, since the bands beside the spine are full on M2, M4 and M6 while M6
  over the lanes and SRAMs has room, and a second full global route after
  the repair clears what the repair's incremental route leaves (4 tracks).
  Flat setup fell from +30.9 to +11.5 ps at SS and still passes. The routed
  repair stage balances the lane trunks by tap threshold (lane pins 1.7 ps
  apart, from 9.8) and gives early SRAM clock pins a slower buffer (within
  14.4 ps of the top's mean, from 18.1) (`runs/top_route_overflow.rst`,
  section 7; `runs/top_clock_balance.rst`).
- The own checks report both levels' mean clock arrivals at SS and FF, the
  top's latest flip-flop against its mean, the lane pins' spread, the llr
  capture registers' spread at FF, the clock ports' position and the trunks'
  layers, each seen to fail on a bad input (`runs/own_checks.rst`).
- CI builds in a new, empty folder on every run; in a fresh clone of
  commit `901791d` (release 1.3) with an empty HOME it ended 3 passed,
  0 failed in 10.8 minutes.

## Open items

Every miss of a sign-off check or an own check stands in `tb/pending` with
its figure. In short:

- Top port budgets on `clk_dem` (`tool:` rows): the sign-off command counts
  the budget of the llr ports from the mean arrival of the top's own
  `clk_dem` registers, and the top has none, since every `clk_dem` register
  lies inside a hardened lane. It therefore counts from the ideal edge, while
  the lanes capture and launch about 320 ps later, and the 648 llr inputs
  miss hold (196.7 ps at SS) and the eight `llr_ready` outputs miss setup
  (51.2 ps in release 1.3, 50.4 ps in 1.2, 20.3 ps in 1.1, since the lanes'
  `clk_dem` pins came about 30 ps later from 1.2 on). The project's flat
  timing across both levels, which sees the lanes' registers, stands in for
  them and passes (those inputs' hold +26.6 ps at FF, every path's setup
  +11.5 ps at SS).
  The rows were checked again in `signoff_top_6`, where each of the lane's
  timing views is seen to be written with its own corner alone (the FF
  view's `llr_ready` clock-to-output is 159.4 ps against 276.7 ps in the SS
  view), in `signoff_top_7` with the release 1.2 clock arrivals, and in
  `signoff_top_8` with the release 1.3 build and signoff 1.6d: the same
  seven items fail (`runs/signoff_top_6.rst`, `runs/signoff_top_7.rst`,
  `runs/signoff_top_8.rst`).
- Thin margins in release 1.3: the top's latest flip-flop at FF passes by
  0.1 ps (11.9 ps against 12; its group hangs on SLVT buffers from the root
  down, so no threshold move is left on the routed database), and the worst
  register path of the top's sign-off, `dec4_ready` into lane 4, by 5.2 ps
  (through a 32 ps hold buffer of the route stage's repair). The builder's
  tree moves by up to 15 ps between builds. The incremental global route
  after the repair on global routes still ends 4 tracks over before the
  second full route clears it.
- Known weaknesses: with all eight lanes starting a retransmission on the
  same `clk_dem` edge, `llr_ready` still drops for 1 to 3 cycles on five
  lanes (not in the bench); the top bench's runs are timed by wall clock,
  which moves with the machine's load: 26.8 s together in signoff_top_8
  and 29.2 s in release_1_3 against 40 s, but 44.7 s in signoff_top_5
  while other jobs ran; four of the top's 30 mutants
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

CI runs `.ci/run`, which installs what it needs, links `build/` to a new,
empty folder under `/var/cache/tyree-harq` and calls `make ci`.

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
