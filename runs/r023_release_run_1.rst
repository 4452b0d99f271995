Release run 1: make signoff from a clean checkout of commit 23aaa77
===================================================================

`make signoff` (scripts/release.sh) on a fresh clone of commit 23aaa77, with build/ a link to an empty folder, started at 05:59 UTC. It rebuilt the partition and the top from their RTL to GDS, ran `signoff run` on both levels with the build folders it made (without --release: the script of this commit did not pass it yet, commit 235122f does), and then every own check. The log and summary are build/release/ of that clone.

Summary
-------

build/release/summary.txt of the run:

.. code-block:: text

   build_track_group          PASS (4564 s)
   signoff_track_group        PASS (2701 s)
   build_asfe                 PASS (5036 s)
   signoff_asfe               FAIL (2320 s)
   floorplan_track_group      PASS (11 s)
   floorplan_asfe             PASS (5 s)
   flat_timing                PASS (1012 s)
   clock_skew                 PASS (356 s)
   ir_total                   PASS (4 s)
   scan_shift_track_group     PASS (54 s)
   scan_shift_asfe            PASS (435 s)
   reset_xcheck_track_group   PASS (9 s)
   reset_xcheck_asfe          PASS (52 s)
   bist_final                 PASS (114 s)
   bench_figures              PASS (0 s)
   handoff                    PASS (52 s)
   handoff_views              PASS (31 s)
   ir_maps                    PASS (8 s)

The partition is signed off (SIGNOFF PASS). The top is not: SIGNOFF FAIL, with routing, LVS, antenna and clock-pin slew open, each in signoff/pending with its figure below. Every own check passes.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - UTC
     - time
   * - partition, synthesis to GDS, ECO and views (6 threads)
     - 05:59 to 07:15
     - 4,564 s
   * - partition sign-off (-j 8), beside the top's back end
     - 07:15 to 08:00
     - 2,701 s
   * - top, synthesis to GDS with its ECO stage (4 threads front end, 6 back end)
     - 07:15 to 08:39
     - 5,036 s
   * - top sign-off (-j 8)
     - 08:39 to 09:18
     - 2,320 s
   * - own checks in three groups, hand-off views, IR pictures
     - 09:18 to 09:41
     - about 23 minutes

The whole run took 3 hours 42 minutes (05:59 to 09:41 UTC). The top's back end spent about 45 minutes in detailed route with its three antenna rounds and 25 in the ECO stage with three more.

The partition
-------------

The rebuilt partition equals the one signed off in runs/r017_partition_cap_eco.rst: its Liberty views are byte for byte the same and its finished summary is the same (build/track_group/final/, build/track_group/final_summary.txt). Its sign-off gives SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable), with the figures of r017: setup +0.176 ns at the slow corner in func and bist, hold +0.020 ns, power 46.8 mW on the virus, IR 0.098% (VDD) and 0.114% (VSS), utilization 55.4%, mutants 93.3% and 90%, coverage 99.4% of lines and 98.5% of branches. Its record check passed against runs/signoff.csv.

The top
-------

The top equals back end 7 (runs/r022_top_back_end_7.rst) at global route (the same summary), and so in its routing misses. Its sign-off gives SIGNOFF FAIL: 23 checks passed; slack, electrical, levels and record failed; routing, antenna, lvs and clocks stayed open under their pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - top sign-off 3 (r019)
     - this run
   * - setup, slow, func and bist
     - -0.710 ns
     - +0.047 ns (passes); shift +6.644 ns
   * - hold, every mode
     - -0.003 ns (fast)
     - +0.076 ns (fast), +0.138 ns (typical), +0.234 ns (slow)
   * - electrical
     - hrdata[15] and [14] over 300 fF
     - passes
   * - clock-pin slew, typical
     - 213.2 ps on 30 ADC port registers
     - 156 ps on 3 TAP registers (u_jtag_tap/idcode_shift[7] to [9])
   * - port-register clock skew, slow
     - not recorded
     - 0.192 ns (clk_smp), 0.032 ns (clk_fab), 0.148 ns (tck)
   * - routing (sign-off's own check of the routed database)
     - 44 markers and 10 shorts over u_group1
     - 5 TopMetal1 markers and 3 shorts, on sts_integ_sum[10] and [11] at x = 855 to 865 um over u_group1
   * - LVS
     - one short (VDD, VSS, bist_addr[4])
     - one short (VDD with sts_integ_sum[10] and [11])
   * - antenna
     - 71 nets, worst 795.71
     - 1 net, margin_repeater_scan_out_5__1_net, 243.11 against 200
   * - DRC (862 rules)
     - passes
     - passes
   * - power on the virus, typical
     - 228.9 mW
     - 217.7 mW (190.7 mW of it the four partitions and the SRAM)
   * - IR drop on the virus
     - 0.133% and 0.129%
     - 0.126% (VDD) and 0.118% (VSS) against 1.2%
   * - levels
     - partition open
     - the partition's run passes; failed only on the stale pending row
   * - mutants, coverage
     - 96.7% and 100% (rerun)
     - 96.7% (29 of 30) and 100% (20 of 20); 97.7% of lines, 94.8% of branches
   * - record
     - written
     - fails: power, setup slack, wire length and excepted endpoints differ from runs/signoff.csv, which held r019's figures

slack, electrical and levels failed only because their pending rows (from r019) had nothing left under them: the misses themselves are closed. The rows are removed in this commit. The record check compares with the figures last written by a --record run, those of r019; the figures of this layout were recorded afterwards with `signoff run signoff/asfe.toml --only exceptions,power,slack,routing,parasitics,placement --record` on the release's build folders, and committed with this record.

The routing misses are those of back end 7: the antenna repair's reroute left sts_integ_sum[10] and [11] shorted on TopMetal1 over u_group1, and the LVS short runs through them. The router's own count after the ECO was 28 markers on three nets (net1035 among them); sign-off's check of the finished database finds 5 markers and 3 shorts, all on the two sts_integ_sum nets.

Own checks
----------

All on the release's sign-off netlists and parasitics of both levels (build/signoff/track_group and build/signoff/asfe of the clone):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels, one corner per session
     - passes in every mode and corner: func and bist setup +0.047 ns (slow), +1.883 ns (typical), +2.412 ns (fast); shift setup +6.644 ns (slow); hold +0.168 ns (slow), +0.094 ns (typical), +0.034 ns (fast) in every mode
   * - flat sample-clock skew over 9,740 register and SRAM clock pins, against 0.7 ns
     - passes: 0.668 ns at the slow corner (earliest u_group3/g_track[3].u_lane/u_accumulator/phase[18] at 3.613 ns, latest u_group1's capture buffer B A_BIST_CLK at 4.281 ns), 0.426 ns typical, 0.313 ns fast
   * - summed IR per rail, both levels at 1.25 x virus power, against 2%
     - passes: 0.280% (VDD: 0.098% partition + 0.126% top), 0.290% (VSS: 0.114% + 0.118%)
   * - floorplan and taps
     - pass: partition utilization 55.4%, channels 37.80 um, margins 60.00 um, band 419.58 um, the six taps per rail at W/6, W/2 and 5W/6
   * - scan shift through every chain
     - passes at both levels: eight partition chains (268 shift cycles each), eleven top chains (chain 10 in 81 cycles, its tdo register on the falling edge), 0 of 200 bits wrong in each
   * - four-state reset
     - passes at both levels
   * - BIST on the final netlists
     - passes from BIST_CTRL (done 2,595 sample cycles later) and from the TAP (2,594), fail flags 0 in STATUS and over the TAP
   * - bench figures
     - latency 10 cycles (limit 11), the 9-cycle timing loop seen at spacings 4 and 7, throughput 14.4000 outputs per cycle (goal 14.35)
   * - hand-off views
     - build and readback pass: the partition's LEF against its layout, its Liberty arcs against flat timing at each corner
   * - IR pictures
     - written: doc/images/ir_track_group_VDD.png, ir_track_group_VSS.png, ir_asfe_VDD.png and ir_asfe_VSS.png are these

Each own check has been seen to reject a bad input in earlier runs (make check-bad-...); those were not part of this run.
