// Decision-directed phase detector

module pnt_detector (
  input  logic        clk,
  input  logic        rst,

  input  logic        dec_valid,
  input  logic [47:0] dec_sym,
  input  logic [11:0] dec_hard,

  input  logic        beat_valid,
  input  logic [7:0]  beat_index,

  output logic        err_valid,
  output logic [7:0]  err_index,
  output logic [11:0] err_even,
  output logic [11:0] err_odd
);

  localparam int STAGES = pnt_pkg::DET_LATENCY;

  logic [47:0] sym_q;
  logic [11:0] hard_q;
  logic        uw_beat;
  logic        uw_even_neg;
  logic        uw_odd_neg;
  logic [STAGES-1:0] stage_valid;
  logic [7:0]  index_q [STAGES];

  // Register the decision port
  always_ff @(posedge clk) begin
    if (dec_valid) begin
      sym_q <= dec_sym;
      hard_q <= dec_hard;
    end
  end

  // Select the UW signs of this beat
  // Beat j holds k = 2j and 2j+1, and j^(k mod 4) negates both for odd j.
  assign uw_beat = beat_index[7:5] == 3'd0;
  assign uw_even_neg = pnt_pkg::UW_BITS[{beat_index[4:0], 1'b0}] ^ beat_index[0];
  assign uw_odd_neg = pnt_pkg::UW_BITS[{beat_index[4:0], 1'b1}] ^ beat_index[0];

  // Track beats through the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], beat_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      index_q[0] <= beat_index;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage_valid[s-1]) begin
        index_q[s] <= index_q[s-1];
      end
    end
  end

  // Phase error of each symbol, with the even UW symbols on I and the odd on Q
  pnt_phase_error #(
    .UW_ON_Q (1'b0)
  ) u_even (
    .clk        (clk),
    .stage_en   (stage_valid[STAGES-2:0]),
    .beat_valid (beat_valid),
    .sym_i      (sym_q[11:0]),
    .sym_q      (sym_q[23:12]),
    .hard_i     (hard_q[2:0]),
    .hard_q     (hard_q[5:3]),
    .uw         (uw_beat),
    .uw_neg     (uw_even_neg),
    .error      (err_even)
  );

  pnt_phase_error #(
    .UW_ON_Q (1'b1)
  ) u_odd (
    .clk        (clk),
    .stage_en   (stage_valid[STAGES-2:0]),
    .beat_valid (beat_valid),
    .sym_i      (sym_q[35:24]),
    .sym_q      (sym_q[47:36]),
    .hard_i     (hard_q[8:6]),
    .hard_q     (hard_q[11:9]),
    .uw         (uw_beat),
    .uw_neg     (uw_odd_neg),
    .error      (err_odd)
  );

  assign err_valid = stage_valid[STAGES-1];
  assign err_index = index_q[STAGES-1];

endmodule
