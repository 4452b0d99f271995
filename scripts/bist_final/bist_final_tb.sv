`timescale 1ns/1ps

module bist_final_tb;

  localparam logic [11:0] A_BIST_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS    = 12'h008;

  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam int  BIST_CYCLES = 2578;
  localparam int  LATE_LIMIT  = 60;   // synchronizers and polling after done
  localparam real FAB_PERIOD  = 13.33;
  localparam real TCK_PERIOD  = 40.0;

  // CLOCKS
  // The bist mode keeps the functional periods, with test_mode and scan_en at 0.
  logic clk_smp = 1'b0;
  logic clk_fab = 1'b0;
  logic tck = 1'b0;

  always #3.57 clk_smp = ~clk_smp;

  initial begin
    #3.3;
    forever #(FAB_PERIOD / 2.0) clk_fab = ~clk_fab;
  end

  initial begin
    #11.0;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  int cycles = 0;

  always @(posedge clk_smp)
    cycles++;

  // INPUTS
  logic         rst_smp_n = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         trst_n = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 12'h0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [31:0]  ahb_hwdata = 32'h0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;

  // OUTPUTS
  wire [159:0] det_data;
  wire [15:0]  det_valid;
  wire [15:0]  det_lock;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire         tdo;
  wire [10:0]  scan_out;

  // The only slave sees its own HREADYOUT as HREADY, kept known so that an X cannot feed back.
  wire ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  asfe dut (
    .clk_smp       (clk_smp),
    .rst_smp_n     (rst_smp_n),
    .adc_data      (128'h0),
    .det_data      (det_data),
    .det_valid     (det_valid),
    .det_lock      (det_lock),
    .vel_word      (16'h0),
    .vel_valid     (1'b0),
    .clk_fab       (clk_fab),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'h3),
    .ahb_hmastlock (1'b0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (11'h0),
    .scan_out      (scan_out)
  );

`ifdef STUCK_BITS
  // FAULTS
  initial begin
    if ($test$plusargs("stuck_capture"))
      force dut.u_group2.\u_capture/u_buffer_b/u_macro .A_DOUT[13] = 1'b0;
    if ($test$plusargs("stuck_gain"))
      force dut.\u_gain_schedule/u_ram/u_macro .A_DOUT[7] = 1'b1;
  end
`endif

  // RESULT
  string run_name = "ahb";
  int problems = 0;

  task automatic problem(input string text);
    $display("%0t: %s", $time, text);
    problems++;
  endtask

  initial begin
    #40000;
    $display("bist_final %s: the sequence did not finish by 40 us: FAIL", run_name);
    $finish;
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    logic ready;
    int waits;

    @(posedge clk_fab);
    #(FAB_PERIOD * 0.2);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do begin
      @(negedge clk_fab);
      ready = ahb_hreadyout;
      @(posedge clk_fab);
    end while (ready !== 1'b1);

    #(FAB_PERIOD * 0.2);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waits = 0;
    do begin
      @(negedge clk_fab);
      ready = ahb_hreadyout;
      rdata = ahb_hrdata;
      error = ahb_hresp;
      @(posedge clk_fab);
      waits++;
    end while (ready !== 1'b1 && waits < 80);
    if (ready !== 1'b1 || error !== 1'b0)
      problem($sformatf("AHB %s of 0x%03h: HREADYOUT %b HRESP %b after %0d cycles",
                        write ? "write" : "read", address, ready, error, waits));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    ahb_transfer(1'b0, A_STATUS, 32'h0, status, error);
  endtask

  // TAP MASTER
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_cycle(tms_value, 1'b0, unused);
  endtask

  // Starts and ends in Run-Test/Idle.
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_move(1'b1);
    if (instruction)
      tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'h0, code}, captured);
    if (captured[1:0] !== 2'b01)
      problem($sformatf("IR capture 0x%0h does not end in 01", captured[3:0]));
  endtask

  // SEQUENCE
  logic [31:0] status;
  logic [31:0] captured;
  logic [8:0]  status_fail;
  logic [8:0]  tap_fail;
  int          started;
  int          done_after;
  bit          from_tap;
  string       source;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("run=%s", run_name));
    from_tap = $test$plusargs("tap");
    if (from_tap)
      source = "the TAP";
    else
      source = "BIST_CTRL";

    // resets
    #130;
    ahb_hresetn = 1'b1;
    #5.9 trst_n = 1'b1;
    #7.2 rst_smp_n = 1'b1;
    for (int i = 0; i < 40; i++) begin
      read_status(status);
      if (status[0] === 1'b0)
        break;
    end
    if (status !== 32'h0)
      problem($sformatf("STATUS 0x%08h before the start, expected 0", status));
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);

    // start
    if (from_tap) begin
      tap_instruction(IR_BIST_CTRL);
      tap_shift(1'b0, 1, 32'h1, captured);
    end else begin
      logic error;
      ahb_transfer(1'b1, A_BIST_CTRL, 32'h1, captured, error);
    end
    started = cycles;
    for (int i = 0; i < 6; i++) begin
      read_status(status);
      if (status[2] === 1'b1)
        break;
    end
    if (status[2:1] !== 2'b10)
      problem($sformatf("STATUS 0x%08h after the start, expected running", status));

    // done
    while (cycles < started + BIST_CYCLES - 20)
      @(posedge clk_smp);
    done_after = -1;
    while (cycles < started + BIST_CYCLES + LATE_LIMIT) begin
      read_status(status);
      if (status[1] === 1'b1) begin
        done_after = cycles - started;
        break;
      end
    end
    // A run shorter than the March itself fails, so a controller that stops early cannot pass.
    if (done_after < 0)
      problem($sformatf("no done within %0d sample cycles of the start, STATUS 0x%08h", BIST_CYCLES + LATE_LIMIT, status));
    else if (done_after < BIST_CYCLES)
      problem($sformatf("done %0d sample cycles after the start, under the %0d of a run", done_after, BIST_CYCLES));
    if (status[3] !== 1'b0 || status[2] !== 1'b0 || status[0] !== 1'b0 || status[31:13] !== '0 || $isunknown(status[12:4]))
      problem($sformatf("STATUS 0x%08h with done", status));
    status_fail = status[12:4];

    // status over the TAP
    tap_instruction(IR_BIST_STATUS);
    tap_shift(1'b0, 10, 32'h0, captured);
    if (captured[0] !== 1'b1 || $isunknown(captured[9:1]))
      problem($sformatf("BIST_STATUS 0x%03h, expected done", captured[9:0]));
    tap_fail = captured[9:1];

    if (status_fail !== 9'h0 || tap_fail !== 9'h0)
      problem("fail flags set");
    $display("bist_final %s: started from %s, done %0d sample cycles later, fail 0x%03h in STATUS and 0x%03h over the TAP: %s",
             run_name, source, done_after, status_fail, tap_fail, problems == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
