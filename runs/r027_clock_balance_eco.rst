r027: the top's clock balanced again on the extracted route, and the margin repeaters' antenna
==============================================================================================

Scratch back end asfe_b1: the ECO stage as committed with this record (6 threads), run on the routed database of scratch back end asfe_r2 (runs/r026_release_run_2.rst: release run 2's layout, commit 31eab3c's route), with the flow's snapshot of this commit's flow/asfe/eco.tcl and flow/common/eco.tcl. Partition views of release run 2.

Why
---

Release run 2 missed the flat sample-clock skew (0.847 ns at the slow corner against 0.7 ns) and flat hold (-0.002 ns at the slow corner, ADC port registers into u_group0). The global-route stage balances the top's clock against the partitions on global-route parasitics, and the extraction moves that balance.

A calibrated estimate, tried first
----------------------------------

Release run 2's 9_global_route.odb was read again in OpenROAD with the global-route estimate's capacitance scaled by 1.0, 0.8 and 0.7, and the clock report compared with the finished database's (its extracted SPEF at the slow corner):

.. list-table::
   :header-rows: 1

   * - parasitics
     - top registers min / mean / max (ns)
     - spread (ns)
     - partitions from the top mean (ns)
   * - global route, capacitance x 1.0
     - 3.897 / 3.984 / 4.092
     - 0.195
     - +0.008 to +0.104
   * - global route, capacitance x 0.8
     - 3.670 / 3.809 / 3.903
     - 0.233
     - +0.100 to +0.182
   * - global route, capacitance x 0.7
     - 3.553 / 3.721 / 3.823
     - 0.270
     - +0.146 to +0.220
   * - extracted, finished database
     - 3.327 / 3.653 / 3.839
     - 0.512
     - +0.238 to +0.347

Per group of top registers (155 groups, each the registers that one cell drives), the extraction reads 0.172 to 0.582 ns earlier than the global routes, 0.332 ns on average; the earliest groups (the ADC port registers, 3.328 to 3.342 ns extracted) move most. No single scale of the estimate reproduces both the mean and the spread, so the estimate was not calibrated.

The balance on the extracted route
----------------------------------

The ECO stage now begins with two sessions of its own (flow/asfe/eco.tcl, steps balance_extract and balance): the routed database is extracted as sign-off extracts it; each group of top registers earlier than the top mean by more than half of 0.13 ns gets up to three sg13g2_buf_4 in front of its clock pins; the root buffer of the top register tree and the SRAM's two clock pins get as many (0.15 ns each) as bring the top mean to the partitions' mean less 0.05 ns; the changed nets lose their wires and are routed again (10_balance.odb). The timing repair then extracts 10_balance.odb and works as before.

On asfe_b1 (log lines of 11_eco_balance.log and 11_eco_repair.log):

- before: top registers min 3.323, mean 3.652, max 3.836 ns at the slow corner; partitions +0.239 to +0.347 ns from the mean; flat estimate 3.323 to 4.126 ns, 0.802 ns.
- balance: partitions +0.291 ns from the top mean on average, 33 groups delayed, 2 buffers at the root and at each SRAM clock pin, 36 chains; the incremental detailed route ended with 0 markers (6 minutes).
- after, on the second extraction: top registers min 3.713, mean 3.939, max 4.087 ns, spread 0.374 ns; partitions -0.049 to +0.054 ns from the mean; flat estimate 3.650 to 4.119 ns, 0.469 ns. At the fast corner 0.250 ns (0.262 ns before).
- repair: before it setup -0.040 ns (slow), hold -0.052 ns (fast, the SRAM's A_MEN, whose clock now comes later); six cells resized for setup, eight delay cells for hold (A_MEN and A_BIST_DIN[25] to [31]), test_mode's driver grown; the flow's estimate after it reads setup +0.036 ns, hold +0.263 ns (slow) and +0.040 ns (fast). The detailed route and one antenna round ended with 0 markers.

The margin repeaters' antenna
-----------------------------

On asfe_r2 the net margin_repeater_scan_in_0__1_net carried 537 um of Metal2 from one margin repeater to the next, an antenna ratio of 341.86 against 200 on the sg13g2_buf_4's input (0.3146 um2 of gate); the repair's diodes were joined above Metal2 and did not count. An sg13g2_buf_8 (0.7254 um2) would read about 152 on a full 550 um span. It was tried from release run 2's global placement with 4 threads, against the same stages with sg13g2_buf_4:

.. list-table::
   :header-rows: 1

   * - scratch back end
     - margin repeater
     - first global route overflow (gcells)
   * - asfe_p0
     - sg13g2_buf_4
     - 0 over the partitions, 3 elsewhere (as release run 2)
   * - asfe_p1
     - sg13g2_buf_8
     - 42 over the partitions, 39 elsewhere

asfe_p1's overflow lies in the west margin's outer gcell column (x 0 to 7.2 um, y 1,944 to 2,440 um), on the margin chains' nets, and at u_group1's south-east corner (x 1,483 to 1,512 um, y 1,922 to 1,958 um), on sts_search_metric and margin chain nets. The larger repeater was therefore not kept, and its detailed route was stopped.

On asfe_b1 the ECO's first antenna round took the five nets that OpenROAD's check found after the repair to none, and sign-off's antenna check passes (below). The long Metal2 run's cause, a repeater's small gate at the end of a 550 um span, stays in the flow.

Sign-off checks on asfe_b1
--------------------------

asfe_b1 was finished and streamed with the flow (fill, extraction, GDS), and `signoff run signoff/asfe.toml --only slack,clocks,routing,antenna,electrical,lvs -j 4` was run on it with release run 2's partition build, views and sign-off:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row asfe:routing:*: remove the row
   PASS  clocks       33 of 33 items passed
   FAIL  lvs          11 of 12 items passed
           fail pending/*: nothing fails under the pending row asfe:lvs:*: remove the row
   figures: wire_length_um=1.2959e+06 period_ns=7.14 setup_slack_ns=0.041121 hold_slack_ns=0.040354

Routing and LVS fail only on the pending rows of release run 2, which nothing fails under any more; the rows are removed with this record. The flow's finished database reads setup +0.041 ns (slow) and hold +0.040 ns (fast), the clock at the slow corner: top registers min 3.698, mean 3.942, max 4.088 ns, partitions -0.049 to +0.037 ns from the mean, flat estimate 3.652 to 4.105 ns (0.453 ns); at the fast corner 0.249 ns. The own flat checks were run on asfe_b1's sign-off netlist and parasitics with release run 2's partition sign-off (make check-clock-skew, and make check-flat-timing with FLAT_MODES=func):

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - flat sample-clock skew, 9,740 sinks, against 0.7 ns
     - 0.592 ns (3.727 ns at u_group2's phase[18] of track 3 to 4.319 ns at u_group1's capture buffer B A_BIST_CLK)
     - 0.387 ns
     - 0.299 ns
   * - flat timing, func mode: setup / hold (ns)
     - +0.041 / +0.143
     - +1.800 / +0.072
     - +2.420 / +0.001

Release run 2 read 0.847, 0.484 and 0.296 ns of skew and flat hold -0.002 ns at the slow corner. The flat hold at the fast corner, +0.001 ns, is on vel_word[9] into the top register vel_word_q[9]: the port's minimum input delay of 0 ns counts from the mean clock arrival of all 9,740 sinks (1.55 ns), while that register is clocked at 1.80 ns. The partitions' registers, 8,576 of the sinks, are clocked earlier at the fast corner than the top's (the ECO's balance is struck at the slow corner), so the flat mean lies below the top's own and the flow's hold margin of 0.03 ns on this pin is used up. It passes, with nothing to spare. DRC and the shift and bist modes of flat timing were not run on asfe_b1; release run 3 runs all of them.
