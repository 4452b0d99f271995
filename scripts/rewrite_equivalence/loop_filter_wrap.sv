module loop_filter_decoded (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic signed [11:0] error,
  input  logic               error_valid,
  input  logic [3:0]         gain_kp,
  input  logic [3:0]         gain_ki,
  output logic signed [24:0] integrator,
  output logic signed [22:0] correction
);

  loop_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .error       (error),
    .error_valid (error_valid),
    .gain_kp     (gain_kp),
    .ki_select   ((gain_ki == 4'd0) ? 15'd0 : 15'd1 << (gain_ki - 4'd1)),
    .integrator  (integrator),
    .correction  (correction)
  );

endmodule

module loop_filter_reference (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               enable,
  input  logic signed [11:0] error,
  input  logic               error_valid,
  input  logic [3:0]         gain_kp,
  input  logic [3:0]         gain_ki,
  output logic signed [24:0] integrator,
  output logic signed [22:0] correction
);

  loop_filter_old u_filter (.*);

endmodule
