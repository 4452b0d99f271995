Partition sign-off 3, on build 2
================================

`signoff run signoff/track_group.toml -j 6 --record` on build 2 of runs/r015_partition_timing_rewrite.rst (RTL of commit d4f2fe0, flow of commit 295331c). Verdict: SIGNOFF FAIL, 27 checks passed, two failed.

- slack: every timing item passes. Setup +0.0763 ns at the slow corner in func and bist (common_spacing[8] to the phase accumulator of lane 1), +11.402 ns in shift; hold +0.0198 ns at the fast corner in every mode. The one failing item is the pending row for setup, which no longer matches a miss and was removed.
- electrical: common_spacing[8]'s register drives 301.9 fF against its 300 fF limit at the slow corner, in every mode.

Other figures: IR drop 0.098% (VDD) and 0.114% (VSS) against 0.4%; power 46.8 mW on the workload; utilization 55.4%; DRC (862 rules), LVS, antennas, routing, crossings, equivalence, gate simulation, clocks (slew 99.5 ps, port skew 0.167 ns at the slow corner) pass; coverage 99.4% of lines and 98.5% of branches; mutants 28 of 30 and 18 of 20. The surviving mutants are those of runs/r011 except the gain_ki register, which the rewrite removed.

Own checks on its sign-off netlist and database: scan shift through all eight chains passes (chain 7, 268 cycles of shift latency, 0 of 200 bits wrong), the four-state reset check passes, and the floorplan check on the finished database passes (utilization 55.4%, 150 band pins on free TopMetal1 tracks, every flop a scan flop).

The capacitance miss comes from repair at global route, which keeps a 20% margin on its estimate: the net of common_spacing[8] fans out to the phase accumulators of all four lanes, and its extraction read more than the margin allowed. The fix is in the ECO stage and is recorded in runs/r017_partition_cap_eco.rst. The top of runs/r018 was built on this build's views and stream, and its sign-off reads this run.
