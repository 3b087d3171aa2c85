// APB slave and registers

module pnt_apb
  import pnt_pkg::*;
(
  input  logic        scan_en,

  // APB
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        core_rst_pclk,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        gclk_apb,

  // Log read side
  input  logic [6:0]  log_count,
  input  logic [63:0] log_data,
  input  logic        log_ready,
  output logic        log_req,
  output logic        log_pop,

  // Core side
  input  logic        clk,
  input  logic        gclk_blk,
  input  logic        core_rst,
  input  logic        apb_rst_clk,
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

  // Register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_CTRL           = 12'h004;
  localparam logic [11:0] ADDR_LOG_CTRL       = 12'h008;
  localparam logic [11:0] ADDR_STATUS         = 12'h00C;
  localparam logic [11:0] ADDR_DROP_COUNT     = 12'h010;
  localparam logic [11:0] ADDR_ABANDON_COUNT  = 12'h014;
  localparam logic [11:0] ADDR_TAG_COUNT      = 12'h018;
  localparam logic [11:0] ADDR_LOG_DROP_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_BASIS_ADDR     = 12'h020;
  localparam logic [11:0] ADDR_BASIS_WDATA_LO = 12'h024;
  localparam logic [11:0] ADDR_BASIS_WDATA_HI = 12'h028;
  localparam logic [11:0] ADDR_BASIS_RDATA_LO = 12'h02C;
  localparam logic [11:0] ADDR_BASIS_RDATA_HI = 12'h030;
  localparam logic [11:0] ADDR_LOG_COUNT      = 12'h03C;
  localparam logic [11:0] ADDR_LOG_LO         = 12'h040;
  localparam logic [11:0] ADDR_LOG_HI         = 12'h044;

  // Version field from tie cells, which a metal-only change can rewire to a new value
  logic [3:0] id_version;

  pnt_tie_low  u_id_bit0 (.value(id_version[0]));
  pnt_tie_low  u_id_bit1 (.value(id_version[1]));
  pnt_tie_high u_id_bit2 (.value(id_version[2]));
  pnt_tie_low  u_id_bit3 (.value(id_version[3]));

  logic [31:0] id_word;

  assign id_word = {24'h504E54, 4'(K), id_version};

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_LOG,
    APB_CORE
  } apb_state_t;

  // pclk-side state
  apb_state_t  state_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        pop_q;
  logic [1:0]  mode_q;
  logic [7:0]  interval_q;
  logic [9:0]  basis_addr_q;
  logic [31:0] basis_wdata_lo_q;
  logic [31:0] basis_rdata_hi_q;
  logic        req_q;
  logic        resend_q;
  logic        resend_pending_q;
  logic        cmd_write_q;
  logic [11:0] cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic        ack_sync;

  // Core-side state
  logic        req_sync;
  logic        seen_q;
  logic        busy_q;
  logic        ack_q;
  logic        cmd_valid_q;
  logic [31:0] rsp_rdata_q;
  logic [31:0] rsp_rdata_hi_q;
  logic        rsp_err_q;

  // Unit clock gate, held open through either reset
  logic apb_gate_en;

  assign apb_gate_en = apb_psel | (state_q != APB_IDLE) | pready_q | req_q | ack_sync
                     | resend_pending_q | apb_rst | core_rst_pclk;

  pnt_clock_gate g_apb (
    .clk     (pclk),
    .en      (apb_gate_en),
    .test_en (scan_en),
    .gclk    (gclk_apb)
  );

  // Decode the address
  logic hit_id;
  logic hit_ctrl;
  logic hit_log_ctrl;
  logic hit_status;
  logic hit_counter;
  logic hit_basis_addr;
  logic hit_basis_wdata_lo;
  logic hit_basis_wdata_hi;
  logic hit_basis_rdata_lo;
  logic hit_basis_rdata_hi;
  logic hit_log_count;
  logic hit_log_lo;
  logic hit_log_hi;

  assign hit_id = apb_paddr == ADDR_ID;
  assign hit_ctrl = apb_paddr == ADDR_CTRL;
  assign hit_log_ctrl = apb_paddr == ADDR_LOG_CTRL;
  assign hit_status = apb_paddr == ADDR_STATUS;
  assign hit_counter = apb_paddr == ADDR_DROP_COUNT || apb_paddr == ADDR_ABANDON_COUNT
                    || apb_paddr == ADDR_TAG_COUNT || apb_paddr == ADDR_LOG_DROP_COUNT;
  assign hit_basis_addr = apb_paddr == ADDR_BASIS_ADDR;
  assign hit_basis_wdata_lo = apb_paddr == ADDR_BASIS_WDATA_LO;
  assign hit_basis_wdata_hi = apb_paddr == ADDR_BASIS_WDATA_HI;
  assign hit_basis_rdata_lo = apb_paddr == ADDR_BASIS_RDATA_LO;
  assign hit_basis_rdata_hi = apb_paddr == ADDR_BASIS_RDATA_HI;
  assign hit_log_count = apb_paddr == ADDR_LOG_COUNT;
  assign hit_log_lo = apb_paddr == ADDR_LOG_LO;
  assign hit_log_hi = apb_paddr == ADDR_LOG_HI;

  // Sort the access
  logic is_read;
  logic local_read;
  logic local_write;
  logic config_write;
  logic core_access;
  logic log_read;
  logic log_ok;
  logic start;

  assign is_read = ~apb_pwrite;
  assign local_read = is_read & (hit_id | hit_ctrl | hit_log_ctrl | hit_basis_addr
                    | hit_basis_wdata_lo | hit_basis_rdata_hi | hit_log_count);
  assign local_write = apb_pwrite & (hit_basis_addr | hit_basis_wdata_lo);
  assign config_write = apb_pwrite & ((hit_ctrl & (apb_pwdata[1:0] != 2'd3)) | hit_log_ctrl);
  assign core_access = (is_read & (hit_status | hit_counter | hit_basis_rdata_lo))
                     | (apb_pwrite & (hit_counter | hit_basis_wdata_hi));
  assign log_read = is_read & (hit_log_lo | hit_log_hi);
  assign log_ok = log_ready & (log_count != 7'd0);

  // A transfer may already be in its access phase when the reset ends
  assign start = apb_psel & (state_q == APB_IDLE) & ~pready_q & ~apb_rst;

  // Read the macro in the setup phase
  assign log_req = start & log_read & log_ok;

  // Read data of the local registers
  logic [31:0] local_rdata;

  always_comb begin
    case (apb_paddr)
      ADDR_ID:             local_rdata = id_word;
      ADDR_CTRL:           local_rdata = {30'd0, mode_q};
      ADDR_LOG_CTRL:       local_rdata = {24'd0, interval_q};
      ADDR_BASIS_ADDR:     local_rdata = {22'd0, basis_addr_q};
      ADDR_BASIS_WDATA_LO: local_rdata = basis_wdata_lo_q;
      ADDR_BASIS_RDATA_HI: local_rdata = basis_rdata_hi_q;
      ADDR_LOG_COUNT:      local_rdata = {25'd0, log_count};
      default:             local_rdata = 32'd0;
    endcase
  end

  // Configuration command: mode, log interval and the restart flag
  logic [31:0] config_word;
  logic [31:0] resend_word;

  assign config_word = {15'd0, hit_log_ctrl, interval_q, 6'd0, mode_q};
  assign resend_word = {15'd0, 1'b1, interval_q, 6'd0, mode_q};

  logic hs_free;

  assign hs_free = ~req_q & ~ack_sync;

  always_ff @(posedge gclk_apb) begin
    if (apb_rst) begin
      state_q <= APB_IDLE;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      pop_q <= 1'b0;
      mode_q <= MODE_IDLE;
      interval_q <= '0;
      basis_addr_q <= '0;
      basis_wdata_lo_q <= '0;
      basis_rdata_hi_q <= '0;
      req_q <= 1'b0;
      resend_q <= 1'b0;
      resend_pending_q <= core_rst_pclk;
      cmd_write_q <= 1'b0;
      cmd_addr_q <= '0;
      cmd_wdata_q <= '0;
    end else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      pop_q <= 1'b0;

      // Note a core reset, and send the configuration once it ends
      if (core_rst_pclk) begin
        resend_pending_q <= 1'b1;
      end

      if (req_q && resend_q && (ack_sync || core_rst_pclk)) begin
        req_q <= 1'b0;
      end

      if (resend_pending_q && !core_rst_pclk && hs_free && state_q != APB_CORE) begin
        req_q <= 1'b1;
        resend_q <= 1'b1;
        resend_pending_q <= 1'b0;
        cmd_write_q <= 1'b1;
        cmd_addr_q <= ADDR_CTRL;
        cmd_wdata_q <= resend_word;
      end

      if (state_q == APB_IDLE) begin
        if (start) begin
          if (log_read) begin
            if (log_ok) begin
              state_q <= APB_LOG;
            end else begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
            end
          end else if (core_access) begin
            if (core_rst_pclk) begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
            end else begin
              state_q <= APB_CORE;
            end
          end else if (config_write) begin
            if (hit_ctrl) begin
              mode_q <= apb_pwdata[1:0];
            end else begin
              interval_q <= apb_pwdata[7:0];
            end
            if (core_rst_pclk) begin
              pready_q <= 1'b1;
            end else begin
              state_q <= APB_CORE;
            end
          end else if (local_read) begin
            pready_q <= 1'b1;
            prdata_q <= local_rdata;
            if (hit_basis_rdata_hi) begin
              basis_addr_q[8:0] <= basis_addr_q[8:0] + 9'd1;
            end
          end else if (local_write) begin
            pready_q <= 1'b1;
            if (hit_basis_addr) begin
              basis_addr_q <= apb_pwdata[9:0];
            end else begin
              basis_wdata_lo_q <= apb_pwdata;
            end
          end else begin
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
          end
        end
      end else if (state_q == APB_LOG) begin
        // One wait state while the macro read settles
        state_q <= APB_IDLE;
        pready_q <= 1'b1;
        prdata_q <= hit_log_hi ? log_data[63:32] : log_data[31:0];
        pop_q <= hit_log_hi;
      end else begin
        // Wait for the core to take the command and answer
        if (req_q && !resend_q && ack_sync) begin
          req_q <= 1'b0;
          state_q <= APB_IDLE;
          pready_q <= 1'b1;
          if (!config_write) begin
            pslverr_q <= rsp_err_q;
            if (is_read && !rsp_err_q) begin
              prdata_q <= rsp_rdata_q;
            end
            if (hit_basis_rdata_lo && is_read && !rsp_err_q) begin
              basis_rdata_hi_q <= rsp_rdata_hi_q;
            end
            if (hit_basis_wdata_hi && apb_pwrite && !rsp_err_q) begin
              basis_addr_q[8:0] <= basis_addr_q[8:0] + 9'd1;
            end
          end
        end else if (core_rst_pclk) begin
          // The core went into reset under the request, so end the transfer here
          if (req_q && !resend_q) begin
            req_q <= 1'b0;
          end
          state_q <= APB_IDLE;
          pready_q <= 1'b1;
          pslverr_q <= ~config_write;
        end else if (hs_free) begin
          req_q <= 1'b1;
          resend_q <= 1'b0;
          cmd_write_q <= apb_pwrite;
          if (config_write) begin
            resend_pending_q <= 1'b0;
            cmd_addr_q <= ADDR_CTRL;
            cmd_wdata_q <= config_word;
          end else begin
            cmd_addr_q <= apb_paddr;
            cmd_wdata_q <= apb_pwdata;
          end
        end
      end
    end
  end

  assign apb_prdata = prdata_q;
  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign log_pop = pop_q & apb_psel & apb_penable;

  // Handshake crossings
  logic core_side_rst;

  assign core_side_rst = apb_rst_clk | core_rst;

  pnt_sync u_req_sync (
    .clk (clk),
    .rst (core_side_rst),
    .d   (req_q),
    .q   (req_sync)
  );

  pnt_sync u_ack_sync (
    .clk (pclk),
    .rst (apb_rst),
    .d   (ack_q),
    .q   (ack_sync)
  );

  // Core side: one command for each rising request
  always_ff @(posedge gclk_blk) begin
    if (core_side_rst) begin
      seen_q <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      seen_q <= req_sync;
      cmd_valid_q <= req_sync & ~seen_q;
      if (req_sync && !seen_q) begin
        busy_q <= 1'b1;
      end else if (rsp_valid) begin
        busy_q <= 1'b0;
      end
      if (busy_q && rsp_valid) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Hold the response until the request falls
  always_ff @(posedge gclk_blk) begin
    if (busy_q && rsp_valid) begin
      rsp_rdata_q <= rsp_rdata;
      rsp_rdata_hi_q <= rsp_rdata_hi;
      rsp_err_q <= rsp_err;
    end
  end

  // Keep the block clock running while a command is open
  assign cmd_wake = req_sync | ack_q;

  assign cmd_valid = cmd_valid_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr = cmd_addr_q;
  assign cmd_wdata = cmd_wdata_q;
  assign cmd_basis_addr = basis_addr_q;
  assign cmd_basis_wdata = basis_wdata_lo_q;

endmodule
