// Written by hand for tests/mutants/prove.py (table mutant_prove_apb_env.json):
// the APB unit in the part of pnt that decides when its command is read, for a
// proof at these ports.
//
// - The reset controller of pnt derives the four resets from rst_n and
//   presetn, with scan_mode and scan_en at 0 as in the functional mode.
// - The block clock gclk_blk comes from the block gate of pnt. Its enable is
//   the gate's enable in pnt, en_seq | core_rst | apb_rst_clk, where en_seq is
//   a register reset by core_rst that takes cmd_wake, cmd_valid and apb_rst_clk
//   (terms of the sequencer's need_seq) or the free input en_free, which
//   stands for every other term of need_seq.
// - Both clocks stay free, except that at least one rising edge of clk must
//   come between two rising edges of pclk (the specification's clocks give
//   about eleven). Once an edge of pclk comes earlier, every output is held
//   at 0 from that step on, so that no difference after it counts. The input
//   ratio_off lifts this rule: a table ties it low, and the bad table leaves
//   it free, where the proof must then fail.

module pnt_apb_env
(
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        en_free,
  input  logic        ratio_off,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        gclk_apb,
  input  logic [6:0]  log_count,
  input  logic [63:0] log_data,
  input  logic        log_ready,
  output logic        log_req,
  output logic        log_pop,
  output logic        cmd_wake,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  output logic [9:0]  cmd_basis_addr,
  output logic [31:0] cmd_basis_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic [31:0] rsp_rdata_hi,
  input  logic        rsp_err
);

  logic core_rst;
  logic apb_rst;
  logic core_rst_pclk;
  logic apb_rst_clk;

  pnt_reset_ctrl u_reset_ctrl (
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_mode     (1'b0),
    .core_rst      (core_rst),
    .apb_rst       (apb_rst),
    .core_rst_pclk (core_rst_pclk),
    .apb_rst_clk   (apb_rst_clk)
  );

  // Block gate
  logic en_seq;
  logic gclk_blk;
  logic inner_cmd_wake;
  logic inner_cmd_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      en_seq <= 1'b0;
    end else begin
      en_seq <= en_free | inner_cmd_wake | inner_cmd_valid | apb_rst_clk;
    end
  end

  pnt_clock_gate g_seq (
    .clk     (clk),
    .en      (en_seq | core_rst | apb_rst_clk),
    .test_en (1'b0),
    .gclk    (gclk_blk)
  );

  // Clock ratio: the clk side notes each rising edge of pclk at its next edge,
  // and a rising edge of pclk that comes before that breaks the ratio. Start
  // values are given, as every register of the proof starts at 0: a flag whose
  // input is constant would otherwise be taken as a constant.
  logic pclk_toggle_q = 1'b0;
  logic pclk_seen_q = 1'b0;
  logic ratio_broken_q = 1'b0;

  always_ff @(posedge clk) begin
    pclk_seen_q <= pclk_toggle_q;
  end

  always_ff @(posedge pclk) begin
    pclk_toggle_q <= ~pclk_toggle_q;
    if (!ratio_off && pclk_seen_q != pclk_toggle_q) begin
      ratio_broken_q <= 1'b1;
    end
  end

  logic [31:0] inner_apb_prdata;
  logic        inner_apb_pready;
  logic        inner_apb_pslverr;
  logic        inner_gclk_apb;
  logic        inner_log_req;
  logic        inner_log_pop;
  logic        inner_cmd_write;
  logic [11:0] inner_cmd_addr;
  logic [31:0] inner_cmd_wdata;
  logic [9:0]  inner_cmd_basis_addr;
  logic [31:0] inner_cmd_basis_wdata;

  pnt_apb u_apb (
    .scan_en         (1'b0),
    .pclk            (pclk),
    .apb_rst         (apb_rst),
    .core_rst_pclk   (core_rst_pclk),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (inner_apb_prdata),
    .apb_pready      (inner_apb_pready),
    .apb_pslverr     (inner_apb_pslverr),
    .gclk_apb        (inner_gclk_apb),
    .log_count       (log_count),
    .log_data        (log_data),
    .log_ready       (log_ready),
    .log_req         (inner_log_req),
    .log_pop         (inner_log_pop),
    .clk             (clk),
    .gclk_blk        (gclk_blk),
    .core_rst        (core_rst),
    .apb_rst_clk     (apb_rst_clk),
    .cmd_wake        (inner_cmd_wake),
    .cmd_valid       (inner_cmd_valid),
    .cmd_write       (inner_cmd_write),
    .cmd_addr        (inner_cmd_addr),
    .cmd_wdata       (inner_cmd_wdata),
    .cmd_basis_addr  (inner_cmd_basis_addr),
    .cmd_basis_wdata (inner_cmd_basis_wdata),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .rsp_rdata_hi    (rsp_rdata_hi),
    .rsp_err         (rsp_err)
  );

  // Outputs count only while the clocks keep their ratio
  logic kept;

  assign kept = ~ratio_broken_q;
  assign apb_prdata = kept ? inner_apb_prdata : '0;
  assign apb_pready = kept & inner_apb_pready;
  assign apb_pslverr = kept & inner_apb_pslverr;
  assign gclk_apb = kept & inner_gclk_apb;
  assign log_req = kept & inner_log_req;
  assign log_pop = kept & inner_log_pop;
  assign cmd_wake = kept & inner_cmd_wake;
  assign cmd_valid = kept & inner_cmd_valid;
  assign cmd_write = kept & inner_cmd_write;
  assign cmd_addr = kept ? inner_cmd_addr : '0;
  assign cmd_wdata = kept ? inner_cmd_wdata : '0;
  assign cmd_basis_addr = kept ? inner_cmd_basis_addr : '0;
  assign cmd_basis_wdata = kept ? inner_cmd_basis_wdata : '0;

endmodule
