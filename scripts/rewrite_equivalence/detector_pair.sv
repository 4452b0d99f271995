module detector_reference (
  input  logic clk, input logic rst_n, input logic enable,
  input  logic signed [9:0] sample, input logic sample_valid, input logic [9:0] slicer_threshold,
  input  logic [9:0] level_in, input logic level_load, input logic [11:0] lock_on, input logic [11:0] lock_off,
  output logic signed [9:0] sliced_sample, output logic signed [1:0] decision, output logic decision_valid,
  output logic signed [11:0] error, output logic error_valid, output logic [11:0] error_average, output logic lock);
  logic [9:0] level;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) level <= 10'd480; else if (level_load) level <= level_in;
  timing_detector_old u_detector (.clk, .rst_n, .enable, .sample, .sample_valid, .slicer_threshold,
    .sliced_sample, .decision, .decision_valid, .error, .error_valid);
  // the value that the new design holds in its magnitude register
  logic signed [11:0] slicer_error;
  logic [10:0] \u_detector.error_magnitude ;
  always_comb begin
    case (decision)
      2'sd1:   slicer_error = 12'(sliced_sample) - $signed({2'b00, level});
      -2'sd1:  slicer_error = 12'(sliced_sample) + $signed({2'b00, level});
      default: slicer_error = 12'(sliced_sample);
    endcase
  end
  assign \u_detector.error_magnitude = slicer_error[11] ? 11'(-slicer_error) : slicer_error[10:0];
  lock_detector_old u_lock (.clk, .rst_n, .enable, .sliced_sample, .decision, .decision_valid,
    .slicer_level(level), .lock_on, .lock_off, .error_average, .lock);
endmodule

module detector_rewritten (
  input  logic clk, input logic rst_n, input logic enable,
  input  logic signed [9:0] sample, input logic sample_valid, input logic [9:0] slicer_threshold,
  input  logic [9:0] level_in, input logic level_load, input logic [11:0] lock_on, input logic [11:0] lock_off,
  output logic signed [9:0] sliced_sample, output logic signed [1:0] decision, output logic decision_valid,
  output logic signed [11:0] error, output logic error_valid, output logic [11:0] error_average, output logic lock);
  logic [9:0] level;
  logic [10:0] error_magnitude;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) level <= 10'd480; else if (level_load) level <= level_in;
  timing_detector u_detector (.clk, .rst_n, .enable, .sample, .sample_valid, .slicer_threshold,
    .slicer_level_next(level_load ? level_in : level),
    .sliced_sample, .decision, .error_magnitude, .decision_valid, .error, .error_valid);
  lock_detector u_lock (.clk, .rst_n, .enable, .error_magnitude, .decision, .decision_valid,
    .lock_on, .lock_off, .error_average, .lock);
endmodule
