// Partial-load power stimulus

`timescale 1ns / 1ps

module pnt_partial_tb;

  import pnt_pkg::*;

  // Register offsets
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_LOG_CTRL = 12'h008;
  localparam logic [11:0] A_STATUS = 12'h00C;
  localparam logic [11:0] A_DROP = 12'h010;
  localparam logic [11:0] A_ABANDON = 12'h014;
  localparam logic [11:0] A_TAG = 12'h018;
  localparam logic [11:0] A_LOG_DROP = 12'h01C;
  localparam logic [11:0] A_BASIS_ADDR = 12'h020;
  localparam logic [11:0] A_BASIS_WLO = 12'h024;
  localparam logic [11:0] A_BASIS_WHI = 12'h028;
  localparam logic [11:0] A_BASIS_RLO = 12'h02C;
  localparam logic [11:0] A_BASIS_RHI = 12'h030;
  localparam logic [11:0] A_LOG_COUNT = 12'h03C;
  localparam logic [11:0] A_LOG_LO = 12'h040;
  localparam logic [11:0] A_LOG_HI = 12'h044;

  // Modes as CTRL.MODE codes
  localparam int IDLE = 0;
  localparam int PASS1 = 1;
  localparam int FULL = 2;

  // Reference vector sets
  localparam int QAM64 = 0;
  localparam int QAM16 = 1;
  localparam int QPSK = 2;

  // Schedule limits taken from the specification
  localparam int MAX_LATENCY = 320;
  localparam int DEADLINE = 1280;
  localparam int RESET_NS = 100;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_valid = 1'b0;
  logic rx_sob = 1'b0;
  logic [47:0] rx_data = '0;
  wire eq1_valid;
  wire eq1_sob;
  wire [2:0] eq1_tag;
  wire [47:0] eq1_data;
  wire eq2_valid;
  wire eq2_sob;
  wire [2:0] eq2_tag;
  wire [47:0] eq2_data;
  logic dec_valid = 1'b0;
  logic dec_sob = 1'b0;
  logic [2:0] dec_tag = '0;
  logic [47:0] dec_sym = '0;
  logic [11:0] dec_hard = '0;
  logic [255:0] tx_in = '0;
  wire [255:0] tx_out;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  pnt dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_valid(rx_valid),
    .rx_sob(rx_sob),
    .rx_data(rx_data),
    .eq1_valid(eq1_valid),
    .eq1_sob(eq1_sob),
    .eq1_tag(eq1_tag),
    .eq1_data(eq1_data),
    .eq2_valid(eq2_valid),
    .eq2_sob(eq2_sob),
    .eq2_tag(eq2_tag),
    .eq2_data(eq2_data),
    .dec_valid(dec_valid),
    .dec_sob(dec_sob),
    .dec_tag(dec_tag),
    .dec_sym(dec_sym),
    .dec_hard(dec_hard),
    .tx_in(tx_in),
    .tx_out(tx_out),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "partial_50";
  string cases_dir = "tests/cases";
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("pnt_partial_tb: cycle %0d: %s", cycle, msg);
  endfunction

  // Block tracking, output checks, APB master and the bench's own runs, unchanged
  `include "tb/pnt_tb_model.sv"
  `include "tb/pnt_tb_apb.sv"
  `include "tb/pnt_tb_runs.sv"

  // Clocks as in the sign-off bench
  initial begin
    int period_ps;
    int high_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    clk_high_ns = high_ps / 1000.0;
    clk_low_ns = (period_ps - high_ps) / 1000.0;

    fork
      forever begin
        #(clk_low_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #3.217;
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    real limit_us;

    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Time of the falling edge of a cycle, from the first block start
  function automatic longint cycle_ns(longint c);
    return $rtoi(first_sob_ns + (c - first_c0) * period_ns);
  endfunction

  // Full mode with no block, with STATUS polls as in the bench's idle window
  localparam real EMPTY_WINDOW_NS = 6000.0;

  task automatic run_full_empty();
    realtime window_start;
    realtime window_end;

    load_set(QAM64);
    basis_load();
    set_log(1);
    set_mode(FULL);
    apb_read(A_STATUS, 32'd2);
    repeat (64) @(negedge clk);

    window_start = $realtime;
    while ($realtime < window_start + EMPTY_WINDOW_NS) begin
      apb_read(A_STATUS, 32'd2);
      repeat (40) @(negedge pclk);
    end
    window_end = $realtime;
    $display("FIGURE full_empty_start_ns %0d", $rtoi(window_start));
    $display("FIGURE full_empty_end_ns %0d", $rtoi(window_end));

    check_blocks(0, 0);
    check_counters("full, no block");
    set_mode(IDLE);
    apb_read(A_STATUS, 32'd0);
  endtask

  // One 64-QAM block every slots block slots, each block a burst of its own with
  // the next block's UW as postamble. The power window is a whole number of
  // periods in steady state; the gap window lies between the last eq2 pair of
  // one block and the first pass-2 read of the next.
  task automatic run_partial(int slots, int blocks, int first, int periods, int gap_block);
    longint target;
    longint gap_start;
    longint gap_end;
    int period;

    period = slots * 256;
    load_set(QAM64);
    basis_load();
    set_log(1);
    set_mode(FULL);
    default_lat = 40;
    repeat (16) @(negedge clk);

    target = cycle;
    for (int n = 0; n < blocks; n++) begin
      wait (bursts_played == bursts_posted);
      while (cycle < target)
        @(negedge clk);
      start_burst(QAM64, n, n);
      target += period;
    end
    drain();

    // Blocks in order of their start, all in the first epoch
    if (nblk != blocks) begin
      fail($sformatf("%0d blocks tracked, %0d sent", nblk, blocks));
    end else begin
      for (int n = 1; n < blocks; n++)
        if (blk[n].c0 - blk[n - 1].c0 != period)
          fail($sformatf("block %0d started %0d cycles after the one before, planned %0d", n,
                         blk[n].c0 - blk[n - 1].c0, period));
      $display("FIGURE partial_start_ns %0d", cycle_ns(blk[first].c0));
      $display("FIGURE partial_end_ns %0d", cycle_ns(blk[first].c0 + longint'(periods) * period));

      // Pass 2 runs from about 9 cycles before eq2_sob until the last eq2 pair
      gap_start = blk[gap_block].eq2_end + 4;
      gap_end = blk[gap_block + 1].eq2_sob - 16;
      if (gap_end <= gap_start)
        fail("no empty pass-2 slot between the gap's blocks");
      $display("FIGURE partial_gap_start_ns %0d", cycle_ns(gap_start));
      $display("FIGURE partial_gap_end_ns %0d", cycle_ns(gap_end));
      note($sformatf("load 1/%0d: %0d blocks, window of %0d cycles, empty pass-2 slot of %0d cycles",
                     slots, blocks, periods * period, gap_end - gap_start));
    end

    check_blocks(blocks, blocks);
    check_log();
    check_counters("partial load");
    apb_read(A_STATUS, 32'd2);
    set_mode(IDLE);
    apb_read(A_STATUS, 32'd0);
  endtask

  // Start-up, then the selected run
  int selected = 0;
  bit started = 1'b0;

  initial begin
    #0;
    $display("pnt_partial_tb: run %s, clk %0.3f ns, K %0d", test_name, period_ns, K);
    case (test_name)
      "full_empty": selected = 1;
      "partial_50": selected = 2;
      "partial_25": selected = 3;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    start_up();
    started = 1'b1;
  end

  initial begin wait (started && selected == 1); run_full_empty(); finish_run(); end
  initial begin wait (started && selected == 2); run_partial(2, 10, 3, 6, 5); finish_run(); end
  initial begin wait (started && selected == 3); run_partial(4, 6, 2, 3, 3); finish_run(); end

endmodule
