# Gometra-ASFE

asfe is the 16-track variable-speed asynchronous sampling front end of a tape channel chip, in IHP SG13G2 at a 140 MHz sample clock. Each track takes one 8-bit ADC sample per cycle and resamples it to the symbol rate with a cubic Farrow interpolator under a timing recovery loop, then emits at most one 10-bit sample per cycle with valid and lock. A rate estimator at the top carries the common rate from the tape velocity through every speed grade, and a preamble search replays captured samples at 16 rate hypotheses. The block is built as one hardened partition (track_group, four tracks, two capture SRAMs) placed four times around a band that holds the top logic and the gain-schedule SRAM.

<img src="doc/images/asfe_final.png" alt="asfe routed, release run 3" width="150"> <img src="doc/images/track_group_final.png" alt="track_group routed, release run 3" width="500">

Release 1.0 is not declared. `make signoff`, the release command, last ran whole from a clean checkout of commit 17d4fa8 (release run 3, runs/r028_release_run_3.rst, 2 hours 37 minutes), with the sign-off under the release bars: the partition gives SIGNOFF PASS; the top gives SIGNOFF FAIL on one item alone, its record, because runs/signoff.csv of that commit held release run 2's count of endpoints under timing exceptions (2,946; the new layout has 2,948). Every other sign-off check of the top passes (timing in every mode and corner, routing, LVS, DRC, antennas, electrical, clocks, IR, power, mutants, coverage, gate simulation, crossings, equivalence, levels), and every own check passes, the flat sample-clock skew (0.592 ns at the slow corner against 0.7 ns) and flat timing over both levels among them. With the record renewed from that run's build folders (runs/signoff.csv, commit b420915), `signoff run signoff/asfe.toml --release` on the same build folders gives **SIGNOFF PASS** (31 passed). Release run 3's database thus passes sign-off at both levels, the top's in that second sign-off run; a `make signoff` of one commit that ends with SIGNOFF PASS at both levels has not yet run, and until it has, the design is not declared signed off and release 1.0 waits.

Release run 3 closes release run 2's misses: the routing and LVS shorts beside the clk_fab root net (the rule-net bridge of commit 31eab3c) and the flat skew and flat hold at the slow corner (the top's clock balanced a second time on the extracted route, at the start of the ECO stage, runs/r027). The RTL was frozen at commit 0359abe, and the partition's timing rewrites after freeze (commits 22c86ba and d4f2fe0) are proven equal to the frozen RTL.

## Targets and results

Figures come from the run named beside them; runs are recorded in runs/, each with its commit. Release run 3 (runs/r028_release_run_3.rst) is `make signoff` from a clean checkout of commit 17d4fa8; release run 2 (runs/r026_release_run_2.rst) that of commit a328f42, release run 1 (runs/r023_release_run_1.rst) that of commit 23aaa77.

| target | limit | measured | run |
|---|---|---|---|
| sample clock | 7.14 ns at the slow corner, 5% OCV, 0.2 ns uncertainty | track_group: setup +0.176 ns (func and bist), hold +0.020 ns in every mode; asfe sign-off: setup +0.041 ns (func and bist), +15.289 ns (shift), hold +0.040 ns (fast, every mode); flat over both levels, every mode: setup +0.041 ns and hold +0.143 ns slow, +1.800 and +0.072 ns typical, +2.420 and +0.001 ns fast | r028 (17d4fa8) |
| setup and hold uncertainty | 0.2 ns, 50 ps | in every SDC | constraints/ |
| port budgets | ADC 2.9 ns, detector 3.2 ns, velocity 3.6 ns, AHB 6.7 ns | in the SDCs; sign-off's sdc and constrained checks pass at both levels | r028 |
| partition utilization | 53% | 55.4% on the routed database (cells and macros over the core, fill left out) | r028, floorplan check |
| channels between partitions | at most 40 um | 37.80 um | r028, floorplan check |
| sample-clock skew | 0.7 ns across both levels | flat over 9,740 register and SRAM clock pins: 0.592 ns slow (u_group2's track 3 phase[18] at 3.727 ns to u_group1's capture buffer at 4.319 ns), 0.387 ns typical, 0.299 ns fast; release run 2 had 0.847 ns slow | r028 |
| clock-pin slew | 150 ps at the typical corner | passes at both levels; top 114.98 ps | r028 |
| static IR drop | 2% per rail at 1.25 x virus power (top 1.2%, partition 0.4% at virus power) | summed: 0.278% (VDD), 0.292% (VSS); partition 0.098% and 0.114% at 46.8 mW; top 0.124% and 0.120% at 217.8 mW with six taps per rail (pictures in doc/images/ir_*.png) | r028, r024 |
| latency, ADC to output | at most 11 cycles | 10 cycles, seen by the bench | r028 (bench figures) |
| timing loop | at most 12 cycles | 9 cycles; the bench's loop steps land where the 9-cycle model puts them | r028 (bench figures) |
| throughput (virus) | at least 14.35 outputs per cycle | 14.40 | r028 |
| routing, LVS, antennas, DRC | clean | clean at both levels | r028 |
| mutants | 85% of 30, 70% of 20 | partition 93.3% and 90%; top 96.7% and 100% | r028 |
| coverage | 90% of lines and branches | partition 99.4% and 98.5%; top 97.7% and 94.8% | r028 |
| die area | track_group 1,067,000 um2, asfe 5,410,000 um2 | 1,066,541 um2 and 5,409,670 um2 | r028 |
| cells | track_group 36,000, asfe 26,000 | 37,168 partition cells after synthesis; 12,961 top cells finished | r015, r028 |
| record | main figures within 2% of runs/signoff.csv | partition passes; top failed in the release run on excepted endpoints (2,948 against 2,946), passes (16 of 16) in the second sign-off run with the renewed file | r028 |

## Status

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst), review table (doc/design_review.rst) and integration notes (doc/integration.rst).
- Bit-exact reference model (model/) and generated test cases (tests/cases/). The twelve-run bench checks search results bit for bit and catches every listed surviving mutant but four (see Open).
- The partition is signed off: SIGNOFF PASS under the release bars in release run 3 (runs/r028), the same layout and figures as runs/r017 and release runs 1 and 2.
- Every design check of the top's sign-off passes in release run 3 (runs/r028): timing in every mode and corner, routing, LVS, DRC and antennas with signoff/pending empty, electrical, clocks, IR, power, mutants, coverage, gate simulation, crossings, equivalence, levels and goals. The routing and LVS shorts of release run 2 are gone with the rule-net bridge (commit 31eab3c, runs/r026), and the flat skew and flat hold misses with the clock balance on the extracted route (commit d94adc7, runs/r027).
- Own checks, all passing in release run 3: flat timing over both levels in every mode and corner, flat sample-clock skew, summed IR, floorplan and taps, scan shift through every chain at both levels, four-state reset at both levels, BIST on the final netlists from both starts, bench figures, hand-off views with the partition's LEF and Liberty read back, IR pictures. Each own check has been seen to reject a bad input (make check-bad-...).
- Power virus and IR: the virus run, its power and the worst drop per level and rail, summed over both levels, with one picture per level and rail (runs/r024_power_virus_and_ir.rst, with release run 3's figures in runs/r028; doc/plan.rst, Grid against the sign-off drop).
- `make signoff` runs whole from a clean checkout with `signoff run --release` at each level (runs/r023, r026, r028).

Open (runs/r028):
- The release command's verdict: in release run 3 the top's sign-off gave SIGNOFF FAIL on its record alone (2,948 excepted endpoints against the 2,946 committed from release run 2). With runs/signoff.csv renewed, the top's sign-off of the same build folders gives SIGNOFF PASS, but a `make signoff` of one commit that ends with SIGNOFF PASS at both levels has not run; release 1.0 is not declared until it has.
- Flat hold at the fast corner is +0.001 ns on vel_word[9] into vel_word_q[9] (release run 3): the port's minimum input delay counts from the mean clock arrival over all 9,740 sinks, which the partitions' earlier registers pull down at the fast corner, and the flow's hold margin on that pin (0.03 ns against the top's own mean) is used up in the flat view. It passes, with nothing to spare.
- The long Metal2 run into a margin repeater (runs/r026, asfe_r2: ratio 341.86 against 200 before the ECO) is taken by the ECO's antenna round, not removed at its cause; a larger repeater raised the global route's overflow from 3 to 81 gcells (runs/r027).
- Surviving mutants, both draws above their bars: two judged equivalent at the ports, the partition's cfg_wdata without reset (every use waits for cfg_we, which has its reset) and pattern_phase not cleared in a search lane (the metric is unchanged under the pattern's quarter-period shifts); and two that the bench cannot show, bist_compare's clear stuck at 0 and macro_wen stuck at 1, since with a working memory model no read ever mismatches and the bench may not reach inside the design to inject memory faults (BIST on the final netlists does, with a stuck read-data bit, and sees the fail flag).
- The cell estimates are not met: 37,168 partition cells after synthesis against 18,000 (runs/r001, r015).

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

This runs scripts/release.sh: the partition from synthesis to GDS with its ECO stage and views, the top from synthesis to GDS on a copy of those views with its own ECO stage, `signoff run --release` on signoff/track_group.toml and on signoff/asfe.toml with the build folders it made, then every own check (floorplan and taps at both levels, flat timing in every mode at slow, typical and fast, flat skew, summed IR per rail, scan shift at both levels, four-state reset at both levels, BIST on the final netlists, bench figures), the hand-off views with their readback and the IR pictures. The partition's sign-off runs beside the top's back end, and the own checks in three groups once the top is signed off; at most fourteen threads run at once (six for each back end, eight for each sign-off run). It stops on nothing and ends with one PASS or FAIL line per level and per check in build/release/summary.txt. Release run 3 took 2 hours 37 minutes (runs/r028_release_run_3.rst), release run 2 3 hours 46 minutes (runs/r026_release_run_2.rst); release run 1 took 3 hours 42 minutes and ran the sign-off without --release, which the script passes from commit 235122f on.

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
