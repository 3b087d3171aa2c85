// Projection of phase errors onto the basis

module pnt_projection #(
  parameter int K = pnt_pkg::K
) (
  input  logic            clk,
  input  logic            rst,

  input  logic            start,
  input  logic            abort,

  input  logic            err_valid,
  input  logic [7:0]      err_index,
  input  logic [11:0]     err_even,
  input  logic [11:0]     err_odd,

  input  logic [63:0]     proj_even,
  input  logic [63:0]     proj_odd,

  output logic            done,
  output logic [K*16-1:0] coef
);

  localparam int BW = 64 / K;
  localparam int LATENCY = pnt_pkg::DET_LATENCY;
  localparam int PROD_W = 12 + BW;
  localparam int ACC_W = 40;
  localparam int SCALED_W = ACC_W + 1 - (BW + 3);
  localparam logic signed [ACC_W:0] HALF = 2 ** (BW + 2);
  localparam logic signed [SCALED_W-1:0] COEF_MAX = 32767;
  localparam logic signed [SCALED_W-1:0] COEF_MIN = -32768;

  logic [K*BW-1:0]   basis_even [2];
  logic [K*BW-1:0]   basis_odd [2];
  logic              basis_shift;
  logic [LATENCY-1:0] start_delay;
  logic [2:0]        stream_in;
  logic [7:0]        killed;
  logic              first;
  logic              running;
  logic [7:0]        count;
  logic [2:0]        stream_err;
  logic              take;
  logic              last;
  logic              take_p;
  logic              first_p;
  logic              last_p;
  logic [2:0]        stream_p;
  logic              last_a;
  logic [2:0]        stream_a;
  logic              publish;

  logic signed [PROD_W-1:0]   prod_even [K];
  logic signed [PROD_W-1:0]   prod_odd [K];
  logic signed [ACC_W-1:0]    acc [K];
  logic signed [ACC_W:0]      rounded [K];
  logic signed [SCALED_W-1:0] scaled [K];

  // Hold the basis words until the errors of the same beat arrive
  assign basis_shift = running | (|start_delay);

  always_ff @(posedge clk) begin
    if (basis_shift) begin
      basis_even[0] <= proj_even[K*BW-1:0];
      basis_odd[0] <= proj_odd[K*BW-1:0];
      basis_even[1] <= basis_even[0];
      basis_odd[1] <= basis_odd[0];
    end
  end

  // Spare high bits of the basis words
  if (K * BW < 64) begin : g_spare
    logic unused_spare;
    assign unused_spare = ^{proj_even[63:K*BW], proj_odd[63:K*BW]};
  end

  // Number the streams as they open
  // An abort marks the stream opened last before its own cycle. Eight numbers
  // are enough because a stream reaches done six cycles after its last beat,
  // and at most six streams can open in that time.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_in <= '0;
      killed <= '0;
    end else begin
      if (abort) begin
        killed[stream_in] <= 1'b1;
      end
      if (start) begin
        stream_in <= stream_in + 3'd1;
        killed[stream_in + 3'd1] <= 1'b0;
      end
    end
  end

  // Align start with the errors of beat 0
  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[LATENCY-2:0], start};
    end
  end

  assign first = start_delay[LATENCY-1];

  // Count the beats of the stream
  assign take = err_valid & (first | running);
  assign last = take & ~first & (count == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
      stream_err <= '0;
    end else begin
      if (first) begin
        running <= 1'b1;
        stream_err <= stream_err + 3'd1;
      end else if (last) begin
        running <= 1'b0;
      end
      if (take) begin
        count <= first ? 8'd1 : count + 8'd1;
      end
    end
  end

  // Stage 1: products
  always_ff @(posedge clk) begin
    if (rst) begin
      take_p <= 1'b0;
      last_p <= 1'b0;
    end else begin
      take_p <= take;
      last_p <= last;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      first_p <= first;
    end
    if (last) begin
      stream_p <= stream_err;
    end
  end

  for (genvar m = 0; m < K; m++) begin : g_mac
    always_ff @(posedge clk) begin
      if (take) begin
        prod_even[m] <= $signed(err_even) * $signed(basis_even[1][m*BW +: BW]);
        prod_odd[m] <= $signed(err_odd) * $signed(basis_odd[1][m*BW +: BW]);
      end
    end

    // Stage 2: accumulate
    always_ff @(posedge clk) begin
      if (take_p) begin
        if (first_p) begin
          acc[m] <= ACC_W'(prod_even[m]) + ACC_W'(prod_odd[m]);
        end else begin
          acc[m] <= acc[m] + ACC_W'(prod_even[m]) + ACC_W'(prod_odd[m]);
        end
      end
    end

    // Stage 3: round and saturate the coefficient
    assign rounded[m] = {acc[m][ACC_W-1], acc[m]} + HALF;
    assign scaled[m] = rounded[m][ACC_W:BW+3];

    always_ff @(posedge clk) begin
      if (publish) begin
        if (scaled[m] > COEF_MAX) begin
          coef[m*16 +: 16] <= 16'sh7fff;
        end else if (scaled[m] < COEF_MIN) begin
          coef[m*16 +: 16] <= 16'sh8000;
        end else begin
          coef[m*16 +: 16] <= scaled[m][15:0];
        end
      end
    end
  end

  // Publish once the 256th beat is in the sums, unless its stream was aborted
  always_ff @(posedge clk) begin
    if (rst) begin
      last_a <= 1'b0;
      done <= 1'b0;
    end else begin
      last_a <= last_p;
      done <= publish;
    end
  end

  always_ff @(posedge clk) begin
    if (last_p) begin
      stream_a <= stream_p;
    end
  end

  assign publish = last_a & ~killed[stream_a] & ~(abort & (stream_a == stream_in));

  // Check that start lines up with beat 0
  always_ff @(posedge clk) begin
    if (!rst && first) begin
      assert (err_valid && err_index == 8'd0);
    end
  end

endmodule
