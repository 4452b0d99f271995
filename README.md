# Gometra-ASFE

asfe is the 16-track variable-speed asynchronous sampling front end of a tape channel chip, in IHP SG13G2 at a 140 MHz sample clock. Each track takes one 8-bit ADC sample per cycle and resamples it to the symbol rate with a cubic Farrow interpolator under a timing recovery loop, then emits at most one 10-bit sample per cycle with valid and lock. A rate estimator at the top carries the common rate from the tape velocity through every speed grade, and a preamble search replays captured samples at 16 rate hypotheses. The block is built as one hardened partition (track_group, four tracks, two capture SRAMs) placed four times around a band that holds the top logic and the gain-schedule SRAM.

<img src="doc/images/asfe_final.png" alt="asfe routed, third pass" width="150"> <img src="doc/images/track_group_final.png" alt="track_group routed" width="500">

The design is **not signed off**. The RTL is frozen at commit 0359abe. Both levels are routed to GDS and have had a whole sign-off run: the partition (runs/r011_partition_signoff_rc.rst) passes every check but setup, at -0.239 ns; the top (runs/r014_top_second_signoff.rst) is a dirty pass, with 103 router markers over u_group1 and u_group2, antennas not repaired and setup -1.278 ns.

## Targets and results

Figures come from the run named beside them. Runs are recorded in runs/, each with the commit it ran on.

| target | limit | measured | run |
|---|---|---|---|
| sample clock | 7.14 ns at the slow corner, 5% OCV | track_group sign-off: setup -0.239 ns (func and bist, 48 endpoints), +11.269 ns (shift), hold +0.036 ns in every mode; asfe sign-off: setup -1.278 ns (func and bist, 8 endpoints), -1.199 ns (shift, scan_in[10] to the falling-edge tdo register), hold -0.019 ns (fast) and -0.090 ns (shift, fast; scan_in[8] to adc_q[96]); flat over both levels: the same setup and hold in func and bist, shift setup -1.199 ns and hold -0.136 ns at the slow corner | r011, r014 |
| setup and hold uncertainty | 0.2 ns, 50 ps | in every SDC | constraints/ |
| port budgets | ADC 2.9 ns, detector 3.2 ns, velocity 3.6 ns, AHB 6.7 ns | in the SDCs; signoff --early passes sdc and constrained | CI |
| partition utilization | 53% | 54.4% on the routed database (cells and macros over the core, fill left out) | r011, check-floorplan-final-track_group |
| channels between partitions | at most 40 um | 37.80 um | r013, check-floorplan-final-asfe |
| sample-clock skew | 0.7 ns across both levels | flat over every register and SRAM clock pin: 0.913 ns slow (over), 0.690 ns typical, 0.548 ns fast; partition registers 0.359 ns | r014, r011 |
| static IR drop | 2% per rail at 1.25 x virus power (top 1.2%, partition 0.4% at virus power) | summed over both levels at 1.25 x virus power: 0.346% (VDD), 0.318% (VSS); partition 0.122% at 45.8 mW, top 0.155% and 0.151% at 225.3 mW | r011, r014 |
| latency, ADC to output | at most 11 cycles | 10 cycles by design | doc/plan.rst |
| timing loop | at most 12 cycles | 9 cycles by design | doc/plan.rst |
| throughput (virus) | at least 14.35 outputs per cycle | 14.4 | bench workload, r011 |
| mutants (partition) | 26 of 30, 14 of 20 | 93.3%, 90% | r011 |
| coverage (partition) | 90% of lines and branches | 99.4%, 98.5% | r011 |
| cells | track_group 36,000, asfe 26,000 | 35,942 partition cells after synthesis | r009 |

## Status

Closed:
- Specification (doc/plan.rst), interface (doc/interface.rst) and the review table (doc/design_review.rst).
- Bit-exact reference model (model/) and generated test cases (tests/cases/).
- RTL of both levels at full size, frozen at commit 0359abe. After freeze an RTL change needs a reason from a report, a review finding or a failing test, written in its commit.
- The twelve-run bench checks search results bit for bit against the specification's arithmetic, and the partition's mutant draw passes both bars.
- The partition from RTL to GDS with views per corner, each written in a session of its own, and a timing ECO stage on the routed database. The flow reads parasitics as sign-off does (LEF cut resistances, capacitance scaled per corner), and its own extraction now reads the setup figure sign-off reads. Its whole sign-off run passes DRC, LVS, antennas, routing, IR, power, clocks, crossings, equivalence, electrical, bench, gate simulation, coverage and mutants (runs/r011_partition_signoff_rc.rst).
- Both levels have had a whole `signoff run`, and every miss is in signoff/pending.
- Own checks on both levels' sign-off netlists: scan shift through all eight chains of the partition and all eleven of the top, the four-state reset check at both levels, IR summed over both levels per rail (0.346% and 0.318% against 2%). Flat timing and flat skew across both levels run and report (figures above); both now fail when a loaded net has no parasitics.

Open:
- Partition, in signoff/pending: setup -0.239 ns at the slow corner on 48 endpoints, from the configuration registers gain_ki and slicer_level into the loop filters and lock detectors (43 to 44 logic levels of area-mode synthesis). Flow settings and sizing on the routed database have not closed them; a faster synthesis of those adders, or a pipeline stage with its reason from this report, needs a rebuild from synthesis.
- Top, in signoff/pending (runs/r014_top_second_signoff.rst): 107 router markers and 27 shorts over u_group1 and u_group2, and the LVS short they make; 78 nets over the antenna ratio (the route stage repairs antennas only on a route without markers); setup -1.278 ns in func and bist from the sample registers' search threshold into the rate estimator; in shift, scan_in[10] reaches the falling-edge tdo register at the head of chain 10 at the half period the port budget gives (-1.199 ns), so that register belongs inside the chain; hold -0.019 ns (fast) and -0.090 ns (shift); clock-pin slew of the TAP registers 381 ps at the typical corner against 150 ps; two scan_in port buffers 4% over their slew limit. DRC passes.
- The flat skew is 0.913 ns at the slow corner against 0.7 ns: u_group3's registers are clocked early and u_group0's late. The clock rebalance at the top's global route only removes delay from late partitions.
- Next for the top (runs/r013_top_back_end_3.rst): spread the partition's band-facing pins over its width on free TopMetal1 tracks, so that the nets of u_group0 and u_group3 drop straight over their neighbours; rebalance the partition clocks both ways.
- The cell estimates are not met: the partition synthesizes to 35,942 cells against the first estimate of 18,000 (runs/r001_first_synthesis.rst).
- Surviving mutants, each waiting for a better test (both draws still pass their bars): in the partition's draw of runs/r011, bist_compare.sv:27 (u_bist.clear stuck at 0), track_group.sv:64 (cfg_wdata never reset) and search_lane.sv:91 (clear stuck at 0 in pattern_phase); in the top's draw of runs/r014, mbist_controller.sv:118 (start_edge stuck at 1 in bist_clear) and search_lane.sv:91 in u_group3.
- The partition's global-route script still carries its own copy of the capture-buffer pin buffering that flow/common/macro_pin_buffers.tcl now holds for the top; it moves over with the next partition rebuild.

## Tools

The project needs these tools on the machine:
- `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
- OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` (synthesis), Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy.
- The ihp-sg13g2 PDK in `$PDK_ROOT`.

## Test command

```
make ci
```

This runs scripts/ci.sh: the lock and the function checks of both levels (design, bench, mutants and coverage) through `signoff run --only`, the model's own test, the partition flow from synthesis through placement with the floorplan check, the top's synthesis, and `signoff run --early` on both levels. It takes about 30 minutes on 15 cores.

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

build/ holds every result and is never committed. Each stage reruns when the content of its inputs changes.
