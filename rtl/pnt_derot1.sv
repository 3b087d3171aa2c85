// Pass-1 derotation

module pnt_derot1 (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] theta_h,
  input  logic [15:0] delta,
  input  logic [2:0]  tag,
  input  logic        word_valid,
  input  logic [47:0] word_data,
  output logic        eq1_valid,
  output logic        eq1_sob,
  output logic [2:0]  eq1_tag,
  output logic [47:0] eq1_data
);

  logic        pair_valid;
  logic        pair_sob;
  logic [2:0]  pair_tag;
  logic [47:0] pair;
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0] phase_even;
  logic [25:0] phase_odd;
  // verilator lint_on UNUSEDSIGNAL

  // Ramp the linear phase
  pnt_phase_ramp u_ramp (
    .clk        (clk),
    .start      (start),
    .word_valid (word_valid),
    .theta_h    (theta_h),
    .delta      (delta),
    .phase_even (phase_even),
    .phase_odd  (phase_odd)
  );

  // Register the word beside its phase
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      pair_sob <= start;
      pair <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pair_tag <= tag;
    end
  end

  // Rotate and drive the port
  pnt_derotator u_derotator (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (pair_valid),
    .in_sob        (pair_sob),
    .in_tag        (pair_tag),
    .in_phase_even (phase_even[25:16]),
    .in_phase_odd  (phase_odd[25:16]),
    .in_pair       (pair),
    .out_valid     (eq1_valid),
    .out_sob       (eq1_sob),
    .out_tag       (eq1_tag),
    .out_pair      (eq1_data)
  );

  // Check the read schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!start || word_valid)
        else $error("pnt_derot1: start without its first word");
    end
  end

endmodule
