Release run 2: make signoff from a clean checkout of commit a328f42
===================================================================

`make signoff` (scripts/release.sh) on a fresh clone of commit a328f42, with build/ a link to an empty folder, started at 14:09 UTC. Its flow is that of commit d6f4cd8 (top back end 8, runs/r025_top_back_end_8.rst); a328f42 adds only that record. It rebuilt both levels from their RTL to GDS, ran `signoff run --release` on both with the build folders it made, and then every own check. The log and summary are build/release/ of that clone.

Summary
-------

build/release/summary.txt of the run:

.. code-block:: text

   build_track_group          PASS (4518 s)
   signoff_track_group        PASS (2094 s)
   build_asfe                 PASS (6032 s)
   signoff_asfe               FAIL (1844 s)
   floorplan_track_group      PASS (10 s)
   floorplan_asfe             PASS (5 s)
   flat_timing                FAIL (880 s)
   clock_skew                 FAIL (258 s)
   ir_total                   PASS (3 s)
   scan_shift_track_group     PASS (36 s)
   scan_shift_asfe            PASS (376 s)
   reset_xcheck_track_group   PASS (9 s)
   reset_xcheck_asfe          PASS (49 s)
   bist_final                 PASS (89 s)
   bench_figures              PASS (1 s)
   handoff                    PASS (44 s)
   handoff_views              PASS (29 s)
   ir_maps                    PASS (6 s)

The partition is signed off under the release bars (SIGNOFF PASS). The top is not: SIGNOFF FAIL on routing, lvs and record, and two own checks fail on the top's clock, the flat sample-clock skew (0.847 ns against 0.7 ns at the slow corner) and flat hold at the slow corner (-0.002 ns). Every other own check passes.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - step
     - UTC
     - time
   * - partition, synthesis to GDS, ECO and views (6 threads)
     - 14:09 to 15:25
     - 4,518 s
   * - partition sign-off, --release (-j 8), beside the top's back end
     - 15:25 to 16:00
     - 2,094 s
   * - top, synthesis to GDS with its ECO stage (6 threads)
     - 15:25 to 17:05
     - 6,032 s
   * - top sign-off, --release (-j 8)
     - 17:05 to 17:36
     - 1,844 s
   * - own checks in three groups, hand-off views, IR pictures
     - 17:36 to 17:55
     - about 19 minutes

The whole run took 3 hours 46 minutes (14:09 to 17:55 UTC). The top's detailed route ran all 20 iterations and three antenna rounds (about 65 minutes), since its markers never fell below 36.

The partition
-------------

The rebuilt partition equals the one signed off in runs/r017_partition_cap_eco.rst and release run 1. Its sign-off under --release gives SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and faults not applicable) with the same figures: setup +0.176 ns at the slow corner, hold +0.020 ns, 46.8 mW on the virus, IR 0.098% (VDD) and 0.114% (VSS), utilization 55.4%, wire length 1.3536e6 um, record passed (15 of 15).

The top
-------

Global route: overflow 3 gcells, none over a partition (9_global_route_summary.txt); 0 nets routed below TopMetal1 through a partition, so no bridge was needed. Detailed route (15:36 to 16:41): 6,402 violations after the first pass, 36 after the 20th iteration, 44 after the three antenna rounds; the ECO stage's incremental route (16:41 to 17:03) left 8. All of them lie over u_group1 at x = 506 to 545 um:

.. code-block:: text

   # 10_route_drc.rpt after the route stage, by sources (36 markers)
      8  inst:u_group1 net:net1090          8  net:VDD net:net1090
      8  net:net1067 net:net2530           3  net:net1079 net:net1083
      3  net:net1090 net:net1098           2  inst:u_group1 net:net1067
      2  net:VSS net:net1067               1  inst:u_group1 net:net2530
      1  net:VSS net:net2530
   # 11_eco_drc.rpt after the ECO (8 markers)
   Short          inst:u_group1 net:net1067   (526.58, 2593.18) - (534.78, 2594.82) TopMetal1   (x2)
   Short          net:VSS net:net1067         (526.58, 2593.18) - (534.78, 2594.82) TopMetal1   (x2)
   Metal Spacing  net:net1067 net:net2530     (521.66, 1926.14) - (523.30, 2594.82) TopMetal1   (x4)

Sign-off's routing check finds 2 TopMetal1 shorts of net1067 (ctl_spacing[22] to u_group0) with a VSS stripe of u_group1 at (530.68, 2594.00) um, and its LVS the one short of VSS with net1067 through them; it holds nets with a non-default rule to the layer's spacing, so the spacing markers against net2530 do not show there.

Cause. net2530 is the clk_fab root net, from a repeater in the channel above u_group1 (443.5, 2666.7 um) to the root buffer in the band (654.5, 1922.3 um). Like the other 29 trunk nets of the three trees, it carries the tree builder's non-default rule CTS_NDR_3, whose TopMetal1 spacing is 3.28 um, twice the layer's. Over a partition a TopMetal1 wire lies in a gap of 11.48 um between two stripes, with three tracks at 3.28 um (for this gap at x = 517.56, 520.84 and 524.12 um); a wire under the rule fits only on the middle one and then leaves no room for another. The global router counts it as one track, and put it in the gap at x = 515.10 to 526.58 um beside net1067 and net1090, with the ctl_spacing nets of the gaps beside it (net1079, net1083) full as well. The detailed router pushed the other two over the stripes. Per gcell column the global routes stayed within the free tracks of the real grid everywhere but in four columns per partition with no free track (net1063 at x = 583.2 um over u_group1 among them), which the detailed router moved to the neighbouring track without a marker.

The global route's region adjustments that were meant to close those four columns per partition closed nothing: a region one gcell wide is all first column, and the global router leaves a region's first and last column at their capacity when the adjustment is 1.0 (it scales their partial reduction by one less the adjustment). Regions reaching into the columns on either side do close them: on this run's tree (scratch global route g3, 2 threads) the overflow then rose from 3 gcells to 61, 25 of them over the partitions. Commit 31eab3c drops the regions; the global route without them (scratch g4) gives the same summary, antenna report and log as this run's.

The fix, in commit 31eab3c: before the detailed route, bridge_rule_nets gives each net under a non-default rule that crosses a partition new guides on the middle track of a gap that no other net crosses, the one adding the least wire along its pin rows. Here that moves net2530 to x = 343.72 um, about 200 um of Metal5 longer. On this run's global route (build asfe_r2: the route, ECO and finish of commit 31eab3c's flow at 6 threads, streamed with the flow's rule written out by hand):

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - asfe_r2 (commit 31eab3c's route)
   * - router markers after the route stage
     - 44 (36 before the antenna rounds)
     - 0 (0 from the first route's 7th iteration; 25 antenna nets then, 2 after three rounds)
   * - router markers after the ECO
     - 8
     - 0
   * - antenna nets after the ECO
     - 0
     - 1, margin_repeater_scan_in_0__1_net on Metal2, ratio 341.86 against 200; each of three rounds added a diode, which the router joined to the net above Metal2
   * - sign-off routing, lvs
     - fail, fail
     - pass (6 of 6), pass (11 of 11)
   * - sign-off drc, slack, electrical, clocks
     - pass
     - pass: setup +0.030 ns, hold +0.034 ns
   * - sign-off antenna
     - pass
     - fails on that one net

`signoff run signoff/asfe.toml --only routing,antenna,lvs,drc,slack,electrical,clocks` on asfe_r2 with this run's partition build, views and sign-off (build r2_signoff) gave 6 passed, antenna failed. So the rule-net bridge clears the routing and LVS misses, and the next route has one antenna net that the repair rounds do not reach; it is not yet fixed. The net runs from margin_repeater_scan_in_0__1 at (23.9, 2137.4) um to margin_repeater_scan_in_0__0/A at (26.9, 2674.1) um in the west margin, about 537 um on Metal2, and six diodes (ANTENNA_23 to ANTENNA_55) sit beside the sink, joined through Metal3, which does not protect the gate's Metal2 island. `repair_antennas -jumper_only -ratio_margin 30` on asfe_r2's ECO database, followed by a detailed route, inserted nothing and left the same violation (scratch ant_a).

Timing and clock figures of the top's sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - release run 1 (r023)
     - this run
   * - setup, slow, func and bist
     - +0.047 ns
     - +0.028 ns (u_gain_schedule's SRAM A_DOUT[19] to rdata[19]); shift +15.656 ns
   * - hold, every mode
     - +0.076 ns (fast)
     - +0.035 ns (fast, gs_access_wdata[5] to the SRAM's A_DIN[5]), +0.075 ns typical, +0.112 ns slow (adc_q[18] to u_group0/adc_data[18])
   * - electrical, clocks (clock-pin slew)
     - electrical passed, slew 156 ps on 3 TAP registers
     - both pass (28 of 28, 33 of 33), after the ECO grew test_mode's driver to sg13g2_buf_16 (2.435 ns of slew at u_group0/test_mode before it)
   * - routing, LVS
     - 5 markers and 3 shorts, 1 short
     - 2 shorts and 1 LVS short on net1067, above
   * - antenna
     - 1 net
     - passes
   * - DRC
     - passes
     - passes
   * - power on the virus, typical
     - 217.7 mW
     - 217.6 mW
   * - IR drop on the virus
     - 0.126% and 0.118%
     - 0.123% (VDD) and 0.120% (VSS) against 1.2%
   * - levels, mutants, coverage, gatesim, crossings, equiv
     - pass
     - pass
   * - record
     - failed against r019's figures
     - fails: wire length 1.2985e6 um against 1.3321e6 recorded (-2.5%), excepted endpoints 2,946 against 2,952

The record was renewed with this run's figures afterwards, with `signoff run signoff/asfe.toml --only exceptions,power,slack,routing,parasitics,placement --record` on the release's build folders (runs/signoff.csv). asfe_r2's wire length (1.2990e6 um) lies within 0.1% of them.

Own checks
----------

On the release's sign-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels, one corner per session
     - fails at the slow corner: hold -0.002 ns in every mode, adc_q[18] to u_group0/u_capture/capture_word[18] (launch clock 3.16 ns, capture clock 4.00 ns); setup +0.028 ns (func, bist), +6.678 ns (shift). Typical: setup +1.763 ns, hold +0.008 ns; fast: setup +2.353 ns, hold +0.012 ns; both pass
   * - flat sample-clock skew over 9,740 register and SRAM clock pins, against 0.7 ns
     - fails at the slow corner: 0.847 ns, from adc_q[20] (3.494 ns) to u_group1's capture buffer B A_BIST_CLK (4.341 ns); 0.484 ns typical and 0.296 ns fast pass
   * - summed IR per rail, both levels at 1.25 x virus power, against 2%
     - passes: 0.277% (VDD: 0.098% partition + 0.123% top), 0.292% (VSS: 0.114% + 0.120%)
   * - floorplan and taps
     - pass: partition utilization 55.4%, 150 band pins on free TopMetal1 tracks, channels 37.80 um, margins 60.00 um, band 419.58 um
   * - scan shift through every chain
     - passes at both levels: eight partition chains (268 cycles each), eleven top chains (chain 10 in 81 cycles, its tdo register on the falling edge), 0 of 200 bits wrong in each
   * - four-state reset
     - passes at both levels
   * - BIST on the final netlists
     - passes from BIST_CTRL (done 2,595 sample cycles later) and from the TAP (2,594), fail flags 0 in STATUS and over the TAP
   * - bench figures
     - latency 10 cycles (limit 11), the 9-cycle timing loop seen at spacings 4 and 7, throughput 14.4000 outputs per cycle (goal 14.35)
   * - hand-off views and their readback
     - pass
   * - IR pictures
     - written, one per level and rail (doc/images/ir_*.png; the partition's equal release run 1's)

The top's clock after extraction
--------------------------------

Both clock misses come from one cause: the top's own registers reach their clock earlier after extraction than on the global routes, by more than release run 1's did, while the partitions' registers do not. At the slow corner the top registers' clock arrival reads min 3.897, mean 3.984 ns on the global routes (9_global_route_summary.txt) and min 3.327, mean 3.653 ns on the finished database (final_summary.txt), and the partitions' registers move from +0.008 to +0.104 ns to +0.238 to +0.347 ns from the top mean. The tree is balanced against the partitions on the global routes, so the partitions end up late.

The clock path to adc_q[20], read on the global route (global-route parasitics) and on the finished database (the flow's extracted SPEF), both at the slow corner: the same 24 sg13g2_buf_16 stages from clk_smp through the band to the margin, 4.097 ns against 3.494 ns. Each stage is 10 to 30 ps faster on the extraction, the port net (0.179 against 0.141 pF) and the long margin net driven by wire2531 (0.538 against 0.296 ns, 0.307 against 0.212 pF at its driver) most. The global-route estimate overstates the capacitance of the top's long clock nets by about 25 to 30%, and the top's registers, on more and longer top nets than the partitions' pins, gain the most from the difference.

Not yet done: a balancing step on the extracted database (delay in front of the early top leaves, in the ECO stage) or a global-route estimate calibrated against the extraction. The scratch build asfe_r2 has the same tree and the same figures (final_summary.txt: top registers min 3.324, mean 3.653 ns), so commit 31eab3c does not change this.

Verdict
-------

Release run 2 does not sign off the top. The partition passes under the release bars. The top's routing and LVS misses are fixed in the flow (commit 31eab3c; asfe_r2 passes routing, LVS, DRC, slack, electrical and clocks) but not yet in a release run; its remaining antenna net and the clock skew after extraction are open. signoff/pending lists each with its figure.
