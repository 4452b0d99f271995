Release run 4: make signoff from a clean checkout of commit 3fb9a49
===================================================================

`make signoff` (scripts/release.sh) on a fresh clone of commit 3fb9a49, with build/ a link to an empty folder, started at 00:55 UTC. The flow and design are those of release run 3 (commit 17d4fa8, runs/r028_release_run_3.rst). The commits since change only runs/signoff.csv, which now holds release run 3's figures, and the documents. The run rebuilt both levels from their RTL to GDS, ran `signoff run --release` on both with the build folders it made, and then every own check. The log and summary are build/release/ of that clone.

Summary
-------

build/release/summary.txt of the run:

.. code-block:: text

   build_track_group          PASS (4110 s)
   signoff_track_group        PASS (1790 s)
   build_asfe                 PASS (3117 s)
   signoff_asfe               PASS (1578 s)
   floorplan_track_group      PASS (10 s)
   floorplan_asfe             PASS (5 s)
   flat_timing                PASS (770 s)
   clock_skew                 PASS (250 s)
   ir_total                   PASS (2 s)
   scan_shift_track_group     PASS (36 s)
   scan_shift_asfe            PASS (328 s)
   reset_xcheck_track_group   PASS (9 s)
   reset_xcheck_asfe          PASS (49 s)
   bist_final                 PASS (91 s)
   bench_figures              PASS (0 s)
   handoff                    PASS (44 s)
   handoff_views              PASS (25 s)
   ir_maps                    PASS (8 s)

The whole run took 2 hours 44 minutes (00:55 to 03:39 UTC): the partition's back end 69 minutes, the top's 52, the partition's sign-off 30 and the top's 26, the own checks about 17. Both levels give SIGNOFF PASS under the release bars, and every own check passes, so this is the first `make signoff` of one commit that signs off the design.

.. code-block:: text

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asfe: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       16 of 16 items passed, 0 s

The layouts repeat release run 3's. The partition's final_summary.txt and the top's equal those of release run 3 and of the scratch ECO asfe_b1 (runs/r027) line for line, and the layout and IR pictures equal the committed ones byte for byte. Every sign-off figure below is the same as in runs/r028. The global route overflowed in 3 gcells at the top, none over a partition, and in none in the partition; detailed routing ended with 0 markers at both levels.

The partition
-------------

SIGNOFF PASS, 30 checks passed, record 15 of 15.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow, func and bist
     - +0.176 ns (cfg_addr[0] to a lock detector's error_magnitude[2]); shift +11.402 ns
   * - hold, every mode
     - +0.020 ns at the fast corner (ctl_gain_kp[3] to gain_kp[3]), +0.159 ns slow
   * - clock-pin slew, typical
     - 99.5 ps against 150 ps
   * - power on the virus, typical
     - 46.8 mW, 100% of 127,258 pins annotated
   * - IR drop on the virus, against 0.4%
     - 0.098% (VDD, at clkbuf_3_6_1_g_track[2].lane_clk, 859.16, 310.41 um), 0.114% (VSS, at capture_pin_buffer_20, 590.76, 586.28 um)
   * - routing, LVS, antenna, DRC
     - clean, 590 KLayout rules
   * - mutants, coverage
     - 93.3% and 90%; 99.4% of lines and 98.5% of branches

The top
-------

SIGNOFF PASS, 31 checks passed, record 16 of 16 (excepted endpoints 2,948, as renewed from release run 3).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, slow, func and bist
     - +0.041 ns (the SRAM's A_DOUT[22] to u_gain_schedule/rdata[22]); shift +15.289 ns
   * - hold, every mode
     - +0.040 ns at the fast corner (gs_access_wdata[6] to the SRAM's A_DIN[6]), +0.128 ns typical, +0.235 ns slow (vel_word[9] to vel_word_q[9])
   * - clocks
     - 33 of 33; clock-pin slew 114.98 ps at the typical corner; port skew of clk_smp 0.088 ns at the slow corner
   * - power on the virus, typical
     - 217.8 mW, 100% of 39,230 pins annotated
   * - IR drop on the virus, against 1.2%
     - 0.124% (VDD, at clock_delay_leaf_3012862, 1570.54, 1897.07 um), 0.120% (VSS, at clkbuf_5_0_1_clk_smp_regs, 52.08, 1477.59 um), six taps per rail
   * - routing, LVS, antenna, DRC
     - clean; the partitions and the SRAM are black boxes in the top's DRC and LVS, and the antenna check does not see the partitions' inputs for want of antenna areas in their abstract
   * - mutants, coverage
     - 96.7% and 100%; 97.7% of lines and 94.8% of branches

Own checks
----------

On the release's sign-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels, one corner per session, in every mode
     - passes: slow setup +0.041 ns, hold +0.143 ns (func and bist; shift setup +6.679 ns); typical +1.800 ns and +0.072 ns; fast +2.420 ns and +0.001 ns (vel_word[9] into vel_word_q[9])
   * - flat sample-clock skew over 9,740 register and SRAM clock pins, against 0.7 ns
     - passes: 0.592 ns slow (3.727 ns at u_group2's track 3 phase[18] to 4.319 ns at u_group1's capture buffer B A_BIST_CLK), 0.387 ns typical, 0.299 ns fast
   * - summed IR per rail, both levels at 1.25 x virus power, against 2%
     - passes: 0.278% (VDD), 0.292% (VSS)
   * - floorplan and taps
     - pass: partition utilization 55.4%, channels 37.80 um, band utilization 97.0%
   * - scan shift through every chain
     - passes at both levels: eight partition chains (268 cycles each), eleven top chains, 0 of 200 bits wrong in each
   * - four-state reset
     - passes at both levels: 0 of 85 partition samples and 0 of 1,172 top samples with X or Z
   * - BIST on the final netlists
     - passes from BIST_CTRL (done 2,595 sample cycles later) and from the TAP (2,594), fail flags 0 in STATUS and over the TAP
   * - bench figures
     - latency 10 cycles (limit 11), the 9-cycle timing loop seen at spacings 4 and 7, throughput 14.4000 outputs per cycle (goal 14.35)
   * - hand-off views and their readback
     - pass
   * - IR pictures
     - written, one per level and rail, equal to the committed doc/images/ir_*.png

Report excerpts
---------------

Worst sign-off paths of the top in mode func (report.json of build/signoff/asfe); bist gives the same, and shift's setup paths are the scan ports':

.. code-block:: text

   setup/func/slow_1p08V_125C  0.041121 ns  u_gain_schedule/u_ram/u_macro/A_DOUT[22] to u_gain_schedule/rdata[22]$_DFF_PN0_/D
   setup/func/typ_1p20V_25C    1.8919 ns    vel_word[15] to vel_word_q[15]$_DFF_PN0_/D
   setup/func/fast_1p32V_m40C  2.4053 ns    vel_word[15] to vel_word_q[15]$_DFF_PN0_/D
   hold/func/slow_1p08V_125C   0.23517 ns   vel_word[9] to vel_word_q[9]$_DFF_PN0_/D
   hold/func/typ_1p20V_25C     0.12827 ns   u_sample_registers/gs_access_wdata[6]$_DFFE_PN0P_/Q to u_gain_schedule/u_ram/u_macro/A_DIN[6]
   hold/func/fast_1p32V_m40C   0.040354 ns  u_sample_registers/gs_access_wdata[6]$_DFFE_PN0P_/Q to u_gain_schedule/u_ram/u_macro/A_DIN[6]

Per-partition clk_smp arrival at the slow corner, late edge, from the flat skew check (build/release/checks/clock_skew/slow_1p08V_125C.log):

.. code-block:: text

   top              1146 sinks  min 3.883  mean 4.139  max 4.293 ns
   top SRAM            2 sinks  min 4.223  mean 4.247  max 4.271 ns
   u_group0         2144 sinks  min 3.747  mean 3.999  max 4.132 ns
   u_group0 SRAM       4 sinks  min 4.189  mean 4.218  max 4.248 ns
   u_group1         2144 sinks  min 3.818  mean 4.070  max 4.203 ns
   u_group1 SRAM       4 sinks  min 4.259  mean 4.289  max 4.319 ns
   u_group2         2144 sinks  min 3.727  mean 3.978  max 4.111 ns
   u_group2 SRAM       4 sinks  min 4.168  mean 4.198  max 4.228 ns
   u_group3         2144 sinks  min 3.791  mean 4.043  max 4.176 ns
   u_group3 SRAM       4 sinks  min 4.233  mean 4.262  max 4.292 ns

Global route congestion: the top's 9_global_route_summary.txt reads "overflow partitions 0 elsewhere 3", and the partition's reads 0.

Antenna probe across the partition edge
---------------------------------------

The top's antenna check passes without seeing the partitions' inputs, since their abstract carries no antenna areas, and the kit's antenna deck credits a diode that only a higher metal joins. The top's GDS of this run was therefore also read with a stricter copy of the kit's antenna deck, in which a diode counts for a layer only where the metal up to that layer joins it to the gate (`signoff help closing`, section ihp-sg13g2; KLayout on two spare threads). It ran all 33 antenna rules on the whole GDS (partitions, SRAMs and top, 63.4 million polygons) in about 17 minutes and reported 0 markers. The same deck on the scratch ECO asfe_b1's GDS, whose layout release run 3 repeated, also gave 0 markers.

This deck is a probe, not a project check: it has not been seen to fail on a bad input, and its result is not part of the release verdict.

Verdict
-------

`make signoff` of commit 3fb9a49 gives SIGNOFF PASS at track_group and at asfe, and every own check passes. The design is signed off at that commit, and release 1.0 describes it. The weaknesses that remain, each inside its limit, are listed in the README.
