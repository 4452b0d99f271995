Partition sign-off 4: capacitance repair in the ECO stage
=========================================================

The only failure of runs/r016_partition_signoff_3.rst that was not a stale pending row was common_spacing[8]'s register driving 301.9 fF against its 300 fF limit at the slow corner. Design repair at global route keeps a 20% margin on its estimate, and this net, which fans out to the phase accumulators of all four lanes, came out of extraction above it.

Change
------

The ECO stage (flow/track_group/eco.tcl, commit 714ce5d) now reads the extracted corner SPEFs, lists the drivers over their capacitance limit and gives each the next drive strength of its cell, before its sizing for setup. The stage was run on a copy of build 2's routed database (build tg_v3): it swapped common_spacing[8] from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, routed the touched nets again with no router marker, and the finished database read setup +0.176 ns at the slow corner (build 2: +0.076 ns) and hold +0.012 ns at the fast corner on the flow's constraints. The pending row for the partition's setup, which no longer matched a miss, was removed.

Sign-off
--------

`signoff run signoff/track_group.toml -j 6 --record` on that database, with the bench of commit 11bc527: **SIGNOFF PASS track_group**, 29 checks passed (frozen, rebuilt, levels, faults and record do not apply to this configuration).

.. list-table::
   :header-rows: 1

   * - figure
     - r016 (build 2)
     - this run (build 2 with the ECO)
   * - setup, func and bist, slow
     - +0.0763 ns
     - +0.1755 ns
   * - hold, every mode, fast
     - +0.0198 ns
     - +0.0198 ns
   * - worst capacitance at the slow corner
     - 301.9 fF against 300 fF (common_spacing[8])
     - within every limit
   * - IR drop (virus)
     - 0.098% and 0.114%
     - 0.098% (VDD) and 0.114% (VSS) against 0.4%
   * - power (virus)
     - 46.8 mW
     - 46.8 mW
   * - utilization
     - 55.4%
     - 55.4%
   * - coverage, mutants
     - 99.4% and 98.5%, 93.3% and 90%
     - the same

DRC, LVS, antennas, routing, crossings, equivalence, gate simulation, clocks (slew 99.5 ps, port skew 0.167 ns at the slow corner) and the bench pass as in r016.

The top of runs/r018 and r019 was built on build 2 before this ECO, so its sign-off reads r016.
