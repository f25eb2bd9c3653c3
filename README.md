# Tyree-HARQ

Tyree-HARQ is the HARQ soft-buffer compressor and DDR spill engine of a 5G
handset modem, built on ASAP7 at 1.0625 GHz. Eight hardened lane partitions
(`harq_lane`), one for each downlink component carrier, quantize demapper
LLRs 4:1 against programmable codebooks and combine every retransmission with
all that was received before. The shared top (`harq_top`) holds the 64 KB page
buffer in 16 SRAMs on the spine, 512 page descriptors behind one
read-modify-write pipeline, the deadline-ordered prefetch scheduler, the spill
and prefetch staging, the AXI4 master and the AHB-Lite registers: 22 SRAMs
and about 237,000 cells in all.

![harq_top floorplan and placement of release 1.6, drawn from the release_1_6 build without wires](doc/figures/harq_top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with the runs that cover them are in
`doc/design_review.rst`, and the notes for the SoC integrator are in
`doc/integration.rst`.

## Release 1.6

Release 1.6 lays both levels out again from RTL. Its RTL mends the last
design faults of release 1.5 (design review S28 and S31), each with a
bench run that fails on the RTL before its mend:

- After a short last page, a lane keeps its CLOSE back for up to 7 cycles,
  until the next transmission's page is opened (specification 3.3; lane run
  `close_hold`, and seed 46 of the top's run `workload`).
- The line arbiter sends the first read after an OPEN answered HIT next on
  its read bus, a lane passed over for a reserved pair keeps its turn, and
  the bus that lost a pair takes the next one; the descriptor pipeline's
  held candidate keeps its turn. Every aligned retransmission start of run
  `aligned_late` now keeps `llr_ready` low for at most 2 cycles on one lane
  (specification 3.2).

The lane's layout holds its `llr_ready` output to the top's port budget
(specification 8.2), and the top's register feed stands 38 um north of the
split (`runs/top_clock_feed.rst`, section 4). The RTL of releases 1.5 and
1.6 holds the mends of design review S17 and S26 to S30: the descriptor
sweep is not starved by retried OPENs, a `clk_dem` reset between
transmissions sends no abort word, a register access cut by `rst_core_n`
is answered once, the demapper reset reaches the lane's `clk_core` logic
only through a synchronizer, and a constraint holds the staging flush's
order. The functional ECO path of releases 1.4 and 1.5 (`eco/`,
`flow/eco.mk` and its scripts, `signoff/harq_top_eco.*`,
`designs/harq_top_eco.json`) stays in the tree outside the build and CI; it
runs at commit `92bd6ad`.

**The top is not signed off.** The lane's whole sign-off gives SIGNOFF PASS
(signoff_lane_14, 26 passed). The top's whole sign-off ends SIGNOFF OPEN
(signoff_top_12, 27 passed), with only the `tool:` row of the llr inputs'
hold budgets open. Its levels check accepts the lane's run on the same
GDS.
The project's own checks pass but for three items of the clock-tree check
(own_checks_1_6). The lane's release run gives SIGNOFF PASS (27 passed,
record 16 of 16). The top's release run was not made, since it fails on
any open item.
Both levels were laid out by make at commits `af6440c` (lane) and `422085f`
(top). Commit `9a993ec` makes the GDS merge leave out dates, and both GDS
files were merged again from the same DEFs. The RTL, constraints and layout
scripts of every later commit are those of `9a993ec`, and the sign-off runs
and the hand-off views were made at that commit (`runs/release_1_6.rst`).

The figures below come from those runs and from the own checks on the same
databases. Release 1.5's figures (signoff_lane_12, signoff_top_10,
own_checks_1_5) are in brackets where they changed.

| target | limit | harq_lane | harq_top | run |
|---|---|---|---|---|
| die area | 9,060 um2 lane, 164,800 um2 top | 9,053.1 um2 (95.256 x 95.040 um) | 164,791 um2 (497.02 x 331.56 um) | signoff_lane_14, signoff_top_12 |
| setup at SS, functional mode | >= 0 | +39.1 ps [+43.8] | +18.1 ps on every register path and port [+29.0] | signoff_lane_14, signoff_top_12 |
| setup at SS, shift mode | >= 0 | +1,614.8 ps [+1,613.7] | +4,275.5 ps [+4,281.7] | signoff_lane_14, signoff_top_12 |
| hold at SS, TT and FF, both modes | >= 0 | +15.3 ps [+15.1] | met at every endpoint but the 648 llr inputs, which read -211.1 ps at SS and -182.4 ps at FF against the ideal `clk_dem` edge (open, `tool:`) [-191.4, -167.1] | signoff_lane_14, signoff_top_12 |
| flat timing across the levels, SS and FF, both modes | >= 0 | | setup +7.2 ps [+19.8], hold +15.6 ps [+15.5]; llr inputs' hold +82.1 ps at SS, +25.2 ps at FF [+77.5, +23.6] | own_checks_1_6 |
| llr_gsps of the workload run | >= 7.86 | 7.8649 | 7.8686 on the slowest lane | signoff_lane_14, signoff_top_12 |
| cycles of `llr_ready` low, aligned starts of run `aligned_retx`, from reset and behind five other tests | 0 | | 0 in every run | signoff_top_12 |
| cycles of `llr_ready` low, aligned starts of run `aligned_late`, seeds 1 to 50 | at most 2, on one lane | | every start within 2 cycles on one lane [up to 6 on one lane, and 2 lanes at one start, at 4 seeds] | seed regression |
| clk_core insertion at SS | 350 ps top flops, 595 ps lane flops | 142.6 ps mean inside the lane [141.9] | 344.0 ps at top flops [349.0]; 344.4 ps at lane flops [354.5] | own_checks_1_6 |
| lanes' mean ahead of the top's, SS and FF | 0 to 20 ps | | -3.4 ps and -1.2 ps (open) [-0.1, 1.1] | own_checks_1_6 |
| top's latest flip-flop after its mean, SS and FF | 12 ps | | 13.7 ps (open) and 11.0 ps [9.2, 11.3] | own_checks_1_6 |
| lane clock pins apart (SS); llr capture registers off their mean (FF) | 10 ps each | | 3.0 ps; 9.2 ps [4.6, 6.5] | own_checks_1_6 |
| clk_core skew at SS | 80 ps per level, 100 ps lane to top | 14.2 ps [20.2] | 27.7 ps [36.8]; lane to top 26.2 ps [38.6] | signoff_lane_14, own_checks_1_6 |
| scheduled offsets | <= 150 ps, SRAM and issue-loop endpoints only | none | none; page-buffer SRAM clock pins within 15.6 ps of the top's mean [10.8] | own_checks_1_6 |
| hold-buffer area | < 8% lane, < 10% top | 3.85% [3.76%] | 6.86% [5.40%] | own_checks_1_6 |
| SLVT share of cells | <= 35% | 4.7% [3.3%] | 14.1% [13.2%] | own_checks_1_6 |
| lane utilization | 58% +- 2 points | 58.8% [58.6%] | | own_checks_1_6 |
| plain channels | <= 12 um | | 8.02 um | own_checks_1_6 |
| static IR drop | 1% lane, 2% top | 0.27% [0.34%] | 1.02% | signoff_lane_14, signoff_top_12 |
| DRC and router violations | 0 | 0 | 0 | signoff_lane_14, signoff_top_12 |
| scan chains shift in order | every chain | 8 chains, 7,392 flip-flops | 74 chains, 67,851 flip-flops, every register on a chain | own_checks_1_6 |
| no control output unknown after each reset | every output | pass | pass | own_checks_1_6 |
| mutants caught | 85% | 96.7% (control 95.0%) | 86.7% (control 85.0%) | signoff_lane_14, signoff_top_12 |
| lines and branches covered | 90% | 98.9%, 99.4% | 98.9%, 97.9% [98.7%, 97.8%] | signoff_lane_14, signoff_top_12 |
| cells | about 25,000 lane, 16,000 top (corrected to about 30,000) | 25,492 [25,377] | 33,685 own logic [35,236]; 237,240 in all [237,781] | signoff_lane_14, signoff_top_12 |

CI (`.ci/run`) on commit `9a993ec`, from a fresh clone with an empty HOME,
ended 3 passed, 0 failed, in 70 minutes beside the sign-off runs. Later
commits of this release change documents and records only. Earlier releases are described in `runs/releases.rst`.

## Open items

Every miss of a sign-off check or an own check stands in `tb/pending` with
its figure. In short:

- The llr inputs' hold budgets (`tool:` row of `harq_top`): the sign-off
  command counts them from the ideal `clk_dem` edge, because the top has no
  `clk_dem` register of its own, while the lanes capture about 330 ps later.
  The project's flat timing across both levels stands in and passes.
- The own clock-tree check misses three items: the lanes' mean `clk_core`
  arrival is 3.4 ps after the top's at SS and 1.2 ps at FF, where the top's
  clock plan asks the lanes 0 to 20 ps ahead, and the top's latest
  flip-flop is 13.7 ps after the top's mean at SS (344.0 ps), against 12 ps
  (`runs/top_clock_feed.rst`, section 4). Flat timing passes.
- The top's release run was not made (`runs/release_1_6.rst`, section 6).
- Surviving mutants: the top's draw in signoff_top_12 leaves the six
  argued survivors of release 1.3 (`runs/mutants_top.rst`) and control
  mutant 105, which removes the lane pick's pass count. A probe on the
  release 1.6 RTL found that it changes only the order of page answers by
  a cycle, which no check of the top bench measures, so it has no better
  test yet (`runs/mutants_top.rst`, section 7). The lane's draw leaves
  mutant 3 and control mutant 109 (specification 13.3).
- The top bench's run `aligned_retx`, behind `workload` seeds 5 and 6,
  fails its own check that spills and prefetch bursts are in flight at
  each aligned start. The check confirms the run's traffic. The sign-off
  bench's default seed and the seed regression, which runs `aligned_retx`
  alone, pass (`tb/pending`).
- The top's sign-off bench took 47 s in signoff_top_12 on a loaded
  machine, against the 40 s that the sign-off command asks for. All 18 of
  its items passed.
- Known weaknesses: the lane's demapper-reset synchronizer lets a write
  pointer cleared by the reset pass its synchronizer one cycle before the
  flush, which is argued (the flush reaches the page control no later than
  any word loaded on that pointer) but not simulated with delays; the
  survivors of the mutant draws (specification 13.3); the Murphi models
  leave out word counts, banks, look-ups, deadlines and the clk_core reset;
  the DRC deck reads the windows of the top that the sign-off command
  draws (36 of the lane's 100 and 340 of the top's 1,700), not the whole
  die.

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
| `make signoff` | both levels from a clean checkout to GDS, then the whole sign-off of the lane and the top with their figures recorded, and the own checks (`make checks`) |
| `make release-lane`, `make release-top` | the release runs of each level |
| `make regress` | the seed regression of both benches (`tb/regress.list`, outside CI) |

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
| `signoff/` | sign-off configurations of the lane and the top, the locked limits, and the ECO's configuration of commit `92bd6ad` |
| `doc/` | specification, interface, review table, protocol models, integration notes, skew schedule |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the functional ECO patch of releases 1.4 and 1.5, which runs at commit `92bd6ad`, outside the build and CI |
| `tests/cases/` | inputs the project wrote for its checks and the protocol counterexamples |
| `tests/mutants/` | formal probes of the top's surviving mutants |
