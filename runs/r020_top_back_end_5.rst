Top back end 5: a 0.6 ns slew limit in the flow and long-wire repair at 2000 um
===============================================================================

The top was built once more (build asfe_t3) on the same partition as runs/r018_top_back_end_4.rst (build 2 of runs/r015, views of runs/r016), with two changes to the flow of commit 920b212, both now in constraints/asfe/flow.sdc and flow/asfe/settings.tcl:

- `set_max_transition 0.6` for the top's flow, so that design repair buffers the long nets that single-size gates drive. The kit's own limit of 2.5 ns had let two o21ai_1 gates of the search acceptance drive 127 fF and 117 fF at 1.4 to 1.9 ns of slew (runs/r019).
- Long-wire repair at 2000 um in place of 1400 um, so that the band's broadcast nets to all four partitions (about 1,600 um) get no repeater that can only be legalized beside a partition.

This build reached GDS but has had no sign-off run; the figures are the flow's.

.. list-table::
   :header-rows: 1

   * - stage
     - back end 4 (r018)
     - back end 5 (this run)
   * - clock tree, setup / hold
     - -0.126 / +0.096 ns
     - -0.080 / +0.100 ns
   * - global route overflow
     - 464 at the partitions, 37 elsewhere
     - 85 at the partitions, 49 elsewhere
   * - global route, setup / hold
     - -0.478 / +0.100 ns
     - -0.136 / +0.040 ns
   * - router markers
     - 44
     - 57 (47 TopMetal1, 10 Metal5 shorts, all over u_group1)
   * - finished, extracted, setup / hold
     - -0.710 / -0.003 ns
     - -0.040 ns (gain-schedule SRAM to u_gain_schedule/rdata[10]) / +0.003 ns
   * - flat clock estimate (slow / fast)
     - 0.717 / not recorded
     - 0.533 / 0.228 ns
   * - cell area
     - 226,129 um2
     - 245,768 um2

The search acceptance path no longer limits setup. The remaining markers still sit over u_group1 near its east edge, on nets from the band to repeaters at x = 1517 um beside u_group1 (for example net1613, net1595 and u_rate_estimator/net1448, each with a repeater at y = 2,300 to 2,500 um): the slew limit now buffers the band's long nets to the north edge, and those repeaters land in the margin beside u_group1, so their nets cross the partition's edge stripes sideways. The next step is to keep such repeaters out of the margins beside a partition (in the band or the channels) or to route those nets over the partition on TopMetal1.

A sign-off run on this build was started (`signoff run signoff/asfe.toml -j 6 -D top_build=build/t3_build/asfe_t3 -D partition_build=build/tg_v2 -D partition_views=build/t3_build/asfe_t3/views -D partition_signoff=build/signoff/track_group`, not recorded) and had not ended when this record was written. Of the checks it had reported: setup -0.0397 ns at the slow corner in func and bist on 3 endpoints (0.074 ns in all, the gain-schedule SRAM's A_DOUT[10] into u_gain_schedule/rdata[10]); hold passes in every mode; electrical passes, the AHB read-data capacitance included; routing 47 TopMetal1 and 16 Metal5 rule markers with 16 shorts, all over u_group1; LVS one short through them (u_group0's scan_in[7]); 60 antenna nets; DRC, crossings, placement, rtl and IR pass. The checks that had not reported are not counted here.
