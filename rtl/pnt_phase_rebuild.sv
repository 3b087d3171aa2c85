// Pass-2 phase rebuild

module pnt_phase_rebuild
  import pnt_pkg::*;
(
  input  logic            clk,
  input  logic            product_en,
  input  logic            sum_en,
  input  logic [K*16-1:0] coef,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]     basis,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [25:0]     phase_linear,
  output logic [9:0]      phase
);

  // The residue is (sum + 2^(SHIFT-1)) >>> SHIFT. Adding the linear phase
  // below the shift, with the rounding constant in its empty low bits, gives
  // the same top bits with one adder tree.
  localparam int SHIFT = BW - 8;
  localparam int WIDTH = BW + 18;
  localparam logic [SHIFT-1:0] ROUND = {1'b1, {(SHIFT - 1){1'b0}}};

  logic signed [15:0]    coef_value [K];
  logic signed [BW-1:0]  basis_value [K];
  logic signed [BW+15:0] product [K];
  logic [WIDTH-1:0]      term [K];
  logic [WIDTH-1:0]      total;

  for (genvar m = 0; m < K; m++) begin : g_term
    assign coef_value[m] = coef[16*m +: 16];
    assign basis_value[m] = basis[BW*m +: BW];
    assign term[m] = {{(WIDTH - BW - 16){product[m][BW+15]}}, product[m]};
  end

  // Form the products
  always_ff @(posedge clk) begin
    if (product_en) begin
      for (int m = 0; m < K; m++) begin
        product[m] <= coef_value[m] * basis_value[m];
      end
    end
  end

  // Add them to the linear phase
  always_comb begin
    total = {phase_linear, ROUND};
    for (int m = 0; m < K; m++) begin
      total = total + term[m];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_en) begin
      phase <= total[WIDTH-1 -: 10];
    end
  end

endmodule
