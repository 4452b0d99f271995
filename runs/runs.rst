Runs
====

One row per run that decided something. WNS and TNS are setup at the slow corner and hold at the fast corner, as reported by the flow at the stage reached. Figures before the clock tree use ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - first synthesis
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 35,756 partition cells, 7,848 top cells
     - r001_first_synthesis.rst
   * - partition placement 1
     - track_group
     - placed
     - -0.193
     - -16.66
     - -0.215
     - n/a
     - n/a
     - 50.7%
     - r002_partition_placement.rst
   * - partition placement 3
     - track_group
     - placed
     - -0.356
     - -20.75
     - -0.211
     - n/a
     - n/a
     - 51.8%
     - r002_partition_placement.rst
   * - partition placement 6
     - track_group
     - placed
     - +0.159
     - 0
     - -0.218
     - 0 (trial global route)
     - n/a
     - 51.8%, 542,884 um2 of cells and macros
     - r002_partition_placement.rst
   * - top placement 1
     - asfe
     - placed
     - -1.937
     - -4.381
     - -0.89
     - n/a
     - n/a
     - 8,717 cells
     - r003_top_placement.rst
   * - top placement 4
     - asfe
     - placed
     - +0.041
     - 0
     - -0.248
     - n/a
     - n/a
     - 8,716 cells, band about 20%
     - r003_top_placement.rst
   * - early IR
     - both
     - placed
     - 
     - 
     - 
     - 
     - 
     - top 0.54% and 0.56%, partition open
     - r004_early_ir.rst
   * - partition sign-off 1
     - track_group
     - GDS, whole sign-off run
     - +0.104
     - 0
     - +0.014
     - 0
     - 0
     - 54.15%, 468,835 um2 of cells, 38,334 placed
     - r005_partition_first_signoff.rst
   * - partition sign-off 2
     - track_group
     - GDS, whole sign-off run
     - +0.080
     - 0
     - +0.015
     - 0
     - 0
     - 54.15%, 468,968 um2 of cells
     - r006_partition_second_signoff.rst
   * - top placement, clean checkout
     - asfe
     - placed
     - +0.003
     - 0
     - -0.244
     - n/a
     - n/a
     - 4,469,661 um2 design area with macros
     - r003_top_placement.rst
   * - top back end 1
     - asfe
     - clock tree (global route not finished)
     - -0.175
     - -0.322
     - +0.046
     - 218 at global route
     - n/a
     - 11,439 cells, 19.9% of the core less macros
     - r008_top_back_end.rst
   * - partition sign-off 3, rebuilt at 0359abe
     - track_group
     - GDS, whole sign-off run
     - -0.073
     - -0.276
     - +0.022
     - 0
     - 0
     - 54.19%, 469,215 um2 of cells, 38,541 placed
     - r009_partition_rebuild.rst
   * - top back end 2, global route
     - asfe
     - global route
     - -2.465
     - -40.72
     - -0.117
     - 260 at partitions, 5 elsewhere
     - n/a
     - 515 partition diodes
     - r010_top_back_end_2.rst
   * - top back end 3, commit ce88e67
     - asfe
     - detailed route stopped at 20 iterations
     - -1.894 (global route)
     - -55.22 (global route)
     - -0.210 (global route)
     - 378 at partitions, 109 elsewhere
     - 355 router markers
     - 306 partition diodes, 176 partition output buffers
     - r010_top_back_end_2.rst
   * - partition sign-off 4, sign-off parasitics and timing ECO, commit 1a9a4d6
     - track_group
     - sign-off
     - -0.239
     - -5.633
     - +0.036
     - 0
     - 0 (sign-off DRC and router)
     - 54.4%, 471,465 um2 of cells, 38,666 placed
     - r011_partition_signoff_rc.rst
   * - top sign-off 1, on the layout of r010
     - asfe
     - sign-off
     - -3.457
     - -83.92
     - -0.152
     - n/a
     - 363 router markers, 47 DRC
     - 221,351 um2 of cells
     - r012_top_first_signoff.rst
   * - top back end 4, scratch (build/asfe_v3), commit 886c10d
     - asfe
     - finished
     - -1.355
     - -4.847
     - 
     - 76 at partitions, 143 elsewhere
     - 86 router markers
     - channels closed to placement
     - r013_top_back_end_3.rst
   * - top back end 5, commit 214b7d5
     - asfe
     - finished
     - -1.278
     - -4.028
     - -0.019
     - 66 at partitions, 11 elsewhere
     - 103 router markers
     - 231,610 um2 of cells, 73 SRAM pin buffers
     - r013_top_back_end_3.rst
   * - top sign-off 2, on back end 5, commit e8c02a9
     - asfe
     - sign-off
     - -1.278
     - -4.03
     - -0.019
     - n/a
     - DRC clean; 107 router rule markers, 27 shorts
     - 231,610 um2 of cells
     - r014_top_second_signoff.rst
   * - partition build 1, RTL 22c86ba
     - track_group
     - extracted, before the ECO
     - +0.219
     - 
     - -0.020
     - 0
     - 0 router markers
     - 414,883 um2 after synthesis
     - r015_partition_timing_rewrite.rst
   * - partition build 2, RTL d4f2fe0
     - track_group
     - finished
     - +0.076
     - 0
     - +0.012
     - 0
     - 0 router markers
     - 55.4%
     - r015_partition_timing_rewrite.rst
   * - partition sign-off 3, on build 2
     - track_group
     - sign-off
     - +0.0763
     - 0
     - +0.0198
     - n/a
     - DRC clean; one pin 301.9 fF over 300 fF
     - 55.4%
     - r016_partition_signoff_3.rst
   * - top back end 4 trial (asfe_t1), thirty rip-up rounds
     - asfe
     - global route
     - 
     - 
     - 
     - 577 at partitions, 108 elsewhere
     - 
     - 
     - r018_top_back_end_4.rst
   * - top back end 4 (asfe_t2), flow 920b212
     - asfe
     - finished
     - -0.710
     - -1.785
     - -0.003
     - 464 at partitions, 37 elsewhere (five rounds)
     - 44 router markers
     - 226,129 um2 of cells
     - r018_top_back_end_4.rst
   * - top sign-off 3, on back end 4
     - asfe
     - sign-off
     - -0.710
     - -1.785
     - -0.003
     - n/a
     - DRC clean; 44 router markers, 10 shorts, 1 LVS short
     - 226,129 um2 of cells
     - r019_top_signoff_3.rst
   * - partition sign-off 4, build 2 with the capacitance ECO
     - track_group
     - sign-off, SIGNOFF PASS
     - +0.1755
     - 0
     - +0.0198
     - n/a
     - DRC clean
     - 55.4%
     - r017_partition_cap_eco.rst
   * - top back end 5 (asfe_t3), slew limit 0.6 ns, long wires 2000 um
     - asfe
     - finished
     - -0.040
     - -0.074
     - +0.003
     - 85 at partitions, 49 elsewhere
     - 57 router markers
     - 245,768 um2 of cells
     - r020_top_back_end_5.rst
   * - top back end 6 (asfe_t4), margin repeater chains, cells kept off the partitions, local clock clusters
     - asfe
     - detailed route
     - -0.126 (global route)
     - -2.067 (global route)
     - +0.097 (global route)
     - 68 at partitions, 77 elsewhere
     - 24 router markers
     - 224,568 um2 of cells
     - r021_top_back_end_6.rst
   * - top back end 7 (asfe_t5), band logic kept in the band, register groups balanced on the global routes
     - asfe
     - finished, flow's extraction
     - +0.047
     - 0.000
     - +0.076
     - 13 at partitions, 21 elsewhere
     - 28 router markers after antenna rounds and ECO
     - 226,530 um2 of cells
     - r022_top_back_end_7.rst
   * - release run 1, make signoff from a clean checkout of 23aaa77
     - both
     - sign-off and own checks
     - +0.176 (track_group), +0.047 (asfe)
     - 0.000
     - +0.020 (track_group), +0.076 (asfe)
     - 
     - DRC clean; asfe: 5 markers, 3 shorts, 1 LVS short
     - 55.4% partition utilization
     - r023_release_run_1.rst
   * - power virus and IR at both levels, from release run 1
     - both
     - sign-off
     - 
     - 
     - 
     - 
     - 
     - 46.8 mW and 217.7 mW
     - r024_power_virus_and_ir.rst
   * - top back end 8 (scratch builds asfe_x1 to asfe_x6): TopMetal1 for the global router, bridges, antennas on the global routes, test-clock leaves split, hold, clock-driver and test_mode slew steps in the ECO
     - asfe
     - finished and streamed (asfe_x5), sign-off checks on it
     - +0.041
     - 0.000
     - +0.044
     - 61 gcells at the first global route
     - 0 router markers, 0 antenna nets; sign-off: slack passes, electrical fails on test_mode's slew (2.569 against 2.507 ns)
     - 227,092 um2 of cells (asfe_x2)
     - r025_top_back_end_8.rst
   * - release run 2, make signoff from a clean checkout of a328f42
     - both
     - sign-off and own checks
     - +0.176 (track_group), +0.028 (asfe)
     - 0.000
     - +0.020 (track_group), +0.035 (asfe)
     - 3 gcells, none over a partition
     - track_group SIGNOFF PASS; asfe: 2 shorts and 1 LVS short on net1067 beside the clk_fab root net; flat skew 0.847 ns and flat hold -0.002 ns at the slow corner
     - 55.4% partition utilization
     - r026_release_run_2.rst
   * - scratch route asfe_r2: commit 31eab3c's route, ECO and finish on release run 2's global route, sign-off checks on it
     - asfe
     - finished and streamed
     - +0.030
     - 0.000
     - +0.034
     - 3 gcells (the same global route)
     - 0 router markers; routing, LVS, DRC, slack, electrical, clocks pass; 1 antenna net (341.86 against 200)
     - 
     - r026_release_run_2.rst
   * - scratch ECO asfe_b1: clock balance on the extracted route, then the timing repair, on asfe_r2's routed database
     - asfe
     - ECO
     - +0.036 (flow estimate after the ECO)
     - 0.000
     - +0.040
     - n/a
     - 0 router markers after the balance and after the repair; flat estimate 0.453 ns at the slow corner on the finished database (0.802 before); sign-off: slack, clocks, routing, antenna, electrical, LVS pass
     - 
     - r027_clock_balance_eco.rst
   * - scratch placement asfe_p0 and asfe_p1: margin repeaters sg13g2_buf_4 against sg13g2_buf_8, from release run 2's global placement
     - asfe
     - global route
     - 
     - 
     - 
     - 0 and 3 (buf_4), 42 and 39 (buf_8) over and beside the partitions
     - 
     - 
     - r027_clock_balance_eco.rst
   * - release run 3, make signoff from a clean checkout of 17d4fa8
     - both
     - sign-off and own checks
     - +0.176 (track_group), +0.041 (asfe)
     - 0.000
     - +0.020 (track_group), +0.040 (asfe)
     - 3 gcells, none over a partition
     - track_group SIGNOFF PASS; asfe SIGNOFF FAIL on the record alone (excepted endpoints 2,948 against 2,946 committed), every other check and every own check passes; flat skew 0.592 ns slow
     - 55.4% partition utilization
     - r028_release_run_3.rst
   * - sign-off of release run 3's top build folders again, --release, from a clean clone of b420915 (renewed record)
     - asfe
     - sign-off
     - +0.041
     - 0.000
     - +0.040
     - 
     - SIGNOFF PASS, 31 passed, record 16 of 16
     - 226,600 um2 of cells
     - r028_release_run_3.rst
   * - release run 4, make signoff from a clean checkout of 3fb9a49
     - both
     - sign-off and own checks
     - +0.176 (track_group), +0.041 (asfe)
     - 0.000
     - +0.020 (track_group), +0.040 (asfe)
     - 3 gcells at the top, none over a partition
     - SIGNOFF PASS at track_group and at asfe, every own check passes; flat skew 0.592 ns slow; release 1.0
     - 55.4% partition utilization
     - r029_release_run_4.rst
   * - flow history, the runs and figures behind the flow scripts' steps, gathered from r002 to r027
     - both
     - none, no new run
     - 
     - 
     - 
     - 
     - 
     - 
     - r030_flow_history.rst
   * - stuck SRAM cell in the bench's BIST run, function checks of fb7d82d against 2460195
     - both
     - function checks
     - 
     - 
     - 
     - 
     - mutants caught, partition 30 of 30 and 19 of 20 (29 and 18 before), top 29 of 30 and 20 of 20 (unchanged)
     - 
     - r031_stuck_sram_cell.rst
   * - scratch run of the hardening (spares, decap, pin antenna areas), make signoff from a clean checkout of ef6aa4d
     - both
     - sign-off and own checks
     - +0.188 (track_group), +0.071 (asfe)
     - 0.000
     - +0.014 (track_group), +0.037 (asfe)
     - 25 gcells over a partition and 8 elsewhere at the top's first global route
     - partition SIGNOFF PASS; top fails its record alone; own checks pass; flat skew 0.667 ns slow
     - 55.8% partition utilization
     - r032_hardening_scratch_run.rst
   * - top rebuilt on the FIRM-spare partition with two-cut grid via stacks and the partitions' clock plan in the ECO (scratch, from the grid stage)
     - asfe
     - finished layout, sign-off parasitics, slack and clocks, flat checks
     - +0.310
     - 0.000
     - +0.045
     - 0 gcells over a partition and 1 elsewhere at the first global route (21 and 9 before)
     - flat skew 0.596 / 0.382 / 0.296 ns (release 1.0: 0.592 / 0.387 / 0.299)
     - runs/signoff.csv: top cell area and excepted endpoints renewed
     - r033_margin_tracks_and_partition_clock.rst
   * - release 1.1, run 1: make signoff from a clean checkout of 7d90a30
     - both
     - sign-off under --release and own checks
     - +0.068 (track_group), +0.278 (asfe)
     - 0.000
     - +0.029 (track_group), +0.042 (asfe)
     - first global route at the top: no overflow; 26 router markers left over the SRAM's pin edge
     - partition SIGNOFF PASS; top SIGNOFF FAIL in routing, drc, lvs and record; own checks pass; flat skew 0.608 ns slow; builds found not to repeat (mirroring in the partition's clock-tree stage)
     - top IR 0.293% with two-cut stacks
     - r034_release_1_1_run_1.rst
   * - repeatable builds and the route over the SRAM (scratch builds A, B and T1 to T3, trials k1 to k6)
     - both
     - sign-off under --release (partition A, top A), routed trials
     - +0.126 (track_group), +0.285 (asfe)
     - 0.000
     - +0.0004 (track_group), +0.075 (asfe)
     - top A: 1 gcell over a partition (u_group1's south-west corner), 0 elsewhere; 0 router markers at every stage
     - two builds equal in every layout; Metal4 closed over the SRAM kept; the SRAM channel trial routed clean but failed setup by 0.208 ns and was dropped
     - runs/signoff.csv: top excepted endpoints 2938
     - r035_repeatable_builds_and_sram_route.rst
   * - release 1.1, run 2: make signoff from a clean checkout of 43922f2 (release 1.1)
     - both
     - sign-off under --release and own checks
     - +0.126 (track_group), +0.285 (asfe)
     - 0.000
     - +0.0004 (track_group), +0.075 (asfe)
     - top: 1 gcell over u_group1's south-west corner at the first global route (0 on every layer in the router's own report); 0 router markers at every stage
     - SIGNOFF PASS at both levels; every own check passes; flat skew 0.566 ns slow; vel_word[9] hold +0.205 ns; 32 nets still need the edge diodes
     - decap 232.16 pF a partition, 151.81 pF at the top; 55.8% partition utilization
     - r036_release_1_1_run_2.rst
   * - top IR rise from release 1.1 run 1 to run 2, traced on run 2's sign-off files
     - asfe
     - none, no new run
     - 
     - 
     - 
     - 
     - worst VDD drop 5.44 mV (r036) against 3.52 mV (r034): one east-margin rail carries 101.6 uA (a level-5 tree buffer, a leaf buffer and four of its delay cells) through its one two-cut VDD stack, about 42 ohm
     - 
     - r037_top_ir_rise.rst
   * - revision 2 by a metal-only ECO on release 1.1's top (scratch, on r036's routed top)
     - asfe_eco1
     - ECO stage to sign-off inputs; sign-off --only frozen, equiv, rtl, structure, crossings, timing
     - +0.249
     - 0.000
     - +0.0044 (lock_history[8])
     - 0 router markers outside the branch cut-outs (76 between a branch and its own net)
     - equiv, rtl, structure, crossings and timing pass; frozen passes with the renamed flops excepted; 67 spares used, 139 nets changed, 9 masks changed (Metal1 to Metal5, Via1 to Via4)
     - no cell added, moved or resized
     - r038_metal_only_eco_scratch.rst
   * - revision 2 with the repairs, scratch builds of 7b751b1, d6aab5e and 0a4bb04
     - both
     - GDS; sign-off with --record on build 1, --only clocks on build 3
     - +0.198 (track_group), +0.299 (asfe, flow)
     - 0.000
     - +0.0166 (track_group), +0.031 (asfe, flow)
     - top: 0 over the partitions, 7 gcells elsewhere at the first global route
     - build 1: top clock-pin slew 369.78 ps on 33 clk_fab pins; build 2 (leaf buffers after the tree): 19 shorts over the gain-schedule SRAM; build 3 (leaf buffers in the ECO): 0 markers, slew 74.9 ps
     - partition 37,890 synthesized cells, 493,526 um2; top 237,157 um2
     - r039_repairs_scratch_builds.rst
   * - release 1.2, run 1: make signoff from a clean checkout of 0a4bb04
     - both
     - sign-off under --release and own checks
     - +0.198 (track_group), +0.314 (asfe)
     - 0.000
     - +0.0166 (track_group), +0.031 (asfe)
     - top: 0 over the partitions, 7 gcells elsewhere at the first global route; 0 router markers
     - SIGNOFF PASS at both levels; floorplan checks fail (partition utilization 56.5%, clk_fab spare clusters 407 and 409 um from the slave's centre); every other own check passes; flat skew 0.515 ns slow; summed IR 0.747%
     - partition 493,526 um2 of cells, 56.5% utilization; top 237,157 um2
     - r040_release_1_2_run_1.rst
   * - floorplan trials: partition area measures; the slave in the band (scratch builds)
     - both
     - final
     - -0.076 (track_group with the summed squares), +0.293 (asfe)
     - 
     - +0.005 (track_group), +0.029 (asfe)
     - top: 158 gcells (85 over a partition) with the slave piled in the band's north-west corner, 0 with it kept out of the margins
     - not signed off
     - partition 56.2% utilization with the measures, 56.5% without
     - r041_floorplan_trials_and_release_run_2.rst
   * - release 1.2, run 2: make signoff from a clean checkout of 2bdb7ae
     - both
     - sign-off under --release and own checks
     - +0.198 (track_group), +0.293 (asfe)
     - 0.000
     - +0.0166 (track_group), +0.029 (asfe)
     - top: 0 at the first global route
     - track_group SIGNOFF PASS; asfe SIGNOFF FAIL (3 TopMetal1 shorts over the gain-schedule SRAM, 1 antenna net on a margin chain, excepted endpoints 2898 against 2918); floorplan_asfe passes, floorplan_track_group fails (56.5%)
     - partition 56.5% utilization
     - r041_floorplan_trials_and_release_run_2.rst
   * - partition area measures, the slave in the band with the SRAM mirrored, and the candidate build (scratch builds)
     - both
     - GDS; sign-off with --record on the candidate
     - +0.029 (track_group, flow), +0.069 (track_group, sign-off), +0.206 (asfe, flow)
     - 0.000
     - +0.045 (track_group, flow), +0.0214 (track_group, sign-off), +0.039 (asfe, flow)
     - top: 1 gcell over the partitions and 37 elsewhere at the first global route (36 of them the clk_smp port net over the SRAM); 0 router markers
     - track_group SIGNOFF PASS; floorplan checks pass at both levels (55.9%; clk_fab spares 20.5 um from the slave's logic)
     - partition 585,893 um2 with macros, 55.9% utilization (r040: 56.5%)
     - r042_area_slave_sram_and_release_run_3.rst
   * - release 1.2, run 3: make signoff from a clean checkout of 820495b
     - both
     - sign-off under --release and own checks
     - +0.069 (track_group), +0.278 (asfe)
     - 0.000
     - +0.0214 (track_group), +0.039 (asfe)
     - top: 1 gcell over the partitions and 37 elsewhere at the first global route; 0 router markers
     - SIGNOFF PASS at both levels; every own check passes (partition utilization 55.9%, clk_fab spares 20.5 um from the slave); flat skew 0.535 ns slow; summed IR 0.682%
     - partition 486,916 um2 of cells, 55.9% utilization; top 240,205 um2
     - r042_area_slave_sram_and_release_run_3.rst
   * - release 1.2 built again: make signoff from a clean checkout of 820495b, the edge-diode probe and the top's worst IR cell
     - both
     - sign-off under --release and own checks
     - +0.069 (track_group), +0.278 (asfe)
     - 0.000
     - +0.0214 (track_group), +0.039 (asfe)
     - as r042
     - SIGNOFF PASS at both levels, every own check passes, figures and pictures equal to r042's; 34 nets need the edge diodes; the top's worst VDD rail carries 133.7 uA through one stack
     - as r042
     - r043_release_1_2_rebuild_edge_diodes_and_top_ir.rst
