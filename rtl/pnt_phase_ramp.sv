// Linear phase ramp

module pnt_phase_ramp (
  input  logic        clk,
  input  logic        start,
  input  logic        word_valid,
  input  logic [15:0] theta_h,
  input  logic [15:0] delta,
  output logic [25:0] phase_even,
  output logic [25:0] phase_odd
);

  logic [15:0] slope;
  logic [25:0] delta_wide;
  logic [25:0] step;
  logic [25:0] base;
  logic [25:0] first_even;
  logic [25:0] first_odd;

  // Place the head angle and the slope
  assign delta_wide = {{10{delta[15]}}, delta};
  assign step = {{8{slope[15]}}, slope, 2'b00};

  // The ramp carries the phase plus 2^15, so its top ten bits are already
  // the rounded table phase and no incrementer sits before the lookup.
  assign base = {theta_h, 10'd0} + 26'h0008000;

  // Start at symbols 0 and 1
  assign first_even = base + delta_wide - (delta_wide << 6);
  assign first_odd = base + delta_wide + (delta_wide << 1) - (delta_wide << 6);

  // Step two symbols a word
  always_ff @(posedge clk) begin
    if (start) begin
      slope <= delta;
      phase_even <= first_even;
      phase_odd <= first_odd;
    end else if (word_valid) begin
      phase_even <= phase_even + step;
      phase_odd <= phase_odd + step;
    end
  end

endmodule
