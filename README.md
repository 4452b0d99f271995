# Gometra-ASFE

asfe is the 16-track variable-speed asynchronous sampling front end of a tape channel chip, in IHP SG13G2 at a 140 MHz sample clock. Each track takes one 8-bit ADC sample per cycle and resamples it to the symbol rate with a cubic Farrow interpolator under a timing recovery loop, then emits at most one 10-bit sample per cycle with valid and lock. A rate estimator at the top carries the common rate from the tape velocity through every speed grade, and a preamble search replays captured samples at 16 rate hypotheses. The block is built as one hardened partition (track_group, four tracks, two capture SRAMs) placed four times around a band that holds the top logic and the gain-schedule SRAM.

<img src="doc/images/asfe_final.png" alt="asfe routed, fourth pass" width="150"> <img src="doc/images/track_group_final.png" alt="track_group routed" width="500">

The design is **not signed off**. The RTL was frozen at commit 0359abe; after freeze three timing rewrites went into the partition (commits 22c86ba and d4f2fe0), each proven equal to the frozen RTL. The partition is signed off: its fourth sign-off run gives SIGNOFF PASS, with setup +0.176 ns at the slow corner (runs/r017_partition_cap_eco.rst). The top's third sign-off (runs/r019_top_signoff_3.rst, on the partition of runs/r016) fails: setup -0.710 ns on the search acceptance path, 44 router markers over u_group1 with one LVS short and 71 antenna nets, clock-pin slew on 30 ADC port registers, and two AHB read-data registers 2 to 4% over their capacitance limit. `make signoff`, the release command, has not yet run whole from a clean checkout.

## Targets and results

Figures come from the run named beside them. Runs are recorded in runs/, each with the commit it ran on.

| target | limit | measured | run |
|---|---|---|---|
| sample clock | 7.14 ns at the slow corner, 5% OCV | track_group sign-off: setup +0.176 ns (func and bist), hold +0.020 ns in every mode (r017; +0.076 ns on the partition the top used, r016); asfe sign-off: setup -0.710 ns (func and bist, 23 endpoints), shift passes, hold -0.003 ns (fast, every mode); flat over both levels: setup -0.784 ns slow in func and bist, +6.418 ns in shift, hold -0.003 ns fast | r017, r016, r019 (flow 920b212) |
| setup and hold uncertainty | 0.2 ns, 50 ps | in every SDC | constraints/ |
| port budgets | ADC 2.9 ns, detector 3.2 ns, velocity 3.6 ns, AHB 6.7 ns | in the SDCs; signoff passes sdc and constrained at both levels | r016, r019 |
| partition utilization | 53% | 55.4% on the routed database (cells and macros over the core, fill left out) | r016, floorplan check |
| channels between partitions | at most 40 um | 37.80 um | r019, floorplan check |
| sample-clock skew | 0.7 ns across both levels | flat over 9,740 register and SRAM clock pins: 0.761 ns slow (over), 0.463 ns typical, 0.306 ns fast; partition registers 0.385 ns | r019 |
| static IR drop | 2% per rail at 1.25 x virus power (top 1.2%, partition 0.4% at virus power) | summed over both levels at 1.25 x virus power: 0.289% (VDD), 0.303% (VSS); partition 0.098% and 0.114% at 46.8 mW, top 0.133% and 0.129% at 228.9 mW | r016, r019 |
| latency, ADC to output | at most 11 cycles | 10 cycles, seen by the bench | r019 (bench figures) |
| timing loop | at most 12 cycles | 9 cycles; the bench's loop steps land where the 9-cycle model puts them | r019 (bench figures) |
| throughput (virus) | at least 14.35 outputs per cycle | 14.40 | r016, r019 |
| mutants | 85% of 30, 70% of 20 | partition 93.3% and 90%; top 96.7% and 100% on the rerun of r019 | r016, r019 |
| coverage | 90% of lines and branches | partition 99.4% and 98.5% | r016 |
| die area | track_group 1,067,000 um2, asfe 5,410,000 um2 | 1,066,541 um2 and 5,409,670 um2 | r016, r019 |
| cells | track_group 36,000, asfe 26,000 | 37,168 partition cells after synthesis | r015 |

## Status

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/) and generated test cases (tests/cases/). The twelve-run bench checks search results bit for bit and now catches every listed surviving mutant but four (see Open).
- The partition is signed off (SIGNOFF PASS, runs/r017_partition_cap_eco.rst). Its gain select, slicer error magnitude and status sum were rewritten for depth (runs/r015), taking sign-off setup from -0.239 ns to +0.076 ns (runs/r016), and the ECO stage now resizes drivers over their capacitance limit (+0.176 ns). The rewrites are proven equal to the frozen RTL (make check-rewrite-equivalence).
- Partition band pins on free TopMetal1 tracks, 216 free for 150 pins (doc/plan.rst, Band pin plan), checked by the floorplan check.
- Top: the falling-edge tdo register sits inside chain 10 (shift setup passes), the TAP stays in the band (its clock slew passes), scan_in port buffers sit at their pins (electrical slew passes), the clock is balanced both ways at global route, and router markers fell from 107 to 44. The top's DRC is clean.
- Own checks on the sign-off data of both levels (runs/r019): scan shift through every chain at both levels, four-state reset at both levels, BIST on the final netlists from both starts, summed IR, bench figures, floorplan and taps. Each own check has been seen to reject a bad input.
- Hand-off views: `make handoff` builds GDS, abstract, Liberty per corner, netlist, SPEF per corner, SDC per mode and a manifest for each level; the partition's LEF and Liberty are read back against its layout and flat timing.

Open:
- The top of this pass was built on the partition before its last ECO (runs/r016, one capacitance pin over), so the top's sign-off reads that run and its levels check is open.
- Top setup -0.710 ns in sign-off: two single-size o21ai_1 gates in the estimator's search acceptance drive over 100 fF of wire each (runs/r018). With a 0.6 ns slew limit in the top's flow, now committed, the next build read -0.040 ns on its own extraction, with 57 router markers (runs/r020). Its sign-off run had not ended at this stop; before then it reported setup -0.040 ns, hold and electrical passing, and 63 routing markers over u_group1.
- Top routing: 44 markers, 10 shorts and one LVS short over u_group1, on five band nets whose repeaters were legalized into the margin beside it; antennas are repaired only on a route without markers (71 nets).
- Top hold -0.003 ns at the fast corner (one synchronizer output into a scan data pin); clock-pin slew 213 ps on 30 ADC port registers; u_ahb_slave/hrdata[15] and [14] drive 312.6 and 306 fF against 300 fF.
- Flat sample-clock skew 0.761 ns at the slow corner against 0.7 ns: the earliest top registers (east margin) against the partitions' capture-buffer clock pins (runs/r019, table by group).
- Surviving mutants, both draws above their bars: two judged equivalent at the ports, the partition's cfg_wdata without reset (every use waits for cfg_we, which has its reset) and pattern_phase not cleared in a search lane (the metric is unchanged under the pattern's quarter-period shifts); and two that the bench cannot show, bist_compare's clear stuck at 0 and macro_wen stuck at 1, since with a working memory model no read ever mismatches and the bench does not inject memory faults (BIST on the final netlists does, with a stuck read-data bit, and sees the fail flag).
- The cell estimates are not met: 37,168 partition cells after synthesis against 18,000 (runs/r001, r015).
- `make signoff` has not run whole from a clean checkout; the figures above come from the stage-by-stage runs named.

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

This runs scripts/release.sh: the partition from synthesis to GDS with its ECO stage and views, the top from synthesis to GDS on a copy of those views, `signoff run` on signoff/track_group.toml and on signoff/asfe.toml with the build folders it made, then every own check (floorplan and taps at both levels, flat timing in every mode at slow, typical and fast, flat skew, summed IR per rail, scan shift at both levels, four-state reset at both levels, BIST on the final netlists, bench figures) and the hand-off views with their readback. It stops on nothing and ends with one PASS or FAIL line per level and per check in build/release/summary.txt. Thread counts are pinned in the makefiles (six for the partition and the top's back end, four for the top's front end, eight for each sign-off run). From the stage times of this pass it should take about four and a half hours: one hour for the partition, one and a quarter for the top, about fifty minutes for each sign-off run and half an hour for the checks. It has not yet run whole.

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
| `make views-asfe`, then `make final-asfe ASFE_VIEWS=build/asfe/views` | top back end to GDS on a copy of the routed partition's views (ASFE_PARTITION names another partition build, ASFE_BUILD another top build) |
| `make check-scan-shift-track_group`, `make check-scan-shift-asfe` | scan shift through every chain of a level's stitched netlist |
| `make check-reset-xcheck-track_group`, `make check-reset-xcheck-asfe` | four-state reset check in Icarus |
| `make check-flat-timing`, `make check-clock-skew`, `make check-ir-total` | flat timing (one corner per session), flat sample-clock skew and summed IR over both levels' sign-off runs, found under SIGNOFF_RUN/asfe and SIGNOFF_RUN/track_group |
| `make check-bist-final`, `make check-bench-figures` | BIST on the final netlists from both starts; latency, loop steps and throughput from the sign-off bench logs |
| `make check-rewrite-equivalence` | the partition's timing rewrites proven equal to the frozen RTL |
| `make handoff`, `make check-handoff-views` | hand-off folders per level under build/handoff/, and the partition's LEF and Liberty read back |
| `make check-bad-...` | each own check run on a bad input, which it must reject |

build/ holds every result and is never committed. Each stage reruns when the content of its inputs changes.
