// Unique-word pilot estimator

module pnt_pilot
  import pnt_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] pair,
  input  logic        uw_valid,
  input  logic        uw_first,
  input  logic        uw_last,
  output logic        angle_valid,
  output logic [15:0] angle
);

  logic [4:0]         index;
  logic [4:0]         count;
  logic               even_negative;
  logic               odd_negative;
  logic signed [11:0] even_real_in;
  logic signed [11:0] even_imag_in;
  logic signed [11:0] odd_real_in;
  logic signed [11:0] odd_imag_in;
  logic signed [13:0] even_real;
  logic signed [13:0] even_imag;
  logic signed [13:0] odd_real;
  logic signed [13:0] odd_imag;
  logic               term_valid;
  logic               term_first;
  logic               term_last;
  logic signed [13:0] term_real;
  logic signed [13:0] term_imag;
  logic               sum_valid;
  logic [19:0]        sum_real;
  logic [19:0]        sum_imag;
  logic [19:0]        sum_real_base;
  logic [19:0]        sum_imag_base;

  // Count pairs in the window
  assign index = uw_first ? 5'd0 : count;

  always_ff @(posedge clk) begin
    if (uw_valid) begin
      count <= index + 5'd1;
    end
  end

  // Pair j holds symbols 2j and 2j+1. conj(u[k]) is b[k] times 1, -j, -1
  // or j for k mod 4 = 0 to 3, so the even symbol is kept and the odd one
  // turned by -j, and both change sign for odd j.
  assign even_negative = UW_BITS[{index, 1'b0}] ^ index[0];
  assign odd_negative = UW_BITS[{index, 1'b1}] ^ index[0];
  assign even_real_in = pair[11:0];
  assign even_imag_in = pair[23:12];
  assign odd_real_in = pair[35:24];
  assign odd_imag_in = pair[47:36];
  assign even_real = even_negative ? -14'(even_real_in) : 14'(even_real_in);
  assign even_imag = even_negative ? -14'(even_imag_in) : 14'(even_imag_in);
  assign odd_real = odd_negative ? -14'(odd_real_in) : 14'(odd_real_in);
  assign odd_imag = odd_negative ? -14'(odd_imag_in) : 14'(odd_imag_in);

  // Register the pair's term
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= uw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (uw_valid) begin
      term_first <= uw_first;
      term_last <= uw_last;
      term_real <= even_real + odd_imag;
      term_imag <= even_imag - odd_real;
    end
  end

  // Accumulate the correlation
  assign sum_real_base = term_first ? 20'd0 : sum_real;
  assign sum_imag_base = term_first ? 20'd0 : sum_imag;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_valid & term_last;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      sum_real <= sum_real_base + 20'(term_real);
      sum_imag <= sum_imag_base + 20'(term_imag);
    end
  end

  // Take the angle
  pnt_cordic u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sum_valid),
    .in_x      (sum_real),
    .in_y      (sum_imag),
    .out_valid (angle_valid),
    .out_angle (angle)
  );

endmodule
