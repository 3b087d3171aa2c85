// Pass-2 derotation

module pnt_pass2
  import pnt_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            start,
  input  logic [15:0]     theta_h,
  input  logic [15:0]     delta,
  input  logic [2:0]      tag,
  input  logic [K*16-1:0] coef,
  input  logic            word_valid,
  input  logic [47:0]     word_data,
  input  logic [63:0]     p2_even,
  input  logic [63:0]     p2_odd,
  output logic            eq2_valid,
  output logic            eq2_sob,
  output logic [2:0]      eq2_tag,
  output logic [47:0]     eq2_data
);

  logic            input_valid;
  logic            input_sob;
  logic [15:0]     input_theta;
  logic [15:0]     input_delta;
  logic [2:0]      input_tag;
  logic [K*16-1:0] input_coef;
  logic [47:0]     input_pair;
  logic [63:0]     input_basis_even;
  logic [63:0]     input_basis_odd;
  logic            product_valid;
  logic            product_sob;
  logic [2:0]      product_tag;
  logic [47:0]     product_pair;
  logic            phase_valid;
  logic            phase_sob;
  logic [2:0]      phase_tag;
  logic [47:0]     phase_pair;
  // verilator lint_off UNUSEDSIGNAL
  logic [25:0]     linear_even;
  logic [25:0]     linear_odd;
  // verilator lint_on UNUSEDSIGNAL
  logic [9:0]      phase_even;
  logic [9:0]      phase_odd;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      product_valid <= 1'b0;
      phase_valid <= 1'b0;
    end else begin
      input_valid <= word_valid;
      product_valid <= input_valid;
      phase_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      input_sob <= start;
      input_pair <= word_data;
      input_basis_even <= p2_even;
      input_basis_odd <= p2_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      input_theta <= theta_h;
      input_delta <= delta;
      input_tag <= tag;
      input_coef <= coef;
    end
  end

  // Ramp the linear phase
  pnt_phase_ramp u_ramp (
    .clk        (clk),
    .start      (input_valid & input_sob),
    .word_valid (input_valid),
    .theta_h    (input_theta),
    .delta      (input_delta),
    .phase_even (linear_even),
    .phase_odd  (linear_odd)
  );

  // Rebuild the phase of both symbols
  pnt_phase_rebuild u_rebuild_even (
    .clk          (clk),
    .product_en   (input_valid),
    .sum_en       (product_valid),
    .coef         (input_coef),
    .basis        (input_basis_even),
    .phase_linear (linear_even),
    .phase        (phase_even)
  );

  pnt_phase_rebuild u_rebuild_odd (
    .clk          (clk),
    .product_en   (input_valid),
    .sum_en       (product_valid),
    .coef         (input_coef),
    .basis        (input_basis_odd),
    .phase_linear (linear_odd),
    .phase        (phase_odd)
  );

  // Carry the pair beside the rebuild
  always_ff @(posedge clk) begin
    if (input_valid) begin
      product_sob <= input_sob;
      product_tag <= input_tag;
      product_pair <= input_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      phase_sob <= product_sob;
      phase_tag <= product_tag;
      phase_pair <= product_pair;
    end
  end

  // Rotate and drive the port
  pnt_derotator u_derotator (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (phase_valid),
    .in_sob        (phase_sob),
    .in_tag        (phase_tag),
    .in_phase_even (phase_even),
    .in_phase_odd  (phase_odd),
    .in_pair       (phase_pair),
    .out_valid     (eq2_valid),
    .out_sob       (eq2_sob),
    .out_tag       (eq2_tag),
    .out_pair      (eq2_data)
  );

  // Check the read schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!start || word_valid)
        else $error("pnt_pass2: start without its first word");
    end
  end

endmodule
