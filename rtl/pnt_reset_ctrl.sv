// Reset synchronizers and retiming

module pnt_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_mode,
  output logic core_rst,
  output logic apb_rst,
  output logic core_rst_pclk,
  output logic apb_rst_clk
);

  logic core_sync_n;
  logic apb_sync_n;
  logic core_pclk_sync_n;
  logic apb_clk_sync_n;

  // Synchronize each reset into each clock
  pnt_reset_sync u_core_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_sync_n)
  );

  pnt_reset_sync u_apb_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_sync_n)
  );

  pnt_reset_sync u_core_pclk_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_pclk_sync_n)
  );

  pnt_reset_sync u_apb_clk_sync (
    .clk        (clk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_clk_sync_n)
  );

  // Retime so that assertion is synchronous too
  logic [1:0] core_retime_q;
  logic [1:0] apb_retime_q;
  logic [1:0] core_pclk_retime_q;
  logic [1:0] apb_clk_retime_q;

  always_ff @(posedge clk) begin
    core_retime_q <= {core_retime_q[0], ~core_sync_n};
    apb_clk_retime_q <= {apb_clk_retime_q[0], ~apb_clk_sync_n};
  end

  always_ff @(posedge pclk) begin
    apb_retime_q <= {apb_retime_q[0], ~apb_sync_n};
    core_pclk_retime_q <= {core_pclk_retime_q[0], ~core_pclk_sync_n};
  end

  assign core_rst = core_retime_q[1];
  assign apb_rst = apb_retime_q[1];
  assign core_rst_pclk = core_pclk_retime_q[1];
  assign apb_rst_clk = apb_clk_retime_q[1];

endmodule
