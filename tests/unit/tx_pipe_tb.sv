// Transmit pipeline testbench

`timescale 1ps / 1ps

module tx_pipe_tb;

  localparam int CYCLES = 2000;

  logic         clk = 1'b0;
  logic [255:0] tx_in = '0;
  logic [255:0] tx_out;
  logic [255:0] sent [$];
  int           errors = 0;

  always begin
    #455 clk = 1'b1;
    #454 clk = 1'b0;
  end

  pnt_tx_pipe u_tx_pipe (
    .clk    (clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

  // Drive a new random word after every edge and compare the output two edges later
  initial begin
    $display("[%0t] transmit pipeline: %0d random words", $time, CYCLES);
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clk);
      if (sent.size() == 2) begin
        if (tx_out != sent[0]) begin
          $display("[%0t] ERROR: cycle %0d gave %h, expected %h", $time, n, tx_out, sent[0]);
          errors++;
        end
        void'(sent.pop_front());
      end
      for (int word = 0; word < 8; word++) begin
        tx_in[32*word +: 32] = $urandom;
      end
      sent.push_back(tx_in);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

endmodule
