r038: revision 2 by a metal-only ECO, scratch run
=================================================

Revision 2 (EST_STATUS bit 21 lock_lost, ID 0xA5FE0002) was built by the ECO stage (eco/eco1, `make eco1-final`) on release 1.1's routed top from the release run r036 (commit 43922f2), and signed off in part with `signoff run signoff/asfe_eco1.toml --only frozen,equiv,rtl,structure,crossings,timing` and `--only frozen,goals`. The partition and its views are r036's. This is a scratch run: the release run of 1.2 has not been made.

Stage
-----

The netlist change names every spare and every net it joins (eco/eco1/netlist.tcl). It uses 67 spare cells in 12 clusters (17 flops, renamed after revision 2's registers) and changes 139 nets: 50 new, 45 existing nets that gain pins and keep their route, and 44 that lose a pin and are routed again whole (the spares' tie nets and the old D nets of response_data[21] and hrdata[1:0]). Each lock net gains its branch on the last net before the rate estimator's count, which lies wholly in the band, so no branch crosses a partition.

The router runs in a scratch copy read from the DEF. Every net that the change leaves alone, and every net that gains a branch, becomes a special net with its wires as special wires, so the router can neither move nor reroute it. A branch is routed as a net of its own to a pin cut out of its net's wire on Metal2 to Metal5, and its route is appended to the net's wire in the database. The stage's report confirms the start shapes of all 45 branched nets:

::

   u_rate_estimator/net404: branch, 32 of 32 start shapes kept, 18 shapes added
   u_sample_registers/_0869_: branch, 6 of 6 start shapes kept, 16 shapes added
   nets changed: 139

The first route left 8 shorts where a spare gate's open output lay under a held Metal2 wire of another net (for example spare_band_c04_nand2_0 under u_rate_estimator/_1064_). Those gates were replaced by others of the same kind whose outputs are clear, and the two lanes of spare_band_c03 take their falls from its multiplexer. The route then ended with 0 markers between different nets, and 76 between a branch and what is left of its own net, which are one net in the database. A first timing pass missed setup by 0.084 ns on the fall tree (a NOR2 driving 400 um) and left the read path into response_data[21] at +0.004 ns on the flow's extraction. The cluster buffers of spare_band_c04 and spare_band_c12 now drive those two distances. check_antennas finds 0 net violations.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1 (r036)
     - revision 2 (r038, scratch)
   * - equiv, rtl, structure, crossings
     - pass
     - pass (equiv against the patched RTL's synthesis, 6 of 6)
   * - setup, slow corner, every mode
     - +0.285 ns
     - +0.249 ns
   * - hold, fast corner, every mode
     - +0.075 ns
     - +0.0044 ns (u_group2's lock into lock_history[8])
   * - excepted endpoints
     - 2,938
     - 2,972
   * - frozen (base layers, clock tree, ports, pins, pin order, outline, TopVia1 to TopMetal2)
     - 
     - 11 of 11, with the 17 renamed flops excepted
   * - cells added, removed, moved, resized
     - 
     - 17, 17, 0, 0 (the 17 renamed flops; pending row)
   * - nets rerouted
     - 
     - 139, the nets that the change connects
   * - masks changed (layer-by-layer comparison of the two streams)
     - 
     - Metal1 to Metal5 and Via1 to Via4 only
   * - floorplan check with the ECO's used list
     - pass
     - pass; a list without a used cell, or without a renamed flop, is rejected

::

   layer              gds         area_um2  polygons  texts  verdict
   Metal2.drawing     10/0        343.7280       498      0  may change
   Metal3.drawing     30/0       1729.3997       296      0  may change
   Metal5.drawing     67/0        225.4870        16      0  may change
   MASK_COMPARE PASS 9 changed layers

signoff counts each renamed flop as one cell added and one removed, although base_layers (the same cells in the same places) passes and [frozen] except takes them out of the clock-tree and placement items. The goals cells_added and cells_removed therefore stand in signoff/pending with a reason that starts with 'tool:'.

Not run or not met
------------------

- Routing, antenna, DRC, LVS, power, IR, levels, record and the full goals of asfe_eco1's sign-off, and the own checks on the ECO's sign-off data (flat timing, skew, summed IR, scan shift, BIST, reset, bench figures) and the hand-off folder: these need the release run.
- The hold of +0.0044 ns on lock_history[8] is positive but thin: u_group2's sts_lock[8] reaches the history flop over a short branch, and the flop's clock arrives late.
- The layout picture (doc/images/asfe_eco1_r038.png) shows the spares as the release's picture does; the used cells and the ECO nets are not yet marked.
