r043: release 1.2 built again, the edge-diode probe, and the top's worst IR cell
================================================================================

`make signoff` ran from a clean checkout of commit 820495b (release 1.2) with build/ a link to an empty folder, from 22:10 to 00:22 UTC, 2 hours 12 minutes. For its first 32 minutes it ran beside `.ci/run` on a clean checkout of 97ba9e2, which slowed the partition's back end (3,300 s against 1,373 s for the top's in r042's release run). The run answers two items that release 1.2 left open: the edge-diode probe, and the cause of the top's worst VDD drop. No flow stage or check was changed.

Release run
-----------

.. code-block:: text

   build_track_group          PASS (3300 s)
   signoff_track_group        PASS (1791 s)
   build_asfe                 PASS (1905 s)
   signoff_asfe               PASS (1922 s)
   floorplan_track_group      PASS (5 s)
   floorplan_asfe             PASS (3 s)
   flat_timing                PASS (556 s)
   clock_skew                 PASS (202 s)
   ir_total                   PASS (2 s)
   scan_shift_track_group     PASS (27 s)
   scan_shift_asfe            PASS (291 s)
   reset_xcheck_track_group   PASS (5 s)
   reset_xcheck_asfe          PASS (34 s)
   reset_skew                 PASS (20 s)
   bist_final                 PASS (60 s)
   bench_figures              PASS (1 s)
   handoff                    PASS (33 s)
   handoff_views              PASS (21 s)
   ir_maps                    PASS (5 s)

   SIGNOFF PASS track_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS asfe: 31 passed; not applicable: frozen, rebuilt, faults

The run reproduced release run 3 (runs/r042). The sign-off figures are equal at both levels: track_group setup +0.069156 ns, hold +0.021376 ns, 44.629 mW; asfe setup +0.27804 ns, hold +0.039054 ns, 209.94 mW, excepted endpoints 2896. The flat timing (func: +0.078 / +0.192 ns slow, +1.538 / +0.104 ns typical, +2.298 / +0.039 ns fast), the flat skew (0.283 ns fast) and the summed IR (0.852% and 0.494% at 1.25 x) are the same. Both layout pictures and all four IR pictures are equal byte for byte to the ones committed from r042 (doc/images/*_r042.png), so no picture is added.

Hand-off stream SHA-256 (build/handoff/*/MANIFEST.tsv): asfe.gds 4b9d83c4cef05f51ad37621c711d307f14bd0d7d022f5086fdac02f9f79331ac, track_group.gds 0d1cbc033721834ed21e097ae7b2032d2b851dec756ce623024f91fba3a4ffc9.

Edge diodes
-----------

`make probe-edge-diodes CHECKS=build/probe` on this run's top (build/asfe/final.odb, a probe, not a check), at two threads:

.. code-block:: text

   track_group signal pins with antenna areas: 230 of 230, from the database
   edge diodes disconnected: 304 on 298 nets
   violating nets with the edge diodes: 0
   violating nets without them: 34
   nets that break the ratio only without them: 34

The 34 nets (build/probe/edge_diodes/needed_nets.txt; the log names the first 30) run from the band into the partitions: 16 configuration write-data and address bits of u_group0 and u_group3 (ctl_cfg_wdata, ctl_cfg_addr), 9 spacing bits of u_group0, u_group2 and u_group3 (ctl_spacing), 5 loop-gain bits of u_group0 (ctl_gain_kp, ctl_gain_ki), u_group0's rst_smp_n, u_group3's scan_in[4], the scan_en net of u_group0 and u_group1, and the test_mode net of all four partitions. Without the diodes their cumulative Metal4 area ratios lie between 207.01 (net1077, u_group0/ctl_cfg_wdata[5]) and 5,627.91 (net907, u_group2/ctl_spacing[21]) against 200. Release 1.2's layout needs the edge diodes, as release 1.1's did (32 nets, runs/r036).

The top's worst VDD cell
------------------------

Read from this run's sign-off of the top (build/signoff/asfe: ir/VDD.current.csv, ir/VDD.voltage.csv, ir/VSS.current.csv, power/instances.tsv) and from build/asfe/final.odb in OpenROAD; the commands were typed, not committed, and no check or flow stage was run for it.

The worst VDD cell, u_rate_estimator/clock_delay_leaf_6413200 (sg13g2_buf_4, 1.193094 V, 6.906 mV), stands at (1566.24, 1924.02) um in the east margin, in the row just below the band's north edge (y = 1927.80 um, u_group1's south edge). Its VDD rail at y = 1927.80 um is shared by that row (R0) and the row above it (MX), from x = 1516.32 um to the die edge. As in every margin rail, one two-cut VDD stack at x = 1534.36 um joins it to the margin's VDD stripe, and the whole rail current passes it:

.. code-block:: text

   Metal1,1533.8200,1927.8000,Metal2,1534.3600,1927.8000,1.337e-04
   Metal2,1534.3600,1927.8000,Metal3,1534.3600,1927.8000,1.337e-04
   Metal3,1534.3600,1927.8000,Metal4,1534.3600,1927.8000,1.337e-04
   Metal4,1534.3600,1927.8000,Metal5,1533.9400,1927.8000,1.337e-04
   Metal5,1533.9400,1927.8000,TopMetal1,1533.9400,1927.8000,1.337e-04

The rail's cells with any power (power/instances.tsv, current at 1.2 V) sum to the same 133.7 uA:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - power (uW)
     - current (uA)
   * - clkbuf_5_28_1_clk_smp_regs
     - sg13g2_buf_16
     - 53.08
     - 44.23
   * - clkbuf_3_7_2_clk_smp_regs
     - sg13g2_buf_16
     - 29.52
     - 24.60
   * - clkbuf_leaf_99_clk_smp_regs
     - sg13g2_buf_16
     - 22.04
     - 18.36
   * - clkbuf_leaf_98_clk_smp_regs
     - sg13g2_buf_16
     - 21.14
     - 17.61
   * - u_rate_estimator/clock_delay_leaf_6393198, 6413200, 3212880, 6383197
     - sg13g2_buf_4
     - 33.96
     - 28.30
   * - three other cells
     - 
     - 0.70
     - 0.59
   * - rail at y = 1927.80 um
     - 
     - 160.4
     - 133.7

The 6.91 mV at the cell divides as follows:

.. list-table::
   :header-rows: 1

   * - part
     - drop (mV)
     - read from
   * - taps to the VDD stripe over the stack
     - about 0.87
     - margin rails within 80 um of it that carry under 1 uA read 0.82 to 0.91 mV near the stack
   * - stack at 133.7 uA
     - 5.64
     - the rail reads 6.506 mV at the stack (FILLER_509_3196, x = 1534.32 um), which gives about 42 ohm
   * - Metal1 rail, 34 um from the stack to the cell
     - 0.40
     - 6.906 mV at the cell

This is the mechanism that runs/r037 traced in release 1.1 (101.6 uA and 42 ohm on the rail at y = 1323.00 um): a margin rail has one VDD stack, and here four sg13g2_buf_16 buffers of the sample clock's register tree and four of a rate-estimator leaf's delay cells share it. The neighbouring rails carry 29.0 uA (y = 1920.24 um) and 39.4 uA (y = 1935.36 um). The VSS worst, clkbuf_5_28_1_clk_smp_regs at 3.43 mV, sits on the VSS rail at y = 1931.58 um, whose two stacks carry 50.5 uA (x = 1517.55 um) and 55.8 uA (x = 1554.04 um).

The drop is 0.576% against the top's 1.2% share, and the sum over both levels at 1.25 x is 0.852% against 2%. Nothing was changed. A second VDD stack per margin rail, or keeping tree buffers of the register tree out of one rail, would lower it; neither was tried.

The partition's worst VDD point (sign-off names g_track[1].u_lane/u_farrow/a3[4]) is a rail at y = 446.04 um near the west edge, where 22 terminals read 1.198732 V (1.27 mV): g_track[1]'s lane clock leaf buffer, Farrow registers, fill and decap. The IR picture names the first of them, decap_1531.
