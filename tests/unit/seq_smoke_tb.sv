// Sequencer smoke test: two blocks through pass 1

`timescale 1ps / 1ps

module seq_smoke_tb;

  localparam int BLOCKS = 2;
  localparam int WORDS = 256;
  localparam int POSTAMBLE = 32;
  localparam int RX_WORDS = BLOCKS * WORDS + POSTAMBLE;
  localparam int LATENCY_MAX = 320;
  localparam int WATCHDOG = 20000;

  // Clocks: core at 909 ps, APB at 10 ns with an odd offset
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #454 clk = ~clk;

  initial begin
    #1700;
    forever #5000 pclk = ~pclk;
  end

  // Ports
  logic         rst_n;
  logic         presetn;
  logic         rx_valid;
  logic         rx_sob;
  logic [47:0]  rx_data;
  logic         eq1_valid;
  logic         eq1_sob;
  logic [2:0]   eq1_tag;
  logic [47:0]  eq1_data;
  logic         eq2_valid;
  logic         eq2_sob;
  logic [2:0]   eq2_tag;
  logic [47:0]  eq2_data;
  logic         dec_valid;
  logic         dec_sob;
  logic [2:0]   dec_tag;
  logic [47:0]  dec_sym;
  logic [11:0]  dec_hard;
  logic [255:0] tx_in;
  logic [255:0] tx_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  pnt dut (.*);

  // Vectors: the postamble after block b is the head UW of block b + 1
  localparam int SET_BLOCKS = 8;

  logic [47:0] rx_words [SET_BLOCKS * WORDS + POSTAMBLE];
  logic [47:0] eq1_words [SET_BLOCKS * WORDS];
  string       eq1_file;

  initial begin
    if (!$value$plusargs("eq1_file=%s", eq1_file)) begin
      eq1_file = "tests/cases/qpsk/eq1.hex";
    end
    $readmemh("tests/cases/qpsk/rx.hex", rx_words);
    $readmemh(eq1_file, eq1_words);
  end

  // Cycle count and error tally
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // APB access, driven on the falling edge
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #1;
    while (!apb_pready) begin
      @(negedge pclk);
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Receive side: record each block start
  int sob_cycle [BLOCKS];
  int eq1_sob_cycle [BLOCKS];
  int eq1_count [BLOCKS];
  int eq1_block = -1;
  int eq1_word = 0;
  int rx_block = 0;

  always @(posedge clk) begin
    if (rx_valid && rx_sob && rx_block < BLOCKS) begin
      sob_cycle[rx_block] = cycle;
      rx_block++;
    end
  end

  // Pass-1 output: timing, tags and data against the model, once reset has acted
  logic judging = 1'b0;

  always @(posedge clk) begin
    if (!judging) begin
    end else if (eq1_valid) begin
      if (eq1_sob) begin
        if (eq1_block >= 0 && eq1_word != WORDS) begin
          fail($sformatf("block %0d ended after %0d pairs", eq1_block, eq1_word));
        end
        eq1_block++;
        eq1_word = 0;
        if (eq1_block < BLOCKS) begin
          eq1_sob_cycle[eq1_block] = cycle;
          $display("block %0d: eq1_sob at cycle %0d, %0d cycles after rx_sob, tag %0d",
                   eq1_block, cycle, cycle - sob_cycle[eq1_block], eq1_tag);
        end
      end
      if (eq1_block < 0 || eq1_block >= BLOCKS) begin
        fail("eq1 pair outside the expected blocks");
      end else begin
        if (eq1_tag != 3'(eq1_block)) begin
          fail($sformatf("block %0d carries tag %0d", eq1_block, eq1_tag));
        end
        if (eq1_word >= WORDS) begin
          fail($sformatf("block %0d longer than %0d pairs", eq1_block, WORDS));
        end else if (eq1_data !== eq1_words[eq1_block * WORDS + eq1_word]) begin
          if (errors < 10) begin
            fail($sformatf("block %0d pair %0d: %h, model %h", eq1_block, eq1_word,
                           eq1_data, eq1_words[eq1_block * WORDS + eq1_word]));
          end else begin
            errors++;
          end
        end
        eq1_count[eq1_block]++;
        eq1_word++;
      end
    end else if (eq1_sob || eq1_tag != 3'd0 || eq1_data != 48'd0) begin
      fail("eq1 outputs not zero while eq1_valid is low");
    end
    if (judging && eq2_valid) begin
      fail("eq2_valid in pass1 mode");
    end
  end

  // Stimulus
  logic [31:0] rdata;
  logic        err;
  int          latency_worst;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = '0;
    dec_valid = 1'b0;
    dec_sob = 1'b0;
    dec_tag = '0;
    dec_sym = '0;
    dec_hard = '0;
    tx_in = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Reset both domains for 100 ns
    #50000;
    judging = 1'b1;
    #50000;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    $display("reset released at cycle %0d", cycle);

    // Request pass1 mode
    apb_access(1'b1, 12'h004, 32'd1, rdata, err);
    if (err) begin
      fail("CTRL write ended with PSLVERR");
    end
    apb_access(1'b0, 12'h00C, 32'd0, rdata, err);
    $display("STATUS after the mode write: %h", rdata);
    if (err || rdata[1:0] != 2'd1) begin
      fail($sformatf("STATUS reads %h (error %0d), expected mode pass1", rdata, err));
    end

    // Two blocks and the postamble, back to back
    repeat (7) @(negedge clk);
    $display("sending %0d blocks from cycle %0d", BLOCKS, cycle);
    for (int w = 0; w < RX_WORDS; w++) begin
      @(negedge clk);
      rx_valid = 1'b1;
      rx_sob = w < BLOCKS * WORDS && w % WORDS == 0;
      rx_data = rx_words[w];
    end
    @(negedge clk);
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = '0;

    // Wait for both blocks to leave pass 1
    wait (eq1_block == BLOCKS - 1 && eq1_word == WORDS);
    repeat (20) @(posedge clk);
    $display("pass 1 finished at cycle %0d", cycle);

    // Back to idle, then the core must report idle and no drops
    apb_access(1'b1, 12'h004, 32'd0, rdata, err);
    apb_access(1'b0, 12'h00C, 32'd0, rdata, err);
    $display("STATUS after the idle write: %h", rdata);
    if (err || rdata != 32'd0) begin
      fail($sformatf("STATUS reads %h (error %0d), expected idle", rdata, err));
    end
    apb_access(1'b0, 12'h010, 32'd0, rdata, err);
    if (err || rdata != 32'd0) begin
      fail($sformatf("DROP_COUNT reads %h (error %0d)", rdata, err));
    end

    // Summary
    latency_worst = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (eq1_count[b] != WORDS) begin
        fail($sformatf("block %0d gave %0d eq1 pairs", b, eq1_count[b]));
      end
      if (eq1_sob_cycle[b] - sob_cycle[b] > latency_worst) begin
        latency_worst = eq1_sob_cycle[b] - sob_cycle[b];
      end
    end
    if (latency_worst > LATENCY_MAX) begin
      fail($sformatf("pass-1 latency %0d above %0d", latency_worst, LATENCY_MAX));
    end
    $display("FIGURE pass1_latency_cycles %0d", latency_worst);
    if (errors == 0) begin
      $display("SEQ SMOKE PASS");
    end else begin
      $display("SEQ SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG * 909);
    $display("SEQ SMOKE FAIL (watchdog at cycle %0d)", cycle);
    $finish;
  end

endmodule
