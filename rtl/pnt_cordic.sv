// Vectoring CORDIC

module pnt_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [19:0] in_x,
  input  logic [19:0] in_y,
  output logic        out_valid,
  output logic [15:0] out_angle
);

  localparam int STEPS = 14;
  localparam int STAGES = 7;
  localparam int STEPS_PER_STAGE = STEPS / STAGES;

  // atan(2^-i) in units of 2^-16 turn
  localparam logic [15:0] ARCTAN [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic [STAGES:0]    valid;
  logic signed [21:0] x [STAGES+1];
  logic signed [21:0] y [STAGES+1];
  logic [15:0]        z [STAGES+1];
  logic signed [21:0] x_next [STAGES];
  logic signed [21:0] y_next [STAGES];
  logic [15:0]        z_next [STAGES];
  logic signed [21:0] x_walk;
  logic signed [21:0] y_walk;
  logic [15:0]        z_walk;
  logic signed [21:0] x_step;
  logic signed [21:0] y_step;
  logic signed [21:0] x_wide;
  logic signed [21:0] y_wide;

  // Track the stages
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  // Turn the vector into the right half-plane
  assign x_wide = {{2{in_x[19]}}, in_x};
  assign y_wide = {{2{in_y[19]}}, in_y};

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x[0] <= in_x[19] ? -x_wide : x_wide;
      y[0] <= in_x[19] ? -y_wide : y_wide;
      z[0] <= in_x[19] ? 16'h8000 : 16'h0000;
    end
  end

  // Rotate towards the x axis, two steps a stage. Both updates of a step
  // take the values from before it.
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      x_walk = x[s];
      y_walk = y[s];
      z_walk = z[s];
      for (int j = 0; j < STEPS_PER_STAGE; j++) begin
        if (y_walk[21]) begin
          x_step = x_walk - (y_walk >>> (s * STEPS_PER_STAGE + j));
          y_step = y_walk + (x_walk >>> (s * STEPS_PER_STAGE + j));
          z_walk = z_walk - ARCTAN[s*STEPS_PER_STAGE+j];
        end else begin
          x_step = x_walk + (y_walk >>> (s * STEPS_PER_STAGE + j));
          y_step = y_walk - (x_walk >>> (s * STEPS_PER_STAGE + j));
          z_walk = z_walk + ARCTAN[s*STEPS_PER_STAGE+j];
        end
        x_walk = x_step;
        y_walk = y_step;
      end
      x_next[s] = x_walk;
      y_next[s] = y_walk;
      z_next[s] = z_walk;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (valid[s]) begin
        x[s+1] <= x_next[s];
        y[s+1] <= y_next[s];
        z[s+1] <= z_next[s];
      end
    end
  end

  assign out_valid = valid[STAGES];
  assign out_angle = z[STAGES];

endmodule
