// Block buffers and read muxes

module pnt_buffers
  import pnt_pkg::*;
(
  input  logic        clk,
  input  logic        rd1_clk,
  input  logic        rd2_clk,
  input  logic        rst,
  input  logic        scan_en,

  // Write port
  input  logic [5:0]  wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  // Read port 1 (pass 1)
  input  logic [5:0]  rd1_en,
  input  logic [7:0]  rd1_addr,
  output logic        rd1_valid,
  output logic [47:0] rd1_data,

  // Read port 2 (pass 2)
  input  logic [5:0]  rd2_en,
  input  logic [7:0]  rd2_addr,
  output logic        rd2_valid,
  output logic [47:0] rd2_data
);

  // Write registers in front of the macros
  logic [5:0]  write_en_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_en_q <= '0;
    end else begin
      write_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    if (|wr_en) begin
      write_addr_q <= wr_addr;
      write_data_q <= wr_data;
    end
  end

  // Macro pins: the write register has the address when it writes
  logic [5:0]  chip_en;
  logic [5:0]  gate_en;
  logic [5:0]  macro_clk;
  logic [7:0]  macro_addr [BUFFERS];
  logic [63:0] macro_rdata [BUFFERS];

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      chip_en[i] = write_en_q[i] | rd1_en[i] | rd2_en[i];
      gate_en[i] = chip_en[i] | rst;
      if (write_en_q[i]) begin
        macro_addr[i] = write_addr_q;
      end else if (rd1_en[i]) begin
        macro_addr[i] = rd1_addr;
      end else begin
        macro_addr[i] = rd2_addr;
      end
    end
  end

  // Buffer 0
  pnt_clock_gate g_buf0 (
    .clk     (clk),
    .en      (gate_en[0]),
    .test_en (scan_en),
    .gclk    (macro_clk[0])
  );

  pnt_sram_256x64 u_buf0 (
    .clk     (macro_clk[0]),
    .scan_en (scan_en),
    .ce      (chip_en[0]),
    .we      (write_en_q[0]),
    .addr    (macro_addr[0]),
    .wdata   (write_data_q),
    .rdata   (macro_rdata[0])
  );

  // Buffer 1
  pnt_clock_gate g_buf1 (
    .clk     (clk),
    .en      (gate_en[1]),
    .test_en (scan_en),
    .gclk    (macro_clk[1])
  );

  pnt_sram_256x64 u_buf1 (
    .clk     (macro_clk[1]),
    .scan_en (scan_en),
    .ce      (chip_en[1]),
    .we      (write_en_q[1]),
    .addr    (macro_addr[1]),
    .wdata   (write_data_q),
    .rdata   (macro_rdata[1])
  );

  // Buffer 2
  pnt_clock_gate g_buf2 (
    .clk     (clk),
    .en      (gate_en[2]),
    .test_en (scan_en),
    .gclk    (macro_clk[2])
  );

  pnt_sram_256x64 u_buf2 (
    .clk     (macro_clk[2]),
    .scan_en (scan_en),
    .ce      (chip_en[2]),
    .we      (write_en_q[2]),
    .addr    (macro_addr[2]),
    .wdata   (write_data_q),
    .rdata   (macro_rdata[2])
  );

  // Buffer 3
  pnt_clock_gate g_buf3 (
    .clk     (clk),
    .en      (gate_en[3]),
    .test_en (scan_en),
    .gclk    (macro_clk[3])
  );

  pnt_sram_256x64 u_buf3 (
    .clk     (macro_clk[3]),
    .scan_en (scan_en),
    .ce      (chip_en[3]),
    .we      (write_en_q[3]),
    .addr    (macro_addr[3]),
    .wdata   (write_data_q),
    .rdata   (macro_rdata[3])
  );

  // Buffer 4
  pnt_clock_gate g_buf4 (
    .clk     (clk),
    .en      (gate_en[4]),
    .test_en (scan_en),
    .gclk    (macro_clk[4])
  );

  pnt_sram_256x64 u_buf4 (
    .clk     (macro_clk[4]),
    .scan_en (scan_en),
    .ce      (chip_en[4]),
    .we      (write_en_q[4]),
    .addr    (macro_addr[4]),
    .wdata   (write_data_q),
    .rdata   (macro_rdata[4])
  );

  // Buffer 5
  pnt_clock_gate g_buf5 (
    .clk     (clk),
    .en      (gate_en[5]),
    .test_en (scan_en),
    .gclk    (macro_clk[5])
  );

  pnt_sram_256x64 u_buf5 (
    .clk     (macro_clk[5]),
    .scan_en (scan_en),
    .ce      (chip_en[5]),
    .we      (write_en_q[5]),
    .addr    (macro_addr[5]),
    .wdata   (write_data_q),
    .rdata   (macro_rdata[5])
  );

  // One-hot selects, all zero while a port is idle
  logic [5:0] rd1_select_q;
  logic [5:0] rd2_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd1_select_q <= '0;
      rd1_valid <= 1'b0;
    end else begin
      rd1_select_q <= rd1_en;
      rd1_valid <= |rd1_select_q;
    end
  end

  // Load the pass-2 select only around a read. It sits on the block clock, which
  // runs through every empty pass-2 slot in full mode and all of pass1, so an
  // enable is what stops its clock pins there.
  logic rd2_load;

  assign rd2_load = |rd2_en || |rd2_select_q || rd2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd2_select_q <= '0;
      rd2_valid <= 1'b0;
    end else if (rd2_load) begin
      rd2_select_q <= rd2_en;
      rd2_valid <= |rd2_select_q;
    end
  end

  // AND-OR read muxes
  logic [47:0] rd1_mux;
  logic [47:0] rd2_mux;

  always_comb begin
    rd1_mux = '0;
    rd2_mux = '0;
    for (int i = 0; i < BUFFERS; i++) begin
      rd1_mux = rd1_mux | (macro_rdata[i][47:0] & {48{rd1_select_q[i]}});
      rd2_mux = rd2_mux | (macro_rdata[i][47:0] & {48{rd2_select_q[i]}});
    end
  end

  // Output registers on the port clocks
  always_ff @(posedge rd1_clk) begin
    if (rst) begin
      rd1_data <= '0;
    end else begin
      rd1_data <= rd1_mux;
    end
  end

  always_ff @(posedge rd2_clk) begin
    if (rst) begin
      rd2_data <= '0;
    end else begin
      rd2_data <= rd2_mux;
    end
  end

  // No macro is written and read, or read twice, in one cycle
  for (genvar i = 0; i < BUFFERS; i++) begin : g_check
    logic write_read1;
    logic write_read2;
    logic read_both;

    assign write_read1 = write_en_q[i] & rd1_en[i];
    assign write_read2 = write_en_q[i] & rd2_en[i];
    assign read_both = rd1_en[i] & rd2_en[i];

    // Disabled until the reset is known, so a four-state start is not flagged
    a_one_access: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(write_read1 || write_read2 || read_both));
  end

endmodule
