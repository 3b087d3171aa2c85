// Transmit pipeline

module pnt_tx_pipe #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] tx_in,
  output logic [WIDTH-1:0] tx_out
);

  // Stage 1 sits north of the buffer field, stage 2 south of it
  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_n;

  always_ff @(posedge clk) begin
    stage1_q <= tx_in;
  end

  // Hold stage 2 inverted. The library's flops have an inverted output only, so
  // stage 1 then drives the crossing and stage 2 drives the port with no
  // inverter, and the two inversions cancel.
  always_ff @(posedge clk) begin
    stage2_n <= ~stage1_q;
  end

  assign tx_out = ~stage2_n;

endmodule
