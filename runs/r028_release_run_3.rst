Release run 3: make signoff from a clean checkout of commit 17d4fa8
===================================================================

`make signoff` (scripts/release.sh) on a fresh clone of commit 17d4fa8, with build/ a link to an empty folder, started at 20:12 UTC. Its flow adds to release run 2's the rule-net bridge of commit 31eab3c (runs/r026_release_run_2.rst) and the top's clock balance on the extracted route at the start of the ECO stage (commit d94adc7, runs/r027_clock_balance_eco.rst); the margin repeaters stay sg13g2_buf_4. It rebuilt both levels from their RTL to GDS, ran `signoff run --release` on both with the build folders it made, and then every own check. The log and summary are build/release/ of that clone.

A first start from commit d94adc7 (19:48 UTC) was stopped during the partition's build, before any result: that commit still listed release run 2's routing and LVS rows in signoff/pending, which the release bars would have failed once the checks passed, and used the larger margin repeater that runs/r027 then showed to raise the global route's overflow.

Summary
-------

build/release/summary.txt of the run:

.. code-block:: text

   build_track_group          PASS (3618 s)
   signoff_track_group        PASS (1722 s)
   build_asfe                 PASS (2856 s)
   signoff_asfe               FAIL (1766 s)
   floorplan_track_group      PASS (9 s)
   floorplan_asfe             PASS (3 s)
   flat_timing                PASS (857 s)
   clock_skew                 PASS (268 s)
   ir_total                   PASS (3 s)
   scan_shift_track_group     PASS (44 s)
   scan_shift_asfe            PASS (377 s)
   reset_xcheck_track_group   PASS (12 s)
   reset_xcheck_asfe          PASS (50 s)
   bist_final                 PASS (95 s)
   bench_figures              PASS (0 s)
   handoff                    PASS (46 s)
   handoff_views              PASS (28 s)
   ir_maps                    PASS (6 s)

The whole run took 2 hours 37 minutes (20:12 to 22:49 UTC): the partition's back end 60 minutes, the top's 48 (its detailed route 22 minutes, the ECO stage with the clock balance 20), each sign-off about 29 minutes, the own checks about 20.

The partition gives SIGNOFF PASS under the release bars. The top gives SIGNOFF FAIL on one item alone, its record: every one of its 30 other checks passes, and every own check passes.

The record
----------

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 2948, recorded as 2946 (within 0.02)
   SIGNOFF FAIL asfe (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

runs/signoff.csv of commit 17d4fa8 held release run 2's figures. The ECO's clock balance and hold cells put two more endpoints under the timing exceptions (2,948 against 2,946), and the record allows no change of that count. The scratch ECO of runs/r027 (asfe_b1) made the same layout, but its sign-off run left out the exceptions check, so the count was not seen before the release. The record was renewed afterwards with `signoff run signoff/asfe.toml --only exceptions,power,slack,routing,parasitics,placement --record` on this run's build folders (SIGNOFF PARTIAL, 6 passed, 11 figures written): cell area 226,600 um2 (225,871 before), excepted endpoints 2,948, hold +0.040 ns, power 217.83 mW, setup +0.041 ns, wire 1.2959e6 um. With the renewed file, `signoff run signoff/asfe.toml --release -j 6` was run again on this run's build folders (top, partition build, views and partition sign-off) from a clean clone of commit b420915, which commits it (23:05 to 23:47 UTC):

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS asfe: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... cell_area_um2=2.266e+05 wire_length_um=1.2959e+06 power_mw=217.83 period_ns=7.14
            setup_slack_ns=0.041121 hold_slack_ns=0.040354 timed_endpoints=14320 exceptions=24 excepted_endpoints=2948

So this run's database passes sign-off at both levels under the release bars, the top's in that second sign-off run. The release command's own verdict for the top stays SIGNOFF FAIL, and a `make signoff` of one commit that ends with SIGNOFF PASS at both levels has not yet run.

The partition
-------------

The rebuilt partition equals release run 2's (the same final_summary.txt and timing views, byte for byte). Its sign-off under --release: SIGNOFF PASS, 30 checks passed (frozen, rebuilt, levels and faults not applicable), setup +0.176 ns, hold +0.020 ns, 46.8 mW on the virus, IR 0.098% (VDD) and 0.114% (VSS), record 15 of 15.

The top
-------

Global route: overflow 3 gcells, none over a partition, as in release run 2; one rule net given a gap of its own over a partition. Detailed route: 0 markers after its passes and three antenna rounds (21:22 to 21:44). The ECO stage repeated the scratch ECO asfe_b1 of runs/r027 line for line: on the first extraction the top registers at min 3.323, mean 3.652, max 3.836 ns at the slow corner and the partitions 0.239 to 0.347 ns after that mean; 33 groups and the root (with the SRAM's clock pins) behind 36 chains of delay buffers; then six cells resized for setup, eight hold delay cells (the SRAM's A_MEN and A_BIST_DIN[25] to [31]), test_mode's driver grown to sg13g2_buf_16, one antenna round, 0 router markers. The finished database's summary equals asfe_b1's.

Sign-off figures of the top:

.. list-table::
   :header-rows: 1

   * - check
     - release run 2 (r026)
     - this run
   * - setup, slow, func and bist
     - +0.028 ns
     - +0.041 ns (the SRAM's A_DOUT[22] to u_gain_schedule/rdata[22]); shift +15.289 ns
   * - hold, every mode
     - +0.035 ns (fast)
     - +0.040 ns (fast and typical worst at gs_access_wdata[6] to the SRAM's A_DIN[6]; +0.128 ns typical), +0.235 ns slow (vel_word[9] to vel_word_q[9])
   * - routing, LVS
     - 2 shorts and 1 LVS short on net1067
     - pass (6 of 6, 11 of 11)
   * - antenna, DRC
     - pass
     - pass
   * - electrical, clocks
     - pass
     - pass (28 of 28, 33 of 33); clock-pin slew 114.98 ps at the typical corner against 150 ps; port skew of clk_smp 0.088 ns at the slow corner
   * - power on the virus, typical
     - 217.6 mW
     - 217.8 mW, 100% of 39,230 pins annotated
   * - IR drop on the virus
     - 0.123% and 0.120%
     - 0.124% (VDD, at clock_delay_leaf_3012862, 1570.54, 1897.07 um) and 0.120% (VSS, at clkbuf_5_0_1_clk_smp_regs, 52.08, 1477.59 um) against 1.2%
   * - mutants, coverage
     - 96.7% and 100%; 97.7% and 94.8%
     - the same
   * - record
     - failed against older figures
     - fails on excepted endpoints alone, above

Own checks
----------

On the release's sign-off netlists and parasitics of both levels:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing over both levels, one corner per session, in every mode
     - passes: slow setup +0.041 ns, hold +0.143 ns (func and bist; shift setup +6.679 ns); typical +1.800 ns and +0.072 ns; fast +2.420 ns and +0.001 ns. The fast-corner hold is vel_word[9] into vel_word_q[9], whose input delay counts from the mean arrival over all 9,740 sinks (runs/r027)
   * - flat sample-clock skew over 9,740 register and SRAM clock pins, against 0.7 ns
     - passes: 0.592 ns slow (3.727 ns at u_group2's track 3 phase[18] to 4.319 ns at u_group1's capture buffer B A_BIST_CLK), 0.387 ns typical, 0.299 ns fast
   * - summed IR per rail, both levels at 1.25 x virus power, against 2%
     - passes: 0.278% (VDD: 0.098% partition + 0.124% top), 0.292% (VSS: 0.114% + 0.120%)
   * - floorplan and taps
     - pass: partition utilization 55.4%, band utilization 97.0%
   * - scan shift through every chain
     - passes at both levels: eight partition chains (268 cycles each), eleven top chains, 0 of 200 bits wrong in each
   * - four-state reset
     - passes at both levels
   * - BIST on the final netlists
     - passes from BIST_CTRL (done 2,595 sample cycles later) and from the TAP (2,594), fail flags 0 in STATUS and over the TAP
   * - bench figures
     - latency 10 cycles (limit 11), the 9-cycle timing loop seen at spacings 4 and 7, throughput 14.4000 outputs per cycle (goal 14.35)
   * - hand-off views and their readback
     - pass
   * - IR pictures
     - written, one per level and rail (doc/images/ir_*.png; the partition's equal release run 2's)

Release run 2's two own misses are gone: the flat skew at the slow corner from 0.847 to 0.592 ns, and the flat hold at the slow corner from -0.002 to +0.143 ns.

Verdict
-------

Release run 3's own verdict does not sign off the design: the partition passes, and the top fails on its record alone, a count of excepted endpoints that the layout moved by two from the file committed before the run. Every design check of both levels and every own check passes, and with the renewed record the top's sign-off of the same build folders gives SIGNOFF PASS (commit b420915). The next `make signoff` from a clean checkout of a commit that carries the renewed record is the run that can show SIGNOFF PASS at both levels from one command. Each figure above is from the database that commit 17d4fa8 built.
