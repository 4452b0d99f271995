Top back end, third pass
========================

Two builds of the top from synthesis, both to a finished database and stream. The first (scratch, build/asfe_v3) took the routed partition of runs/r009_partition_rebuild.rst and the flow of commit 886c10d. The second (build/asfe_v4) took the routed partition of runs/r011_partition_signoff_rc.rst and the flow of commit 214b7d5; it is the one signed off in runs/r014_top_second_signoff.rst. Both pass the stream check.

Findings and changes
--------------------

- The lock count of the rate estimator sat half in the channel above u_group1 and half in the band in runs/r010, and its nets across u_group1 carried up to 157 fF from xnor2_1 and a21oi_1 drivers (r010 extracted: -2.770 ns; sign-off on that layout: -3.457 ns, runs/r012_top_first_signoff.rst). Global placement does not keep out of placement blockages (a first try with blockages over the channels failed legalization, DPL-0036, with 15 rate-estimator and sample-register cells left in a channel), so the rows in the channels are now cut for global and detailed placement and joined again at the stitch.
- The top reads the same per-corner parasitics as sign-off (flow/common/signoff_rc.tcl), repairs setup and hold at global route after the partition-clock rebalance, and repairs antennas after detailed route when the route has no markers.
- Scratch route (v3): 86 router markers after 20 iterations, almost all within 14 um of u_group1's west edge, where nets left TopMetal1 tracks inside the partition edge for Metal5 inside the partition. TopMetal1 between each partition edge and its outermost stripe is now obstructed at the top.
- Sign-off on r010 found NW.b1 along the gain-schedule SRAM and 103.6 fF on its A_DOUT[12]: the SRAM keep-out is now 5 um and its far pins get buffers (73 on this netlist).

Stage figures (flow reports, slow setup and fast hold)
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - r010
     - v3 (scratch)
     - v4
   * - clock tree: setup, hold, flat skew estimate (slow)
     - -0.073, -, 0.432 ns
     - +0.038, +0.052, 0.439 ns
     - +0.086, +0.044, 0.426 ns
   * - global route: overflow at partitions / elsewhere
     - 378 / 109
     - 76 / 143
     - 66 / 11
   * - global route: setup, hold
     - -1.894, -0.210 ns (no timing repair)
     - -0.726 ns
     - -0.458, -0.022 ns
   * - global route: flat skew estimate (slow)
     - 0.580 ns
     - 1.008 ns
     - 1.188 ns
   * - router markers after 20 iterations
     - 355
     - 86
     - 103
   * - nets over the antenna ratio (not repaired: the route has markers)
     - 83
     - 86
     - 78
   * - finished, extracted: setup, hold
     - -2.770, -0.119 ns
     - -1.355 ns
     - -1.278, -0.019 ns
   * - finished, extracted: flat skew estimate, slow and fast
     - 0.685, -
     - -
     - 0.780, 0.473 ns

v4 at global route (congestion report by region, flow/asfe/backend.tcl overflow_by_region): 66 overflow in gcells that touch a partition and 11 elsewhere. Worst paths of the finished v4 (slow):

.. code-block:: text

    slack depth bufs  start -> end
   -1.278     9    0  u_sample_registers/search_threshold[10] -> u_rate_estimator/search_accepted_index[1]
   -0.579    21    7  u_group0 -> u_rate_estimator/locked_lanes[3]
   -0.482    20    7  u_group0 -> u_rate_estimator/locked_lanes[2]
   -0.265    13    0  u_sample_registers/search_threshold[11] -> u_rate_estimator/search_accepted_index[0]
   -0.193    23   15  u_mbist_controller/bist_hold -> u_rate_estimator/seed_weight[0]

Clock balance of v4 at global route: u_group0's pin read +0.401 ns late and u_group3's -0.428 ns early against the top mean, after 2 of u_group0's delay buffers were removed. The rebalance only removes buffers from late partitions; it adds none to early ones, and the flat estimate there read 1.188 ns. On the extracted database the spread closes to 0.780 ns (slow), still over 0.7 ns.

v4 router markers
-----------------

103 markers: 78 TopMetal1 shorts, 18 Metal5 shorts and the rest spacing, between y = 1,000 and 2,600 um, over u_group1 and u_group2. The largest group are horizontal TopMetal1 wires across the partition's stripes near its east edge at mid-height, of u_group0's sts_search_metric[4] and [5]:

.. code-block:: text

   Short  net:sts_search_metric[5] net:VDD  (1490.90, 2101.18) - (1499.10, 2102.82) TopMetal1
   Short  net:sts_search_metric[4] net:VSS  (1471.22, 2125.18) - (1479.42, 2126.82) TopMetal1

Both nets run from a partition output buffer in the channel above u_group1 (x = 733 and 739 um) straight south to the rate estimator in the band, with no repeater between. Global route had sent them east over u_group1 to x = 1,460 to 1,499 um and back, on horizontal wire where the partition leaves no horizontal capacity (these are among the 66 overflows that touch a partition), because the TopMetal1 columns above their pins were full. The partition's band-facing pins are grouped by bus (ctl_* between x = 8 and 330 um, sts_* between 348 and 720 um of the partition), while TopMetal1 offers three signal tracks in every 19.68 um gap between the partition's stripes; the 37.8 um channel leaves too few horizontal tracks to spread some 150 nets sideways before they climb. A scratch build that kept nets crossing a partition out of the repair at global route (build/asfe_v5) reached the same global route as v4 (overflow 66 and 11, setup -0.458 ns, 39 buffers on 28 nets), since no repeater sat on these nets; it was stopped and the change dropped.

Next step from this pass: place the partition's band-facing pins spread over its width, each on a free TopMetal1 track between its stripes, so that the nets of u_group0 and u_group3 drop straight over the neighbouring partition; and let the clock rebalance at global route add delay to early partitions as well as remove it from late ones. Both need the partition rebuilt from its floorplan and the top after it.
