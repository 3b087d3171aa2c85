// Macro enables during scan shift

module pnt_scan_macro_check (
  input logic clk,
  input logic [1:0] enables
);

  // Count every macro edge, so that a missing bind shows as no checks at all
  always @(posedge clk) begin
    pnt_scan_tb.macro_edges++;
    if (enables !== 2'b00) begin
      pnt_scan_tb.macro_enables++;
      if (pnt_scan_tb.macro_enables <= 10)
        $display("pnt_scan_tb: %m enabled during shift: %b", enables);
    end
  end

endmodule

bind fakeram_256x64 pnt_scan_macro_check u_scan_check (
  .clk     (clk),
  .enables ({ce_in, we_in})
);

bind fakeregfile_64x64 pnt_scan_macro_check u_scan_write_check (
  .clk     (wclk),
  .enables ({wen_in, 1'b0})
);

bind fakeregfile_64x64 pnt_scan_macro_check u_scan_read_check (
  .clk     (rclk),
  .enables ({ren_in, 1'b0})
);
