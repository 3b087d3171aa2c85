// PNT top-level testbench

`timescale 1ns / 1ps

module pnt_tb;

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
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real period_ns = 0.909;
  real clk_high_ns;
  real clk_low_ns;
  longint cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Keep scan off in every run, as the functional constraints assume
  always @(posedge clk) begin
    if (scan_en !== 1'b0 || scan_mode !== 1'b0) begin
      $error("scan_en or scan_mode is not low in a functional run");
    end
  end

  function automatic void fail(string msg);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL: cycle %0d: %s", cycle, msg);
  endfunction

  function automatic void note(string msg);
    $display("pnt_tb: cycle %0d: %s", cycle, msg);
  endfunction

  `include "tb/pnt_tb_model.sv"
  `include "tb/pnt_tb_apb.sv"
  `include "tb/pnt_tb_runs.sv"

  // Clocks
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
      // pclk at 10 ns with a phase unrelated to clk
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

    limit_us = (test_name == "errors" || test_name == "clear") ? 900.0 : 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Start-up, then the selected run. Every run is its own process, so that each
  // one is compiled as a separate routine.
  int selected = 0;
  bit started = 1'b0;

  initial begin
    #0;
    $display("pnt_tb: run %s, clk %0.3f ns, K %0d", test_name, period_ns, K);
    case (test_name)
      "workload": selected = 1;
      "pass1_qpsk": selected = 2;
      "pass1_qam16": selected = 3;
      "idle_apb": selected = 4;
      "mode_change": selected = 5;
      "latency": selected = 6;
      "errors": selected = 7;
      "log": selected = 8;
      "reset_core": selected = 9;
      "reset_apb": selected = 10;
      "reset_both": selected = 11;
      "regs": selected = 12;
      "clear": selected = 13;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
    start_up();
    started = 1'b1;
  end

  initial begin wait (started && selected == 1); run_workload(); finish_run(); end
  initial begin wait (started && selected == 2); run_pass1(QPSK); finish_run(); end
  initial begin wait (started && selected == 3); run_pass1(QAM16); finish_run(); end
  initial begin wait (started && selected == 4); run_idle_apb(); finish_run(); end
  initial begin wait (started && selected == 5); run_mode_change(); finish_run(); end
  initial begin wait (started && selected == 6); run_latency(); finish_run(); end
  // The errors' run goes on with the counter clears and the event flag (the clear's run
  // also stands alone as +test=clear for the project's own checks)
  initial begin
    wait (started && selected == 7);
    run_errors();
    restart_both("end of the errors, start of the clears");
    run_clear();
    run_flag();
    finish_run();
  end
  initial begin wait (started && selected == 8); run_log(); finish_run(); end
  initial begin wait (started && selected == 9); run_reset_core(); finish_run(); end
  initial begin wait (started && selected == 10); run_reset_apb(); finish_run(); end
  initial begin wait (started && selected == 11); run_reset_both(); finish_run(); end
  initial begin wait (started && selected == 12); run_regs(); finish_run(); end
  initial begin wait (started && selected == 13); run_clear(); run_flag(); finish_run(); end

endmodule
