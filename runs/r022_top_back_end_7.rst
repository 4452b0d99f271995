Top back end 7: band logic kept in the band, register groups balanced on the global routes
===========================================================================================

Build asfe_t5 of commit 23aaa77 (the flow of e03032e with the route and ECO changes of 23aaa77), on the signed-off partition (build/track_group, runs/r017_partition_cap_eco.rst), from synthesis to GDS with the new ECO stage. The release run of the same commit (runs/r023_release_run_1.rst) rebuilds both levels from a clean checkout.

What changed against back end 6 (runs/r021_top_back_end_6.rst)
----------------------------------------------------------------

- Band logic (band_clamp and legalize in flow/asfe/load.tcl): band-module cells outside the band move three rows inside it after global placement (133 cells) and after every legalization that follows a repair (6 to 11 cells each time).
- Chain ends (flow/asfe/place.tcl): twelve 4 um lanes, the last repeaters spread over four rows.
- Register groups on the global routes (flow/asfe/global_route.tcl): 11 tree-stage delay buffers removed from late groups, 39 groups delayed in the first round, none in the second.
- Antenna repair with up to 100 router markers, in the route stage and in the ECO stage (commit 23aaa77).

The global-route stage ran twice with the same result, once on e03032e and once after add_clock_delays took the two delay loops' common steps (commit 23aaa77): overflow, slack and clock figures were equal.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - back end 6 (r021)
     - back end 7 (this run)
   * - placement, setup (ideal clocks)
     - -0.430 ns
     - -0.554 ns
   * - clock tree, setup / hold
     - +0.031 / +0.095 ns
     - -0.105 / +0.094 ns
   * - global route overflow
     - 68 at the partitions, 77 elsewhere
     - 13 at the partitions, 21 elsewhere
   * - global route, setup / hold
     - -0.126 / +0.097 ns
     - -0.036 / +0.102 ns
   * - top registers' clock spread at global route, slow
     - 0.648 ns
     - 0.246 ns
   * - flat clock estimate at global route, slow / fast
     - 0.648 / 0.333 ns
     - 0.464 / 0.285 ns
   * - router markers after detailed route
     - 24 (four nets)
     - 8 (one net)

The remaining overflow is one unit in each of 34 gcells: the west margin's first gcell column (the chains' first lane, capacity 21) and single gcells at u_group1's east and west edges. The 8 router markers all lie on net1035, from the repeater wire1035 in the band's top row (x = 443 um) to u_group0's ctl_spacing[8] pin in the channel above u_group1 (x = 442 um). Its global route (write_guides) climbs TopMetal1 at x = 86 to 94 um only to y = 2,038 um and then turns west over u_group1's edge on Metal5, where the partition leaves no capacity, to climb the west margin; the detailed router follows it into the partition's Metal5 and TopMetal1 stripe. The TopMetal1 column it left holds one other net (net1106) and two tracks. Forcing an incremental global route of net1035 alone gave the same route. This net is the one routing miss of this build.

Route, antennas and ECO
-----------------------

The detailed route ended with those 8 markers after its 20 iterations. With the new rule, antenna repair then ran: 84 nets over the ratio took 107 diodes, and the reroute ended at 21 markers; two more rounds (9 diodes, then a few) left 2 antenna nets and 47 markers. The ECO stage read the extracted route at -0.219 ns setup (slow) and +0.074 ns hold (fast), resized cells on the missing paths (no driver was over its capacitance limit) to +0.043 ns on its own estimate, rerouted, and ran three more antenna rounds of one diode each; it ended with 28 markers and one antenna net (margin_repeater_scan_out_5__1_net).

.. list-table:: router markers after the ECO (build/asfe_t5/11_eco_drc.rpt)
   :header-rows: 1

   * - nets
     - markers
     - where
   * - sts_integ_sum[10] and sts_integ_sum[11] (u_group0 to the rate estimator, over u_group1 on TopMetal1)
     - 20
     - x = 800 to 900 um, y = 1,900 to 2,600 um; shorts between the two nets and against a VDD stripe, after the antenna round rerouted them
   * - net1035 (wire1035 to u_group0/ctl_spacing[8])
     - 8
     - u_group1's west edge, x = 60 to 82 um, y = 2,010 um, as after the route

Antenna repair therefore cost more markers than it saved: each round's diodes sit beside band gates whose long TopMetal1 nets then reroute, and the router could not separate two of them again. The route stage's first 8 markers (one net) were the better result.

Finished database
-----------------

Fill, extraction of the finished database (one nominal extraction scaled per corner, as in sign-off) and the flow's own report (build/asfe_t5/final_summary.txt):

.. list-table::
   :header-rows: 1

   * - figure
     - back end 5 (r020)
     - back end 7 (this run)
   * - setup, slow
     - -0.040 ns
     - +0.047 ns
   * - hold, fast
     - +0.003 ns
     - +0.076 ns
   * - top registers' clock spread, slow / fast
     - not recorded
     - 0.346 / 0.132 ns
   * - flat clock estimate, slow / fast
     - 0.533 / 0.228 ns
     - 0.525 / 0.264 ns
   * - cells, cell area
     - 245,768 um2
     - 12,999 cells, 226,530 um2
   * - router markers
     - 57
     - 28 on three nets
   * - antenna nets (the flow's check)
     - 60 (sign-off)
     - 1

Clock-pin slew at the typical corner, read with sta from the finished netlist and its typical SPEF under the func constraints: the ADC port registers now reach at most 88 ps (299 ps in back end 5). Three TAP registers reach 154 to 156 ps against 150 ps: u_jtag_tap/idcode_shift[7] to [9] hang on clknet_4_0_0_tck, an H-tree buffer (sg13g2_buf_16) that drives six TAP registers over 0.214 pF of wire, since the TAP's registers are spread along the band.

The stage's make call was stopped after the ECO, because the stream rule also asks for the partition's GDS, whose stamps in build/track_group named the folder of an earlier copy (build/tg_v3) and so began a rebuild of the signed-off partition's first stages; floorplan, scan and grid were rewritten before it was stopped. The fill and reports were then run with flow/asfe/finish.tcl directly. The release run rebuilds the partition in a folder of its own, and its layout equals this one's (the same Liberty views, byte for byte, and the same summary).

Next steps
----------

- net1035: a global route that leaves a partition sideways. A repair of the global route (replace the guides of such a net by a TopMetal1 column with a free track, read back with read_guides) or a narrower search would remove the last marker of the route stage.
- Antennas: repair before the detailed route, or only on nets whose diode does not move a TopMetal1 net, since repair after it added 20 markers here.
- tck: split the H-tree leaf that drives six TAP registers over 0.214 pF, or keep the TAP's registers together in the band. One try, not committed: the ECO's repair step was run again on this build's route with a step that gives every clock net whose register clock pins exceed 0.19 ns of slew at the slow corner a sg13g2_buf_8 at the pins' centre (scratch build eco_next). It split clknet_4_0_0_tck (six TAP registers, 199 ps at the slow corner) and u_gain_schedule/clock_delay_leaf_79_net2614 (two read-data registers, 215 ps at the slow corner but 132 ps at the typical one), its estimate after sizing read setup +0.012 ns and hold -0.002 ns at the fast corner, and the route ended with the same 28 markers. A split needs the typical corner's slew as its criterion and a hold check after it.
