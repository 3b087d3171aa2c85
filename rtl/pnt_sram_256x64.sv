// 256x64 single-port SRAM

module pnt_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Keep the array untouched during scan shift
  logic ce_safe;
  logic we_safe;

  assign ce_safe = ce & ~scan_en;
  assign we_safe = we & ~scan_en;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce_safe),
    .we_in   (we_safe),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
