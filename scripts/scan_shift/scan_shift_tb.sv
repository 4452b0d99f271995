`timescale 1ns/1ps

module scan_shift_tb;

`ifdef ASFE
  localparam int CHAINS = 11;
`else
  localparam int CHAINS = 8;
`endif
  localparam int DEPTH = 4096;
  localparam int COMPARED = 200;
  localparam real PERIOD = 40.0;

  // SHIFT CLOCK
  logic shift_clock = 1'b0;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // SCAN PORTS
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every clock is the shift clock, resets are held off and functional inputs are held at 0.
`ifdef ASFE
  asfe dut (
    .clk_smp       (shift_clock),
    .rst_smp_n     (1'b1),
    .adc_data      (128'h0),
    .det_data      (),
    .det_valid     (),
    .det_lock      (),
    .vel_word      (16'h0),
    .vel_valid     (1'b0),
    .clk_fab       (shift_clock),
    .ahb_hresetn   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'h0),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .tck           (shift_clock),
    .trst_n        (1'b1),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  track_group dut (
    .clk_smp           (shift_clock),
    .rst_smp_n         (1'b1),
    .adc_data          (32'h0),
    .det_data          (),
    .det_valid         (),
    .det_lock          (),
    .ctl_spacing       (24'h100000),
    .ctl_gain_kp       (4'd0),
    .ctl_gain_ki       (4'd0),
    .ctl_cfg_we        (1'b0),
    .ctl_cfg_addr      (5'd0),
    .ctl_cfg_wdata     (16'h0),
    .sts_cfg_rdata     (),
    .sts_integ_sum     (),
    .sts_lock          (),
    .sts_search_valid  (),
    .sts_search_index  (),
    .sts_search_metric (),
    .bist_hold         (1'b0),
    .bist_en           (1'b0),
    .bist_wen          (1'b0),
    .bist_ren          (1'b0),
    .bist_addr         (8'h0),
    .bist_bg           (1'b0),
    .bist_clear        (1'b0),
    .bist_fail         (),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_en           (scan_en),
    .scan_out          (scan_out)
  );
`endif

  // CHAIN LENGTHS
  int length [CHAINS];
  logic inverted [CHAINS];
  int longest = 0;
  int missing = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flops;
      int inversion;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops)) missing++;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inversion)) missing++;
      length[chain] = flops;
      inverted[chain] = inversion[0];
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // SHIFT
  // scan_in changes a quarter period after the rising edge, away from both edges, since a chain may hold
  // a flop on the falling edge; scan_out is sampled 5 ns before the next rising edge. The tracer gives
  // each chain's shift latency in cycles under this timing.
  logic [CHAINS-1:0] driven [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  int cycles;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #1;
    cycles = longest + COMPARED;
    if (missing > 0 || longest == 0 || cycles > DEPTH) begin
      $display("scan_shift: chain lengths missing or out of range (%0d missing, longest %0d)", missing, longest);
      $display("SCAN_SHIFT FAIL");
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge shift_clock);
      #(PERIOD / 4);
      driven[cycle] = $urandom;
      scan_in = driven[cycle];
      #(3 * PERIOD / 4 - 5.0);
      seen[cycle] = scan_out;
    end

    // COMPARE
    begin
      int failed_chains;
      failed_chains = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int mismatches;
        mismatches = 0;
        for (int cycle = length[chain]; cycle < length[chain] + COMPARED; cycle++) begin
          if (seen[cycle][chain] !== (driven[cycle - length[chain]][chain] ^ inverted[chain])) mismatches++;
        end
        $display("scan_shift: chain %0d, shift latency %0d cycles, %0d of %0d bits wrong", chain, length[chain], mismatches, COMPARED);
        if (mismatches > 0) failed_chains++;
      end
      if (failed_chains == 0) $display("SCAN_SHIFT PASS");
      else $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
