# Tyree-HARQ

Tyree-HARQ is the HARQ soft-buffer compressor and DDR spill engine of a 5G
handset modem, built on ASAP7 at 1.0625 GHz. Eight hardened lane partitions
(`harq_lane`), one for each downlink component carrier, quantize demapper
LLRs 4:1 against programmable codebooks and combine every retransmission with
all that was received before. The shared top (`harq_top`) holds the 64 KB page
buffer in 16 SRAMs on the spine, 512 page descriptors behind one
read-modify-write pipeline, the deadline-ordered prefetch scheduler, the spill
and prefetch staging, the AXI4 master and the AHB-Lite registers: 22 SRAMs
and about 238,000 cells in all.

![harq_top floorplan and placement of release 1.5, drawn from the release_1_5 build without wires](doc/figures/harq_top.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with the runs that cover them are in
`doc/design_review.rst`, and the notes for the SoC integrator are in
`doc/integration.rst`.

## Release 1.5

Release 1.5 lays both levels out again from RTL. The RTL holds the
aligned-start change of release 1.4 and the staging reset fix that were
patches of the routed top before, and the mends of six design faults
(design review S17 and S26 to S30, each with a bench run or check that
fails on the RTL before its mend):

- Retried OPENs of seven or eight lanes no longer starve the descriptor
  sweep: a release, grant, prefetch start or sweep step that has waited
  seven cycles goes ahead of retried lane requests (runs `retry_sweep` and
  `retry_flood`).
- A `clk_dem` reset between transmissions sends no abort word and no CLOSE,
  only the LOST of a page opened ahead (lane and top runs
  `reset_dem_idle`).
- The lane pick takes a lane that was passed over ahead of later requests,
  and the aligned runs behind other tests now keep `llr_ready` high. The
  fault's own case (run `aligned_late`) still misses its aim at four seeds
  of 50 (open items).
- A register access cut by `rst_core_n` is answered once, with a register's
  value or ERROR (run `reg_reset_read`).
- The demapper reset reaches the lane's `clk_core` logic only through a
  two-stage synchronizer (the lane's sign-off crossing check).
- The staging flush's order is held by a constraint that static timing
  checks, in the flow, in sign-off and in the hand-off SDC
  (`check-flat-timing-bad` shows a stretched request wire failing it).

The interface and specification also state the reset behaviour at the
ports, the lane STATUS reset value and the reserved bits. The functional
ECO path of releases 1.4 and 1.5 (`eco/`, `flow/eco.mk` and its scripts,
`signoff/harq_top_eco.*`, `designs/harq_top_eco.json`) stays in the tree
outside the build and CI; it runs at commit `92bd6ad`.

**The top is not signed off.** The lane's whole sign-off gives SIGNOFF PASS
(signoff_lane_12, 26 passed) and its release run SIGNOFF PASS (27 passed,
record 16 of 16). The top's whole sign-off ends SIGNOFF OPEN (signoff_top_10,
27 passed), with only the `tool:` row of the llr inputs' hold budgets open;
the `llr_ready` output budgets, open in every earlier release, pass. The
project's own checks pass but for one item of the clock-tree check
(own_checks_1_5). The top's release run was not made. Both levels were built
from an empty build folder by make at commit `56fbf42`, whose RTL,
constraints and layout scripts are those of every later commit of this
release, and the runs followed at the commits that `runs/release_1_5.rst`
names.

The figures below come from those runs. Release 1.4's delivered figures
(the lane of signoff_lane_11 and the ECO'd top of signoff_top_eco_1 with its
own checks) are in brackets where they changed.

| target | limit | harq_lane | harq_top | run |
|---|---|---|---|---|
| die area | 9,060 um2 lane, 164,800 um2 top | 9,053.1 um2 (95.256 x 95.040 um) | 164,791 um2 (497.02 x 331.56 um) | signoff_lane_12, signoff_top_10 |
| setup at SS, functional mode | >= 0 | +43.8 ps [+41.4] | +29.0 ps on every register path and port [+4.9, with the 8 `llr_ready` outputs at -51.3 ps] | signoff_lane_12, signoff_top_10 |
| setup at SS, shift mode | >= 0 | +1,613.7 ps [+1,593.9] | +4,281.7 ps [+4,262.6] | signoff_lane_12, signoff_top_10 |
| hold at SS, TT and FF, both modes | >= 0 | +15.1 ps [+14.8] | met at every endpoint but the 648 llr inputs, which read -191.4 ps at SS and -167.1 ps at FF against the ideal `clk_dem` edge (open, `tool:`) [-196.8, -174.7] | signoff_lane_12, signoff_top_10 |
| flat timing across the levels, SS and FF, both modes | >= 0 | | setup +19.8 ps [+5.0], hold +15.5 ps [+15.0]; llr inputs' hold +77.5 ps at SS, +23.6 ps at FF | own_checks_1_5 |
| llr_gsps of the workload run | >= 7.86 | 7.8649 | 7.8686 on the slowest lane | signoff_lane_12, signoff_top_10 |
| cycles of `llr_ready` low, aligned starts of run `aligned_retx`, from reset and behind five other tests | 0 | | 0 in every run [0 from reset, 1 or 2 behind other tests] | signoff_top_10 |
| cycles of `llr_ready` low, aligned starts of run `aligned_late` | at most 2, on one lane | | up to 6 on one lane, and 2 lanes at one start, at seeds 3, 4, 18 and 37 of 50 (open) | seed regression |
| clk_core insertion at SS | 350 ps top flops, 595 ps lane flops | 141.9 ps mean inside the lane | 349.0 ps at top flops [346.8]; 354.5 ps at lane flops | own_checks_1_5 |
| lanes' mean ahead of the top's, SS and FF | 0 to 20 ps | | -0.1 ps (open) and 1.1 ps [10.8, 10.3] | own_checks_1_5 |
| top's latest flip-flop after its mean, SS and FF | 12 ps | | 9.2 ps and 11.3 ps [10.8, 11.4] | own_checks_1_5 |
| lane clock pins apart (SS); llr capture registers off their mean (FF) | 10 ps each | | 4.6 ps; 6.5 ps [1.7, 6.8] | own_checks_1_5 |
| clk_core skew at SS | 80 ps per level, 100 ps lane to top | 20.2 ps [13.8] | 36.8 ps [44.5]; lane to top 38.6 ps [29.9] | signoff_lane_12, own_checks_1_5 |
| scheduled offsets | <= 150 ps, SRAM and issue-loop endpoints only | none | none; page-buffer SRAM clock pins within 10.8 ps of the top's mean [13.7] | own_checks_1_5 |
| hold-buffer area | < 8% lane, < 10% top | 3.76% [3.87%] | 5.40% [6.85%] | own_checks_1_5 |
| SLVT share of cells | <= 35% | 3.3% [5.0%] | 13.2% [15.8%] | own_checks_1_5 |
| lane utilization | 58% +- 2 points | 58.6% [58.4%] | | own_checks_1_5 |
| plain channels | <= 12 um | | 8.02 um | own_checks_1_5 |
| static IR drop | 1% lane, 2% top | 0.34% [0.24%] | 1.02% [1.23%] | signoff_lane_12, signoff_top_10 |
| DRC and router violations | 0 | 0 | 0 | signoff_lane_12, signoff_top_10 |
| scan chains shift in order | every chain | 8 chains, 7,389 flip-flops | 74 chains, 67,799 flip-flops, every register on a chain [the ECO's 59 registers outside] | own_checks_1_5 |
| no control output unknown after each reset | every output | pass | pass | own_checks_1_5 |
| mutants caught | 85% | 96.7% (control 95.0%) [96.7%, 90.0%] | 86.7% (control 85.0%) | signoff_lane_12, signoff_top_10 |
| lines and branches covered | 90% | 98.9%, 99.4% [98.5%, 98.4%] | 98.7%, 97.8% [98.6%, 97.5%] | signoff_lane_12, signoff_top_10 |
| cells | about 25,000 lane, 16,000 top (corrected to about 30,000) | 25,377 [25,247] | 35,236 own logic [35,374]; 237,781 in all | signoff_lane_12, signoff_top_10 |

CI (`.ci/run`) on commit `911873d`, from a fresh clone with an empty HOME,
ended 3 passed, 0 failed, in 54 minutes beside the top's whole sign-off and
the seed regression. Earlier releases are described in `runs/releases.rst`.

## Open items

Every miss of a sign-off check or an own check stands in `tb/pending` with
its figure. In short:

- The llr inputs' hold budgets (`tool:` row of `harq_top`): the sign-off
  command counts them from the ideal `clk_dem` edge, because the top has no
  `clk_dem` register of its own, while the lanes capture about 300 ps later.
  The project's flat timing across both levels stands in and passes. The
  `llr_ready` output budgets, open in every earlier release, now pass.
- The own clock-tree check misses one item: the lanes' mean `clk_core`
  arrival is 0.1 ps after the top's at SS, where the top's clock plan asks
  the lanes 0 to 20 ps ahead, while the top's latest flip-flop is at 349.0
  ps against 350 ps (`runs/top_clock_feed.rst`).
- Aligned starts behind 512-word first transmissions with spills running
  (run `aligned_late`, seed regression only): seeds 3, 4, 18 and 37 of 50
  lose up to 6 cycles of `llr_ready` on one lane, or cycles on two lanes,
  against the aim of 2 cycles on one lane, from the line arbiter's order of
  line 0 reads (`runs/aligned_retx.rst`, section 10).
- Seed regression on the final RTL (`make regress`, 2,020 seeds): besides
  `aligned_late` (seeds 3, 4, 18 and 37), the top's run `workload` fails
  seed 46 (lane 6's `llr_ready` low 2 cycles in steady state). The trace
  shows a fault of the lane RTL: its CLOSE hold lifts when a short last
  page ends, so the CLOSE goes just ahead of the next transmission's OPEN,
  against specification 3.3. It needs a new layout and is not mended in
  this release (`tb/pending`). The lane's random run failed 3 of 500
  seeds on a bench fault, mended after the sign-off runs
  (`runs/release_1_5.rst`, section 5). The sign-off benches' seeds pass.
- Surviving mutants: the top's draw in signoff_top_10 leaves the six
  argued survivors of release 1.3 (`runs/mutants_top.rst`) and control
  mutant 105, which removes the lane pick's bound of four pass-overs and
  has no better test yet; the lane's draw leaves mutant 3 and control
  mutant 109 (specification 13.3).
- The top's sign-off bench took 42.3 s in signoff_top_10 on a loaded
  machine, 35.8 s in CI and 46 s in a bench check of the final commit
  (18 of 18 runs passed), against the 40 s that the sign-off command asks
  for.
- Known weaknesses: the lane's demapper-reset synchronizer lets a write
  pointer cleared by the reset pass its synchronizer one cycle before the
  flush, which is argued (the flush reaches the page control no later than
  any word loaded on that pointer) but not simulated with delays; the
  survivors of the mutant draws (specification 13.3); the Murphi models
  leave out word counts, banks, look-ups, deadlines and the clk_core reset;
  the DRC deck reads the windows of the top that the sign-off command
  draws, not the whole die.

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
