// Sample input register

module pnt_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_valid,
  input  logic [47:0] rx_data,
  output logic [47:0] pair,
  output logic [63:0] wr_data
);

  // Port register, loaded only with a valid pair
  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= 48'd0;
    end else if (rx_valid) begin
      pair <= rx_data;
    end
  end

  assign wr_data = {16'd0, pair};

endmodule
