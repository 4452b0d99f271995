Partition rebuilt with sign-off parasitics and a timing ECO
===========================================================

The partition was rebuilt from global route on the clock-tree database of runs/r009_partition_rebuild.rst (same RTL, commit 0359abe), with the flow of commit 1a9a4d6, to GDS and views, and signed off with `signoff run signoff/track_group.toml -j 4 --record`.

Diagnosis
---------

In r009 the flow's finished database read +0.069 ns of setup where sign-off read -0.073 ns on the same layout. The sign-off run's own extraction script and SPEFs show why: it extracts with the technology LEF's cut resistances (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) and writes each corner's SPEF with its capacitance unit scaled, 1.12 pF at the slow corner and 0.88 pF at the fast one. The flow sourced the platform's setRC.tcl, whose via values are a tenth of the LEF's and whose set_layer_rc also overwrote the database's cut resistances before the flow's own extraction, and it read nominal capacitance at every corner.

Changes
-------

- flow/common/signoff_rc.tcl: the estimate takes setRC.tcl's wire values per corner with capacitance scaled as sign-off scales it and the LEF's cut resistances; the LEF's cut resistances are put back on the technology before extraction; the finish stage writes track_group_slow, _typ and _fast SPEFs with the scaled capacitance unit, and each corner's timing view reads its own.
- New stage 11_eco between detailed route and finish: one session extracts, a fresh one reads the corner SPEFs, resizes cells on failing setup paths, legalizes and routes the touched nets again (0 router markers, 0 antenna violations here). Sign-off's layout notes say to write a database before extract_parasitics, which drops the router's patches, so the database that is repaired and written never went through an extraction: hence the two sessions. Buffering was tried and stopped with RSZ-0074: the routed database does not hold global-route trees that reach every pin, even after a fresh global route in that session. Sizing alone is allowed.
- Capture-buffer outputs with far loads now get a pin buffer too (95 pin buffers in all).

Check of the correlation on r009's routed database: the flow's extraction with these settings read -0.073 ns, the figure sign-off had read.

Stage figures (flow reports)
----------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - note
   * - global route (estimate, sign-off capacitance)
     - -0.801 ns
     - +0.030 ns
     - overflow 0; r009 read -0.386 ns with nominal capacitance
   * - ECO, extracted before
     - -0.279 ns
     - -0.004 ns
     - 36 cells resized (34 up)
   * - finished, extracted
     - -0.239 ns
     - -0.003 ns (flow SDC)
     - 54.4% utilization, no router markers; clk_smp latency 1.823 ns mean at the slow corner, spread 0.359 ns

Worst paths of the finished database (slow):

.. code-block:: text

    slack depth bufs  start -> end
   -0.239    43   20  gain_ki[0] -> g_track[3].u_lane/u_filter/integrator[15]
   -0.235    43   10  gain_ki[0] -> g_track[2].u_lane/u_filter/integrator[11]
   -0.178    44   10  gain_ki[0] -> g_track[3].u_lane/u_filter/integrator[6]

In r009 the worst family was slicer_level to the lock detectors' error average, 41 to 44 levels; here it is gain_ki to the loop filters' integrators, 43 to 44 levels. Both start at configuration registers that feed all four lanes and pass through chains of nand2, nand3 and o21ai from the area-mode synthesis (ABC_AREA = 1). The repair at global route did not close them on its estimate (-0.801 ns), and sizing on the routed database gained 0.04 ns. Neither a flow setting nor sizing has closed these paths; a faster adder structure from synthesis, or a pipeline stage with its reason from this report, is what remains, and both need a rebuild from synthesis.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - r009
     - this run
   * - setup, func and bist, slow
     - -0.073 ns (11 endpoints)
     - -0.239 ns (48 endpoints, 5.633 ns in all)
   * - setup, shift, slow
     - +10.910 ns
     - +11.269 ns
   * - hold, every mode, fast
     - +0.022 ns
     - +0.036 ns
   * - capacitance at the capture buffers' A_DOUT
     - 66.58 fF against 64 fF
     - within the limit
   * - IR drop (virus)
     - 0.123%
     - 0.122%
   * - power (virus)
     - 45.7 mW
     - 45.8 mW
   * - clk_smp latency, skew, slew at typical
     - 1.815 ns, 0.367 ns
     - 1.823 ns, 0.359 ns, 102 ps
   * - utilization (finished database)
     - 54.2%
     - 54.4%
   * - mutants, control mutants
     - 96.7%, 90%
     - 93.3%, 90%
   * - coverage, lines and branches
     - 99.4%, 98.5%
     - 99.4%, 98.5%

Verdict of the whole run: 26 checks passed (lock, design, size, structure, lvs, equiv, crossings, routing, antenna, grid, placement, parasitics, corners, power, macros, ir, coverage, bench, gatesim, rtl, drc, mutants and the rest); slack open on its pending row; electrical failed only because the pending capacitance row no longer matched a failure. That row is gone, and `signoff run --only electrical,slack --record` was run again with the new signoff/pending.
