Top, first whole sign-off run
=============================

`signoff run signoff/asfe.toml -j 4` ran whole on the dirty top of runs/r010_top_back_end_2.rst (flow scripts of commits ce88e67 and 28ecf50) with the routed partition of runs/r009_partition_rebuild.rst, named through the configuration's build folders (`-D top_build=... -D partition_build=... -D partition_views=...`, commit 886c10d). It took 65 minutes. Without --record, so its figures are not in runs/signoff.csv.

Verdict: SIGNOFF FAIL, 22 checks passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, levels, record.

Passed: lock, size, design, structure, equiv (scan_en = 0), crossings, placement, grid, bench, power (223.45 mW), gatesim, ir (0.150%), mutants, goals, coverage and the rest listed in its report.

Misses
------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause found
   * - routing
     - 275 TopMetal1 shorts, 63 Metal5 shorts, 25 TopMetal1 spacing; 103 shorts between nets
     - router markers over u_group1 (runs/r010); the nets drop from TopMetal1 tracks inside the partition edge onto Metal5 inside the partition, or run horizontally on TopMetal1 across its stripes
   * - lvs
     - 1 short: VDD, VSS and clknet_8_173_0_clk_smp_regs
     - the same router shorts
   * - drc
     - NW.b1 32 (along the gain-schedule SRAM's west and east edges), TM1.b 15 (x = 63 um, over u_group1)
     - cells 1.92 um from the SRAM; the TopMetal1 shorts
   * - antenna
     - 83 nets over the ratio, worst 209.56 against 200 (ahb_haddr[3] on Metal4)
     - repair rounds were left out of that pass
   * - slack
     - setup -3.457 ns (func, slow) u_group0/sts_lock[1] to u_rate_estimator/locked_lanes[3], 156 endpoints; recovery -0.503 ns ahb_hresetn to u_ahb_slave registers; hold -0.152 ns (fast) into the SRAM's A_DIN
     - the lock count placed half in the channel above u_group1 (xnor2_1 driving 112 to 157 fF)
   * - clocks
     - clock-pin slew 463.5 ps at typical against 150 ps, 156 of 1,340 pins (adc_q registers in the west margin)
     - their clock nets are among the shorted and detoured ones
   * - electrical
     - slew 2.913 ns at scan_in_4__buffer1683/A (limit 2.507), capacitance 103.6 fF at the SRAM's A_DOUT[12] (limit 64), 308.8 fF at u_sample_registers/response_error Q (limit 300)
     - long nets from the south-west scan ports; SRAM output pin inside the macro
   * - levels
     - track_group's report says FAIL
     - the partition's own misses
   * - record
     - no asfe rows in runs/signoff.csv
     - run without --record

Own checks on this pair
-----------------------

Run with `make ... SIGNOFF_RUN=build/pair_r010`, a folder that holds this run and the partition's run of r009.

- IR over both levels (check-ir-total): PASS. VDD 0.123% (partition) + 0.150% (top) = 0.273%, x1.25 = 0.342% against 2%; VSS 0.103% + 0.143%, x1.25 = 0.307%.
- Four-state reset (check-reset-xcheck-asfe, sign-off netlists of both levels): PASS.
- Scan shift (check-scan-shift-asfe, sign-off netlists): chains 0 to 9 passed; chain 10 failed with 107 of 200 bits wrong. Chain 10 begins at the falling-edge tdo register, and the bench drove scan_in on the falling edge, so that register raced the bench; the chain was read one cycle too long. The bench now drives scan_in a quarter period after the rising edge, and the tracer derives each chain's shift latency from the clock edge of every flop (81 cycles for chain 10's 82 flops). With that change all eleven chains pass on this netlist, and the bad netlist (first scan enable tied low) is still rejected.
- Flat timing and flat skew: both scripts read the sign-off SPEFs with their '|' divider, but the names in them, written from a flat layout database, hold '/' that the timer escapes when it reads the Verilog netlists. 474,450 warnings of names not found were printed and most nets were timed without parasitics: the first flat timing read setup +0.433 ns and hold -1.023 ns at the slow corner, and the first flat skew 0.833, 0.601 and 0.477 ns. Those figures are void. Both scripts now read the SPEFs through a copy with the names escaped (scripts/spef_escape.py), fail when a driver with a load has no parasitics, and flat timing runs one corner per session. With the repaired scripts, flat timing on this pair reads setup -3.856 ns and hold -0.131 ns at the slow corner in func mode (sign-off: -3.457 and -0.131 ns), and the flat skew 0.785, 0.549 and 0.462 ns at the slow, typical and fast corners (limit 0.7 ns). Figures on the next layout are in runs/r014_top_second_signoff.rst.
