--- a/tb/asfe_tb.sv
+++ b/tb/asfe_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] A_GROUP            = 12'h200;
   localparam logic [11:0] A_GAIN_SCHEDULE    = 12'h400;
 
-  localparam logic [31:0] ID_VALUE     = 32'hA5FE0001;
+  localparam logic [31:0] ID_VALUE     = 32'hA5FE0002;
   localparam logic [31:0] IDCODE_VALUE = 32'h1A5FE001;
 
   localparam logic [3:0] IR_IDCODE      = 4'b0010;
@@ -200,6 +200,7 @@
 
   logic [15:0] seen_valid = '0;
   logic [15:0] seen_lock = '0;
+  logic [15:0] lock_falls = '0;  // det_lock bits that fell since the bench last cleared it
   logic [159:0] seen_data = '0;
   longint valid_total = 0;
   bit data_known = 1'b0;
@@ -249,6 +250,8 @@
           break;
         end
     data_known = rst_smp_n;
+    if (rst_smp_n)
+      lock_falls |= seen_lock & ~det_lock;
     if (expect_alternate && (det_valid !== ~seen_valid || (det_valid != 0 && det_valid != 16'hFFFF)))
       fail($sformatf("det_valid 0x%04h after 0x%04h, expected every lane on every other cycle", det_valid, seen_valid));
     seen_valid = det_valid;
@@ -689,6 +692,39 @@
     fail($sformatf("lanes not all locked within %0d cycles, det_lock 0x%04h", limit, seen_lock));
   endtask
 
+  // A sample of 60 gives y = 240 at mu = 0, which the slicer takes as 0 with an error of 240. Four such
+  // outputs lift the averaged error from 0 above LOCK_OFF = 24, and it then decays by 1 an output.
+  task automatic disturb_track(input int track, input int from, input int count);
+    logic [127:0] word;
+    for (int c = from; c < from + count; c++) begin
+      word = adc_plan.exists(c) ? adc_plan[c] : adc_fill;
+      word[8*track +: 8] = 8'd60;
+      adc_plan[c] = word;
+    end
+  endtask
+
+  // Returns with the averaged error back at 0.
+  task automatic wait_relock(input int track);
+    for (int i = 0; i < 400 && seen_lock[track] !== 1'b1; i++)
+      step(1);
+    if (seen_lock[track] !== 1'b1)
+      fail($sformatf("track %0d did not lock again after a disturbed input", track));
+    step(50);
+  endtask
+
+  // Lock fall of a steady track, latency cycles after the first disturbed input
+  task automatic drop_lock(input int track, input int count, output int latency);
+    int from;
+    from = cyc + 2;
+    disturb_track(track, from, count);
+    while (seen_lock[track] === 1'b1 && cyc < from + 100)
+      step(1);
+    latency = cyc - from;
+    if (seen_lock[track] !== 1'b0)
+      fail($sformatf("track %0d kept its lock on a disturbed input", track));
+    wait_relock(track);
+  endtask
+
   // Lanes stopped and configured with the settings of the lane check
   task automatic stop_and_configure(input int lock_on, input int lock_off);
     ahb_write(A_LANE_ENABLE, 32'h0);
@@ -970,6 +1006,8 @@
     logic [23:0] baseline;
     logic [23:0] held;
     logic [31:0] data;
+    logic [31:0] lost;
+    logic [15:0] fallen;
 
     ahb_write(A_EST_CTRL, 32'h1);
     step(512);
@@ -980,7 +1018,24 @@
     since = cyc;
 
     // Silent tracks decide 0, so e is 0 and their integrators hold until Z unlocks them.
+    // The lock falls set EST_STATUS bit 21, and the read that returns it clears it.
+    lock_falls = '0;
+    ahb_read(A_EST_STATUS, data);
     adc_lost = 16'h00F0;
+    for (int i = 0; i < 400 && seen_lock !== 16'hFF0F; i++)
+      step(1);
+    fallen = lock_falls;
+    lock_falls = '0;
+    ahb_read(A_EST_STATUS, lost);
+    ahb_read(A_EST_STATUS, data);
+    if (fallen !== 16'h00F0 || lock_falls !== 16'h0)
+      fail($sformatf("det_lock fell in 0x%04h before the EST_STATUS reads and in 0x%04h during them, expected tracks 4 to 7 before them alone",
+                     fallen, lock_falls));
+    if (!lost[21])
+      fail($sformatf("EST_STATUS 0x%08h after tracks 4 to 7 lost lock in traffic, bit 21 clear", lost));
+    if (lost[21] !== 1'b1 || data[21] !== 1'b0)
+      fail($sformatf("EST_STATUS bit 21 read %0b and then %0b after tracks 4 to 7 lost lock, expected 1 and then 0 as the first read clears it",
+                     lost[21], data[21]));
     wait_locked_count(12, 400);
     if (seen_lock !== 16'hFF0F)
       fail($sformatf("det_lock 0x%04h with tracks 4 to 7 silent", seen_lock));
@@ -1763,6 +1818,17 @@
       fail($sformatf("det_lock 0x%04h after a LOCK write with a steady input", seen_lock));
     ahb_write(A_LOCK, 32'h00180008);
 
+    // Stopping a locked track sets EST_STATUS bit 21.
+    lock_falls = '0;
+    ahb_read(A_EST_STATUS, data);
+    ahb_write(A_LANE_ENABLE, 32'hFFF7);
+    step(30);
+    ahb_read(A_EST_STATUS, data);
+    if (lock_falls !== 16'h0008)
+      fail($sformatf("det_lock fell in 0x%04h around the stop of track 3, expected track 3 alone", lock_falls));
+    if (!data[21])
+      fail($sformatf("EST_STATUS 0x%08h after the locked track 3 was stopped, bit 21 clear", data));
+
     // No lane locked
     ahb_write(A_LANE_ENABLE, 32'h0);
     step(100);
@@ -1879,6 +1945,79 @@
     ahb_write(A_EST_CTRL, 32'h100);
   endtask
 
+  // A read of EST_STATUS raises the request one clk_fab cycle after its address phase, and the sample side
+  // executes it in the cycle that starts on the third clk_smp edge after the request. The request is kept
+  // clear of clk_smp edges, so that cycle is known from the port timing alone. The lock of track falls offset
+  // cycles from it. The read returns bit 21 from before that cycle, and the next read what the cycle left.
+  task automatic timed_lock_fall(input int track, input int offset, input int latency);
+    realtime request;
+    real periods;
+    int lead;
+    int execute;
+    int fell;
+    logic [31:0] first;
+    logic [31:0] second;
+
+    @(posedge clk_fab);
+    lead = 9;
+    forever begin
+      request = $realtime + (lead + 1) * FAB_PERIOD;
+      periods = (request - smp_edge_time) / smp_period;
+      execute = cyc + int'($floor(periods)) + 3;
+      if (periods - $floor(periods) > 0.2 && periods - $floor(periods) < 0.8 && execute + offset - latency > cyc + 2)
+        break;
+      lead++;
+    end
+    disturb_track(track, execute + offset - latency, 4);
+    fell = -1;
+    fork
+      begin
+        while (seen_lock[track] === 1'b1 && cyc < execute + 20)
+          step(1);
+        fell = cyc;
+      end
+      begin
+        repeat (lead - 2) @(posedge clk_fab);
+        ahb_read(A_EST_STATUS, first);
+        ahb_read(A_EST_STATUS, second);
+      end
+    join
+    if (fell != execute + offset)
+      fail($sformatf("lock of track %0d fell %0d cycles from the EST_STATUS read, planned %0d", track,
+                     fell - execute, offset));
+    else if (first[21] !== (offset < 0) || second[21] !== (offset >= 0))
+      fail($sformatf("lock fall of track %0d %0d cycles from an EST_STATUS read: bit 21 read %0b and then %0b, expected %0b and then %0b",
+                     track, offset, first[21], second[21], offset < 0, offset >= 0));
+    wait_relock(track);
+    ahb_read(A_EST_STATUS, first);
+    if (first[21] !== 1'b0)
+      fail($sformatf("EST_STATUS 0x%08h with track %0d locked again and no lock fall since the last read, bit 21 set",
+                     first, track));
+  endtask
+
+  // Lock falls timed against EST_STATUS reads, at spacing 1.0 with open loops so that every input is an output
+  task automatic lock_lost_timing();
+    int latency;
+    logic [31:0] data;
+
+    adc_fill = all_tracks(8'd120);
+    gs_write(8'h10, gain_entry(24'h100000, 0, 0));
+    gs_write(8'h11, gain_entry(24'h100000, 0, 0));
+    ahb_write(A_EST_CTRL, 32'h0);
+    velocity(16'h1000);
+    expect_spacing(24'h100000, "seed 1.0 for the timed lock falls");
+    wait_all_locked(600);
+    step(50);
+    drop_lock(0, 4, latency);
+    ahb_read(A_EST_STATUS, data);
+    $display("lock falls %0d cycles after the first disturbed input", latency);
+
+    for (int t = 0; t < TRACKS; t++)
+      timed_lock_fall(t, 0, latency);
+    timed_lock_fall(6, -1, latency);
+    timed_lock_fall(9, 1, latency);
+  endtask
+
   task automatic run_seed();
     logic [7:0] seed_bins [2];
     logic [7:0] bin;
@@ -1972,6 +2111,8 @@
         fail($sformatf("hold %0d cycles after a seed load: seed pending %0b, EST_SPACING 0x%06h, expected 0x%06h", late,
                        entry[8], spacing[23:0], late == 0 ? seed_old : seed_new));
     end
+
+    lock_lost_timing();
   endtask
 
   // RUN ahb
@@ -2340,6 +2481,48 @@
     test_mode = 1'b0;
   endtask
 
+  // Track 0 is stopped and its EST_STATUS bit 21 read, then track 1 is stopped and its bit 21 left for the
+  // reset to clear. The EST_STATUS reads after the release go back to back, so the first answered with OKAY
+  // is the first that the handshake lets through.
+  task automatic check_lock_lost_reset();
+    logic [31:0] data;
+    int first_okay;
+
+    wait_all_locked(1500);
+    ahb_read(A_EST_STATUS, data);
+    ahb_write(A_LANE_ENABLE, 32'hFFFE);
+    step(10);
+    ahb_read(A_EST_STATUS, data);
+    if (!data[21])
+      fail($sformatf("EST_STATUS 0x%08h after track 0 was stopped, bit 21 clear before the sample reset", data));
+    ahb_write(A_LANE_ENABLE, 32'hFFFC);
+    step(10);
+    if (seen_lock !== 16'hFFFC)
+      fail($sformatf("det_lock 0x%04h with tracks 0 and 1 stopped before the sample reset", seen_lock));
+
+    @(posedge clk_smp);
+    #(smp_period * 0.2);
+    rst_smp_n = 1'b0;
+    step(6);
+    @(posedge clk_smp);
+    #(smp_period * 0.2);
+    rst_smp_n = 1'b1;
+    ahb_claim();
+    for (int i = 0; i < 16; i++)
+      ahb_queue.push_back('{1'b0, 3'd2, A_EST_STATUS, 32'h0});
+    ahb_run();
+    first_okay = -1;
+    foreach (ahb_answers[i])
+      if (!ahb_answers[i].error && first_okay < 0)
+        first_okay = i;
+    if (first_okay < 1)
+      fail($sformatf("EST_STATUS reads after the sample reset: first OKAY is read %0d, expected one after an ERROR",
+                     first_okay));
+    else if (ahb_answers[first_okay].rdata[21] !== 1'b0)
+      fail($sformatf("EST_STATUS 0x%08h on the first read after the sample reset, bit 21 not cleared by it",
+                     ahb_answers[first_okay].rdata));
+  endtask
+
   task automatic run_reset_smp();
     ahb_response_t answer;
     logic [31:0] data;
@@ -2436,6 +2619,7 @@
 
     check_zero_run_reset();
     check_test_mode_reset();
+    check_lock_lost_reset();
   endtask
 
   // RUN reset_fab_tap
@@ -2445,12 +2629,19 @@
     logic [63:0] captured;
     logic [15:0] locks;
     int quiet_errors;
+    int latency;
 
     watchdog_ns = 60000.0;
     start(8'h78);
     wait_all_locked(1500);
     locks = seen_lock;
 
+    // A lock fall whose EST_STATUS bit 21 is read only after the fabric reset. At spacing 2.0 every other
+    // input is an output, so twelve disturbed inputs give the six outputs that drop the lock.
+    ahb_read(A_EST_STATUS, data);
+    drop_lock(9, 12, latency);
+    lock_falls = '0;
+
     // Fabric reset during a sample-domain write, with every lane giving an output on every other cycle
     expect_alternate = 1'b1;
     fork
@@ -2488,10 +2679,25 @@
     ahb_hresetn = 1'b1;
     ahb_write(A_SEARCH_THRESHOLD, 32'h5A5);
     ahb_expect(A_SEARCH_THRESHOLD, 32'h5A5, "write in the first cycle after the fabric reset");
+    ahb_read(A_EST_STATUS, data);
+    if (lock_falls !== 16'h0)
+      fail($sformatf("det_lock fell in 0x%04h across the fabric reset", lock_falls));
+    if (!data[21])
+      fail($sformatf("EST_STATUS 0x%08h after the fabric reset, bit 21 of a lock fall before it lost", data));
     if (seen_lock !== locks)
       fail("lanes lost lock across the fabric reset");
     expect_alternate = 1'b0;
 
+    // A write to EST_STATUS changes nothing.
+    drop_lock(9, 12, latency);
+    lock_falls = '0;
+    ahb_write(A_EST_STATUS, 32'hFFFF_FFFF);
+    ahb_read(A_EST_STATUS, data);
+    if (lock_falls !== 16'h0)
+      fail($sformatf("det_lock fell in 0x%04h after the lock fall before the EST_STATUS write", lock_falls));
+    if (!data[21])
+      fail($sformatf("EST_STATUS 0x%08h after a write to it, bit 21 of a lock fall before the write lost", data));
+
     // Fabric reset one clk_fab cycle into the BIST start request of a BIST_CTRL write. clk_smp is held low
     // from before the request rises until the reset, so BIST can only start from a request left after it.
     ahb_write(A_BIST_CTRL, 32'h1);
