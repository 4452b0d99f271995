# Gometra-ASFE

asfe is the 16-track variable-speed asynchronous sampling front end of a tape channel chip, in IHP SG13G2 at a 140 MHz sample clock. Each track takes one 8-bit ADC sample per cycle and resamples it to the symbol rate with a cubic Farrow interpolator under a timing recovery loop, then emits at most one 10-bit sample per cycle with valid and lock. A rate estimator at the top carries the common rate from the tape velocity through every speed grade, and a preamble search replays captured samples at 16 rate hypotheses. The block is built as one hardened partition (track_group, four tracks, two capture SRAMs) placed four times around a band that holds the top logic and the gain-schedule SRAM.

<img src="doc/images/asfe_release_r042.png" alt="asfe routed, release 1.2 (runs/r042)" width="150"> <img src="doc/images/track_group_release_r042.png" alt="track_group routed, release 1.2 (runs/r042)" width="500">

Layouts of release 1.2 from its release run 3 (runs/r042, commit 820495b): spare clusters in blue, decap in orange.

**Release 1.2** is commit 820495b. `make signoff` ran whole from a clean checkout of that commit (release run 3, runs/r042_area_slave_sram_and_release_run_3.rst, 1 hour 48 minutes) and gives **SIGNOFF PASS** at track_group (30 checks) and at asfe (31 checks) under the release bars, with every own check passing. Its design, revision 2 of the block, is signed off at that commit.

**Release 1.1** is commit 43922f2. `make signoff`, the release command, ran whole from a clean checkout of that commit (runs/r036_release_1_1_run_2.rst, 2 hours 59 minutes) and gives **SIGNOFF PASS** at track_group (30 checks) and at asfe (31 checks) under the release bars, with every own check passing. Its design is signed off at that commit. **Release 1.0** is commit 3fb9a49 (runs/r029_release_run_4.rst), signed off the same way; release 1.1 adds the tape-out hardening below to it and changes nothing in function.

The RTL was frozen at commit 0359abe, and the partition's timing rewrites after freeze (commits 22c86ba and d4f2fe0) are proven equal to the frozen RTL. Release 1.1's RTL is release 1.0's. Revision 2 changes rtl/ (commits 4ca6f51 and 7b751b1), which is frozen again with release 1.2.

## Releases

| release | commit | content | record |
|---|---|---|---|
| 1.0 | 3fb9a49 | the block, signed off at both levels | runs/r029 |
| 1.1 | 43922f2 | spare cells, decap, pin antenna areas; function unchanged | runs/r036 |
| 1.2 | 820495b | revision 2 laid out anew at both levels: EST_STATUS bit 21 lock_lost, ID 0xA5FE0002, and the repairs of the seed path, the search metric and the AHB-Lite slave under both resets | runs/r042 |
| (not released) | 1c3ea1d | revision 2 by a metal-only ECO on 1.1's spares, scratch run only | runs/r038 |

## Release 1.2

Release 1.2 is revision 2 of the block, laid out anew at both levels from one RTL. Revision 2's change (EST_STATUS bit 21 lock_lost, ID 0xA5FE0002) is in rtl/, model/ and tb/, together with these repairs:

- Rate estimator: a seed starts with the grant of entry b and always takes entry b1 of the same word next, and a newer word waits from that grant until the seed is applied.
- Preamble search: the metric is c*c + q*q of the upper 12 bits of C and Q, which does not depend on the preamble's sampling phase, and sts_search_metric is its bits 23:12.
- AHB-Lite slave: the sample-reset flag reaches the fabric logic only through its two clk_fab stages, the request is withdrawn on every way out of the wait, the held address, write flag and write data and the sample side's response keep their values through the other domain's reset, and a BIST_CTRL write while the sample domain is in reset is answered with ERROR.
- Top clock tree: a clk_fab or tck leaf whose driver lies more than 200 um from its registers gets a buffer among them in the ECO stage, since the tree's buffers over a partition are legalized into a channel on the far side of it (runs/r039).

The bench holds one test for each repair that fails on the RTL before it (runs/r039), and `make check-reset-skew` runs the slave's two reset cases on a netlist with one path made late, which zero-delay simulation cannot show. The documents give revision 2 as the design. runs/signoff.csv holds the figures of runs/r042's candidate build, recorded by `signoff run --record` at both levels.

The metal-only ECO that first made revision 2 on release 1.1's top (runs/r038) stays in eco/eco1: its patches, ECO stage, own checks, hand-off and sign-off configuration. They run at commit 1c3ea1d, where make applied the patches to a copy; they are outside the build and CI, and the patches no longer apply, since rtl/ holds their change.

## Release 1.1

Release 1.1 adds what a chip team expects before tape-out:

- Spare cells for a metal-only ECO, placed by the flow stage 5_spares after global placement and before the clock tree: 16 clusters on clk_smp in the partition on a 4 by 4 grid, and at the top 16 in the band and 4 beside the port registers on clk_smp, 2 on clk_fab beside the AHB-Lite slave and 1 on tck beside the TAP. A cluster holds two NAND2, two NOR2, two inverters, a MUX2, an A21OI, a buffer and two scan flops, with tie cells of fanout 8 or less. The flops sit on the ungated clock of their domain and in its scan chains with D tied low. The floorplan check counts the clusters per clock, and a spare list per level goes into the hand-off (doc/integration.rst, Spare cells).
- Decap before the first detailed route, to the switched capacitance P/(V^2 f) of each level, hot spots first, with at least 40% of the free sites in every 40 um bin left for later cells: 7,245 cells and 232.16 pF a partition, 4,464 cells and 151.81 pF at the top, 1,080 pF in the block against the estimate of about 1.1 nF in doc/plan.rst. The ECO stages remove decap under new and resized cells.
- Pin antenna areas in the abstracts (ANTENNAGATEAREA on inputs, ANTENNADIFFAREA on outputs), queried from the database and the kit's LEF and read back by `make check-antenna-lef-...`; the top is built on that abstract and its antenna check passes.
- The flat timing check counts the port budgets from the top's own registers, as the top's sign-off and the integration notes do.
- The bench's BIST run first runs BIST with one SRAM cell stuck (runs/r031).
- Builds repeat: two builds of one commit give the same layouts at both levels, since optimize_mirroring, whose result followed memory addresses, is left out of every stage (runs/r035).

## Targets and results

Figures come from the run named beside them; runs are recorded in runs/, each with its commit. r042 (runs/r042_area_slave_sram_and_release_run_3.rst) is `make signoff` from a clean checkout of commit 820495b, release 1.2. Release 1.1's figures (runs/r036, commit 43922f2) stand in the last column where they differ.

| target | limit | release 1.2, r042 (820495b) | release 1.1, r036 (43922f2) |
|---|---|---|---|
| sample clock | 7.14 ns at the slow corner, 5% OCV, 0.2 ns uncertainty | track_group: setup +0.069 ns, hold +0.0214 ns (fast); asfe sign-off: setup +0.278 ns, hold +0.039 ns (fast); flat over both levels, every mode: setup +0.078 ns and hold +0.192 ns slow, +1.538 and +0.104 ns typical, +2.298 and +0.039 ns fast | track_group +0.126 / +0.0004 ns; asfe +0.285 / +0.075 ns; flat +0.134 / +0.002 ns |
| setup and hold uncertainty | 0.2 ns, 50 ps | in every SDC (constraints/) | the same |
| port budgets | ADC 2.9 ns, detector 3.2 ns, velocity 3.6 ns, AHB 6.7 ns | in the SDCs, counted from the top's own registers; sign-off's sdc and constrained checks pass at both levels | the same |
| partition utilization | 53% | 55.9%, within the floorplan check's 53 +- 3% (cells, spares and macros over the core, fill and decap left out) | 55.8% |
| channels between partitions | at most 40 um | 37.80 um | the same |
| sample-clock skew | 0.7 ns across both levels | flat over 10,053 register and SRAM clock pins: 0.535 ns slow, 0.356 ns typical, 0.283 ns fast | 0.566, 0.374 and 0.291 ns |
| clock-pin slew | 150 ps at the typical corner | partition 129.0 ps, top 76.8 ps | 109.6 and 78.9 ps |
| static IR drop | 2% per rail at 1.25 x virus power (top 1.2%, partition 0.4% at virus power) | summed over both levels at 1.25 x virus power: 0.852% (VDD), 0.494% (VSS) (at the virus power 0.682% and 0.395%); at the virus power, partition 0.106% and 0.109% at 44.6 mW, top 0.576% and 0.286% at 209.9 mW (pictures doc/images/ir_*_r042.png) | summed at 1.25 x virus power 0.726% and 0.471% |
| latency, ADC to output | at most 11 cycles | 10 cycles, seen by the bench | the same |
| timing loop | at most 12 cycles | 9 cycles; the bench's loop steps land where the 9-cycle model puts them | the same |
| throughput (virus) | at least 14.35 outputs per cycle | 14.40 | the same |
| routing, LVS, antennas, DRC | clean | clean at both levels; 0 router markers at the end of every routing stage | the same |
| mutants | 85% of 30, 70% of 20 | partition 96.7% and 100%; top 100% and 100% | partition 96.7% and 95%; top 96.7% and 100% |
| coverage | 90% of lines and branches | partition 99.4% and 99.0%; top 97.9% and 95.2% | partition 99.4% and 98.5%; top 97.8% and 94.9% |
| die area | track_group 1,067,000 um2, asfe 5,410,000 um2 | 1,066,541 um2 and 5,409,670 um2 | the same |
| cells | track_group 36,000 planned, at most 54,000 synthesized; asfe 26,000 planned, at most 39,000 | sign-off's size check passes: 36,341 partition cells (buffers and ties aside; 37,890 synthesized), 7,523 at the top (7,952 synthesized); 13,847 top cells finished | 35,630 (37,168) and 7,339; 13,384 finished |
| record | main figures within 2% of runs/signoff.csv | passes at both levels (15 of 15, 16 of 16) | the same |
| spare clusters | beside their logic, for metal-only ECOs | every cluster in place; the two clk_fab clusters 20.5 um from the AHB-Lite slave's logic | every cluster in place |

## Status

The design is signed off at commit 820495b, release 1.2 (runs/r042). Releases 1.1 (commit 43922f2, runs/r036) and 1.0 (commit 3fb9a49, runs/r029) stay signed off as they were. signoff/pending is empty.

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and integration notes (doc/integration.rst), all giving revision 2 as the design.
- Bit-exact reference model (model/) and generated test cases (tests/cases/). The twelve-run bench checks search results bit for bit, holds one test for each repair of revision 2 that fails on the RTL before it (runs/r039), and runs BIST once with a stuck SRAM cell. `make check-reset-skew` runs the slave under both resets with one path made late.
- Both levels pass sign-off under the release bars in runs/r042: timing in every mode and corner, routing, LVS, DRC and antennas, electrical, clocks, IR, power, mutants, coverage, gate simulation, crossings, equivalence, structure, levels, goals and the record.
- Own checks passing in runs/r042: floorplan at both levels (partition utilization 55.9%, the clk_fab spare clusters 20.5 um from the slave's logic), flat timing over both levels in every mode and corner, flat sample-clock skew, summed IR, scan shift through every chain at both levels, four-state reset at both levels, reset skew, BIST on the final netlists from both starts, bench figures, hand-off views with their readback, IR pictures. Each own check has been seen to reject a bad input (make check-bad-...).
- Power virus and IR: the virus run, its power and the worst drop per level and rail, summed over both levels, with one picture per level and rail (runs/r024_power_virus_and_ir.rst; release 1.2's figures in runs/r042).
- Hand-off: `make handoff` builds GDS, abstract LEF with pin antenna areas, Liberty per corner, netlists, SPEF, SDCs and the spare list per level with a manifest (doc/integration.rst).
- Repeatable builds: the release run reproduced the candidate build's figures at both levels (runs/r042), and a second `make signoff` of 820495b gave the same sign-off figures and pictures equal byte for byte (runs/r043).
- Edge diodes: on release 1.2's top, 34 nets into the partitions break the antenna ratio once the partition edge diodes are disconnected, so the diodes stay (`make probe-edge-diodes`, runs/r043).

Open:
- The top's clk_fab leaves reach the band from tree buffers in the channel above u_group1. The ECO stage's leaf buffers keep the clock-pin slew low, but the leaf wires still run round u_group1 (runs/r039).
- The partition's setup slack at sign-off is +0.069 ns, from common_spacing[6] into a phase accumulator (runs/r042). Its hold is +0.0214 ns (fast), from adc_data[1] into the capture word register.
- The partition's utilization, 55.9%, lies 0.1 point inside the floorplan check's band.
- The top's first global route overflows in 1 gcell over a partition and 37 elsewhere, 36 of them the clk_smp port net's row over the mirrored SRAM (capacity 2, usage 3); the detailed route ends with 0 markers at every stage (runs/r042).
- The top's VDD drop is 0.576%, within the top's 1.2% share but about half of it. It is set by one east-margin rail at the band's north edge (y = 1927.80 um), where four sg13g2_buf_16 buffers of the sample clock's register tree and four clock delay cells draw 133.7 uA through the rail's single VDD stack (runs/r043). No second stack per margin rail has been tried.
- 43 nets still cross the gain-schedule SRAM on TopMetal1, rate-estimator and sample-register nets between logic above and below it; with the SRAM mirrored, two placements have been routed (runs/r042: trial T2, and the candidate build that release run 3 reproduced), both with 0 markers, so a clean route on other placements is not shown.
- The flow's final timing report counts the antenna diodes on a net as fanout (fanout7154/X: 13 against 8, 5 of them diodes); sign-off's fanout check leaves them out and passes.
- One partition mutant survives, above the bar: a squarer bit stuck at 1 that adds 1 to every c*c, which changes no ranking and no bit of the reported metric (runs/r039), left undecided by the mutant check.
- The first cell estimates are not met: 37,890 partition cells after synthesis against 18,000 planned at the start (runs/r001, r015); the corrected plan of 36,000 logic cells holds (36,341 without buffers and ties).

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

This runs scripts/ci.sh: the lock and the function checks of both levels (design, bench, mutants and coverage) through `signoff run --only`, the model's own test, the reset-skew check, the partition flow from synthesis through placement with the floorplan check and the antenna readback of its abstract, the top's synthesis, and `signoff run --early` on both levels. It takes about 25 minutes on 15 cores (1,498 s for commit 9508367).

## Release command

```
make signoff
```

This runs scripts/release.sh: the partition from synthesis to GDS with its ECO stage and views, the top from synthesis to GDS on a copy of those views with its own ECO stage, `signoff run --release` on signoff/track_group.toml and on signoff/asfe.toml with the build folders it made, then every own check (floorplan and taps at both levels, flat timing in every mode at slow, typical and fast, flat skew, summed IR per rail, scan shift at both levels, four-state reset at both levels, reset skew, BIST on the final netlists, bench figures), the hand-off views with their readback and the IR pictures. The partition's sign-off runs beside the top's back end, and the own checks in three groups once the top is signed off; at most fourteen threads run at once (six for each back end, eight for each sign-off run). It stops on nothing and ends with one PASS or FAIL line per level and per check in build/release/summary.txt. It takes about 1 hour 48 minutes on 15 cores (release 1.2's release run, runs/r042).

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
| `make check-reset-skew` | the AHB-Lite slave under a sample reset and a fabric reset on the top as generic cells with one path made late, in Icarus; `make check-bad-reset-skew` runs it on the RTL before the repair (commit 4ca6f51) |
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
