// Sequencer full-mode test: blocks through both passes

`timescale 1ps / 1ps

module seq_full_tb;

  localparam int BLOCKS = 3;
  localparam int WORDS = 256;
  localparam int POSTAMBLE = 32;
  localparam int RX_WORDS = BLOCKS * WORDS + POSTAMBLE;
  localparam int SET_BLOCKS = 24;
  localparam int ENTRIES = (pnt_pkg::K > 4) ? 2 : 1;
  localparam int ROUND_TRIP = 100;
  localparam int WATCHDOG = 200000;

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

  // Vectors
  logic [47:0] rx_words [SET_BLOCKS * WORDS + POSTAMBLE];
  logic [47:0] eq1_words [SET_BLOCKS * WORDS];
  logic [47:0] eq2_words [SET_BLOCKS * WORDS];
  logic [63:0] log_words [SET_BLOCKS * ENTRIES];
  logic [63:0] basis_words [512];
  int          round_trip;
  int          gap;

  initial begin
    $readmemh("tests/cases/qam64/rx.hex", rx_words);
    $readmemh("tests/cases/qam64/eq1.hex", eq1_words);
    $readmemh("tests/cases/qam64/eq2.hex", eq2_words);
    $readmemh("tests/cases/qam64/log.hex", log_words);
    $readmemh($sformatf("tests/cases/basis_k%0d.hex", pnt_pkg::K), basis_words);
    if (!$value$plusargs("round_trip=%d", round_trip)) begin
      round_trip = ROUND_TRIP;
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
  end

  // Cycle count and error tally
  int cycle = 0;
  int errors = 0;
  logic judging = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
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

  // Test equalizer: slice each axis of a symbol
  function automatic logic [2:0] level(input logic [11:0] axis);
    int value;
    value = ($signed(axis) + 1024) >>> 8;
    if (value < 0) begin
      value = 0;
    end
    if (value > 7) begin
      value = 7;
    end
    return 3'(value);
  endfunction

  function automatic logic [11:0] hard(input logic [47:0] pair);
    return {level(pair[47:36]), level(pair[35:24]), level(pair[23:12]), level(pair[11:0])};
  endfunction

  // Capture eq1 blocks as the equalizer would
  logic [47:0] held [BLOCKS][WORDS];
  int          held_tag [BLOCKS];
  int          held_end [BLOCKS];
  int          eq1_block = -1;
  int          eq1_word = 0;
  int          eq1_total = 0;

  always @(posedge clk) begin
    if (judging && eq1_valid) begin
      if (eq1_sob) begin
        eq1_block++;
        eq1_word = 0;
        $display("block %0d: eq1_sob at cycle %0d, tag %0d", eq1_block, cycle, eq1_tag);
      end
      if (eq1_block >= 0 && eq1_block < BLOCKS && eq1_word < WORDS) begin
        held[eq1_block][eq1_word] = eq1_data;
        held_tag[eq1_block] = eq1_tag;
        if (eq1_data !== eq1_words[eq1_block * WORDS + eq1_word]) begin
          fail($sformatf("eq1 block %0d pair %0d: %h, model %h", eq1_block, eq1_word, eq1_data,
                         eq1_words[eq1_block * WORDS + eq1_word]));
        end
        if (eq1_word == WORDS - 1) begin
          held_end[eq1_block] = cycle;
        end
      end
      eq1_word++;
      eq1_total++;
    end
  end

  // Pass-2 output against the model
  int eq2_block = -1;
  int eq2_word = 0;
  int eq2_total = 0;

  always @(posedge clk) begin
    if (judging && eq2_valid) begin
      if (eq2_sob) begin
        eq2_block++;
        eq2_word = 0;
        $display("block %0d: eq2_sob at cycle %0d, tag %0d", eq2_block, cycle, eq2_tag);
      end
      if (eq2_block < 0 || eq2_block >= BLOCKS) begin
        fail("eq2 pair outside the expected blocks");
      end else begin
        if (32'(eq2_tag) != held_tag[eq2_block]) begin
          fail($sformatf("eq2 block %0d tag %0d", eq2_block, eq2_tag));
        end
        if (eq2_data !== eq2_words[eq2_block * WORDS + eq2_word]) begin
          fail($sformatf("eq2 block %0d pair %0d: %h, model %h", eq2_block, eq2_word, eq2_data,
                         eq2_words[eq2_block * WORDS + eq2_word]));
        end
      end
      eq2_word++;
      eq2_total++;
    end
  end

  // Decision return, one stream a block, round_trip cycles after its eq1,
  // with optional gaps inside the stream
  initial begin
    dec_valid = 1'b0;
    dec_sob = 1'b0;
    dec_tag = '0;
    dec_sym = '0;
    dec_hard = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      wait (eq1_block > b || (eq1_block == b && eq1_word == WORDS));
      while (cycle < held_end[b] + round_trip) begin
        @(negedge clk);
      end
      for (int j = 0; j < WORDS; j++) begin
        @(negedge clk);
        dec_valid = 1'b1;
        dec_sob = j == 0;
        dec_tag = 3'(held_tag[b]);
        dec_sym = held[b][j];
        dec_hard = hard(held[b][j]);

        // Drop dec_valid for two cycles after every gap-th beat
        if (gap != 0 && j % gap == gap - 1 && j != WORDS - 1) begin
          @(negedge clk);
          dec_valid = 1'b0;
          dec_sob = 1'b0;
          @(negedge clk);
        end
      end
      @(negedge clk);
      dec_valid = 1'b0;
      dec_sob = 1'b0;
      dec_tag = '0;
      dec_sym = '0;
      dec_hard = '0;
    end
  end

  // Stimulus
  logic [31:0] rdata;
  logic [31:0] high;
  logic        err;

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    rx_valid = 1'b0;
    rx_sob = 1'b0;
    rx_data = '0;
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

    // Load both basis tables from address 0
    apb_access(1'b1, 12'h020, 32'd0, rdata, err);
    for (int a = 0; a < 512; a++) begin
      apb_access(1'b1, 12'h024, basis_words[a][31:0], rdata, err);
      apb_access(1'b1, 12'h028, basis_words[a][63:32], rdata, err);
      if (err) begin
        fail($sformatf("basis write %0d refused", a));
      end
    end
    $display("basis tables loaded at cycle %0d", cycle);

    // Read back two words of the pass-2 pair
    apb_access(1'b1, 12'h020, 32'h200 | 32'd5, rdata, err);
    apb_access(1'b0, 12'h02C, 32'd0, rdata, err);
    apb_access(1'b0, 12'h030, 32'd0, high, err);
    if ({high, rdata} != basis_words[5]) begin
      fail($sformatf("basis word 5 reads %h%h", high, rdata));
    end
    apb_access(1'b1, 12'h020, 32'h300 | 32'd7, rdata, err);
    apb_access(1'b0, 12'h02C, 32'd0, rdata, err);
    apb_access(1'b0, 12'h030, 32'd0, high, err);
    if ({high, rdata} != basis_words[256 + 7]) begin
      fail($sformatf("basis word 263 reads %h%h", high, rdata));
    end

    // Log every block, full mode
    apb_access(1'b1, 12'h008, 32'd1, rdata, err);
    apb_access(1'b1, 12'h004, 32'd2, rdata, err);

    // A basis access must now be refused
    apb_access(1'b0, 12'h02C, 32'd0, rdata, err);
    if (!err) begin
      fail("basis read accepted in full mode");
    end

    // Blocks and the postamble, back to back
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
    apb_access(1'b1, 12'h004, 32'd0, rdata, err);

    // Wait for the core to drain
    wait (eq2_block == BLOCKS - 1 && eq2_word == WORDS);
    repeat (40) @(posedge clk);
    $display("pass 2 finished at cycle %0d", cycle);
    apb_access(1'b0, 12'h00C, 32'd0, rdata, err);
    if (err || rdata != 32'd0) begin
      fail($sformatf("STATUS reads %h, expected idle", rdata));
    end

    // Counters and log
    for (int a = 12'h010; a <= 12'h01C; a += 4) begin
      apb_access(1'b0, 12'(a), 32'd0, rdata, err);
      if (err || rdata != 32'd0) begin
        fail($sformatf("counter %h reads %h", a, rdata));
      end
    end
    apb_access(1'b0, 12'h03C, 32'd0, rdata, err);
    if (rdata != 32'(BLOCKS * ENTRIES)) begin
      fail($sformatf("LOG_COUNT reads %0d", rdata));
    end
    for (int b = 0; b < BLOCKS * ENTRIES; b++) begin
      apb_access(1'b0, 12'h040, 32'd0, rdata, err);
      apb_access(1'b0, 12'h044, 32'd0, high, err);
      $display("log entry %0d: %h%h", b, high, rdata);
      if ({high, rdata} != log_words[b]) begin
        fail($sformatf("log entry %0d, model %h", b, log_words[b]));
      end
    end

    if (eq1_total != BLOCKS * WORDS || eq2_total != BLOCKS * WORDS) begin
      fail($sformatf("%0d eq1 and %0d eq2 pairs", eq1_total, eq2_total));
    end
    if (errors == 0) begin
      $display("SEQ FULL PASS");
    end else begin
      $display("SEQ FULL FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG * 909);
    $display("SEQ FULL FAIL (watchdog at cycle %0d)", cycle);
    $finish;
  end

endmodule
