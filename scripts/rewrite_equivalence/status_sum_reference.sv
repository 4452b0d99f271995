module status_sum_reference (
  input  logic [3:0]         lock,
  input  logic signed [20:0] integrator [4],
  output logic signed [22:0] sum
);

  // the status loop of the frozen track_group, as it stood
  always_comb begin
    sum = '0;
    for (int k = 0; k < 4; k++) begin
      if (lock[k]) begin
        sum = sum + 23'(integrator[k]);
      end
    end
  end

endmodule
