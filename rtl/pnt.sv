// Phase-noise tracker

module pnt
  import pnt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Samples from the channel filter
  input  logic                   rx_valid,
  input  logic                   rx_sob,
  input  logic [47:0]            rx_data,

  // Pass-1 output
  output logic                   eq1_valid,
  output logic                   eq1_sob,
  output logic [2:0]             eq1_tag,
  output logic [47:0]            eq1_data,

  // Pass-2 output
  output logic                   eq2_valid,
  output logic                   eq2_sob,
  output logic [2:0]             eq2_tag,
  output logic [47:0]            eq2_data,

  // Decision return
  input  logic                   dec_valid,
  input  logic                   dec_sob,
  input  logic [2:0]             dec_tag,
  input  logic [47:0]            dec_sym,
  input  logic [11:0]            dec_hard,

  // Transmit bus
  input  logic [255:0]           tx_in,
  output logic [255:0]           tx_out,

  // APB3
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Test
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------
  // Resets

  logic core_rst;
  logic apb_rst;
  logic core_rst_pclk;
  logic apb_rst_clk;

  pnt_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_mode     (scan_mode),
    .core_rst      (core_rst),
    .apb_rst       (apb_rst),
    .core_rst_pclk (core_rst_pclk),
    .apb_rst_clk   (apb_rst_clk)
  );

  // ---------------------------------------------------------------------
  // Transmit pipeline, ungated

  pnt_tx_pipe u_tx_pipe (
    .clk    (clk),
    .tx_in  (tx_in),
    .tx_out (tx_out)
  );

  // ---------------------------------------------------------------------
  // Unit clock gates

  logic en_seq;
  logic en_input;
  logic en_pilot;
  logic en_rd1;
  logic en_rd2;
  logic en_pass1;
  logic en_detect;
  logic en_proj;
  logic en_pass2;

  logic gclk_blk;
  logic gclk_input;
  logic gclk_pilot;
  logic gclk_rd1;
  logic gclk_rd2;
  logic gclk_pass1;
  logic gclk_detect;
  logic gclk_proj;
  logic gclk_pass2;

  // The block gate also opens for the APB reset, which clears the core side
  // of the handshake and the log write side behind it.
  pnt_clock_gate g_seq (
    .clk     (clk),
    .en      (en_seq | core_rst | apb_rst_clk),
    .test_en (scan_en),
    .gclk    (gclk_blk)
  );

  pnt_clock_gate g_input (
    .clk     (gclk_blk),
    .en      (en_input | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_input)
  );

  pnt_clock_gate g_pilot (
    .clk     (gclk_blk),
    .en      (en_pilot | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_pilot)
  );

  pnt_clock_gate g_rd1 (
    .clk     (gclk_blk),
    .en      (en_rd1 | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_rd1)
  );

  pnt_clock_gate g_rd2 (
    .clk     (gclk_blk),
    .en      (en_rd2 | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_rd2)
  );

  pnt_clock_gate g_pass1 (
    .clk     (gclk_blk),
    .en      (en_pass1 | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_pass1)
  );

  pnt_clock_gate g_detect (
    .clk     (gclk_blk),
    .en      (en_detect | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_detect)
  );

  pnt_clock_gate g_proj (
    .clk     (gclk_blk),
    .en      (en_proj | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_proj)
  );

  pnt_clock_gate g_pass2 (
    .clk     (gclk_blk),
    .en      (en_pass2 | core_rst),
    .test_en (scan_en),
    .gclk    (gclk_pass2)
  );

  // ---------------------------------------------------------------------
  // Sample input and pilot

  logic [47:0] pair;
  logic [63:0] write_data;
  logic        uw_valid;
  logic        uw_first;
  logic        uw_last;
  logic        angle_valid;
  logic [15:0] angle;

  pnt_input u_input (
    .clk      (gclk_input),
    .rst      (core_rst),
    .rx_valid (rx_valid),
    .rx_data  (rx_data),
    .pair     (pair),
    .wr_data  (write_data)
  );

  pnt_pilot u_pilot (
    .clk         (gclk_pilot),
    .rst         (core_rst),
    .pair        (pair),
    .uw_valid    (uw_valid),
    .uw_first    (uw_first),
    .uw_last     (uw_last),
    .angle_valid (angle_valid),
    .angle       (angle)
  );

  // ---------------------------------------------------------------------
  // Buffers

  logic [5:0]  write_en;
  logic [7:0]  write_addr;
  logic [5:0]  rd1_en;
  logic [7:0]  rd1_addr;
  logic        rd1_valid;
  logic [47:0] rd1_data;
  logic [5:0]  rd2_en;
  logic [7:0]  rd2_addr;
  logic        rd2_valid;
  logic [47:0] rd2_data;

  pnt_buffers u_buffers (
    .clk       (gclk_blk),
    .rd1_clk   (gclk_rd1),
    .rd2_clk   (gclk_rd2),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .wr_en     (write_en),
    .wr_addr   (write_addr),
    .wr_data   (write_data),
    .rd1_en    (rd1_en),
    .rd1_addr  (rd1_addr),
    .rd1_valid (rd1_valid),
    .rd1_data  (rd1_data),
    .rd2_en    (rd2_en),
    .rd2_addr  (rd2_addr),
    .rd2_valid (rd2_valid),
    .rd2_data  (rd2_data)
  );

  // ---------------------------------------------------------------------
  // Pass 1

  logic        p1_start;
  logic [15:0] p1_theta_h;
  logic [15:0] p1_delta;
  logic [2:0]  p1_tag;

  pnt_derot1 u_derot1 (
    .clk        (gclk_pass1),
    .rst        (core_rst),
    .start      (p1_start),
    .theta_h    (p1_theta_h),
    .delta      (p1_delta),
    .tag        (p1_tag),
    .word_valid (rd1_valid),
    .word_data  (rd1_data),
    .eq1_valid  (eq1_valid),
    .eq1_sob    (eq1_sob),
    .eq1_tag    (eq1_tag),
    .eq1_data   (eq1_data)
  );

  // ---------------------------------------------------------------------
  // Decision path

  logic              beat_valid;
  logic [7:0]        beat_index;
  logic              err_valid;
  logic [7:0]        err_index;
  logic [11:0]       err_even;
  logic [11:0]       err_odd;
  logic              proj_start;
  logic              proj_abort;
  logic              proj_done;
  logic [K*16-1:0]   proj_coef;
  logic [63:0]       proj_even;
  logic [63:0]       proj_odd;

  pnt_detector u_detector (
    .clk        (gclk_detect),
    .rst        (core_rst),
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

  pnt_projection u_projection (
    .clk       (gclk_proj),
    .rst       (core_rst),
    .start     (proj_start),
    .abort     (proj_abort),
    .err_valid (err_valid),
    .err_index (err_index),
    .err_even  (err_even),
    .err_odd   (err_odd),
    .proj_even (proj_even),
    .proj_odd  (proj_odd),
    .done      (proj_done),
    .coef      (proj_coef)
  );

  // ---------------------------------------------------------------------
  // Basis tables

  logic        basis_cmd_valid;
  logic        basis_rsp_valid;
  logic [63:0] basis_rsp_rdata;
  logic [63:0] p2_even;
  logic [63:0] p2_odd;
  logic        cmd_valid;
  logic        cmd_write;
  logic [11:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic [9:0]  cmd_basis_addr;
  logic [31:0] cmd_basis_wdata;

  pnt_basis u_basis (
    .clk        (gclk_blk),
    .rd2_clk    (gclk_rd2),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .cmd_valid  (basis_cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_basis_addr),
    .cmd_wdata  ({cmd_wdata, cmd_basis_wdata}),
    .rsp_valid  (basis_rsp_valid),
    .rsp_rdata  (basis_rsp_rdata),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .proj_even  (proj_even),
    .proj_odd   (proj_odd),
    .p2_rd_en   (|rd2_en),
    .p2_rd_addr (rd2_addr),
    .p2_even    (p2_even),
    .p2_odd     (p2_odd)
  );

  // ---------------------------------------------------------------------
  // Pass 2

  logic            p2_start;
  logic [15:0]     p2_theta_h;
  logic [15:0]     p2_delta;
  logic [2:0]      p2_tag;
  logic [K*16-1:0] p2_coef;

  pnt_pass2 u_pass2 (
    .clk        (gclk_pass2),
    .rst        (core_rst),
    .start      (p2_start),
    .theta_h    (p2_theta_h),
    .delta      (p2_delta),
    .tag        (p2_tag),
    .coef       (p2_coef),
    .word_valid (rd2_valid),
    .word_data  (rd2_data),
    .p2_even    (p2_even),
    .p2_odd     (p2_odd),
    .eq2_valid  (eq2_valid),
    .eq2_sob    (eq2_sob),
    .eq2_tag    (eq2_tag),
    .eq2_data   (eq2_data)
  );

  // ---------------------------------------------------------------------
  // Sequencer

  logic        cmd_wake;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_err;
  logic        log_wr_valid;
  logic [63:0] log_wr_data;
  logic [6:0]  log_wr_space;

  pnt_sequencer u_sequencer (
    .clk             (clk),
    .gclk            (gclk_blk),
    .rst             (core_rst),
    .apb_rst         (apb_rst_clk),
    .rx_valid        (rx_valid),
    .rx_sob          (rx_sob),
    .dec_valid       (dec_valid),
    .dec_sob         (dec_sob),
    .dec_tag         (dec_tag),
    .uw_valid        (uw_valid),
    .uw_first        (uw_first),
    .uw_last         (uw_last),
    .angle_valid     (angle_valid),
    .angle           (angle),
    .wr_en           (write_en),
    .wr_addr         (write_addr),
    .rd1_en          (rd1_en),
    .rd1_addr        (rd1_addr),
    .rd2_en          (rd2_en),
    .rd2_addr        (rd2_addr),
    .p1_start        (p1_start),
    .p1_theta_h      (p1_theta_h),
    .p1_delta        (p1_delta),
    .p1_tag          (p1_tag),
    .eq1_valid       (eq1_valid),
    .eq1_sob         (eq1_sob),
    .eq1_tag         (eq1_tag),
    .beat_valid      (beat_valid),
    .beat_index      (beat_index),
    .proj_start      (proj_start),
    .proj_abort      (proj_abort),
    .proj_done       (proj_done),
    .proj_coef       (proj_coef),
    .p2_start        (p2_start),
    .p2_theta_h      (p2_theta_h),
    .p2_delta        (p2_delta),
    .p2_tag          (p2_tag),
    .p2_coef         (p2_coef),
    .eq2_valid       (eq2_valid),
    .cmd_wake        (cmd_wake),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_err         (rsp_err),
    .basis_cmd_valid (basis_cmd_valid),
    .basis_rsp_valid (basis_rsp_valid),
    .basis_rsp_rdata (basis_rsp_rdata[31:0]),
    .log_wr_valid    (log_wr_valid),
    .log_wr_data     (log_wr_data),
    .log_wr_space    (log_wr_space),
    .en_seq          (en_seq),
    .en_input        (en_input),
    .en_pilot        (en_pilot),
    .en_rd1          (en_rd1),
    .en_rd2          (en_rd2),
    .en_pass1        (en_pass1),
    .en_detect       (en_detect),
    .en_proj         (en_proj),
    .en_pass2        (en_pass2)
  );

  // ---------------------------------------------------------------------
  // APB registers and coefficient log

  logic        gclk_apb;
  logic [6:0]  log_count;
  logic [63:0] log_data;
  logic        log_ready;
  logic        log_req;
  logic        log_pop;
  logic [31:0] rsp_rdata_hi;

  // The high half of a basis read goes straight to its APB register
  assign rsp_rdata_hi = basis_rsp_valid ? basis_rsp_rdata[63:32] : 32'd0;

  pnt_apb u_apb (
    .scan_en         (scan_en),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .core_rst_pclk   (core_rst_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .gclk_apb        (gclk_apb),
    .log_count       (log_count),
    .log_data        (log_data),
    .log_ready       (log_ready),
    .log_req         (log_req),
    .log_pop         (log_pop),
    .clk             (clk),
    .gclk_blk        (gclk_blk),
    .core_rst        (core_rst),
    .apb_rst_clk     (apb_rst_clk),
    .cmd_wake        (cmd_wake),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_basis_addr  (cmd_basis_addr),
    .cmd_basis_wdata (cmd_basis_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_rdata_hi    (rsp_rdata_hi),
    .rsp_err         (rsp_err)
  );

  pnt_log u_log (
    .scan_en       (scan_en),
    .clk           (clk),
    .gclk_blk      (gclk_blk),
    .core_rst      (core_rst),
    .apb_rst_clk   (apb_rst_clk),
    .wr_valid      (log_wr_valid),
    .wr_data       (log_wr_data),
    .wr_space      (log_wr_space),
    .pclk          (pclk),
    .gclk_apb      (gclk_apb),
    .apb_rst       (apb_rst),
    .core_rst_pclk (core_rst_pclk),
    .rd_req        (log_req),
    .rd_pop        (log_pop),
    .rd_count      (log_count),
    .rd_data       (log_data),
    .rd_ready      (log_ready)
  );

endmodule
