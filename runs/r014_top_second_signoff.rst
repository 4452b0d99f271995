Top, second whole sign-off run
==============================

`signoff run signoff/asfe.toml -j 8 --record -D top_build=build/asfe_v4 -D partition_build=build/track_group -D partition_views=build/asfe_v4/views -D partition_signoff=build/signoff_run/track_group_r011` ran whole on the top of runs/r013_top_back_end_3.rst (build v4, flow of commit 214b7d5) with the routed partition of runs/r011_partition_signoff_rc.rst (flow of commit 1a9a4d6), configuration of commit e8c02a9. Its figures are in runs/signoff.csv.

A first attempt, without the partition's run named, had every check but DRC done after 78 minutes (the figures below that it shares with the second are the same). Its LVS reported "nothing shows that this macro is clean" for track_group, and its DRC, finding no clean run of the partition's stream, checked the four partitions' contents inside the top: its DRC decks ran over 75 minutes each, against 23 to 33 minutes in runs/r012, and it was stopped.

Verdict: SIGNOFF OPEN, 23 checks passed (lock, size, design, structure, equiv, placement, grid, crossings, parasitics, corners, power, coverage, bench, rtl, exceptions, constrained, sdc, macros, ir, gatesim, mutants, drc, goals); open, each on its row in signoff/pending: routing, antenna, lvs, slack, clocks, electrical, levels. Power on the virus 225.3 mW, IR drop 0.155% (VDD) at the top.

Compared with the first run (runs/r012_top_first_signoff.rst, on the layout of r010):

.. list-table::
   :header-rows: 1

   * - item
     - r012
     - this run
   * - setup, func and bist, slow
     - -3.457 ns, 156 endpoints, 83.92 ns in all
     - -1.278 ns, 8 endpoints, 4.03 ns in all (u_sample_registers/search_threshold[10] to u_rate_estimator/search_accepted_index[1])
   * - setup, shift, slow
     - -1.405 ns
     - -1.199 ns, 1 endpoint: scan_in[10] to the falling-edge tdo register
   * - hold, func, fast
     - -0.152 ns (into the SRAM's A_DIN)
     - -0.019 ns, 1 endpoint (u_sync_bist_start_tap to u_mbist_controller/partition_fail_q[1])
   * - hold, shift
     - -0.131 ns (slow)
     - -0.088, -0.084 and -0.090 ns (slow, typical, fast), scan_in[8] to adc_q[96]
   * - recovery, ahb_hresetn
     - -0.503 ns
     - met
   * - router markers / sign-off routing shorts
     - 363 / 103
     - 103 router markers in the flow; sign-off: 83 TopMetal1 and 24 Metal5 short markers, 27 shorts between nets
   * - DRC
     - NW.b1 32, TM1.b 15
     - clean: the 5 um SRAM keep-out removed the NW.b1 markers, and TM1.b is gone with the edge strips
   * - LVS
     - 1 short (VDD, VSS and a clock net)
     - 1 short (VDD, VSS and net1724, u_group0's bist_addr[0]); the partition's own LVS was not found at first (see below)
   * - antenna
     - 83 nets
     - 78 nets, worst 323.61 against 200 (gs_access_wdata[29] on Metal3)
   * - clock-pin slew at typical
     - 463.5 ps, 156 pins (adc_q in the west margin)
     - 381.2 ps, 82 pins (TAP registers, u_jtag_tap/status_shift)
   * - electrical
     - slew 2.913 ns at a scan_in buffer; 103.6 fF at the SRAM's A_DOUT[12]; 308.8 fF at response_error
     - slew 2.603 ns at scan_in_4__buffer1705/A and 2.526 ns at scan_in_3__buffer1706/A (limit 2.507 ns); capacitance within limits

The shift-mode misses at the tdo register come from the test ports' budget: scan_in[10] arrives at half the tck period and the register at the head of chain 10 takes it at the falling edge, at that same half period. The register can only take its scan data inside the chain, between rising-edge flops, where each side has half a period; the stitch puts it at the head.

The partition's LVS and DRC: [[macro]] track_group now names the partition's own run with `report = "$partition_signoff/report.json"`, so both treat it as a checked block.

Own checks on this pair
-----------------------

Run with `make ... SIGNOFF_RUN=build/pair_r014`, a folder that holds this run and the partition's run of r011, with the scripts of commit 22d31f5 and the atomic SPEF copy of commit e8c02a9. They read the netlist and parasitics that the first attempt exported from the same database.

Flat timing across both levels, every driver with a load annotated (578 without loads left out), one corner per session:

.. list-table::
   :header-rows: 1

   * - mode
     - slow (setup / hold)
     - typical
     - fast
   * - func
     - -1.278 / met
     - pass
     - met / -0.019
   * - bist
     - -1.278 / met
     - pass
     - met / -0.019
   * - shift
     - -1.199 / -0.136
     - -0.833 / -0.114
     - -0.649 / -0.129

The flat figures of func and bist agree with the top's sign-off, which times the partition by its Liberty view; the shift hold at the slow corner reads -0.136 ns flat against -0.088 ns in sign-off. Sign-off's top clock figures: latency 3.476 ns, skew 0.537 ns over the top's own registers.

Flat sample-clock skew over 9,536 register and SRAM clock pins: 0.913 ns at the slow corner (FAIL against 0.7 ns; earliest u_group3's registers at 3.130 ns, latest u_group0's capture-buffer SRAM clock at 4.042 ns), 0.690 ns typical and 0.548 ns fast (pass).

IR summed over both levels per rail (check-ir-total): PASS. VDD 0.122% (partition) + 0.155% (top) = 0.277%, x1.25 = 0.346%; VSS 0.103% + 0.151% = 0.254%, x1.25 = 0.318%; limit 2%.

Scan shift through all eleven chains of the top's sign-off netlist with the partition's: PASS (chain 10: 82 flops, one on the falling edge, shift latency 81 cycles). Partition alone: eight chains, PASS. Four-state reset check: PASS at both levels (asfe: 1,172 samples, none with X or Z).

Bad inputs: the scan shift check rejects a netlist with the first scan enable tied low (r012 pair); the flat timing check fails its 3 ns clock on this pair (setup -5.418 ns at the slow corner, and the check reports the rejection as expected).
