r037: the rise of the top's static IR drop in release 1.1
=========================================================

The top's worst static drop on VDD rose from 3.52 mV (0.293%) in release 1.1, run 1 (r034) to 5.44 mV (0.4535%) in release 1.1, run 2 (r036), against the top's 1.2%. The r036 figure was traced on that run's sign-off of the top (build/signoff/asfe of its clone: power/instances.tsv, ir/VDD.voltage.csv, ir/VDD.current.csv, the VSS files and layout/final.odb) and on its stage databases (build/asfe/8_cts.odb, 9_global_route.odb and 11_eco.odb), which were read in OpenROAD and Python. No flow stage and no sign-off check was run. The scripts and their outputs are in build/ir_trace.

Cause
-----

The worst cell, clkbuf_5_9_1_clk_smp_regs (sg13g2_buf_16), stands at the east end of a row pair in the east margin beside u_group2, at (1568.4, 1323.5) um. The margin's rows run from x = 1516.32 um to the die edge at 1574.40 um. The margin holds three TopMetal1 stripes, VSS at x = 1510.58 um, VDD at 1530.26 um and VSS at 1549.94 um, so each VDD rail of the margin is fed through exactly one via stack of two cuts per via layer, about 42 ohm (specification, section Partition grid). The rail at y = 1323.00 um carries 101.6 uA, and all of it passes that stack (r036, build/signoff/asfe/ir/VDD.current.csv):

.. code-block:: text

   Metal1,1533.6000,1323.0000,Metal2,1534.3600,1323.0000,1.016e-04
   Metal2,1534.3600,1323.0000,Metal3,1534.3600,1323.0000,1.016e-04
   Metal3,1534.3600,1323.0000,Metal4,1534.3600,1323.0000,1.016e-04
   Metal4,1534.3600,1323.0000,Metal5,1533.9400,1323.0000,1.016e-04
   Metal5,1533.9400,1323.0000,TopMetal1,1531.4200,1320.7400,1.016e-04

The rail feeds six cells of the sample clock's register tree (r036, build/signoff/asfe/power/instances.tsv, current at 1.2 V):

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - power (uW)
     - current (uA)
     - drives
   * - clkbuf_5_9_1_clk_smp_regs
     - sg13g2_buf_16
     - 68.64
     - 57.20
     - five leaf buffers in the band, 270 to 520 um to the west (47.1 uW of its power is switching)
   * - clkbuf_leaf_139_clk_smp_regs
     - sg13g2_buf_16
     - 20.93
     - 17.44
     - a chain of six delay cells in front of eight port registers of the same margin (y = 1257 to 1389 um)
   * - clock_delay_leaf_602567
     - sg13g2_buf_4
     - 6.11
     - 5.09
     - the chain's first cell
   * - clock_delay_leaf_622569
     - sg13g2_buf_4
     - 6.21
     - 5.18
     - the chain's third cell
   * - clock_delay_leaf_4983005
     - sg13g2_buf_4
     - 5.95
     - 4.96
     - the chain's fifth cell
   * - clock_delay_leaf_4993006
     - sg13g2_buf_4
     - 14.06
     - 11.72
     - the eight port registers
   * - rail at y = 1323.00 um
     - 
     - 121.9
     - 101.6
     - 

The 5.44 mV at the cell divides as follows (r036):

.. list-table::
   :header-rows: 1

   * - part
     - drop (mV)
     - read from
   * - taps to the VDD stripe over the stack
     - 0.82
     - margin rails that carry no current read 0.80 to 0.82 mV between y = 1277 and 1399 um
   * - stack at 101.6 uA
     - 4.26
     - the rail reads 5.075 mV at the stack (FILLER_348_3191, x = 1533.6 um), which gives 42 ohm
   * - Metal1 rail, 34 um from the stack to the cell
     - 0.37
     - 5.442 mV at the cell

Beside u_group2 the margin's rails follow one line, drop at the stack = 0.78 mV + 42.4 ohm x rail current, over the 68 rails that carry more than 1 uA, with a median residual of 0.02 mV and a worst of 0.08 mV (r036, build/ir_trace/fit_u_group2.txt).

The spot is the worst because its rail holds a level-5 buffer of the register tree together with a leaf buffer and four of that leaf's delay cells, and a margin rail has one VDD stack for all of them. Its height adds little: margin rails without current read 0.61 mV beside the south taps and 0.82 mV at this height. The r036 record and the specification (section Grid against the sign-off drop) say that the worst cells lie farthest along the stripes from the north and south straps, but that distance accounts for about 0.2 mV of the 5.44 mV.

In the band a rail spans the die with a VDD stack every 39.36 um on both sides of a cell. The top's largest clock buffer, clkbuf_5_29_1_clk_smp_regs (89.5 uW, 74.6 uA) at (1265.5, 1897.1) um in the band, reads 1.67 mV, and the nine stacks within 165 um of it on its rail carry 4 to 20 uA each.

The other hot rails of the margins follow the same pattern (r036, build/ir_trace/margin_rails.txt):

.. list-table::
   :header-rows: 1

   * - margin, rail y (um)
     - current (uA)
     - worst drop (mV)
     - largest cells (uW)
   * - east, 1323.00
     - 101.6
     - 5.44
     - clkbuf_5_9_1 68.6, clkbuf_leaf_139 20.9, four delay cells 32.3
   * - east, 1935.36
     - 71.1
     - 3.97
     - clkbuf_leaf_97 21.7, eight delay cells (one of them the ECO's) 63.6
   * - east, 1081.08
     - 64.1
     - 3.74
     - clkbuf_4_5_1 29.1, clkbuf_leaf_141 20.9, three delay cells 27.0
   * - west, 2366.28
     - 52.3
     - 3.44
     - clkbuf_5_20_1 62.8
   * - east, 1496.88
     - 57.6
     - 3.28
     - clkbuf_5_9_0 31.7, clkbuf_3_2_1 29.5, a port register 6.8
   * - east, 892.08
     - 56.7
     - 3.23
     - clkbuf_5_10_1 58.4, a port register 8.8
   * - east, 945.00
     - 43.3
     - 3.00
     - clkbuf_5_11_1 52.0
   * - east, 1262.52
     - 44.0
     - 2.75
     - clkbuf_5_8_1 52.8

A level-5 buffer with little else on its rail (43 to 57 uA) reads 2.75 to 3.44 mV, and the worst rail carries about twice that current. On VSS each margin rail has two stacks, so the same cell reads 3.17 mV. The VSS rail at y = 1326.78 um carries 89.9 uA, of which 41.3 uA pass the stack at x = 1517.55 um and 48.6 uA the one at 1554.04 um.

The six cells stand in place in build/asfe/8_cts.odb and do not move in 9_global_route.odb or 11_eco.odb. The delay cells come from the tree stage's balance, which puts up to three cells per round in front of each early register group (build/asfe/logs/8_cts.log reads "balance round 0: latest leaf 3.977 ns, 160 leaves delayed", then 144 and 40 leaves, and "clock delay buffers: 934"). clkbuf_5_9_1 is fed by clkbuf_5_9_0 at (1554.2, 1493.1) um, 170 um to its north in the same margin.

Against r034
------------

The grid is the same in both runs. The top's grid script, the floorplan and power settings and the taps of the top's sign-off configuration are equal in commits 7d90a30 (r034) and 43922f2 (r036). Between these commits optimize_mirroring left the place, stitch and clock-tree stages, and placed spare clusters began to keep later ones out. The tree is therefore built on another placement, and its margin cells fall elsewhere.

.. list-table::
   :header-rows: 1

   * - figure
     - r034
     - r036
   * - worst VDD drop of the top
     - 3.52 mV, 0.293%, clkbuf_5_10_1_clk_smp_regs at (1568, 1444) um, east margin beside u_group2
     - 5.44 mV, 0.4535%, clkbuf_5_9_1_clk_smp_regs at (1568.4, 1323.5) um, east margin beside u_group2
   * - worst VSS drop of the top
     - 2.84 mV, 0.237%, clkbuf_5_8_0_clk_smp_regs
     - 3.17 mV, 0.264%, clkbuf_5_9_1_clk_smp_regs
   * - power on the virus, the top with its partitions / the top's own cells and SRAM
     - 219.59 / 30.4 mW
     - 221.3 / 32.2 mW
   * - current in the worst cell's VDD rail
     - 55 to 64 uA, inferred (below)
     - 101.6 uA
   * - east-margin places at 2.81 mV or more
     - y about 940, 1020, 1200, 1440 (the worst) and 1925 um, at most 3.51 mV (its committed map)
     - y about 890, 945, 1080, 1323, 1495 and 1935 um, 3.00 to 5.44 mV
   * - band places at 2.81 mV or more
     - beside the SRAM's pin edge (x = 744 to 792 um, y = 1644 to 1668 um) and at x = 552 to 576 um, y = 1776 to 1788 um, 2.81 to 3.16 mV
     - none

r034's worst cell is the same kind of cell in the same kind of place. With r036's grid part at that height (0.82 mV) and the same stack, its 3.51 mV (map) needs at most (3.51 - 0.82) / 42 ohm = 64 uA through the stack, and about 55 uA if 0.37 mV falls on the rail as at r036's worst cell. That is a level-5 buffer alone or nearly alone on its rail, as clkbuf_5_10_1 is in r036 (56.7 uA with one port register, 3.23 mV). Apart from the rail at y = 1323.00 um, r036's hot margin rails (3.00 to 3.97 mV) lie near r034's (2.81 to 3.51 mV). The rise comes from one rail where the tree stage of r036 set a level-5 buffer beside a leaf buffer and its delay chain. The top's own power rose by 6%, which accounts for little of it.

What would lower it
-------------------

The drop passes with room (0.4535% against 1.2%, summed and scaled 0.726% against 2%), so release 1.1 stands as signed off. Neither change below was tried. Keeping the tree stage's delay cells off a margin rail that already feeds a level-5 buffer would leave clkbuf_5_9_1 alone at 57.2 uA, about 0.82 + 2.40 + 0.37 = 3.6 mV, and the top's worst would move to the rail at y = 1935.36 um (3.97 mV, 0.33%). This is an estimate from the figures above, not an IR run. More cuts in the margins' VDD stacks would also lower it, at the cost of Metal2 and Metal4 tracks under each margin's VDD stripe (r033).

Not read or not checked
-----------------------

- r034's build folder is gone, and with it its instance power, its voltage and current files, its IR logs, its layout database and DEF, and its stage logs. Its record's figures, its committed IR maps and its layout picture remain. Its rail currents, the cells beside clkbuf_5_10_1_clk_smp_regs and the number of its tree's delay cells are therefore not known, and the 55 to 64 uA above is inferred from its drop with r036's grid part and stack resistance.
- r034's places were read back from the colours of its committed VDD map with build/ir_trace/map_bins.py, which bins a map at 12 um. On r036's map against r036's own voltages it gives the same shade in 5,960 of 7,563 bins (78.8%) and a shade within one in 7,316 (96.7%), so a place is good to about one bin and a level to one shade (0.35 mV on r034's map). The black square of the worst cell, about 86 um wide, hides the bins under it on both maps.
- The solver writes the voltages of cell terminals and the currents of its branches, not the voltages of the stripes, so the split between grid and stack rests on the margin rails that carry no current.
- Why the tree builder put clkbuf_5_9_0 and clkbuf_5_9_1 in the east margin, far east of the leaf buffers they feed, was not traced.
- VSS was read only at the worst cell. No IR run and no flow stage was run, and no fix was tried.
