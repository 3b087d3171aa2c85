// Coefficient log

module pnt_log (
  input  logic        scan_en,

  // Write side
  input  logic        clk,
  input  logic        gclk_blk,
  input  logic        core_rst,
  input  logic        apb_rst_clk,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [6:0]  wr_space,

  // Read side
  input  logic        pclk,
  input  logic        gclk_apb,
  input  logic        apb_rst,
  input  logic        core_rst_pclk,
  input  logic        rd_req,
  input  logic        rd_pop,
  output logic [6:0]  rd_count,
  output logic [63:0] rd_data,
  output logic        rd_ready
);

  localparam int DEPTH = 64;

  // Either reset empties both sides
  logic wr_rst;
  logic rd_rst;

  assign wr_rst = core_rst | apb_rst_clk;
  assign rd_rst = apb_rst | core_rst_pclk;

  // Pointers cross as Gray code
  logic [6:0]  wr_ptr_q;
  logic [6:0]  wr_gray_q;
  logic [6:0]  rd_ptr_q;
  logic [6:0]  rd_gray_q;

  // Write pointer and macro pins
  logic        write_q;
  logic [5:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [6:0]  rd_gray_sync;
  logic [6:0]  rd_ptr_sync;
  logic [6:0]  wr_used;
  logic        write_next;

  pnt_sync #(
    .WIDTH (7)
  ) u_rd_ptr_sync (
    .clk (clk),
    .rst (wr_rst),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  for (genvar i = 0; i < 7; i++) begin : g_rd_binary
    assign rd_ptr_sync[i] = ^rd_gray_sync[6:i];
  end

  assign wr_used = wr_ptr_q - rd_ptr_sync;
  assign wr_space = wr_rst ? 7'd0 : 7'(DEPTH) - wr_used;

  // Drop a write that finds no space
  assign write_next = wr_valid & (wr_space != 7'd0);

  // The pointer moves when the entry is taken, the macro writes one edge later
  // and the Gray copy moves with the macro write, so the read side never sees
  // an entry before it is stored.
  always_ff @(posedge gclk_blk) begin
    if (wr_rst) begin
      wr_ptr_q <= '0;
      wr_gray_q <= '0;
      write_q <= 1'b0;
    end else begin
      if (write_next) begin
        wr_ptr_q <= wr_ptr_q + 7'd1;
      end
      wr_gray_q <= wr_ptr_q ^ (wr_ptr_q >> 1);
      write_q <= write_next;
    end
  end

  // Take the entry on every offer, so that the space check drives only the pointer
  always_ff @(posedge gclk_blk) begin
    if (wr_valid) begin
      write_addr_q <= wr_ptr_q[5:0];
      write_data_q <= wr_data;
    end
  end

  // Write clock gate
  logic write_gate_en;
  logic write_clk;

  assign write_gate_en = write_q | wr_rst;

  pnt_clock_gate g_log_wr (
    .clk     (gclk_blk),
    .en      (write_gate_en),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  // Read pointer
  logic [6:0] wr_gray_sync;
  logic [6:0] wr_ptr_sync;
  logic [6:0] rd_used;
  logic [6:0] rd_ptr_next;
  logic       read_en;

  pnt_sync #(
    .WIDTH (7)
  ) u_wr_ptr_sync (
    .clk (pclk),
    .rst (rd_rst),
    .d   (wr_gray_q),
    .q   (wr_gray_sync)
  );

  for (genvar i = 0; i < 7; i++) begin : g_wr_binary
    assign wr_ptr_sync[i] = ^wr_gray_sync[6:i];
  end

  assign rd_ready = ~rd_rst;
  assign rd_used = wr_ptr_sync - rd_ptr_q;

  // A count above the depth is a pointer caught mid-reset, so show it as empty
  assign rd_count = (rd_ready && rd_used <= 7'(DEPTH)) ? rd_used : 7'd0;

  assign read_en = rd_req & (rd_count != 7'd0);
  assign rd_ptr_next = rd_ptr_q + 7'd1;

  always_ff @(posedge gclk_apb) begin
    if (rd_rst) begin
      rd_ptr_q <= '0;
      rd_gray_q <= '0;
    end else if (rd_pop && rd_count != 7'd0) begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // Read clock gate
  logic read_gate_en;
  logic read_clk;

  assign read_gate_en = read_en | rd_rst;

  pnt_clock_gate g_log_rd (
    .clk     (gclk_apb),
    .en      (read_gate_en),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  // Log macro
  pnt_regfile_64x64 u_log (
    .scan_en (scan_en),
    .wclk    (write_clk),
    .wen     (write_q),
    .waddr   (write_addr_q),
    .wdata   (write_data_q),
    .rclk    (read_clk),
    .ren     (read_en),
    .raddr   (rd_ptr_q[5:0]),
    .rdata   (rd_data)
  );

endmodule
