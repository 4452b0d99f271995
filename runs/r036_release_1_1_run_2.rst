Release 1.1, run 2: make signoff from a clean checkout of commit 43922f2
========================================================================

`make signoff` (scripts/release.sh) ran on a fresh clone of commit 43922f2, with build/ a link to an empty folder, from 05:16 to 08:15 UTC on 23 December (2 hours 59 minutes). It rebuilt both levels from their RTL to GDS, ran `signoff run --release` on both with the build folders it made, and then every own check. Both levels give SIGNOFF PASS under the release bars and every own check passes, so commit 43922f2 is release 1.1. Release 1.0 is commit 3fb9a49 (runs/r029).

The flow is the one that runs/r035 settled: no optimize_mirroring in any stage, Metal4 closed over the gain-schedule SRAM before the top's global route, and the SRAM where it was. The run reproduced that record's scratch build A at both levels: the partition's sign-off figures below equal those recorded for partition A, and the top's first global route, stage reports and sign-off figures (setup, hold, cell area, timed and excepted endpoints) equal those recorded for build A's top.

Summary
-------

build/release/summary.txt of the run:

.. code-block:: text

   build_track_group          PASS (4657 s)
   signoff_track_group        PASS (1962 s)
   build_asfe                 PASS (3254 s)
   signoff_asfe               PASS (1840 s)
   floorplan_track_group      PASS (8 s)
   floorplan_asfe             PASS (4 s)
   flat_timing                PASS (708 s)
   clock_skew                 PASS (257 s)
   ir_total                   PASS (2 s)
   scan_shift_track_group     PASS (26 s)
   scan_shift_asfe            PASS (339 s)
   reset_xcheck_track_group   PASS (10 s)
   reset_xcheck_asfe          PASS (44 s)
   bist_final                 PASS (82 s)
   bench_figures              PASS (1 s)
   handoff                    PASS (37 s)
   handoff_views              PASS (21 s)
   ir_maps                    PASS (4 s)

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asfe: 31 passed; not applicable: frozen, rebuilt, faults

The partition's back end took 4657 s against 2144 s in release run 1 (runs/r034), most of it in the detailed route and its three antenna rounds. The run was the first on this machine, and its stage times were not compared one by one with the earlier run's.

The partition
-------------

SIGNOFF PASS under the release bars, 30 checks, record 15 of 15 against runs/signoff.csv.

.. code-block:: text

   slack setup/func/slow_1p08V_125C   0.12575 ns   common_spacing[8]$_DFF_PN0_/Q to g_track[1].u_lane/u_accumulator/phase[19]$_DFFE_PN0P_/D
   slack hold/func/fast_1p32V_m40C    0.000445 ns  u_bist/hold$_DFF_PN0_/Q to u_capture/u_buffer_b/u_macro/A_MEN
   slack hold/func/slow_1p08V_125C    0.11081 ns   g_track[2].u_lane/u_filter/proportional[4]$_DFFE_PN0P_/Q to spare_c01_flop_0/SCD
   clocks slew/func/typ_1p20V_25C     109.63 ps (at most 150), sts_cfg_rdata[10]$_DFF_PN0_/CLK
   ir drop/VDD                        0.1275 % (at most 0.4), 1.53 mV at clkbuf_leaf_55_g_track[0].lane_clk
   ir drop/VSS                        0.11258 % (at most 0.4), 1.35 mV at clkbuf_leaf_14_g_track[2].lane_clk
   power total                        47.28 mW on the run test=workload, mode func, corner typ_1p20V_25C
   mutants all                        96.667 % (at least 85), 29 of 30 caught
   mutants control                    95 % (at least 70), 19 of 20 caught
   coverage lines / branches          99.371 % / 98.515 % (at least 90)
   routing rules / shorts / opens     0 / 0 / 0 of 39771 signal nets
   antenna nets                       0 nets break an antenna rule

The fast-corner hold of +0.0004 ns into the capture buffer's A_MEN is positive but thin, as in runs/r035. Flat over both levels the same path reads +0.002 ns (below). Utilization is 55.8% with the spare cells, fill and decap left out (floorplan check), within 53 +- 3%.

The top
-------

SIGNOFF PASS under the release bars, 31 checks, record 16 of 16 against runs/signoff.csv.

.. code-block:: text

   slack setup/func/slow_1p08V_125C   0.28544 ns   u_gain_schedule/u_ram/u_macro/A_DOUT[15] to u_gain_schedule/rdata[15]$_DFF_PN0_/D
   slack hold/func/fast_1p32V_m40C    0.075123 ns  u_mbist_controller/bist_bg$_DFFE_PN0P_/Q to u_gain_schedule/u_ram/u_macro/A_BIST_DIN[31]
   clocks slew/func/typ_1p20V_25C     78.862 ps (at most 150), u_jtag_tap/idcode_shift[10]$_DFFE_PN0P_/CLK
   ir drop/VDD                        0.4535 % (at most 1.2), 5.44 mV at clkbuf_5_9_1_clk_smp_regs (1568.4, 1323.51)
   ir drop/VSS                        0.264 % (at most 1.2), 3.17 mV at clkbuf_5_9_1_clk_smp_regs (1568.4, 1326.39)
   power total                        221.3 mW on the run test=workload, mode func, corner typ_1p20V_25C
   mutants all                        96.667 % (at least 85), 29 of 30 caught
   mutants control                    100 % (at least 70), 20 of 20 caught
   coverage lines / branches          97.848 % / 94.948 % (at least 90)
   routing rules / shorts / opens     0 / 0 / 0 of 13502 signal nets
   lvs top/asfe                       compared 78668 instances, 13764 nets and 466 ports
   antenna nets                       0 nets break an antenna rule

The first global route overflowed in one gcell, over u_group1's south-west corner, and nowhere else. Its report (build/asfe/9_congestion.rpt):

.. code-block:: text

   violation type: Vertical congestion
   	srcs: net:request_wdata\[16\] net:net2480
   	comment: capacity:3 usage:4 overflow:1
   	bbox = (57.6000, 1922.4000) - (64.8000, 1929.6000) on Layer -

The gcell straddles u_group1's south-west corner (x = 60.0, y = 1927.8 um), 4.8 um of its width and 1.8 um of its height inside the partition, so the flow counts it over a partition. The two nets run north in the west margin's column beside the partition's edge, and the part of the gcell under the partition's obstructions and the TopMetal1 edge strip that the flow closes gives no vertical capacity. The repair round's incremental global route wrote no congestion report, and the detailed route, the ECO's clock balance and the ECO ended with 0 router markers (10_route_drc.rpt, 10_balance_drc.rpt and 11_eco_drc.rpt are empty). The router's own final congestion report of that first global route, which counts overflow on each layer once the layers are assigned, reads 0 on every layer; the congestion report file names this gcell from the router's two-dimensional grid ("on Layer -"), and the flow's overflow count reads that file:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          171388         58299           34.02%             0 /  0 /  0
   Metal3          224864         54966           24.44%             0 /  0 /  0
   Metal4          240622         30125           12.52%             0 /  0 /  0
   Metal5          277529         17195            6.20%             0 /  0 /  0
   TopMetal1         112744         15944           14.14%             0 /  0 /  0
   Total          1027147        176529           17.19%             0 /  0 /  0

Release 1.1 aims at no overflow over a partition at the first global route; that holds on every gcell but this one, which the README lists as open.

The flow's final stage summary (final_summary.txt, both levels) prints "overflow 0 at global route" as a fixed text, not as a reading; the figure of the first global route is in 9_global_route_summary.txt ("partitions 1 elsewhere 0" at the top). This is a fault of the report, listed in the README.

The top's drop rose from 0.293% in release run 1 (runs/r034) to 0.454% on VDD. Its worst cell is a register-tree clock buffer in the east margin at the die's mid-height, farthest along the stripes from the north and south straps (doc/images/ir_asfe_VDD_r036.png). It uses 38% of the top's 1.2% share. Why this build puts more current there than release run 1's was not traced.

Decap and spares
----------------

.. code-block:: text

   track_group (build/track_group/9_decap.txt)
   sg13g2_decap_8             5831    206.83 pF
   sg13g2_decap_4             1414     25.34 pF
   total                      7245    232.16 pF
   target                    232.14 pF, P/(V^2 f) at the partition's virus power of 46.8 mW, 1.2 V, 140 MHz

   asfe (build/asfe/9_decap.txt)
   sg13g2_decap_8             4092    145.14 pF
   sg13g2_decap_4              372      6.67 pF
   total                      4464    151.81 pF
   target                    151.79 pF, P/(V^2 f) at the top's own 30.6 mW (217.8 mW for the block less four partitions at 46.8 mW), 1.2 V, 140 MHz
   free sites left             93.1 %, least left in a bin 40.0 %

The block holds 4 x 232.16 + 151.81 = 1,080 pF of decap against the estimate of about 1.1 nF (232 pF a partition) in doc/plan.rst.

Spare clusters (5_spares.txt and the floorplan checks): 16 on clk_smp in the partition on its 4 by 4 grid (240 cells, 3,861 um2, 0.37% of the core); at the top 16 in the band and 4 beside the port registers on clk_smp, 2 on clk_fab and 1 on tck (345 cells, 5,550 um2). Every cluster is complete, its farthest cell 10.7 um from its centre, the port clusters at most 35.6 um from a port register, the clk_fab clusters 81.0 um from u_ahb_slave and the tck cluster 17.6 um from u_jtag_tap. The hand-off holds track_group_spares.csv (240 rows) and asfe_spares.csv (345 rows).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - this run
     - release 1.0 (runs/r029)
   * - flat timing, func, slow / typical / fast
     - setup +0.134 / +1.674 / +2.315 ns, hold +0.119 / +0.064 / +0.002 ns; the same in bist; shift setup +7.180 ns slow, hold as func
     - setup +0.041 ns slow, hold +0.001 ns fast
   * - flat fast hold on vel_word[9] to vel_word_q[9], against the top's own registers
     - +0.205 ns; the worst velocity bit is vel_word[10] at +0.124 ns
     - +0.001 ns, against the mean over all sinks
   * - flat sample-clock skew, slow / typical / fast, against 0.7 ns
     - 0.566 / 0.374 / 0.291 ns over 9,908 register and SRAM clock pins
     - 0.592 / 0.387 / 0.299 ns over 9,740 pins
   * - summed IR x 1.25, VDD / VSS, against 2%
     - 0.726% / 0.471% (partition 0.128% / 0.113%, top 0.454% / 0.264%)
     - 0.278% / 0.292%
   * - floorplan
     - partition 55.8%, band 29.8% (fill and decap left out), channels 37.80 um, margins 60.00 um, every spare cluster in place
     - partition 55.4%
   * - scan shift, four-state reset, BIST on the final netlists, bench figures
     - pass at both levels; BIST from the AHB-Lite slave and from the TAP, fail 0x000; latency 10 cycles, loop 9, throughput 14.40
     - pass
   * - hand-off views, pin antenna areas read back
     - pass; track_group.lef: ANTENNAGATEAREA on 112 pins (0.1092 to 1.4508 um2), ANTENNADIFFAREA on 118 pins; asfe.lef read back against the top's database
     - no antenna areas

The worst flat hold at the fast corner is the partition's own thin path, +0.002 ns into u_group1's and u_group2's u_capture/u_buffer_b/u_macro/A_MEN. The flat sink count grew by 168 with the spare flops.

The vel_word[9] figure comes from the flat check's own script with its func SDC at the fast corner, followed by a path report; the command was run by hand on this run's sign-off netlists and parasitics and is not part of the release script:

.. code-block:: text

   FLAT_MODE=func FLAT_CORNER=fast_1p32V_m40C FLAT_SDC_DIR=constraints/asfe ... sta -exit q.tcl
   q.tcl: source scripts/flat_timing.tcl; report_checks -path_delay min -from [get_ports vel_word[9]]

   0.0000    1.6247 v input external delay
   0.0651    1.6931 v margin_repeater_vel_word_9__2/X (sg13g2_buf_4)
   0.0790    1.7721 v wire4238/X (sg13g2_buf_8)
   0.1009    1.8729 v margin_repeater_vel_word_9__1/X (sg13g2_buf_4)
   0.0639    1.9369 v margin_repeater_vel_word_9__0/X (sg13g2_buf_4)
   0.0007    1.9375 v vel_word_q[9]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)
   ...
   0.0035    1.7742 ^ vel_word_q[9]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   -0.0921   1.7321   library hold time
             0.2054   slack (MET)

Diodes at the partition edges
-----------------------------

`make probe-edge-diodes` on this run's top (a probe, not a check): with the 298 edge diodes on 292 nets disconnected, 32 nets break the antenna ratio that break nothing with them, among them net962 and net964 (u_group0/ctl_cfg_wdata[2] and [0]) and net972 and net980 (u_group0/ctl_cfg_addr). The partitions' pin antenna areas let the top's check see these nets, and the diodes are still needed (27 such nets in runs/r032).

Sign-off record
---------------

Both records pass (15 of 15 and 16 of 16), so runs/signoff.csv is not renewed after this run. Release 1.1 moved these figures of the top, each renewed before this run: cell area (runs/r033, the spare clusters), setup slack, hold slack and wire length (runs/r034, the partitions' clock plan and the margin tracks under the grid's two-cut stacks), and the count of excepted endpoints (runs/r035, the scan stitch of this placement). The partition's rows stay release 1.0's: its cell area (486,540 um2 against 482,166 um2, the spares), slacks and wire length lie within the record's bars.

Layouts and IR maps
-------------------

doc/images/track_group_release_r036.png and doc/images/asfe_release_r036.png are this run's finished layouts, spares in blue and decap in orange. doc/images/ir_track_group_VDD_r036.png, ir_track_group_VSS_r036.png, ir_asfe_VDD_r036.png and ir_asfe_VSS_r036.png are its IR maps, written by `make ir-maps` in the release script.
