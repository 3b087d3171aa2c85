// Pair derotator

module pnt_derotator (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_sob,
  input  logic [2:0]  in_tag,
  input  logic [9:0]  in_phase_even,
  input  logic [9:0]  in_phase_odd,
  input  logic [47:0] in_pair,
  output logic        out_valid,
  output logic        out_sob,
  output logic [2:0]  out_tag,
  output logic [47:0] out_pair
);

  logic        table_valid;
  logic        table_sob;
  logic [2:0]  table_tag;
  logic [47:0] table_pair;
  logic        product_valid;
  logic        product_sob;
  logic [2:0]  product_tag;
  logic [47:0] rotated_pair;

  // Clamp a rounded sum of products to Q1.11
  function automatic logic [11:0] saturate(input logic [13:0] value);
    if (value[13:11] == {3{value[11]}}) begin
      return value[11:0];
    end
    return value[13] ? 12'h800 : 12'h7ff;
  endfunction

  // Track the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      table_valid <= in_valid;
      product_valid <= table_valid;
    end
  end

  // Carry the pair beside the lookup
  always_ff @(posedge clk) begin
    if (in_valid) begin
      table_sob <= in_sob;
      table_tag <= in_tag;
      table_pair <= in_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      product_sob <= table_sob;
      product_tag <= table_tag;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_symbol
    logic [9:0]         phase;
    logic [11:0]        sine;
    logic [11:0]        cosine;
    logic signed [11:0] real_in;
    logic signed [11:0] imag_in;
    logic signed [11:0] sine_value;
    logic signed [11:0] cosine_value;
    logic signed [23:0] real_cosine;
    logic signed [23:0] imag_sine;
    logic signed [23:0] imag_cosine;
    logic signed [23:0] real_sine;
    // verilator lint_off UNUSEDSIGNAL
    logic signed [24:0] real_sum;
    logic signed [24:0] imag_sum;
    // verilator lint_on UNUSEDSIGNAL

    // Look up the rotation
    assign phase = (s == 0) ? in_phase_even : in_phase_odd;

    pnt_sincos u_sincos (
      .clk    (clk),
      .enable (in_valid),
      .phase  (phase),
      .sine   (sine),
      .cosine (cosine)
    );

    // Form the four products
    assign real_in = table_pair[24*s +: 12];
    assign imag_in = table_pair[24*s+12 +: 12];
    assign sine_value = sine;
    assign cosine_value = cosine;

    always_ff @(posedge clk) begin
      if (table_valid) begin
        real_cosine <= real_in * cosine_value;
        imag_sine <= imag_in * sine_value;
        imag_cosine <= imag_in * cosine_value;
        real_sine <= real_in * sine_value;
      end
    end

    // Add, round and clamp
    assign real_sum = real_cosine + imag_sine + 25'sd1024;
    assign imag_sum = imag_cosine - real_sine + 25'sd1024;
    assign rotated_pair[24*s +: 12] = saturate(real_sum[24:11]);
    assign rotated_pair[24*s+12 +: 12] = saturate(imag_sum[24:11]);
  end

  // Drive the outputs, zero between pairs
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_sob <= 1'b0;
      out_tag <= 3'd0;
      out_pair <= 48'd0;
    end else if (product_valid) begin
      out_sob <= product_sob;
      out_tag <= product_tag;
      out_pair <= rotated_pair;
    end else if (out_valid) begin
      out_sob <= 1'b0;
      out_tag <= 3'd0;
      out_pair <= 48'd0;
    end
  end

endmodule
