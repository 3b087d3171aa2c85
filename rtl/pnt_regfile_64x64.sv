// 64x64 two-clock register file

module pnt_regfile_64x64 (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Keep the array untouched during scan shift
  logic wen_safe;
  logic ren_safe;

  assign wen_safe = wen & ~scan_en;
  assign ren_safe = ren & ~scan_en;

  // Every write is a whole entry
  fakeregfile_64x64 u_regfile (
    .wclk      (wclk),
    .wen_in    (wen_safe),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren_safe),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
