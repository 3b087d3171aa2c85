// Projection unit testbench

module tb_pnt_projection #(
  parameter int K = pnt_pkg::K
);

  localparam int MAX_STREAMS = 64;
  localparam int MAX_CYCLES = 65536;
  localparam int LATENCY = pnt_pkg::DET_LATENCY;
  localparam int DONE_LIMIT = 16;
  localparam int COMPLETE = 16'hffff;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            start = 1'b0;
  logic            abort = 1'b0;
  logic            err_valid = 1'b0;
  logic [7:0]      err_index = '0;
  logic [11:0]     err_even = '0;
  logic [11:0]     err_odd = '0;
  logic [63:0]     proj_even = '0;
  logic [63:0]     proj_odd = '0;
  logic            done;
  logic [K*16-1:0] coef;

  logic [152:0]    beats [MAX_STREAMS*256];
  logic [112:0]    streams [MAX_STREAMS];
  int              beat_at [MAX_CYCLES];
  logic            start_at [MAX_CYCLES];
  logic            abort_at [MAX_CYCLES];
  logic            reset_at [MAX_CYCLES];
  int              expected [MAX_STREAMS];
  int              last_err_cycle [MAX_STREAMS];
  int              stream_count;
  int              expected_count;
  int              done_count;
  int              end_cycle;
  int              errors;
  int              seed;
  logic            seen_done;
  logic [K*16-1:0] held_coef;
  string           cases;

  pnt_projection #(.K(K)) dut (
    .clk       (clk),
    .rst       (rst),
    .start     (start),
    .abort     (abort),
    .err_valid (err_valid),
    .err_index (err_index),
    .err_even  (err_even),
    .err_odd   (err_odd),
    .proj_even (proj_even),
    .proj_odd  (proj_odd),
    .done      (done),
    .coef      (coef)
  );

  always #5 clk = ~clk;

  // Gaps between beats: mostly none, some short, a few long
  function automatic int gap();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 65) begin
      return 0;
    end else if (pick < 95) begin
      return $urandom_range(1, 2);
    end
    return $urandom_range(3, 20);
  endfunction

  // Lay out every stream on the cycle timeline
  task automatic build_timeline();
    int cycle;
    cycle = 8;
    expected_count = 0;
    for (int s = 0; s < stream_count; s++) begin
      int ending;
      int next;
      ending = int'(streams[s][111:96]);
      next = -1;
      for (int j = 0; j < 256 && next < 0; j++) begin
        if (ending == j) begin
          abort_at[cycle] = 1'b1;
          next = $urandom_range(0, 1) == 1 ? cycle : cycle + gap() + 1;
        end else if (ending == 'h200 + j) begin
          reset_at[cycle] = 1'b1;
          reset_at[cycle + 1] = 1'b1;
          next = cycle + 2 + gap();
        end else begin
          beat_at[cycle] = s * 256 + j;
          start_at[cycle] = j == 0;
          cycle += j == 255 ? 0 : 1 + (ending < 4 ? $urandom_range(0, 2) : gap());
        end
      end
      if (next < 0 && ending >= 'h100 && ending < 'h200) begin
        abort_at[cycle + ending - 'h100] = 1'b1;
        next = cycle + ending - 'h100 + $urandom_range(0, 1);
      end else if (next < 0) begin
        expected[expected_count] = s;
        last_err_cycle[expected_count] = cycle + LATENCY;
        expected_count++;
        next = cycle + 1 + ($urandom_range(0, 1) == 1 ? 0 : gap());
      end
      cycle = next;
    end
    end_cycle = cycle + LATENCY + DONE_LIMIT + 8;
  endtask

  // Compare the outputs of one cycle
  task automatic check_outputs(int cycle);
    if (done === 1'b1) begin
      if (done_count >= expected_count) begin
        $display("FAIL cycle %0d: done with no complete stream left", cycle);
        errors++;
      end else begin
        int s;
        s = expected[done_count];
        if (coef !== streams[s][K*16-1:0]) begin
          $display("FAIL cycle %0d stream %0d: coef %h, want %h", cycle, s, coef, streams[s][K*16-1:0]);
          errors++;
        end
        if (cycle - last_err_cycle[done_count] > DONE_LIMIT) begin
          $display("FAIL cycle %0d stream %0d: done %0d cycles after the last error", cycle, s,
                   cycle - last_err_cycle[done_count]);
          errors++;
        end
        $display("tb_pnt_projection: cycle %0d stream %0d done, %0d cycles after its last error",
                 cycle, s, cycle - last_err_cycle[done_count]);
        done_count++;
      end
      seen_done = 1'b1;
    end else if (done !== 1'b0) begin
      $display("FAIL cycle %0d: done is %b", cycle, done);
      errors++;
    end else if (seen_done && coef !== held_coef) begin
      $display("FAIL cycle %0d: coef changed without done", cycle);
      errors++;
    end
    held_coef = coef;
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = $sformatf("tests/cases/unit_proj_k%0d", K);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < MAX_STREAMS; i++) begin
      streams[i] = '0;
    end
    $readmemh({cases, "/streams.hex"}, streams);
    $readmemh({cases, "/beats.hex"}, beats);
    stream_count = 0;
    while (stream_count < MAX_STREAMS && streams[stream_count][112]) begin
      stream_count++;
    end
    if (stream_count == 0) begin
      $fatal(1, "FAIL no vectors in %s/streams.hex", cases);
    end
    for (int c = 0; c < MAX_CYCLES; c++) begin
      beat_at[c] = -1;
      start_at[c] = 1'b0;
      abort_at[c] = 1'b0;
      reset_at[c] = 1'b0;
    end
    build_timeline();
    $display("tb_pnt_projection: K = %0d, %0d streams from %s, %0d complete, %0d cycles",
             K, stream_count, cases, expected_count, end_cycle);

    errors = 0;
    done_count = 0;
    seen_done = 1'b0;

    // Run one cycle per pass, driving at the falling edge
    for (int cycle = 0; cycle < end_cycle; cycle++) begin
      int n;
      @(negedge clk);
      check_outputs(cycle);

      rst = cycle < 4 || reset_at[cycle];
      start = start_at[cycle];
      abort = abort_at[cycle];

      // Basis words two cycles after the beat, held otherwise
      n = cycle >= 2 ? beat_at[cycle - 2] : -1;
      if (n >= 0) begin
        proj_even = beats[n][127:64];
        proj_odd = beats[n][63:0];
      end

      // Errors DET_LATENCY cycles after the beat, held otherwise
      n = cycle >= LATENCY ? beat_at[cycle - LATENCY] : -1;
      err_valid = n >= 0;
      if (n >= 0) begin
        err_index = 8'(n % 256);
        err_even = beats[n][151:140];
        err_odd = beats[n][139:128];
      end
    end

    $display("tb_pnt_projection: %0d of %0d complete streams done", done_count, expected_count);
    if (errors != 0 || done_count != expected_count) begin
      $display("FAIL tb_pnt_projection K = %0d: %0d mismatches", K, errors);
      $fatal(1);
    end
    $display("PASS tb_pnt_projection K = %0d", K);
    $finish;
  end

endmodule
