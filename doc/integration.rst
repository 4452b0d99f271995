Integration notes
=================

asfe is the 16-track asynchronous sampling front end of the tape channel chip, built as one hardened block in IHP SG13G2. It runs from three asynchronous clocks (the 140 MHz sample clock clk_smp, the AHB-Lite clock clk_fab and the test clock tck) and one supply pair, VDD and VSS. Inside the block, four copies of the hardened partition track_group (u_group0 to u_group3, four tracks each) are stacked around a band that holds the top logic and the gain-schedule SRAM. The chip holds two of these blocks.

The block is signed off at commit 820495b, release 1.2: `make signoff` from a clean checkout of that commit (runs/r042_area_slave_sram_and_release_run_3.rst) gives SIGNOFF PASS at the partition and at the top under the release bars, and every own check passes. Release 1.2 is revision 2 of the block (EST_STATUS bit 21, ID 0xA5FE0002, and the repairs of the seed path, the search metric and the AHB-Lite slave), laid out anew at both levels. Release 1.1 (commit 43922f2, runs/r036_release_1_1_run_2.rst) added spare cells, decap and pin antenna areas to release 1.0 (commit 3fb9a49, runs/r029_release_run_4.rst) and changed nothing in function. The open items are listed in the last section. Every figure in these notes names the run it comes from. The pin tables were read from the finished top database of runs/r013_top_back_end_3.rst; the top's own pins have not moved since, while the partition's band-edge pins, which are internal to the block, now sit on free TopMetal1 tracks (Specification, section Band pin plan).

Outline
-------

The die is 1574.40 x 3436.02 um (5.41 mm2). The core runs from y = 3.78 to 3432.24 um in 907 rows of 3.78 um on a 0.48 um site, so one spare row lies along the north and south edges (runs/r013, floorplan log of build v4). The floorplan script derives the die from the partition abstract, whose outline of 1454.40 x 733.32 um is frozen, with 60 um margins on the west and east, channels of at most 40 um and a band of 420 um rounded to whole rows. Coordinates in these notes are in um from the die's south-west corner, with the block in R0.

.. list-table:: Floorplan, north to south (runs/r013, build v4; the gain-schedule SRAM as the floorplan script places it in release 1.2, runs/r042)
   :header-rows: 1

   * - region
     - orientation
     - x (um)
     - y (um)
     - contents
   * - u_group0
     - R0
     - 60.00 to 1514.40
     - 2698.92 to 3432.24
     - tracks 0 to 3
   * - channel
     -
     - 60.00 to 1514.40
     - 2661.12 to 2698.92
     - 37.80 um
   * - u_group1
     - R0
     - 60.00 to 1514.40
     - 1927.80 to 2661.12
     - tracks 4 to 7
   * - band
     -
     - 0 to 1574.40
     - 1508.22 to 1927.80
     - 419.58 um, top logic
   * - gain-schedule SRAM
     - MX
     - 578.88 to 995.52
     - 1666.98 to 1785.76
     - RM_IHPSG13_1P_256x32_c2_bm_bist, in the band, pins facing north
   * - u_group2
     - MX
     - 60.00 to 1514.40
     - 774.90 to 1508.22
     - tracks 8 to 11
   * - channel
     -
     - 60.00 to 1514.40
     - 737.10 to 774.90
     - 37.80 um
   * - u_group3
     - MX
     - 60.00 to 1514.40
     - 3.78 to 737.10
     - tracks 12 to 15

The west and east margins (x = 0 to 60 um and 1514.40 to 1574.40 um) hold the port registers of the track buses. u_group2 and u_group3 are mirrored so that every partition's band-facing edge points at the band.

`make handoff` writes one folder per level under build/handoff/. The block's folder, asfe/, holds the stream (asfe.gds), the abstract with pin antenna areas (asfe.lef), a Liberty view per corner (asfe_slow.lib, asfe_typ.lib, asfe_fast.lib, each written in a session of its own), the routed netlist (asfe.v), the parasitics per corner, the SDCs, the spare list (asfe_spares.csv), the partition's abstract and views it was built on, and MANIFEST.tsv with each file's size and SHA-256. The partition's folder, track_group/, holds the same for the partition. `make check-handoff-views` reads the partition's LEF and Liberty back against its database and sign-off timing.

Pins
----

The pin tables are read from the finished top database of runs/r013_top_back_end_3.rst (build v4), the layout signed off in runs/r014_top_second_signoff.rst. They will be read again from the next build.

The block has 464 signal pins: 130 on the west edge, 192 on the east, 113 on the north and 29 on the south. Every pin lies on the die edge and reaches 1.0 um into the die. West and east pins are Metal3 rectangles 0.2 um high. North and south pins are 0.2 um wide and alternate between Metal2 and Metal4 along each group, so pins on the same layer are two positions apart. The listed positions are pin centres.

West edge (x = 0), all Metal3:

.. list-table::
   :header-rows: 1

   * - pins
     - y (um)
     - pitch (um)
     - order
   * - adc_data[31:0] (u_group0)
     - 3417.12 to 2714.04
     - 22.68
     - bit 0 northmost
   * - adc_data[63:32] (u_group1)
     - 2646.00 to 1942.92
     - 22.68
     - bit 32 northmost
   * - rst_smp_n
     - 1726.62
     -
     -
   * - clk_smp
     - 1718.22
     -
     - middle of the band
   * - adc_data[95:64] (u_group2)
     - 790.02 to 1493.10
     - 22.68
     - bit 64 southmost
   * - adc_data[127:96] (u_group3)
     - 18.90 to 721.98
     - 22.68
     - bit 96 southmost

East edge (x = 1574.40), all Metal3 on a 15.12 um pitch. Each track takes twelve consecutive positions: its ten det_data bits from bit 10t upwards, then det_lock[t], then det_valid[t].

.. list-table::
   :header-rows: 1

   * - pins
     - y (um)
     - order
   * - det_data[39:0], det_lock[3:0], det_valid[3:0] (tracks 0 to 3)
     - 3420.90 to 2710.26
     - from the north, track 0 first
   * - det_data[79:40], det_lock[7:4], det_valid[7:4] (tracks 4 to 7)
     - 2649.78 to 1939.14
     - from the north, track 4 first
   * - det_data[119:80], det_lock[11:8], det_valid[11:8] (tracks 8 to 11)
     - 786.24 to 1496.88
     - from the south, track 8 first
   * - det_data[159:120], det_lock[15:12], det_valid[15:12] (tracks 12 to 15)
     - 15.12 to 725.76
     - from the south, track 12 first

The track ports sit level with the partition pins that their port registers feed, so each lane's bus crosses the margin straight.

North edge (y = 3436.02), in the two margins:

.. list-table::
   :header-rows: 1

   * - pins
     - x (um)
     - pitch (um)
     - layer
   * - clk_fab
     - 2.40
     -
     - Metal2
   * - ahb_hresetn
     - 2.88
     -
     - Metal4
   * - ahb_haddr[11:0]
     - 3.36 to 8.64
     - 0.48
     - Metal2 on even bits, Metal4 on odd
   * - ahb_hburst[2:0], ahb_hmastlock, ahb_hprot[3:0], ahb_hready, ahb_hsel, ahb_hsize[2:0], ahb_htrans[1:0]
     - 9.12 to 15.84
     - 0.48
     - alternating, ahb_hburst[0] on Metal2
   * - ahb_hwdata[31:0]
     - 16.32 to 31.20
     - 0.48
     - Metal4 on even bits, Metal2 on odd
   * - ahb_hwrite
     - 31.68
     -
     - Metal4
   * - ahb_hrdata[31:0]
     - 1516.80 to 1546.56
     - 0.96
     - Metal2 on even bits, Metal4 on odd
   * - ahb_hreadyout, ahb_hresp
     - 1547.52, 1548.48
     - 0.96
     - Metal2, Metal4
   * - vel_valid
     - 1549.44
     -
     - Metal2
   * - vel_word[15:0]
     - 1550.40 to 1564.80
     - 0.96
     - Metal4 on even bits, Metal2 on odd

South edge (y = 0), in the two margins:

.. list-table::
   :header-rows: 1

   * - pins
     - x (um)
     - pitch (um)
     - layer
   * - tck, trst_n, tms, tdi, test_mode, scan_en
     - 2.40 to 16.80
     - 2.88
     - alternating, tck on Metal2
   * - scan_in[10:0]
     - 19.68 to 48.48
     - 2.88
     - Metal2 on even bits, Metal4 on odd
   * - tdo
     - 1516.80
     -
     - Metal2
   * - scan_out[10:0]
     - 1521.12 to 1564.32
     - 4.32
     - Metal4 on even bits, Metal2 on odd

Note that vel_word and vel_valid are sample-domain inputs although they sit among the AHB pins in the north-east margin.

Supplies
--------

The block has one supply pair, VDD and VSS, at 1.2 V nominal (1.08 V at the slow corner, 1.32 V at the fast one). The SRAMs' VDDARRAY! is tied to VDD inside the block, so no second supply reaches the chip.

TopMetal2 carries the supply and nothing else. One 20 um strap per rail runs along each of the north and south edges, and between them 10 um straps alternate VDD and VSS every 50 um, each rail on a 100 um pitch. All of them run across the full die width. The chip grid must feed each rail at three taps on each edge strap, at W/6, W/2 and 5W/6 of the width, six taps per rail. These are the points the grid script writes and the sign-off IR analysis feeds from. Other feed points have not been analysed.

.. list-table:: Edge straps and taps (runs/r013, build v4, used as sources in runs/r014)
   :header-rows: 1

   * - rail
     - edge strap
     - strap y (um)
     - tap x (um)
     - tap y (um)
   * - VDD
     - south
     - 8.78 to 28.78
     - 262.40, 787.20, 1312.00
     - 18.78
   * - VSS
     - south
     - 33.78 to 53.78
     - 262.40, 787.20, 1312.00
     - 43.78
   * - VSS
     - north
     - 3377.24 to 3397.24
     - 262.40, 787.20, 1312.00
     - 3387.24
   * - VDD
     - north
     - 3402.24 to 3422.24
     - 262.40, 787.20, 1312.00
     - 3412.24

The 10 um straps sit at y = 113.78 + 100k um for VDD and 163.78 + 100k um for VSS (their south edges, 32 straps per rail). The database also holds two shorter 10 um VDD straps in the channels (y = 745 to 755 um and 2681 to 2691 um, x = 34.58 to 1538.46 um), present from the grid stage on.

Below TopMetal2, the partitions' TopMetal1 stripes (8.20 um wide, 39.36 um pitch per rail) continue through the channels, the band and the margins, so the vertical mesh is unbroken from the south edge to the north edge. Across a partition there are 37 VDD and 36 VSS stripes, 303.4 um of stripe per rail (runs/r013, grid log of build v4). Cells take their supply from Metal1 rails, joined to TopMetal1 through via stacks, and the SRAM from Metal5 straps over its Metal4 pins.

The supply terminals in the database are the ends of these shapes at the die edge: the TopMetal2 straps at the west and east edges, the margin TopMetal1 stripes at the north and south edges (VDD at x = 34.58 and 1530.26 um, VSS at x = 14.90, 54.26, 1510.58 and 1549.94 um, each 8.20 um wide), and the Metal1 rail ends at the west and east edges.

.. list-table:: Power and static IR drop, release 1.2 (runs/r042, sign-off runs of release run 3)
   :header-rows: 1

   * - figure
     - value
   * - power on the virus workload, typical corner, whole block
     - 209.9 mW
   * - supply current, derived at 1.2 V
     - about 175 mA per rail
   * - power of one partition on the virus workload
     - 44.6 mW
   * - static IR drop at the top on the virus workload, six taps per rail
     - 0.576% (VDD), 0.286% (VSS)
   * - static IR drop in the partition on the virus workload
     - 0.106% (VDD), 0.109% (VSS)
   * - static IR drop summed over both levels at 1.25 x virus power (sum at the virus power)
     - 0.852% (VDD), 0.494% (VSS), against 2% per rail (0.682% and 0.395%)

Clocks
------

The three clocks are asynchronous to each other, and every crossing between them goes through a two-stage synchronizer or a handshake inside the block, so the chip may run them in any phase relation. Note that the BIST start pulses rely on clk_smp running at its full rate, because the register start lasts three clk_fab cycles and the TAP start one tck cycle, each several clk_smp periods.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, func and bist
     - period, shift
     - mean insertion delay to the top's own registers, slow / typical / fast
   * - clk_smp
     - west edge, y = 1718.22 um, Metal3
     - 7.14 ns
     - 40 ns
     - 3.922 / 2.485 / 1.710 ns
   * - clk_fab
     - north edge, x = 2.40 um, Metal2
     - 13.33 ns
     - 40 ns
     - 1.448 / 0.959 / 0.686 ns
   * - tck
     - south edge, x = 2.40 um, Metal2
     - 40 ns
     - 40 ns
     - 1.668 / 1.092 / 0.768 ns

The insertion delays are sign-off's mean clock arrivals at the top's own registers in release 1.1 (runs/r036), the arrival that the port budgets count from. On the flow's final extraction the top's registers of each clock lie within 0.206 ns (clk_smp), 0.133 ns (clk_fab) and 0.219 ns (tck) of that mean at the slow corner. Release 1.0 gave 3.875, 1.345 and 1.662 ns at the slow corner (runs/r023); the top's clock moved with the partitions' clock plan and the balance on the extracted route (runs/r027, runs/r033). The pin positions are those of runs/r013 and have not moved.

clk_smp enters at the middle of the band. The top builds its own tree for the band and the margins and reaches each partition's clock pin early by the partition's insertion delay, so that every register and SRAM clock pin of the block lies within 0.7 ns. Flat over 9,740 register and SRAM clock pins, the spread was 0.668 ns at the slow corner, 0.426 ns typical and 0.313 ns fast in release run 1 (runs/r023); at the slow corner it ran from a lane register of u_group3 (3.613 ns) to u_group1's capture-buffer clock pin (4.281 ns), and the top's port registers lay within 0.192 ns of their mean (3.875 ns). In release run 2 (runs/r026) it was 0.847 ns at the slow corner, over the limit, from the ADC port register adc_q[20] (3.494 ns) to the same capture-buffer pin (4.341 ns). With the clock balanced again on the extracted route (runs/r027) it is 0.592 ns at the slow corner in release run 3 (runs/r028), from a lane register of u_group2 (3.727 ns) to u_group1's capture-buffer pin (4.319 ns), 0.387 ns typical and 0.299 ns fast. In release 1.1 (runs/r036) it is 0.566 ns at the slow corner over 9,908 pins, the spare flops among them, from a lane register of u_group3 (3.799 ns) to u_group1's capture-buffer BIST clock pin (4.365 ns), 0.374 ns typical and 0.291 ns fast. clk_fab and tck each have a small tree of their own. The TAP's tdo register works on the falling edge of tck.

The clock gates (sg13g2_slgcp_1) take scan_en as their test enable, so every gate is open while scan_en is 1.

Port budgets
------------

Sign-off times three modes: func, bist (func with the BIST controller's enable register held on, so that the SRAMs are timed through their BIST ports) and shift. Each budget is the share of the period that the chip may use outside the block. It counts from the mean arrival of the clock at the top's own registers at each corner, not from the clock pin and not from the partitions' registers. The top's sign-off counts it so, and the flat timing check over both levels uses the same reference, with its reference pins among the top's registers. The chip's registers that talk to the block must therefore be balanced to that arrival, which is the insertion delay given under Clocks.

Every mode uses a setup uncertainty of 0.2 ns, a hold uncertainty of 50 ps, derates of 0.95 and 1.05 on cell and net delays, sg13g2_buf_4 as the driver of every input and 10 fF on every output. A weaker driver or a larger load must be checked against the budgets again.

.. list-table:: Budgets as signed off in runs/r014 (max / min, ns)
   :header-rows: 1

   * - ports
     - clock
     - func and bist
     - shift
   * - adc_data[127:0]
     - clk_smp
     - input 2.9 / 0
     - input 2.9 / 0
   * - vel_word[15:0], vel_valid
     - clk_smp
     - input 3.6 / 0
     - input 3.6 / 0
   * - det_data[159:0], det_valid[15:0], det_lock[15:0]
     - clk_smp
     - output 3.2 / 0
     - output 3.2 / 0
   * - ahb_hresetn and every other AHB input
     - clk_fab
     - input 6.7 / 0
     - input 6.7 / 0
   * - ahb_hrdata[31:0], ahb_hreadyout, ahb_hresp
     - clk_fab
     - output 6.7 / 0
     - output 6.7 / 0
   * - tms, tdi
     - tck, rising edge
     - input 20 / 0
     - input 20 / 0
   * - trst_n
     - tck, rising edge
     - input 10 / 0
     - input 10 / 0
   * - tdo
     - tck, falling edge
     - output 20 / 0
     - output 20 / 0
   * - scan_in[8:0]
     - clk_smp
     - held at 0
     - input 20 / 0
   * - scan_in[9]
     - clk_fab
     - held at 0
     - input 20 / 0
   * - scan_in[10]
     - tck
     - held at 0
     - input 20 / 0
   * - scan_out[8:0]
     - clk_smp
     - output 3.57 / 0
     - output 20 / 0
   * - scan_out[9]
     - clk_fab
     - output 6.67 / 0
     - output 20 / 0
   * - scan_out[10]
     - tck
     - output 20 / 0
     - output 20 / 0
   * - scan_en
     - static
     - 0
     - 1
   * - test_mode
     - static
     - 0
     - 1
   * - rst_smp_n
     - asynchronous
     - port paths within 7.14 ns, no hold check
     - port paths within 40 ns, no hold check

The tdo budget counts from the falling edge of tck, on which tdo changes. trst_n gets a quarter of the tck period because its release must also precede the falling edge that updates tdo. In func and bist, scan_in reaches only scan-flop inputs that scan_en = 0 deselects, so it is held at 0 there, and each scan_out is timed at half the period of its chain's clock. Every functional output is driven straight from a register, and adc_data, vel_word and vel_valid go straight into port registers.

Resets
------

Each reset is asserted low and asynchronously, and a reset of one domain leaves the others running.

.. list-table::
   :header-rows: 1

   * - reset
     - release
     - what it does when asserted alone
   * - rst_smp_n
     - Asynchronous. Synchronized inside by two stages on clk_smp, then one release register in the band and in each partition, so every region leaves reset in the same cycle. test_mode = 1 bypasses all of them from the pin.
     - Resets the sample domain: partitions, port registers, rate estimator, sample registers and the BIST controller (a run in progress is abandoned). det_data, det_valid and det_lock go to 0. STATUS bit 0 reads 1, and sample-domain AHB transfers are answered with ERROR while fabric registers answer as usual. The flag clears two clk_fab cycles after the synchronized release. The block restarts with the common spacing at 0x200000, both gain codes 0 and gs_not_loaded at 1, so the estimator holds until software clears gs_not_loaded again.
   * - ahb_hresetn
     - Used directly, with no synchronizer. Its release must be synchronous to clk_fab within the 6.7 ns AHB input budget.
     - The slave answers HREADYOUT 1 and HRESP OKAY and accepts nothing. A transfer towards the sample domain is abandoned on the fabric side, and its acknowledge is dropped when the sample side completes it. STATUS's copy of BIST done and the fail flags is cleared and loaded again from the BIST controller within three clk_fab cycles of the release, so STATUS still shows the last run. The first transfer, two clk_fab edges after release, is accepted.
   * - trst_n
     - Used directly, with no synchronizer. Its release must be synchronous to tck within the 10 ns budget.
     - The TAP goes to Test-Logic-Reset with IDCODE selected, tdo is held at 0 and the TAP's copy of the BIST result is cleared and then loaded again from the BIST controller within three tck cycles, so BIST_STATUS still shows the last run's result. A TAP BIST start already synchronized into the sample domain is not withdrawn.

Every answer of every interface during a reset is listed in the interface description (Interface, section Resets).

Start-up
--------

In normal operation test_mode and scan_en are held at 0, and clk_smp and clk_fab run. tck can stay stopped with trst_n held low. After the resets are released, software:

- waits until STATUS (0x008) bit 0 reads 0,
- loads the gain schedule (0x400 to 0x7FC, 256 words of nominal spacing and gain codes),
- writes EST_CTRL (0x100) with its refine shift and bit 8 (gs_not_loaded) at 0,
- sets the lane, slicer, lock and search registers if their reset values do not suit.

From then on every vel_valid pulse seeds the common rate, which reaches the partitions 17 cycles after the velocity word is on vel_word (Specification, section Estimator timing and order). Every lane is enabled from reset, and capture and search are off. The AHB-Lite slave serves only 32-bit transfers. ahb_haddr[1:0], ahb_htrans[0], ahb_hburst, ahb_hprot and ahb_hmastlock are not read, but the pins exist and must be driven.

Scan
----

Scan test uses shift mode: scan_en = 1, test_mode = 1 and all three clocks at 40 ns (25 MHz). test_mode bypasses the reset synchronizer and the release registers, so rst_smp_n drives every sample-domain reset straight from the pin. Every flop of the block is a scan flop (1,340 of them at the top, runs/r013, scan log of build v4), and no chain mixes clocks. The scan ports use half the shift period, as given under Port budgets.

.. list-table:: Top chains (flop counts from the scan shift check of runs/r014)
   :header-rows: 1

   * - chain
     - ports
     - clock
     - contents
     - flops
   * - 0 to 7
     - scan_in[k], scan_out[k]
     - clk_smp
     - partition chain k of u_group0, u_group1, u_group2 and u_group3 in that order, 261 or 262 flops in each
     - 1,044 (chains 0, 2 and 5) or 1,048 (chains 1, 3, 4, 6 and 7)
   * - 8
     - scan_in[8], scan_out[8]
     - clk_smp
     - the top's sample-domain registers, from adc_q[96]
     - 1,146
   * - 9
     - scan_in[9], scan_out[9]
     - clk_fab
     - the AHB-Lite slave and the synchronizers on clk_fab
     - 112
   * - 10
     - scan_in[10], scan_out[10]
     - tck
     - the TAP and the BIST done synchronizer on tck, including the falling-edge tdo register
     - 82, shift latency 81 cycles

All eleven chains shift correctly in the scan shift check on the sign-off netlists of runs/r023, runs/r026 and runs/r028. The tdo register sits second in chain 10, after one rising-edge flop, so the chain's 82 flops shift in 81 cycles (Specification, section Clocking and scan), and shift timing passes (runs/r023, runs/r026). Test patterns must be generated from the netlist of the build that is delivered.

Test access port
----------------

The TAP has the IEEE 1149.1 state machine on tck and a 4-bit instruction register, which captures 0001. Test-Logic-Reset selects IDCODE. Data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE
     - 0010
     - 32 bits, 0x1A5FE001
   * - BIST_CTRL
     - 1000
     - 1 bit, captures 0; Update-DR with 1 starts BIST
   * - BIST_STATUS
     - 1001
     - 10 bits, bit 0 done, bits 9:1 fail per SRAM
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The block has no boundary-scan register, so it offers neither SAMPLE/PRELOAD nor EXTEST, and every code other than IDCODE, BIST_CTRL and BIST_STATUS selects BYPASS. tdo changes on the falling edge of tck and is driven to 0 outside Shift-IR and Shift-DR. It is never high-impedance, so it cannot share a wire with another TDO.

Memory BIST
-----------

A March C- engine in the sample domain tests all nine SRAMs at once: the two capture buffers of each partition and the gain schedule. It can be started from the AHB-Lite slave or from the TAP, and each start passes through its own synchronizer into the sample domain, so clk_smp must run.

.. list-table::
   :header-rows: 1

   * - start
     - how
   * - register
     - write 1 to BIST_CTRL (0x004). The register reads 0.
   * - TAP
     - load BIST_CTRL (1000), shift in 1 and pass Update-DR.

A run takes 2,578 clk_smp cycles from hold to done, about 18.4 us at 7.14 ns (Specification, section Memory BIST). Starts are ignored while it runs and for 32 cycles after done. During the run capture and search stop and the search in progress is void, the estimator keeps its spacing and gains, and every AHB access to the gain schedule is answered with ERROR. gs_not_loaded is set at the start. Because the March writes every word of the gain schedule, software must load the table again before it clears gs_not_loaded.

The fail flags in both registers are loaded once, when the synchronized done rises, and hold until the next run ends. Done reads 1 from the cycle after they are loaded and clears when the next run starts. STATUS bit 1 and BIST_STATUS bit 0 follow the controller's done, which the sample reset clears, while the fail flags keep their values until the next run ends.

STATUS bits 1 and 2 reach the fabric through separate synchronizers, and running falls when done rises in the sample domain. At the end of a run bit 2 can read 0 a clk_fab cycle before bit 1 reads 1, and at a start bit 2 can read 1 a cycle before bit 1 clears. After a BIST_CTRL write, bit 1 keeps the last run's value until the start reaches the sample domain. Software therefore waits for a run in two steps: after the start until bit 1 reads 0, then until it reads 1.

.. list-table::
   :header-rows: 1

   * - result
     - STATUS (0x008)
     - TAP BIST_STATUS
   * - done
     - bit 1
     - bit 0
   * - running
     - bit 2
     -
   * - fail, u_group0 capture buffers A and B
     - bits 4, 5
     - bits 1, 2
   * - fail, u_group1 capture buffers A and B
     - bits 6, 7
     - bits 3, 4
   * - fail, u_group2 capture buffers A and B
     - bits 8, 9
     - bits 5, 6
   * - fail, u_group3 capture buffers A and B
     - bits 10, 11
     - bits 7, 8
   * - fail, gain schedule
     - bit 12
     - bit 9

Partition abstract
------------------

The partitions are hard macros inside asfe, and the chip never connects to them directly. Their abstract is what the top was built and checked against. The obstructions below hold for the abstract of runs/r016 as for that of runs/r011. The pin table was read from the abstract of runs/r011; in the partition of runs/r016 the band-edge pins keep their order and layer but each sits under a free TopMetal1 track (Specification, section Band pin plan).

.. list-table:: Obstructions of track_group (1454.40 x 733.32 um)
   :header-rows: 1

   * - layer
     - obstruction
   * - Metal1 to Metal5
     - the whole outline
   * - TopMetal1
     - only its 73 supply stripes, 8.20 um wide over the full height, from x = 13.94 to 1439.10 um on a 19.68 um pitch (37 VDD, 36 VSS, VDD outermost)
   * - TopMetal2
     - none

The supply pins of the partition are those same TopMetal1 stripes. Each gap between stripes leaves three free TopMetal1 tracks on the top's 3.28 um pitch, and the top routes the nets of u_group0 and u_group3 and the clock over the inner partitions on them. The top closes TopMetal1 between each partition edge and its outermost stripe (runs/r013), because a wire there can only leave through Metal5, which the partition obstructs.

.. list-table:: Partition signal pins in its own coordinates (abstract of runs/r011 as used in runs/r013)
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
   * - west
     - adc_data[31:0]
     - Metal3
     - y = 15.12 to 718.20
   * - east
     - det_data[39:0], det_valid[3:0], det_lock[3:0]
     - Metal3
     - y = 11.34 to 721.98
   * - south (band)
     - ctl_* (54 pins)
     - Metal4
     - x = 8.16 to 341.28, mostly 6.24 apart
   * - south (band)
     - sts_* (60 pins)
     - Metal4
     - x = 348.00 to 719.04, mostly 6.24 apart
   * - south (band)
     - clk_smp
     - Metal4
     - x = 727.20
   * - south (band)
     - bist_* (16 pins)
     - Metal4
     - x = 742.56 to 1049.76
   * - south (band)
     - rst_smp_n, scan_en, scan_in[7:0], scan_out[7:0], test_mode
     - Metal4
     - x = 1070.40 to 1439.52

Each signal pin of the abstract carries an antenna area on its own layer. An input has ANTENNAGATEAREA, the sum of the gate areas that its net reaches inside the partition. An output has ANTENNADIFFAREA, the diffusion of its driver and of any diode on its net. Both are taken from the partition's database and the kit's cell and memory LEF when the abstract is written, and the hand-off compares every pin with a fresh query of that database. A diode on an input's net inside the partition is not counted, so a check above reads such a pin as less protected than it is. The block's own abstract, asfe.lef, carries the same areas for its ports. Abstracts written for release 1.0 have none.

Spare cells
-----------

Both levels hold clusters of spare cells for metal-only changes. Every cluster holds the same cells, each within 20 um of the cluster's centre, and no cluster enters a macro halo.

.. list-table:: Cells of one spare cluster
   :header-rows: 1

   * - cells
     - count
     - connection in the delivered layout
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_2
     - two each
     - inputs on a tie-low net of the cluster, output open
   * - sg13g2_mux2_1, sg13g2_a21oi_1, sg13g2_buf_4
     - one each
     - inputs on a tie-low net of the cluster, output open
   * - sg13g2_sdfrbpq_1 (repair may have resized it)
     - two
     - D low, RESET_B high, CLK on the ungated clock of its domain, SCD and SCE on that domain's scan chain
   * - sg13g2_tielo
     - as needed
     - at most eight loads each
   * - sg13g2_tiehi
     - one
     - RESET_B of both flops

.. list-table:: Spare clusters per level
   :header-rows: 1

   * - level
     - clusters
     - clock
     - place
   * - track_group
     - spare_c00 to spare_c15
     - clk_smp
     - one in each cell of a 4 by 4 grid over the core, clear of the capture buffers
   * - asfe
     - spare_band_c00 to spare_band_c15
     - clk_smp
     - in the band
   * - asfe
     - spare_port_c00 to spare_port_c03
     - clk_smp
     - within 60 um of an ADC or detector port register
   * - asfe
     - spare_fab_c00, spare_fab_c01
     - clk_fab
     - within 100 um of the centre of the AHB-Lite slave
   * - asfe
     - spare_tap_c00
     - tck
     - within 100 um of the centre of the TAP

Each cell is named after its cluster and role, such as spare_c07_mux2_0 or spare_fab_c01_flop_1. The floorplan check counts the complete clusters on each clock at both levels and fails on a missing, incomplete or misplaced one.

The hand-off holds the list of spare cells of each level, track_group_spares.csv and asfe_spares.csv, written from the final database by `make spare-list-track_group` and `make spare-list-asfe`. The list is not written when a cluster is incomplete. Positions are cell centres in the level's own coordinates, so a partition spare lies in the partition's frame and moves with the placement and orientation of its copy.

.. list-table:: Columns of the spare list
   :header-rows: 1

   * - column
     - content
   * - instance
     - cell instance name
   * - cell
     - library cell
   * - cluster
     - cluster name
   * - clock
     - clock of the cluster's flops, traced to its port
   * - x_centre_um, y_centre_um
     - cell centre in um

The spare flops are stitched into their domain's chains with D tied low, rather than left off the chains with their scan inputs tied low. They are then shift-tested with every other flop, so a spare is known good before an ECO uses it, and a used spare needs no change to a chain.

An ECO takes a cluster near the change on the clock of the logic it changes, picked from the list by its clock and position. For a gate it moves the inputs it needs off the tie nets onto the new signals and connects the open output. For a flop it rewires D and Q only. The flop is already on its domain's scan chain, so its scan data and scan enable stay as they are, and Q keeps its link to the next flop of the chain beside its new loads. The change is made in metal layers only, since every spare cell is already placed and powered. A partition spare is changed once in the partition's layout, which changes all four copies.

Revision 2
----------

Revision 2 is laid out anew at both levels from one RTL. It adds EST_STATUS bit 21 (lock_lost), reads ID 0xA5FE0002, and carries the repairs of the seed path, the search metric and the AHB-Lite slave under both resets. Every mask differs from release 1.1, and `make handoff` writes its folders as for every release (section Outline).

For software, revision 2 changes the following (doc/interface.rst):

- EST_STATUS bit 21 reports a lock that fell since the last read. It reads 0 in releases 1.0 and 1.1, so a driver that tests it works on every release and tells them apart by ID.
- The search metric is bits 23:12 of c*c + q*q, so SEARCH_THRESHOLD values chosen for the earlier metric (the sum of the magnitudes of C and Q) must be chosen again. The metric now scales with the inverse square of the spacing.
- A BIST_CTRL write while STATUS bit 0 is set, or in the first three clk_fab cycles after ahb_hresetn, is answered with ERROR and starts nothing.
- EST_STATUS bit 8 stays 1 until the common spacing holds the seed of the last velocity word.

The metal-only ECO that first made revision 2 on release 1.1's top stays in eco/eco1 with its patches, its stage, its own checks and hand-off, and its sign-off configuration, as they ran at commit 1c3ea1d (runs/r038). It is outside the build and CI, and its patches no longer apply, since the RTL holds their change.

Status and open items
---------------------

The design is signed off at commit 820495b, release 1.2: `make signoff` from a clean checkout of that commit (release run 3, runs/r042_area_slave_sram_and_release_run_3.rst) gives SIGNOFF PASS at the partition and at the top under the release bars, and every own check passes. Releases 1.1 (commit 43922f2, runs/r036_release_1_1_run_2.rst) and 1.0 (commit 3fb9a49, runs/r029_release_run_4.rst) were signed off the same way.

.. list-table:: Sign-off and own-check results, release 1.2 (runs/r042)
   :header-rows: 1

   * - check
     - result
   * - partition sign-off
     - SIGNOFF PASS, setup +0.069 ns (slow, common_spacing[6] into a phase accumulator), hold +0.0214 ns (fast, adc_data[1] into the capture word register)
   * - top sign-off
     - SIGNOFF PASS, setup +0.278 ns (slow), hold +0.039 ns (fast), in every mode
   * - flat timing over both levels
     - passes in every mode: setup +0.078 ns and hold +0.192 ns at the slow corner, +1.538 ns and +0.104 ns typical, +2.298 ns and +0.039 ns fast
   * - DRC, routing, LVS, antenna
     - clean at both levels; 0 router markers at the end of every routing stage
   * - clock-pin slew, typical; clk_fab port skew, slow
     - 129.0 ps in the partition and 76.8 ps at the top against 150 ps; 0.255 ns against 0.5 ns
   * - flat clk_smp skew
     - 0.535 ns at the slow corner, 0.356 ns typical, 0.283 ns fast, against 0.7 ns
   * - static IR drop on the virus, summed over both levels at 1.25 x power; power on the virus
     - passes against 2% per rail; the figures are in section Supplies, table Power and static IR drop
   * - floorplan checks
     - pass: partition utilization 55.9% against 53% +- 3%; the two clk_fab spare clusters 20.5 um from the AHB-Lite slave's logic against 100 um
   * - scan shift of all eleven chains, four-state reset, reset skew, BIST on the final netlists from both starts
     - pass
   * - throughput on the virus workload
     - 14.4 outputs per cycle against at least 14.35
   * - record of the main figures
     - passes at both levels (15 of 15, 16 of 16)

Against release 1.1 the integrator sees a new layout at both levels with the same pins, outline, supply straps and stripes, and clock plan. The gain-schedule SRAM inside the band is mirrored, the AHB-Lite slave's logic sits in the band, the partition's clock leaves are smaller buffers, the top's clk_fab and tck leaves that lie far from their tree buffers have a buffer of their own among their registers (runs/r039), and the virus power is lower than release 1.1's 221.3 mW (section Supplies).

Against release 1.0 the integrator sees these changes: the top's clock reaches its registers about 0.05 ns later at the slow corner (section Clocks), with the port budgets counting from that arrival; the partition's abstract and the block's abstract carry pin antenna areas; the block holds decap and spare clusters; the power on the virus is 221.3 mW against 217.8 mW. The pins, the outline and the supply straps and stripes are unchanged; the top's via stacks from the cell rails to the stripes are two cuts per via layer (runs/r033). As in release 1.0, the top's clock is balanced a second time on the extracted route at the start of its ECO stage (runs/r027), and the partitions' clock pins are now delayed in whole or about half steps so that the partitions lie within 0.025 ns of each other on the flow's extraction (runs/r033).

In release 1.0 the flat check counted the velocity inputs' minimum input delay from the mean arrival over all sinks, where the partitions' earlier registers pull it down at the fast corner, and read +0.001 ns of hold on vel_word[9]. Counted from the top's own registers, as the budgets and the top's sign-off count it, the same path reads +0.205 ns in release 1.1.

The abstracts' pin antenna areas let an antenna check that reads the block through its LEF see the nets into the partitions. The diodes that the top's flow puts at the partition edges stay: with them disconnected, 34 nets into the partitions break the antenna ratio on release 1.2's layout (`make probe-edge-diodes`, runs/r043). The chip's antenna run should still read the block's GDS flat.

Open items:

- The partition's sign-off slack is +0.069 ns for setup and +0.0214 ns for hold, and its utilization 55.9% lies 0.1 point inside the floorplan check's band (runs/r042).
- The partition synthesizes to 37,890 cells against a first estimate of 18,000 (runs/r015_partition_timing_rewrite.rst), which the die size already reflects.
- One partition mutant survives, above the bar: a squarer bit stuck at 1 that adds 1 to every square, which changes no ranking and no bit of the reported metric (runs/r039).
- The top's static VDD drop, 0.576% on the virus, uses about half of the top's 1.2% share. It is set by one east-margin rail at the band's north edge whose single VDD stack carries 133.7 uA to four register-tree clock buffers and four clock delay cells (runs/r043).
