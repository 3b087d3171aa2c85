// Phase error of one symbol

module pnt_phase_error #(
  parameter bit UW_ON_Q = 1'b0
) (
  input  logic               clk,
  input  logic [2:0]         stage_en,
  input  logic               beat_valid,
  input  logic signed [11:0] sym_i,
  input  logic signed [11:0] sym_q,
  input  logic [2:0]         hard_i,
  input  logic [2:0]         hard_q,
  input  logic               uw,
  input  logic               uw_neg,
  output logic signed [11:0] error
);

  logic signed [3:0]  ref_i;
  logic signed [3:0]  ref_q;
  logic signed [15:0] uw_term;
  logic signed [15:0] term_q;
  logic signed [15:0] term_i;
  logic               flip;
  logic               uw_q;
  logic [1:0]         level_i;
  logic [1:0]         level_q;
  logic [2:0]         mag_i;
  logic [2:0]         mag_q;
  logic [6:0]         norm;
  logic [17:0]        weight_next;
  logic signed [16:0] cross_term;
  logic [16:0]        weight_stored;
  logic [17:0]        weight;
  logic signed [25:0] product_high;
  logic signed [25:0] product_low;
  logic signed [35:0] product;
  logic signed [23:0] scaled;

  // Decode the slicer levels as 2h-7
  assign ref_i = {~hard_i[2], hard_i[1:0], 1'b1};
  assign ref_q = {~hard_q[2], hard_q[1:0], 1'b1};

  // Stage 1: reference products
  // The UW beat and its sign come late from the beat index, so both
  // candidates are formed from the early data and selected at the flops.
  // A negative UW symbol is taken care of by swapping the terms in stage 2.
  assign uw_term = UW_ON_Q ? 16'(sym_i * 12'sd7) : 16'(sym_q * 12'sd7);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      if (uw) begin
        term_q <= UW_ON_Q ? 16'sd0 : uw_term;
        term_i <= UW_ON_Q ? uw_term : 16'sd0;
      end else begin
        term_q <= sym_q * ref_i;
        term_i <= sym_i * ref_q;
      end
      flip <= uw & uw_neg;
      uw_q <= uw;
      level_i <= hard_i[2] ? hard_i[1:0] : ~hard_i[1:0];
      level_q <= hard_q[2] ? hard_q[1:0] : ~hard_q[1:0];
    end
  end

  // Look up W(n) for n = |v|^2, 49 on the UW
  // The levels keep (|v|-1)/2 rather than |v|, whose low bit would be a
  // constant register.
  assign mag_i = {level_i, 1'b1};
  assign mag_q = {level_q, 1'b1};
  assign norm = uw_q ? 7'd49 : 7'(mag_i * mag_i) + 7'(mag_q * mag_q);

  always_comb begin
    case (norm)
      7'd2:    weight_next = 18'd166886;
      7'd10:   weight_next = 18'd33377;
      7'd18:   weight_next = 18'd18543;
      7'd26:   weight_next = 18'd12837;
      7'd34:   weight_next = 18'd9817;
      7'd49:   weight_next = 18'd6812;
      7'd50:   weight_next = 18'd6675;
      7'd58:   weight_next = 18'd5755;
      7'd74:   weight_next = 18'd4510;
      7'd98:   weight_next = 18'd3406;
      default: weight_next = 18'd0;
    endcase
  end

  // Stage 2: cross product and weight
  always_ff @(posedge clk) begin
    if (stage_en[0]) begin
      if (flip) begin
        cross_term <= 17'(term_i) - 17'(term_q);
      end else begin
        cross_term <= 17'(term_q) - 17'(term_i);
      end
      weight_stored <= {weight_next[17], weight_next[15:0]};
      assert (!weight_next[16]);
    end
  end

  // Bit 16 is 0 in every W, so it is not stored
  assign weight = {weight_stored[16], 1'b0, weight_stored[15:0]};

  // Stage 3: partial products on both halves of the weight
  always_ff @(posedge clk) begin
    if (stage_en[1]) begin
      product_high <= cross_term * $signed({1'b0, weight[17:9]});
      product_low <= cross_term * $signed({1'b0, weight[8:0]});
    end
  end

  // Stage 4: add, round and saturate to 12 bits
  assign product = (36'(product_high) <<< 9) + 36'(product_low);
  assign scaled = 24'((product + 36'sd2048) >>> 12);

  always_ff @(posedge clk) begin
    if (stage_en[2]) begin
      if (scaled > 24'sd2047) begin
        error <= 12'sd2047;
      end else if (scaled < -24'sd2048) begin
        error <= -12'sd2048;
      end else begin
        error <= scaled[11:0];
      end
    end
  end

endmodule
