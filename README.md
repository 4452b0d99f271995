# Gometra-ASFE

asfe is the 16-track variable-speed asynchronous sampling front end of a tape channel chip, in IHP SG13G2 at a 140 MHz sample clock. Each track takes one 8-bit ADC sample per cycle and resamples it to the symbol rate with a cubic Farrow interpolator under a timing recovery loop, then emits at most one 10-bit sample per cycle with valid and lock. A rate estimator at the top carries the common rate from the tape velocity through every speed grade, and a preamble search replays captured samples at 16 rate hypotheses. The block is built as one hardened partition (track_group, four tracks, two capture SRAMs) placed four times around a band that holds the top logic and the gain-schedule SRAM.

<img src="doc/images/asfe_final.png" alt="asfe routed, release run 2" width="150"> <img src="doc/images/track_group_final.png" alt="track_group routed, release run 2" width="500">

The design is **not signed off**, and release 1.0 is not declared. `make signoff`, the release command, last ran whole from a clean checkout of commit a328f42 (release run 2, runs/r026_release_run_2.rst, 3 hours 46 minutes), with the sign-off under the release bars: the partition gives SIGNOFF PASS; the top gives SIGNOFF FAIL on routing and LVS (2 TopMetal1 shorts of net1067 with a VSS stripe over u_group1, and the LVS short through them) and on its record figures, renewed since. Two own checks fail on the top's clock: the flat sample-clock skew is 0.847 ns at the slow corner against 0.7 ns, and flat hold reads -0.002 ns at the slow corner; every other own check passes. Timing closes in the top's own sign-off (setup +0.028 ns, hold +0.035 ns), and the summed static IR drop under the power virus is 0.277% (VDD) and 0.292% (VSS) against 2%.

The routing and LVS misses come from the clk_fab root net, whose clock-tree spacing rule needs a whole gap between the partition's TopMetal1 stripes; commit 31eab3c gives such nets a gap of their own, and on release run 2's global route its scratch route (asfe_r2) passes sign-off's routing, LVS, DRC, slack, electrical and clocks checks, with one antenna net left (ratio 341.86 against 200). The skew miss comes from the top's clock being balanced against the partitions on global-route parasitics, which overstate its long clock nets by about 25 to 30%; it is not fixed yet. Both are described in runs/r026. The RTL was frozen at commit 0359abe, and the partition's timing rewrites after freeze (commits 22c86ba and d4f2fe0) are proven equal to the frozen RTL.

## Targets and results

Figures come from the run named beside them; runs are recorded in runs/, each with its commit. Release run 2 (runs/r026_release_run_2.rst) is `make signoff` from a clean checkout of commit a328f42; release run 1 (runs/r023_release_run_1.rst) that of commit 23aaa77.

| target | limit | measured | run |
|---|---|---|---|
| sample clock | 7.14 ns at the slow corner, 5% OCV, 0.2 ns uncertainty | track_group: setup +0.176 ns (func and bist), hold +0.020 ns in every mode; asfe sign-off: setup +0.028 ns (func and bist), +15.656 ns (shift), hold +0.035 ns (fast, every mode); flat over both levels: setup +0.028 ns slow, hold -0.002 ns slow (adc_q[18] into u_group0's capture register), +0.008 ns typical, +0.012 ns fast: **missed at the slow corner** | r026 (a328f42) |
| setup and hold uncertainty | 0.2 ns, 50 ps | in every SDC | constraints/ |
| port budgets | ADC 2.9 ns, detector 3.2 ns, velocity 3.6 ns, AHB 6.7 ns | in the SDCs; sign-off's sdc and constrained checks pass at both levels | r026 |
| partition utilization | 53% | 55.4% on the routed database (cells and macros over the core, fill left out) | r026, floorplan check |
| channels between partitions | at most 40 um | 37.80 um | r026, floorplan check |
| sample-clock skew | 0.7 ns across both levels | flat over 9,740 register and SRAM clock pins: 0.847 ns slow (**missed**; adc_q[20] at 3.494 ns to u_group1's capture buffer at 4.341 ns), 0.484 ns typical, 0.296 ns fast; release run 1 had 0.668, 0.426 and 0.313 ns | r026 |
| clock-pin slew | 150 ps at the typical corner | passes at both levels | r026 |
| static IR drop | 2% per rail at 1.25 x virus power (top 1.2%, partition 0.4% at virus power) | summed: 0.277% (VDD), 0.292% (VSS); partition 0.098% and 0.114% at 46.8 mW; top 0.123% and 0.120% at 217.6 mW with six taps per rail (pictures in doc/images/ir_*.png) | r026, r024 |
| latency, ADC to output | at most 11 cycles | 10 cycles, seen by the bench | r026 (bench figures) |
| timing loop | at most 12 cycles | 9 cycles; the bench's loop steps land where the 9-cycle model puts them | r026 (bench figures) |
| throughput (virus) | at least 14.35 outputs per cycle | 14.40 | r026 |
| routing, LVS, antennas, DRC | clean | partition clean; top: DRC and antennas clean, 2 shorts and 1 LVS short on net1067 (**open**); on commit 31eab3c's scratch route routing, LVS and DRC pass and 1 antenna net remains | r026 |
| mutants | 85% of 30, 70% of 20 | partition 93.3% and 90%; top 96.7% and 100% | r026 |
| coverage | 90% of lines and branches | partition 99.4% and 98.5%; top 97.7% and 94.8% | r026 |
| die area | track_group 1,067,000 um2, asfe 5,410,000 um2 | 1,066,541 um2 and 5,409,670 um2 | r026 |
| cells | track_group 36,000, asfe 26,000 | 37,168 partition cells after synthesis; 12,910 top cells finished | r015, r026 |

## Status

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/) and generated test cases (tests/cases/). The twelve-run bench checks search results bit for bit and catches every listed surviving mutant but four (see Open).
- The partition is signed off: SIGNOFF PASS under the release bars in release run 2 (runs/r026), the same layout and figures as runs/r017 and release run 1.
- Top timing in its own sign-off: setup and hold pass in every mode at every corner (runs/r026), through the flow's 0.6 ns slew limit (runs/r020), the margin repeaters (runs/r021, r022) and the timing ECO stage (flow/common/eco.tcl), which also repairs hold after extraction and grows drivers of clock pins and of test_mode over their slew limits (runs/r025).
- Top electrical and clock-pin slew checks pass (runs/r026); the TAP registers' slew miss of release run 1 is gone with the split test-clock leaves (runs/r025).
- Top floorplan: nets between the margins and the band run through chains of margin repeaters, no cell is left over a partition, the band's logic stays in the band, and clock leaves are clustered within 100 um.
- Power virus and IR: the virus run, its power and the worst drop per level and rail, summed over both levels, with one picture per level and rail (runs/r024_power_virus_and_ir.rst with release run 2's figures in runs/r026; doc/plan.rst, Grid against the sign-off drop).
- Own checks passing in release run 2: summed IR, floorplan and taps, scan shift through every chain at both levels, four-state reset at both levels, BIST on the final netlists from both starts, bench figures, hand-off views with the partition's LEF and Liberty read back. Each own check has been seen to reject a bad input (make check-bad-...).
- `make signoff` runs whole from a clean checkout with `signoff run --release` at each level (runs/r023, r026).

Open (runs/r026, runs/r027):
- Top routing and LVS in a release run: release run 2 had 2 TopMetal1 shorts of net1067 with a VSS stripe over u_group1 and the LVS short through them, beside the clk_fab root net under the tree's spacing rule. Fixed in the flow by commit 31eab3c; its scratch route with the ECO of runs/r027 (asfe_b1) passes sign-off's routing, LVS, antenna, slack, electrical and clocks checks, so signoff/pending holds no row for them; not yet in a release run.
- Top antennas: on commit 31eab3c's route, before its ECO, one net (margin_repeater_scan_in_0__1_net, Metal2, ratio 341.86 against 200); after the ECO of runs/r027 the antenna check passes on the same route. A larger margin repeater, which would remove the cause, raised the global route's overflow and is not used (runs/r027).
- Flat sample-clock skew 0.847 ns at the slow corner against 0.7 ns, and flat hold -0.002 ns at the slow corner on adc_q[18] into u_group0, in release run 2: the top's registers reach their clock 0.17 to 0.58 ns earlier after extraction than on the global routes on which the tree was balanced. The ECO stage now balances the clock again on the extracted route (runs/r027; on asfe_b1 the flow's flat estimate fell from 0.802 to 0.453 ns at the slow corner); the own flat checks have not yet run on it.
- Surviving mutants, both draws above their bars: two judged equivalent at the ports, the partition's cfg_wdata without reset (every use waits for cfg_we, which has its reset) and pattern_phase not cleared in a search lane (the metric is unchanged under the pattern's quarter-period shifts); and two that the bench cannot show, bist_compare's clear stuck at 0 and macro_wen stuck at 1, since with a working memory model no read ever mismatches and the bench may not reach inside the design to inject memory faults (BIST on the final netlists does, with a stuck read-data bit, and sees the fail flag).
- The cell estimates are not met: 37,168 partition cells after synthesis against 18,000 (runs/r001, r015).
- Release 1.0 is not declared.

## Tools

The project needs these tools on the machine:
- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy.
- The ihp-sg13g2 PDK in `$PDK_ROOT`.

## Test command

```
make ci
```

This runs scripts/ci.sh: the lock and the function checks of both levels (design, bench, mutants and coverage) through `signoff run --only`, the model's own test, the partition flow from synthesis through placement with the floorplan check, the top's synthesis, and `signoff run --early` on both levels. It takes about 35 minutes on 15 cores.

## Release command

```
make signoff
```

This runs scripts/release.sh: the partition from synthesis to GDS with its ECO stage and views, the top from synthesis to GDS on a copy of those views with its own ECO stage, `signoff run --release` on signoff/track_group.toml and on signoff/asfe.toml with the build folders it made, then every own check (floorplan and taps at both levels, flat timing in every mode at slow, typical and fast, flat skew, summed IR per rail, scan shift at both levels, four-state reset at both levels, BIST on the final netlists, bench figures), the hand-off views with their readback and the IR pictures. The partition's sign-off runs beside the top's back end, and the own checks in three groups once the top is signed off; at most fourteen threads run at once (six for each back end, eight for each sign-off run). It stops on nothing and ends with one PASS or FAIL line per level and per check in build/release/summary.txt. Release run 2 took 3 hours 46 minutes (runs/r026_release_run_2.rst); release run 1 took 3 hours 42 minutes and ran the sign-off without --release, which the script passes from commit 235122f on.

`make final-track_group` takes the partition on to GDS, and `signoff run signoff/track_group.toml` is its whole sign-off run. The top's sign-off names its build folders in [vars]: `signoff run signoff/asfe.toml -D top_build=... -D partition_build=... -D partition_views=... -D partition_signoff=...`.

## Building

| target | what it makes |
|---|---|
| `make place-track_group` | partition through detailed placement (build/track_group/6_placed.odb) |
| `make views-track_group` | partition abstract LEF and Liberty per corner |
| `make place-asfe` | top through detailed placement (build/asfe/6_placed.odb) |
| `make ir-asfe` | early IR estimate of the top |
| `make check-floorplan-track_group` | floorplan and scan targets on the placed partition |
| `make final-track_group views-final-track_group` | partition to GDS, and its views from the routed database (build/track_group/final/) |
| `make check-floorplan-final-track_group` | utilization and floorplan targets on the finished partition |
| `make views-asfe`, then `make final-asfe ASFE_VIEWS=build/asfe/views` | top back end to GDS on a copy of the routed partition's views, through its ECO stage (`make eco-asfe`); ASFE_PARTITION names another partition build, ASFE_BUILD another top build. The stream rule rebuilds the partition named when that partition's stamps differ |
| `make check-scan-shift-track_group`, `make check-scan-shift-asfe` | scan shift through every chain of a level's stitched netlist |
| `make check-reset-xcheck-track_group`, `make check-reset-xcheck-asfe` | four-state reset check in Icarus |
| `make check-flat-timing`, `make check-clock-skew`, `make check-ir-total` | flat timing (one corner per session), flat sample-clock skew and summed IR over both levels' sign-off runs, found under SIGNOFF_RUN/asfe and SIGNOFF_RUN/track_group |
| `make check-bist-final`, `make check-bench-figures` | BIST on the final netlists from both starts; latency, loop steps and throughput from the sign-off bench logs |
| `make check-rewrite-equivalence` | the partition's timing rewrites proven equal to the frozen RTL |
| `make handoff`, `make check-handoff-views` | hand-off folders per level under build/handoff/, and the partition's LEF and Liberty read back |
| `make ir-maps` | one IR picture per level and rail from the sign-off runs (IR_MAP_OUT, default doc/images; needs a Python with the klayout module in PYTHON_EXE) |
| `make check-bad-...` | each own check run on a bad input, which it must reject |

build/ holds every result and is never committed. Each stage reruns when the content of its inputs changes.
