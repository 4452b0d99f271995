# Gometra-ASFE

asfe is the 16-track variable-speed asynchronous sampling front end of a tape channel chip, in IHP SG13G2 at a 140 MHz sample clock. Each track takes one 8-bit ADC sample per cycle and resamples it to the symbol rate with a cubic Farrow interpolator under a timing recovery loop, then emits at most one 10-bit sample per cycle with valid and lock. A rate estimator at the top carries the common rate from the tape velocity through every speed grade, and a preamble search replays captured samples at 16 rate hypotheses. The block is built as one hardened partition (track_group, four tracks, two capture SRAMs) placed four times around a band that holds the top logic and the gain-schedule SRAM.

<img src="doc/images/asfe_release_r036.png" alt="asfe routed, release 1.1 (runs/r036)" width="150"> <img src="doc/images/track_group_release_r036.png" alt="track_group routed, release 1.1 (runs/r036)" width="500">

Layouts of release 1.1 (runs/r036): spare clusters in blue, decap in orange.

**Release 1.1** is commit 43922f2. `make signoff`, the release command, ran whole from a clean checkout of that commit (runs/r036_release_1_1_run_2.rst, 2 hours 59 minutes) and gives **SIGNOFF PASS** at track_group (30 checks) and at asfe (31 checks) under the release bars, with every own check passing. The design is signed off at that commit. **Release 1.0** is commit 3fb9a49 (runs/r029_release_run_4.rst), signed off the same way; release 1.1 adds the tape-out hardening below to it and changes nothing in function.

The RTL was frozen at commit 0359abe, and the partition's timing rewrites after freeze (commits 22c86ba and d4f2fe0) are proven equal to the frozen RTL. Release 1.1's RTL is release 1.0's, held by the lock.

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.0 | 3fb9a49 | the block, signed off at both levels | runs/r029 |
| 1.1 | 43922f2 | spare cells, decap, pin antenna areas; function unchanged | runs/r036 |
| 1.2 | not yet released | revision 2 by a metal-only ECO on 1.1's spares: EST_STATUS bit 21 lock_lost, ID 0xA5FE0002 | scratch run runs/r038 |

## Release 1.2 (in progress)

Release 1.2 is revision 2 of the top, made as a metal-only ECO on release 1.1's routed top with every base layer and TopVia1 to TopMetal2 held; the partition stays release 1.1's. The released RTL, flow and scripts are unchanged, so make still rebuilds release 1.1. Revision 2's RTL, reference model and bench are the patches in eco/eco1, which `make eco1-source` applies to a copy in build/eco1, and `make eco1-final` runs the ECO stage (doc/integration.rst, Revision 2). Its sign-off configuration is signoff/asfe_eco1.toml, with a [frozen] table on release 1.1's routed top.

The scratch run on release run r036's top (runs/r038) uses 67 spare cells in 12 clusters and changes 139 nets, of which the 45 existing nets that gain pins keep every start shape. Equivalence to the patched RTL, structure, crossings and timing pass (setup +0.249 ns, hold +0.0044 ns), the frozen items pass with the renamed flops excepted, and only Metal1 to Metal5 and Via1 to Via4 differ from release 1.1's stream. The release run of 1.2 has not been made, so release 1.2 is not signed off.

## Release 1.1

Release 1.1 adds what a chip team expects before tape-out:

- Spare cells for a metal-only ECO, placed by the flow stage 5_spares after global placement and before the clock tree: 16 clusters on clk_smp in the partition on a 4 by 4 grid, and at the top 16 in the band and 4 beside the port registers on clk_smp, 2 on clk_fab beside the AHB-Lite slave and 1 on tck beside the TAP. A cluster holds two NAND2, two NOR2, two inverters, a MUX2, an A21OI, a buffer and two scan flops, with tie cells of fanout 8 or less. The flops sit on the ungated clock of their domain and in its scan chains with D tied low. The floorplan check counts the clusters per clock, and a spare list per level goes into the hand-off (doc/integration.rst, Spare cells).
- Decap before the first detailed route, to the switched capacitance P/(V^2 f) of each level, hot spots first, with at least 40% of the free sites in every 40 um bin left for later cells: 7,245 cells and 232.16 pF a partition, 4,464 cells and 151.81 pF at the top, 1,080 pF in the block against the estimate of about 1.1 nF in doc/plan.rst. The ECO stages remove decap under new and resized cells.
- Pin antenna areas in the abstracts (ANTENNAGATEAREA on inputs, ANTENNADIFFAREA on outputs), queried from the database and the kit's LEF and read back by `make check-antenna-lef-...`; the top is built on that abstract and its antenna check passes.
- The flat timing check counts the port budgets from the top's own registers, as the top's sign-off and the integration notes do.
- The bench's BIST run first runs BIST with one SRAM cell stuck (runs/r031).
- Builds repeat: two builds of one commit give the same layouts at both levels, since optimize_mirroring, whose result followed memory addresses, is left out of every stage (runs/r035).

The way there, each run recorded in runs/ with its commit: a scratch run of the hardening (runs/r032), a top rebuilt with two-cut grid via stacks and the partitions' clock plan (runs/r033), release run 1 of 1.1 (runs/r034, commit 7d90a30: partition PASS, top FAIL in routing, DRC and LVS over the gain-schedule SRAM's pin edge, builds found not to repeat), scratch builds for repeatable builds and the route over the SRAM (runs/r035: Metal4 closed over the SRAM), and release run 2 of 1.1 (runs/r036, commit 43922f2), which released it.

runs/signoff.csv holds release 1.1's figures of the top that the release moved: cell area (runs/r033), setup and hold slack and wire length (runs/r034) and excepted endpoints (runs/r035). The partition's rows and the top's other rows are release 1.0's, and lie within the record's bars in release 1.1 (runs/r036).

## Targets and results

Figures come from the run named beside them; runs are recorded in runs/, each with its commit. r036 (runs/r036_release_1_1_run_2.rst) is `make signoff` from a clean checkout of commit 43922f2, release 1.1.

| target | limit | measured | run (commit) |
|---|---|---|---|
| sample clock | 7.14 ns at the slow corner, 5% OCV, 0.2 ns uncertainty | track_group: setup +0.126 ns (func and bist), hold +0.0004 ns (fast, every mode); asfe sign-off: setup +0.285 ns (func and bist), +15.830 ns (shift), hold +0.075 ns (fast, every mode); flat over both levels, every mode: setup +0.134 ns and hold +0.119 ns slow, +1.674 and +0.064 ns typical, +2.315 and +0.002 ns fast | r036 (43922f2) |
| setup and hold uncertainty | 0.2 ns, 50 ps | in every SDC | constraints/ |
| port budgets | ADC 2.9 ns, detector 3.2 ns, velocity 3.6 ns, AHB 6.7 ns | in the SDCs, counted from the top's own registers; sign-off's sdc and constrained checks pass at both levels; flat fast hold on vel_word[9] +0.205 ns | r036 (43922f2) |
| partition utilization | 53% | 55.8% on the routed database (cells, spares and macros over the core, fill and decap left out) | r036 (43922f2), floorplan check |
| channels between partitions | at most 40 um | 37.80 um | r036 (43922f2), floorplan check |
| sample-clock skew | 0.7 ns across both levels | flat over 9,908 register and SRAM clock pins: 0.566 ns slow (u_group3's track 3 phase[19] at 3.799 ns to u_group1's capture buffer at 4.365 ns), 0.374 ns typical, 0.291 ns fast | r036 (43922f2) |
| clock-pin slew | 150 ps at the typical corner | passes at both levels; partition 109.6 ps, top 78.9 ps | r036 (43922f2) |
| static IR drop | 2% per rail at 1.25 x virus power (top 1.2%, partition 0.4% at virus power) | summed: 0.726% (VDD), 0.471% (VSS); partition 0.128% and 0.113% at 47.3 mW; top 0.454% and 0.264% at 221.3 mW with six taps per rail (pictures doc/images/ir_*_r036.png) | r036 (43922f2) |
| latency, ADC to output | at most 11 cycles | 10 cycles, seen by the bench | r036 (43922f2), bench figures |
| timing loop | at most 12 cycles | 9 cycles; the bench's loop steps land where the 9-cycle model puts them | r036 (43922f2), bench figures |
| throughput (virus) | at least 14.35 outputs per cycle | 14.40 | r036 (43922f2) |
| routing, LVS, antennas, DRC | clean | clean at both levels; 0 router markers at every stage of the top | r036 (43922f2) |
| mutants | 85% of 30, 70% of 20 | partition 96.7% and 95%; top 96.7% and 100% | r036 (43922f2) |
| coverage | 90% of lines and branches | partition 99.4% and 98.5%; top 97.8% and 94.9% | r036 (43922f2) |
| die area | track_group 1,067,000 um2, asfe 5,410,000 um2 | 1,066,541 um2 and 5,409,670 um2 | r036 (43922f2) |
| cells | track_group 36,000 planned, at most 54,000 synthesized; asfe 26,000 planned, at most 39,000 | sign-off's size check passes: 35,630 partition logic cells after synthesis (37,168 with buffers and ties), 7,339 at the top; 13,384 top cells finished | r036 (43922f2) |
| record | main figures within 2% of runs/signoff.csv | passes at both levels (15 of 15, 16 of 16) | r036 (43922f2) |

## Status

The design is signed off at commit 43922f2, release 1.1: runs/r036 gives SIGNOFF PASS at track_group and at asfe from one `make signoff` under the release bars, and every own check passes. Release 1.0, commit 3fb9a49 (runs/r029), stays signed off as it was. signoff/pending holds only the two 'tool:' rows of the revision-2 level asfe_eco1, which is not yet released. The final stage summary now prints the overflow that the first global route measured (1 gcell over the partitions at the top in r036) instead of a fixed 0.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table with the hardening findings H1 to H5 (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/) and generated test cases (tests/cases/). The twelve-run bench checks search results bit for bit and runs BIST once with a stuck SRAM cell.
- Both levels signed off under the release bars in runs/r036: timing in every mode and corner, routing, LVS, DRC and antennas, electrical, clocks, IR, power, mutants, coverage, gate simulation, crossings, equivalence, structure, levels, goals and the record.
- Own checks, all passing in runs/r036: flat timing over both levels in every mode and corner, flat sample-clock skew, summed IR, floorplan and taps with the spare clusters per clock, scan shift through every chain at both levels, four-state reset at both levels, BIST on the final netlists from both starts, bench figures, hand-off views with the partition's LEF and Liberty read back and the pin antenna areas of both abstracts read back, IR pictures. Each own check has been seen to reject a bad input (make check-bad-...).
- Power virus and IR: the virus run, its power and the worst drop per level and rail, summed over both levels, with one picture per level and rail (runs/r024_power_virus_and_ir.rst, with release 1.1's figures in runs/r036; doc/plan.rst, Grid against the sign-off drop).
- Hand-off: `make handoff` builds GDS, abstract LEF with pin antenna areas, Liberty per corner, netlists, SPEF, SDCs and the spare list per level with a manifest (doc/integration.rst).
- Repeatable builds: two builds of one commit give the same layouts at both levels (runs/r035), and the release run reproduced the scratch build's figures (runs/r036).

Open weaknesses, none of them a missed limit (runs/r036 unless named):
- The partition's fast-corner hold is +0.0004 ns (+0.002 ns flat) on u_bist/hold into the capture buffer's A_MEN, in every mode: positive, but thin.
- The top's first global route overflows in one gcell that straddles u_group1's south-west corner (x = 57.6 to 64.8 um, y = 1922.4 to 1929.6 um, request_wdata[16] and net2480), so release 1.1's aim of no global-route overflow over a partition is not met there; the router's own per-layer congestion report reads 0 overflow, the repair round's global route reports none, and the detailed route ends with 0 markers.
- The top's drop rose from 0.293% (runs/r034) to 0.454% on VDD, at a register-tree clock buffer in the east margin at mid-height; it is within the top's 1.2% share. runs/r037 traces it to one margin rail that carries 101.6 uA through its single two-cut VDD stack; why the tree builder puts two level-5 buffers in that margin was not traced.
- Release 1.2 (revision 2) has had a scratch run only (runs/r038): its release run, with routing, DRC, LVS, power, IR and the own checks on the ECO top, has not been made. Its hold of +0.0044 ns on lock_history[8] is thin, signoff counts the 17 renamed spare flops as cells added and removed (two 'tool:' rows in signoff/pending), and its layout picture does not yet mark the used cells and the ECO nets.
- make ci took 38 to 40 minutes with the revision-2 function run beside the others, close to its 40-minute bar.
- Metal4 closed over the gain-schedule SRAM cleared the marker knot on this build, but on two other placements it left 2 and 6 markers on TopMetal1 and Metal4 over the SRAM's pin edge (runs/r035, trials k1 and k2), so the route over the SRAM depends on the placement.
- The long Metal2 run into a margin repeater (runs/r026, asfe_r2: ratio 341.86 against 200 before the ECO) is taken by the antenna rounds, not removed at its cause; a larger repeater raised the global route's overflow from 3 to 81 gcells (runs/r027).
- The diodes at the partition edges are still needed: with them disconnected, 32 nets into the partitions break the antenna ratio (`make probe-edge-diodes`, runs/r036).
- Surviving mutants, both draws above their bars: two judged equivalent at the ports, the partition's cfg_wdata without reset (every use waits for cfg_we, which has its reset) and pattern_phase not cleared in a search lane (the metric is unchanged under the pattern's quarter-period shifts). The two that release 1.0 left because no BIST read ever mismatched, bist_compare's clear stuck at 0 and macro_wen stuck at 1, are caught since the bench's BIST run makes one cell of every SRAM stuck through the SRAM's simulation model (runs/r031).
- The first cell estimates are not met: 37,168 partition cells after synthesis against 18,000 planned at the start (runs/r001, r015); the corrected plan of 36,000 logic cells holds (35,630).

## Tools

The project needs these tools on the machine:
- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy.
- The ihp-sg13g2 PDK in `$PDK_ROOT`.
- ngspice, for the decap capacitance (`make decap-cells`, `make check-decap-cells`).

## Test command

```
make ci
```

This runs scripts/ci.sh: the lock and the function checks of both levels (design, bench, mutants and coverage) through `signoff run --only`, the model's own test, the partition flow from synthesis through placement with the floorplan check and the antenna readback of its abstract, the top's synthesis, and `signoff run --early` on both levels. It takes about 35 minutes on 15 cores.

## Release command

```
make signoff
```

This runs scripts/release.sh: the partition from synthesis to GDS with its ECO stage and views, the top from synthesis to GDS on a copy of those views with its own ECO stage, `signoff run --release` on signoff/track_group.toml and on signoff/asfe.toml with the build folders it made, then every own check (floorplan and taps at both levels, flat timing in every mode at slow, typical and fast, flat skew, summed IR per rail, scan shift at both levels, four-state reset at both levels, BIST on the final netlists, bench figures), the hand-off views with their readback and the IR pictures. The partition's sign-off runs beside the top's back end, and the own checks in three groups once the top is signed off; at most fourteen threads run at once (six for each back end, eight for each sign-off run). It stops on nothing and ends with one PASS or FAIL line per level and per check in build/release/summary.txt. Release 1.1's release run took 2 hours 59 minutes (runs/r036_release_1_1_run_2.rst), its first release run 1 hour 47 minutes (runs/r034). Release 1.0's release run 4 took 2 hours 44 minutes (runs/r029_release_run_4.rst), release run 3 2 hours 37 minutes (runs/r028_release_run_3.rst), release run 2 3 hours 46 minutes (runs/r026_release_run_2.rst); release run 1 took 3 hours 42 minutes and ran the sign-off without --release, which the script passes from commit 235122f on.

`make final-track_group` takes the partition on to GDS, and `signoff run signoff/track_group.toml` is its whole sign-off run. The top's sign-off names its build folders in [vars]: `signoff run signoff/asfe.toml -D top_build=... -D partition_build=... -D partition_views=... -D partition_signoff=...`.

## Building

| target | what it makes |
|---|---|
| `make place-track_group` | partition through detailed placement (build/track_group/6_placed.odb) |
| `make views-track_group` | partition abstract LEF with pin antenna areas, and Liberty per corner |
| `make spares-track_group`, `make spares-asfe` | spare-cell clusters on the globally placed database (5_spares.odb), which detailed placement reads |
| `make place-asfe` | top through detailed placement (build/asfe/6_placed.odb) |
| `make ir-asfe` | early IR estimate of the top |
| `make check-floorplan-track_group` | floorplan, scan and spare-cluster targets on the placed partition |
| `make final-track_group views-final-track_group` | partition to GDS, and its views from the routed database (build/track_group/final/) |
| `make check-floorplan-final-track_group` | utilization and floorplan targets on the finished partition |
| `make views-asfe`, then `make final-asfe ASFE_VIEWS=build/asfe/views` | top back end to GDS on a copy of the routed partition's views, through its ECO stage (`make eco-asfe`); ASFE_PARTITION names another partition build, ASFE_BUILD another top build. The stream rule rebuilds the partition named when that partition's stamps differ |
| `make check-scan-shift-track_group`, `make check-scan-shift-asfe` | scan shift through every chain of a level's stitched netlist |
| `make check-reset-xcheck-track_group`, `make check-reset-xcheck-asfe` | four-state reset check in Icarus |
| `make check-flat-timing`, `make check-clock-skew`, `make check-ir-total` | flat timing (one corner per session), flat sample-clock skew and summed IR over both levels' sign-off runs, found under SIGNOFF_RUN/asfe and SIGNOFF_RUN/track_group |
| `make check-bist-final`, `make check-bench-figures` | BIST on the final netlists from both starts; latency, loop steps and throughput from the sign-off bench logs |
| `make check-rewrite-equivalence` | the partition's timing rewrites proven equal to the frozen RTL |
| `make handoff`, `make check-handoff-views` | hand-off folders per level under build/handoff/, and the partition's LEF and Liberty read back |
| `make check-antenna-lef-track_group`, `make check-antenna-lef-final-track_group`, `make check-antenna-lef-asfe` | pin antenna areas of the placed and the routed partition abstract and of the top's hand-off LEF against a fresh query of their databases, and a long net into an input that check_antennas must flag |
| `make probe-edge-diodes` | a probe, not a check: the nets of a routed top (PROBE_DB, default build/asfe/final.odb) that break the antenna ratio once the partition edge diodes are disconnected |
| `make spare-list-track_group`, `make spare-list-asfe` | spare cells of a level's final database with cluster, clock and centre, in build/track_group/final/spares.csv and build/asfe/final/spares.csv. `make handoff` writes both, and `make check-bad-spare-list` shows that a missing cluster stops the list |
| `make ir-maps` | one IR picture per level and rail from the sign-off runs (IR_MAP_OUT, default doc/images; needs a Python with the klayout module in PYTHON_EXE) |
| `make decap-cells`, `make check-decap-cells` | capacitance of the decap cells from the kit's netlists by ngspice (flow/common/decap_cells.tcl, generated), and a fresh copy compared with the committed one |
| `make check-bad-...` | each own check run on a bad input, which it must reject |

build/ holds every result and is never committed. Each stage reruns when the content of its inputs changes. At the thread counts pinned in the makefiles the stages repeat: two builds of one commit give the same layouts, DEF, abstract and Liberty, and every stage database but the global route's is equal byte for byte (runs/r035).
