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

![harq_top floorplan and placement after the release 1.4 ECO, drawn from the release 1.4 build without wires](doc/figures/harq_top_eco.png)

The specification is `doc/specification.rst`, the ports and registers are in
`doc/interface.rst`, the review findings with the runs that cover them are in
`doc/design_review.rst`, and the notes for the SoC integrator are in
`doc/integration.rst`.

## Release 1.5 (in progress, not tagged)

Release 1.5 is a corrective ECO of release 1.4's delivered top, through the
same ECO path. It is not complete and not signed off. What has landed:

- `make regress` runs the lane bench's `random` run over 500 seeds and
  every seeded run of both top benches over 50 (`runs/random_regression.rst`).
  The lane's seed 33 failure and three more causes were faults of the lane
  bench's checks and of its stand-in for the top, not of the RTL or the
  model. The lane bench now configures seeds 1, 3, 33, 68 and 466.
- The top bench has a `random` run (traffic, grants, DDR latencies,
  register accesses, one reset of each domain, all from the seed). It found
  an RTL fault: after `rst_core_n` the AXI port could start a burst from an
  unknown staging entry (design review S16). The fix is in `eco/harq_top.patch`
  (`top_staging`); release 1.3's top keeps the fault (listed in `tb/pending`).
  Its review added S17 to S23.
- The ECO's new registers are scan flip-flops stitched into the nearest
  links of the routed chains (`runs/top_eco_2.rst`).
- The aligned run after other runs loses up to 2 cycles of `llr_ready`;
  the cause is the clock phase at reset, and no fix that meets setup was
  found, so these runs are listed misses with a stated bound of 2 cycles
  (`runs/aligned_retx.rst`, specification 14.4).
- Layout pictures of each level show macros, lanes, keep-out and placement.

Runs at commits `dfbe7c4` (lane) and `dc52cf2` (top), on release 1.3's databases with signoff 1.6d:
the lane's whole sign-off SIGNOFF PASS (26 passed), the lane's release run SIGNOFF
PASS (27 passed, record 16 of 16), and the release 1.3 top's whole sign-off
SIGNOFF OPEN (27 passed, slack open on the llr `tool:` rows alone). The
ECO'd top of the present patch was built by `make eco` (2,604 cells added,
1,455 removed, 3 resized, 0 moved) and passes flat timing (+8.2 ps setup at
SS, +12.6 ps hold at FF), but fails the own clock-tree check (latest top
flip-flop 21.1 ps after the mean), and had no whole sign-off. The release
runs of the tops, the ECO's sign-off and the hand-off views of release 1.5
were not run. The figures below are still those of release 1.4.

## Release 1.4

Release 1.4 is tagged `v1.4`. It is release 1.3 with one
functional ECO of the routed top: when all eight lanes start a
retransmission on the same `clk_dem` edge, the descriptor pipeline now
answers their OPENs back to back, so `llr_ready` no longer falls
(`doc/specification.rst`, sections 3.2, 5.2 and 14; `runs/aligned_retx.rst`).
The RTL and layout scripts of release 1.3 are unchanged, and make still
rebuilds its databases exactly. The change and the top bench's new run
`aligned_retx` are a patch in `eco/`, and `make eco` applies it to a copy of
the sources, resynthesizes the top and edits release 1.3's routed database
(`runs/top_eco_1.rst`). The lane is unchanged.

**It is not signed off at the top.** The lane's whole sign-off gives SIGNOFF
PASS. The release 1.3 top and the ECO'd top end SIGNOFF OPEN, with only the
`tool:` rows of the llr ports open, as in every release. The ECO'd top also
misses one own check: its 59 new registers are outside the scan chains.
The lane's release run gives SIGNOFF PASS, and the release runs of the
release 1.3 top and of the ECO'd top SIGNOFF FAIL on the `tool:` rows alone
(a first ECO release run failed on a full disk; `runs/release_1_4.rst`).

The figures below are those of the ECO'd top, the delivered database, from
its whole sign-off (`signoff_top_eco_1`) and the own checks on it
(`own_checks_eco`), and of the lane from `signoff_lane_11`. Release 1.3's
figures are in brackets where they changed. Both levels were built from an
empty build folder by make at commit `5ff7324`, whose RTL, constraints and
scripts of both levels are those of the later commits, and the sign-off runs
followed at the commits that the run records name.

| target | limit | harq_lane | harq_top (ECO) | run |
|---|---|---|---|---|
| die area | 9,060 um2 lane, 164,800 um2 top | 9,053.1 um2 (95.256 x 95.040 um) | 164,791 um2 (497.02 x 331.56 um), unchanged | signoff_lane_11, signoff_top_eco_1 |
| cycles of `llr_ready` low, eight retransmissions on one `clk_dem` edge | 0 (the ECO's goal) | | 0 [15 on four lanes] | signoff_top_eco_1 |
| setup at SS, functional mode | >= 0 | +41.4 ps | every register path met (worst +4.9 ps [+5.2], `dec4_ready` into lane 4); the 8 `llr_ready` outputs -51.3 ps [-51.2] against the ideal `clk_dem` edge (open, `tool:`) | signoff_lane_11, signoff_top_eco_1 |
| setup at SS, shift mode | >= 0 | +1,593.9 ps | +4,262.6 ps [+4,262.9] | signoff_lane_11, signoff_top_eco_1 |
| hold at SS, TT and FF, both modes | >= 0 | +14.8 ps | met at every endpoint but the 648 llr inputs, which read -196.8 ps at SS and -174.7 ps at FF against the ideal `clk_dem` edge (open, `tool:`) | signoff_lane_11, signoff_top_eco_1 |
| flat timing across the levels, SS and FF, both modes | >= 0 | | setup +5.0 ps [+11.5], hold +15.0 ps | own_checks_eco |
| llr_gsps of the workload run | >= 7.86 | 7.8649 | 7.8686 on the slowest lane | signoff_lane_11, signoff_top_eco_1 |
| start cells moved by the ECO | 0 (the ECO's goal) | | 0 of 86,015; 2,786 cells added, 712 removed, 25 given a faster threshold | signoff_top_eco_1, top_eco_1 |
| clk_core insertion at SS | 350 ps top flops, 595 ps lane flops | 140.9 ps mean inside the lane | 346.8 ps at top flops [345.7]; 336.9 ps at lane flops | own_checks_eco |
| lanes' mean ahead of the top's, SS and FF | 0 to 20 ps | | 10.8 ps and 10.3 ps [10.0, 9.8] | own_checks_eco |
| top's latest flip-flop after its mean, SS and FF | 12 ps | | 10.8 ps and 11.4 ps [10.8, 11.9] | own_checks_eco |
| lane clock pins apart (SS); llr capture registers off their mean (FF) | 10 ps each | | 1.7 ps; 6.8 ps [7.0] | own_checks_eco |
| clk_core skew at SS | 80 ps per level, 100 ps lane to top | 13.8 ps | 44.5 ps [44.4]; lane to top 29.9 ps [28.9] | signoff_lane_11, own_checks_eco |
| scheduled offsets | <= 150 ps, SRAM and issue-loop endpoints only | none | none; page-buffer SRAM clock pins within 13.7 ps of the top's mean [14.4] | own_checks_eco |
| hold-buffer area | < 8% lane, < 10% top | 3.87% | 6.85% [7.00%] | own_checks_eco |
| SLVT share of cells | <= 35% | 5.0% | 15.8% [13.8%] | own_checks_eco |
| lane utilization | 58% +- 2 points | 58.4% | | own_checks_eco |
| plain channels | <= 12 um | | 8.02 um | own_checks_eco |
| static IR drop | 1% lane, 2% top | 0.24% | 1.23% | signoff_lane_11, signoff_top_eco_1 |
| DRC and router violations | 0 | 0 | 0 | signoff_lane_11, signoff_top_eco_1 |
| scan chains shift in order | every chain | 8 chains, 7,387 flip-flops | 74 chains, 67,712 flip-flops; the ECO's 59 new registers are outside them (open) | own_checks_eco |
| no control output unknown after each reset | every output | pass | pass on the patched RTL | own_checks_eco |
| mutants caught | 85% | 96.7% (control 90.0%) | 86.7% (control 85.0%) in the ECO's draw; 86.7% (control 90.0% [85.0%]) in release 1.3's top with the new bench step | signoff_lane_11, signoff_top_eco_1, signoff_top_9 |
| lines and branches covered | 90% | 98.5%, 98.4% | 98.6%, 97.5% [98.6%, 97.3%] | signoff_lane_11, signoff_top_eco_1 |
| cells | about 25,000 lane, 16,000 top (corrected to about 30,000) | 25,247 | 35,374 [33,227] own logic | signoff_lane_11, signoff_top_eco_1 |

CI on commit `384cb20` (the code of this release) from a fresh clone with
an empty HOME ended 4 passed, 0 failed, in 14.9 minutes, with a whole
sign-off running beside it. Earlier releases, 1.0 to 1.3, are described in
`runs/releases.rst`.

## Closed in release 1.4

- Eight retransmissions that start on one `clk_dem` edge at the ingress
  peak, behind earlier transmissions and with spills and prefetches in
  flight, keep `llr_ready` high: run `aligned_retx` read 15 cycles low on
  four lanes on release 1.3's RTL and none on the patched RTL, with every
  page-0 answer within 13 cycles (18 before).
- The ECO is a scripted stage on release 1.3's routed top that `make
  signoff` rebuilds: 2,786 cells added (seven of them copies of leaf
  clock buffers for the new registers) and 712 removed, 25 start cells given
  a faster threshold of the same footprint, no start cell moved, proved
  equal to the patched RTL.
- The review of the change found five faults (S11 to S15 of
  `doc/design_review.rst`); the pass-over bound, the report age and the
  corrected bound came from it.
- Surviving mutants: control mutant 106 of the lanes is caught by a new step
  of run `hint_reuse`, and the other six survivors of the top's draw each
  have a formal or simulation probe behind their argument
  (`runs/mutants_top.rst`, `tests/mutants/`).

## Open items

Every miss of a sign-off check or an own check stands in `tb/pending` with
its figure. In short:

- The llr port budgets (`tool:` rows of `harq_top` and `harq_top_eco`): the
  sign-off command counts the llr ports' budgets from the ideal `clk_dem`
  edge, because the top has no `clk_dem` register of its own, while the lanes
  capture and launch about 320 ps later. The project's flat timing across
  both levels stands in for them and passes.
- Thin margins: the ECO'd top's setup at SS is +5.0 ps in flat timing,
  through the new lane pick path; the aligned run's first page-0 word is
  admitted one cycle before `llr_ready` would fall, and the same run made
  after run `workload`, `codebook`, `beyond`, `one_page` or `fetch_regrant`
  instead of from reset reads 1 or 2 cycles low (`runs/aligned_retx.rst`).
- The 59 registers that the ECO adds are outside the scan chains, so the
  floorplan check's scan target fails on the ECO'd top; restitching the
  routed chains would move start cells and wires.
- Known weaknesses: lane mutant 3 and the six argued survivors of the top's
  draw (section 13.3); the lane bench's random run fails its held-CLOSE
  check with seed 33, which its configured seeds (1 and 2) do not meet; the
  Murphi models leave out word counts, banks, look-ups, deadlines and the
  clk_core reset; the DRC deck reads the windows of the top that the
  sign-off command draws, not the whole die; the lane's RTL keeps a few
  comments that the style pass did not reach.

## Build and test

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which also says
which tool runs each step), OpenROAD, KLayout, Verilator and the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` should be a link
to a folder outside the checkout (for example under `/var/cache`).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants checks of the lane, lock, design, bench and coverage of the top, lock, design and bench of the ECO'd top, the lane through global placement with its stage checks and the proof of its netlist, early sign-off of both levels and the floorplan check; ends with `N passed, M failed` |
| `make all` | both levels from RTL to placement, and the lane's views |
| `make gds` | both levels to routed, filled GDS |
| `make handoff` | the hand-off views of both levels in `build/handoff/LEVEL/`: database, GDS, DEF, LEF, Liberty at SS, TT and FF, netlist with and without physical cells, SPEF at each corner and SDC of each mode, with a manifest |
| `make model` | the Murphi models of the page protocol (outside CI; needs the Debian package `rumur`) |
| `make checks` | the project's own checks on the final databases (`make checks-bad` shows each failing on its bad input) |
| `make eco` | the release 1.4 ECO: the patch in `eco/` applied to a copy of the sources, the patched top synthesized, and release 1.3's routed top edited, to GDS (`make eco-equivalence` proves it) |
| `make signoff` | every level from a clean checkout to GDS, the ECO included, then the whole sign-off of the lane, the top and the ECO'd top with their figures recorded, and the own checks on both tops (`make checks`, `make checks-eco`) |
| `make release-lane`, `make release-top`, `make release-eco` | the release runs of each configuration |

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
| `signoff/` | sign-off configurations (lane, top, ECO'd top) and the locked limits |
| `doc/` | specification, interface, review table, protocol models, integration notes, skew schedule |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the release 1.4 patch of the RTL and the top bench |
| `tests/cases/` | inputs the project wrote for its checks and the protocol counterexamples |
| `tests/mutants/` | formal probes of the top's surviving mutants |
