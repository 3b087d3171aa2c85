// Basis tables

module pnt_basis (
  input  logic        clk,
  input  logic        rd2_clk,
  input  logic        rst,
  input  logic        scan_en,

  // Register access, already accepted by the sequencer
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [9:0]  cmd_addr,
  input  logic [63:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [63:0] rsp_rdata,

  // Projection pair, one word a beat
  input  logic        beat_valid,
  input  logic [7:0]  beat_index,
  output logic [63:0] proj_even,
  output logic [63:0] proj_odd,

  // Pass-2 pair, in step with buffer read port 2
  input  logic        p2_rd_en,
  input  logic [7:0]  p2_rd_addr,
  output logic [63:0] p2_even,
  output logic [63:0] p2_odd
);

  // Register the access so that it reaches the pins from flops
  logic        access_q;
  logic        access_write_q;
  logic [9:0]  access_addr_q;
  logic [63:0] access_wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
    end else begin
      access_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      access_write_q <= cmd_write;
      access_addr_q <= cmd_addr;
      access_wdata_q <= cmd_wdata;
    end
  end

  // Decode the access: a write goes to both pairs, a read to one
  logic access_odd;
  logic access_pass2;
  logic [3:0] access_hit;

  assign access_odd = access_addr_q[8];
  assign access_pass2 = access_addr_q[9];

  always_comb begin
    access_hit[0] = access_q && !access_odd && (access_write_q || !access_pass2);
    access_hit[1] = access_q && access_odd && (access_write_q || !access_pass2);
    access_hit[2] = access_q && !access_odd && (access_write_q || access_pass2);
    access_hit[3] = access_q && access_odd && (access_write_q || access_pass2);
  end

  // Macro pins, projection pair then pass-2 pair
  logic [3:0]  chip_en;
  logic [3:0]  write_en;
  logic [3:0]  gate_en;
  logic [3:0]  macro_clk;
  logic [7:0]  proj_addr;
  logic [7:0]  pass2_addr;
  logic [63:0] macro_rdata [4];

  assign proj_addr = access_q ? access_addr_q[7:0] : beat_index;
  assign pass2_addr = access_q ? access_addr_q[7:0] : p2_rd_addr;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_en[i] = access_hit[i] & access_write_q;
    end
    chip_en[0] = beat_valid | access_hit[0];
    chip_en[1] = beat_valid | access_hit[1];
    chip_en[2] = p2_rd_en | access_hit[2];
    chip_en[3] = p2_rd_en | access_hit[3];
    gate_en = chip_en | {4{rst}};
  end

  pnt_clock_gate g_basis_proj0 (
    .clk     (clk),
    .en      (gate_en[0]),
    .test_en (scan_en),
    .gclk    (macro_clk[0])
  );

  pnt_sram_256x64 u_basis_proj0 (
    .clk     (macro_clk[0]),
    .scan_en (scan_en),
    .ce      (chip_en[0]),
    .we      (write_en[0]),
    .addr    (proj_addr),
    .wdata   (access_wdata_q),
    .rdata   (macro_rdata[0])
  );

  pnt_clock_gate g_basis_proj1 (
    .clk     (clk),
    .en      (gate_en[1]),
    .test_en (scan_en),
    .gclk    (macro_clk[1])
  );

  pnt_sram_256x64 u_basis_proj1 (
    .clk     (macro_clk[1]),
    .scan_en (scan_en),
    .ce      (chip_en[1]),
    .we      (write_en[1]),
    .addr    (proj_addr),
    .wdata   (access_wdata_q),
    .rdata   (macro_rdata[1])
  );

  pnt_clock_gate g_basis_p2_0 (
    .clk     (clk),
    .en      (gate_en[2]),
    .test_en (scan_en),
    .gclk    (macro_clk[2])
  );

  pnt_sram_256x64 u_basis_p2_0 (
    .clk     (macro_clk[2]),
    .scan_en (scan_en),
    .ce      (chip_en[2]),
    .we      (write_en[2]),
    .addr    (pass2_addr),
    .wdata   (access_wdata_q),
    .rdata   (macro_rdata[2])
  );

  pnt_clock_gate g_basis_p2_1 (
    .clk     (clk),
    .en      (gate_en[3]),
    .test_en (scan_en),
    .gclk    (macro_clk[3])
  );

  pnt_sram_256x64 u_basis_p2_1 (
    .clk     (macro_clk[3]),
    .scan_en (scan_en),
    .ce      (chip_en[3]),
    .we      (write_en[3]),
    .addr    (pass2_addr),
    .wdata   (access_wdata_q),
    .rdata   (macro_rdata[3])
  );

  // Read registers load only for their own consumer
  logic       beat_d1;
  logic       access_d1;
  logic       access_read_d1;
  logic [1:0] access_macro_d1;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_d1 <= 1'b0;
      access_d1 <= 1'b0;
      access_read_d1 <= 1'b0;
      access_macro_d1 <= 2'd0;
      rsp_valid <= 1'b0;
    end else begin
      beat_d1 <= beat_valid;
      access_d1 <= access_q;
      access_read_d1 <= access_q && !access_write_q;
      access_macro_d1 <= {access_pass2, access_odd};
      rsp_valid <= access_d1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proj_even <= '0;
      proj_odd <= '0;
    end else if (beat_d1) begin
      proj_even <= macro_rdata[0];
      proj_odd <= macro_rdata[1];
    end
  end

  // The pass-2 pair's registers take the buffer read port 2 clock, which passes
  // exactly the edges that capture its words. On the block clock their leaf
  // gates and clock buffers switched in every empty pass-2 slot and all of pass1.
  always_ff @(posedge rd2_clk) begin
    if (rst) begin
      p2_even <= '0;
      p2_odd <= '0;
    end else begin
      p2_even <= macro_rdata[2];
      p2_odd <= macro_rdata[3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_rdata <= '0;
    end else if (access_read_d1) begin
      rsp_rdata <= macro_rdata[access_macro_d1];
    end else if (access_d1) begin
      rsp_rdata <= '0;
    end
  end

endmodule
