Repeatable builds and the route over the gain-schedule SRAM
===========================================================

Scratch builds between release 1.1's first and second release runs, on 23 December. They answer the two items that runs/r034 left open: builds that do not repeat, and the knot of router markers over the gain-schedule SRAM's south pin edge. The flow they settled on is commit 4c4cc10 (with the record renewed in 43922f2), which release run 2 builds from a clean checkout.

Builds that repeat
------------------

Cause
~~~~~

optimize_mirroring (OpenROAD's detailed placer) collects every net's pin box in a hash map keyed by the net's memory address, sorts the boxes by length with no tie-break, and then takes the candidate cells in that order, each one flipped when that does not lengthen its nets. A flip changes the boxes that later candidates see, so the order decides the result where two candidates share a net and tie. The order follows memory addresses, which differ from run to run.

Runs of the partition's clock-tree stage on one 7_stitch.odb at 6 threads, with the stage's optimize_mirroring:

.. code-block:: text

   runs b1, b2, b4            8_cts.odb md5 85870b74...
   runs b3, c1, c2            8_cts.odb md5 9cb5a85a...
   with address randomization off (setarch -R):
   runs d1, d2                8_cts.odb md5 9cb5a85a...
   runs d3, d4                8_cts.odb md5 85870b74...
   without optimize_mirroring:
   runs a1, a2                8_cts.odb md5 df2911dc...

Turning off address randomization does not fix the order, since the stage's threads also allocate memory in an order that varies. optimize_mirroring is therefore left out of all six stages that ran it (the partition's place, stitch and clock-tree stages and the top's), each with a one-line comment saying why.

Check
~~~~~

- Partition, two builds from empty build folders (A and B, commit 105f8bb's partition flow, which 4c4cc10 keeps): 2_floorplan.odb to 8_cts.odb, 10_route.odb, 11_eco.odb and final.odb are equal byte for byte, and so are final.def, the abstract LEF and the three Liberty views. 9_global_route.odb differs in its bytes while its DEF, every net's guides and every stage report are equal. final.gds differs only in the dates of its header records (the bytes at offsets 22 and 34 and the structures' dates).
- Top, two builds of 105f8bb on partition A (T1 and T2): every stage database up to 8_cts.odb and 10_route.odb is equal byte for byte, final.def and every report are equal, and 1_synth.v differs only in the source paths of its attributes (the two clones lie in different folders).
- Top of 4c4cc10 on partition A (T3): 5_spares.odb, 6_placed.odb, 7_stitch.odb, 8_cts.odb, 10_route.odb and final.def equal those of build A's top (commit 7468c95, the same flow without the spare keep-out of commit 4c4cc10, which moves no cluster here).

So the release run's layouts can be predicted from a scratch build of the same commit, and a figure recorded from such a build holds in the next.

Cost
~~~~

On the partition the flow's slow setup at the clock-tree stage reads +0.053 ns (+0.063 ns with the mirroring, release run 1) and -0.134 ns at the global route (-0.186 ns). Partition A's sign-off: SIGNOFF PASS under the release bars, 30 checks, setup +0.126 ns (release run 1: +0.068 ns), hold +0.0004 ns, 47.29 mW, IR 0.128%, utilization 55.8%, wire length 1,359,699 um, record 15 of 15. The hold figure is positive but thin: u_bist/hold into u_capture/u_buffer_b's A_MEN at the fast corner, in every mode.

.. code-block:: text

   u_bist/hold$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)                      0.7772
   u_bist/hold$_DFF_PN0_/Q                                           1.0355
   u_capture/u_buffer_b/_5_/Y (sg13g2_nor2_2)                         1.1403
   u_capture/u_buffer_b/u_macro/A_MEN                                1.1406   data arrival
   u_capture/u_buffer_b/u_macro/A_CLK                                0.9472
   clock uncertainty 0.0500, library hold time 0.1429                1.1402   data required
                                                                     0.0004   slack (MET)

The route over the gain-schedule SRAM
-------------------------------------

What runs over it
~~~~~~~~~~~~~~~~~

A query of k1's routed top (release run 1's placement, below) listed 235 signal nets with wires over the SRAM's box (578.88 to 995.52 um by 1666.98 to 1785.76 um), 69 of them on Metal4 or TopMetal1 and 62 running north to south on TopMetal1. Those 69 are 20 of the read-data nets from the SRAM pin buffers at its south edge to the u_gain_schedule read-data registers, which the placer put above the SRAM (y = 1794 to 1820 um), 9 other nets of the SRAM's wrapper, 16 rate-estimator nets, 7 sample-register nets and top-level nets such as gs_rdata. Over the SRAM, Metal2 and Metal3 are the SRAM's own, Metal5 carries the grid's straps and runs east to west, and the SRAM's Metal4 holds its supply stripes every 11.24 um with blockages between them. The global router's capacity and usage over the SRAM read 15 of 15 on Metal4 in every gcell (closed) and 4 of 4 or 5 of 5 on TopMetal1 (full). The detailed router still used the Metal4 gaps: 54 of release run 1's 75 markers were on Metal4, most of them shorts against the SRAM's VDD stripes.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - build
     - change
     - first global route overflow (partitions / elsewhere)
     - detailed route markers
   * - k1: release run 1's top from its 8_cts.odb
     - Metal4 closed over the SRAM by an obstruction
     - 0 / 0
     - 2 (was 75): a TopMetal1 short of gs_rdata[9] with u_gain_schedule/ram_dout[10] at x = 700.4 um, y = 1701.9 to 1731.2 um
   * - k2: runs/r033's top from its 8_cts.odb
     - the same
     - 0 / 1
     - 6 (was 0): gs_rdata[14] on Metal4 into the obstruction and the SRAM's VSS at x = 714.6 um, y = 1667.0 to 1684.3 um, and a TopMetal1 short of gs_rdata[9] with u_sample_registers/net654
   * - k3, k4: the same tops
     - Metal4 closed and TopMetal1 over the SRAM cut to 30% for the global router
     - 0 / 2 and 0 / 1, at the SRAM's west edge and along its pin row, where the detoured nets meet
     - not routed
   * - k5, k6: rebuilt from the floorplan on release run 1's and r033's partitions (4 threads)
     - Metal4 closed, and the SRAM moved up to 40 um below u_group1 with no rows above it
     - 2 / 1
     - 0 and 0 after the antenna rounds
   * - T1, T2: rebuilt on partition A (105f8bb, 6 threads)
     - the same
     - 2 / 3
     - 0 at the route, the clock balance and the ECO
   * - A: built with the partition (7468c95, 6 threads)
     - Metal4 closed, the SRAM where it was
     - 1 / 0
     - 0 at the route, the clock balance and the ECO

The first build with the channel (k5, k6) stopped in detailed placement: the two clk_fab spare clusters, whose target lay in the channel, had both been moved to one point. Commit 105f8bb made a placed cluster keep the later ones out.

The channel routed clean three times, but T1's sign-off failed setup at the slow corner in func and bist, by 0.208 ns on 4 of 3,236 endpoints (0.313 ns in all):

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.20833 ns (at least 0), u_group1/sts_integ_sum[2]
     to u_rate_estimator/integ_total[9]$_DFF_PN0_/D; 4 of 3236 endpoints miss, by 0.3127 ns in all

u_group1's sts_integ_sum pins lie at x = 740 to 957 um, over the SRAM's span. With no cells above the SRAM, their nets reach the integrator sum round the SRAM: the flow's first global route read -0.638 ns on that path (release run 1's top: -0.134 ns at worst), and the repair added chains of sg13g2_buf_1 (448 rebuffer cells against 225 in release run 1's top). Commit 4c4cc10 therefore puts the SRAM back where it was and keeps Metal4 closed over it.

Build A's top is what the release run rebuilds (its T3 check above). Its first global route overflows in one gcell over a partition, at u_group1's south-west corner (x = 57.6 to 64.8 um, y = 1922.4 to 1929.6 um, vertical, request_wdata[16] and net2480), where the margin's column meets the partition's edge; the detailed route ends with 0 markers. k1 and k2 show that the closure alone does not clear every build of the flow over the SRAM; with repeatable builds that decides the build in hand, not the flow.

Sign-off of build A's top
-------------------------

`signoff run signoff/asfe.toml --release` on build A's top and partition (its own --out): setup +0.285 ns, hold +0.075 ns, slack, routing, antenna, electrical, clocks, corners, IR, bench, mutants, coverage, gate simulation, equivalence and structure pass. drc, lvs, levels and record fail for a reason of this scratch run: the other top builds (T1 to T3) took partition A by a link and their stream rule wrote its final.gds again, whose header dates then no longer matched the partition's sign-off. The top's sign-off then judged the partition's inside (4,096 metal1_pin_Offgrid markers, "nothing shows that this macro is clean" in LVS, levels) and left its power out of the top's (32.15 mW). In a release run each level is streamed once and signed off as built.

Record after the run
--------------------

The record read 14 of 16: power (the partition's power missing, above) and excepted_endpoints, 2938 against the 2934 recorded from release run 1. `signoff run --only exceptions --record` on build A's top wrote exceptions 24, excepted_endpoints 2938 and max_delays_ns 47.14 to runs/signoff.csv (commit 43922f2); 2938 follows the scan stitch of this placement. Every other top figure lies within the record's bars (setup 0.285 against 0.278, hold 0.075 against 0.042, wire length 1,279,400 um against 1,266,310 um, cell area 235,019 um2 against 230,745 um2, 14,453 timed endpoints against 14,313), and the partition's record passed 15 of 15, so nothing else was renewed.

Layout
------

doc/images/asfe_sram_channel_trial_r035.png is T1's finished top with the SRAM moved up and the empty channel above it, the trial that was left out. The layouts of the flow kept are those of release run 2.
