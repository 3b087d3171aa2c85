// Detector unit testbench

module tb_pnt_detector;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_CYCLES = 65536;
  localparam int LATENCY = pnt_pkg::DET_LATENCY;
  localparam int RESET_AT = 1500;
  localparam int RESET_CYCLES = 3;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        dec_valid = 1'b0;
  logic [47:0] dec_sym = '0;
  logic [11:0] dec_hard = '0;
  logic        beat_valid = 1'b0;
  logic [7:0]  beat_index = '0;
  logic        err_valid;
  logic [7:0]  err_index;
  logic [11:0] err_even;
  logic [11:0] err_odd;

  logic [92:0] vectors [MAX_BEATS];
  int          due_beat [MAX_CYCLES];
  int          beat_count;
  int          port_beat;
  int          next_beat;
  int          checked;
  int          errors;
  int          seed;
  logic        seen_output;
  logic        finished;
  logic [31:0] last_outputs;
  string       cases;

  pnt_detector dut (
    .clk        (clk),
    .rst        (rst),
    .dec_valid  (dec_valid),
    .dec_sym    (dec_sym),
    .dec_hard   (dec_hard),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .err_valid  (err_valid),
    .err_index  (err_index),
    .err_even   (err_even),
    .err_odd    (err_odd)
  );

  always #5 clk = ~clk;

  function automatic logic in_reset(int cycle);
    return cycle < 4 || (cycle >= RESET_AT && cycle < RESET_AT + RESET_CYCLES);
  endfunction

  // Compare the outputs of one cycle
  task automatic check_outputs(int cycle);
    int n;
    n = due_beat[cycle];
    if (n >= 0) begin
      if (err_valid !== 1'b1 || err_index !== vectors[n][91:84] ||
          err_even !== vectors[n][11:0] || err_odd !== vectors[n][23:12]) begin
        $display("FAIL cycle %0d beat %0d: got valid %b index %0d even %0d odd %0d, want index %0d even %0d odd %0d",
                 cycle, n, err_valid, err_index, $signed(err_even), $signed(err_odd),
                 vectors[n][91:84], $signed(vectors[n][11:0]), $signed(vectors[n][23:12]));
        errors++;
      end
      checked++;
    end else if (err_valid !== 1'b0) begin
      $display("FAIL cycle %0d: err_valid %b with no beat due", cycle, err_valid);
      errors++;
    end else if (seen_output && !in_reset(cycle - 1) && {err_index, err_even, err_odd} !== last_outputs) begin
      $display("FAIL cycle %0d: outputs changed with err_valid low", cycle);
      errors++;
    end
    if (err_valid === 1'b1) begin
      seen_output = 1'b1;
    end
    last_outputs = {err_index, err_even, err_odd};
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/unit_det";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < MAX_BEATS; i++) begin
      vectors[i] = '0;
    end
    $readmemh({cases, "/beats.hex"}, vectors);
    beat_count = 0;
    while (beat_count < MAX_BEATS && vectors[beat_count][92]) begin
      beat_count++;
    end
    if (beat_count == 0) begin
      $fatal(1, "FAIL no vectors in %s/beats.hex", cases);
    end
    $display("tb_pnt_detector: %0d beats from %s, latency %0d", beat_count, cases, LATENCY);

    for (int c = 0; c < MAX_CYCLES; c++) begin
      due_beat[c] = -1;
    end
    port_beat = -1;
    next_beat = 0;
    checked = 0;
    errors = 0;
    seen_output = 1'b0;

    // Run one cycle per pass, driving at the falling edge
    finished = 1'b0;
    for (int cycle = 0; cycle < MAX_CYCLES - LATENCY - 1 && !finished; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);

      rst = in_reset(cycle);

      // Beat on the port in the last cycle, now accepted
      beat_valid = port_beat >= 0;
      beat_index = port_beat >= 0 ? vectors[port_beat][91:84] : 8'($urandom);
      if (port_beat >= 0) begin
        logic lost;
        lost = 1'b0;
        for (int d = 0; d < LATENCY; d++) begin
          lost |= in_reset(cycle + d);
        end
        if (!lost) begin
          due_beat[cycle + LATENCY] = port_beat;
        end
      end

      // Next beat, a beat of no accepted stream, or a gap
      dec_sym = {$urandom, $urandom};
      dec_hard = 12'($urandom);
      port_beat = -1;
      if (in_reset(cycle) || in_reset(cycle + 1) || next_beat >= beat_count) begin
        dec_valid = 1'b0;
      end else begin
        int pick;
        pick = $urandom_range(0, 9);
        if (pick < 6) begin
          dec_valid = 1'b1;
          dec_sym = vectors[next_beat][71:24];
          dec_hard = vectors[next_beat][83:72];
          port_beat = next_beat;
          next_beat++;
        end else begin
          dec_valid = pick == 6;
        end
      end

      if (next_beat >= beat_count && port_beat < 0 && cycle > RESET_AT + 10) begin
        int quiet;
        quiet = 1;
        for (int d = 1; d <= LATENCY + 1; d++) begin
          if (due_beat[cycle + d] >= 0) begin
            quiet = 0;
          end
        end
        finished = quiet == 1;
      end
      if (cycle % 500 == 0) begin
        $display("tb_pnt_detector: cycle %0d, %0d beats sent, %0d checked", cycle, next_beat, checked);
      end
    end

    $display("tb_pnt_detector: %0d of %0d beats checked, %0d lost to the reset", checked, beat_count,
             beat_count - checked);
    if (errors != 0 || checked < beat_count - 8) begin
      $display("FAIL tb_pnt_detector: %0d mismatches", errors);
      $fatal(1);
    end
    $display("PASS tb_pnt_detector");
    $finish;
  end

endmodule
