// Sine and cosine lookup

module pnt_sincos (
  input  logic        clk,
  input  logic        enable,
  input  logic [9:0]  phase,
  output logic [11:0] sine,
  output logic [11:0] cosine
);

  logic [10:0] table_sine;
  logic [10:0] table_cosine;
  logic        swap;
  logic        sine_negative;
  logic        cosine_negative;
  logic [11:0] sine_magnitude;
  logic [11:0] cosine_magnitude;

  // Read the quarter wave
  pnt_sine_table u_table (
    .index  (phase[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // Fold by quadrant
  assign swap = phase[8];
  assign sine_negative = phase[9];
  assign cosine_negative = phase[9] ^ phase[8];
  assign sine_magnitude = swap ? {1'b0, table_cosine} : {1'b0, table_sine};
  assign cosine_magnitude = swap ? {1'b0, table_sine} : {1'b0, table_cosine};

  always_ff @(posedge clk) begin
    if (enable) begin
      sine <= sine_negative ? -sine_magnitude : sine_magnitude;
      cosine <= cosine_negative ? -cosine_magnitude : cosine_magnitude;
    end
  end

endmodule
