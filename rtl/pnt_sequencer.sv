// Block sequencer

module pnt_sequencer
  import pnt_pkg::*;
(
  input  logic                clk,
  input  logic                gclk,
  input  logic                rst,
  input  logic                apb_rst,

  // Sample and decision ports
  input  logic                rx_valid,
  input  logic                rx_sob,
  input  logic                dec_valid,
  input  logic                dec_sob,
  input  logic [2:0]          dec_tag,

  // Pilot windows and angles
  output logic                uw_valid,
  output logic                uw_first,
  output logic                uw_last,
  input  logic                angle_valid,
  input  logic [15:0]         angle,

  // Buffer ports
  output logic [5:0]          wr_en,
  output logic [7:0]          wr_addr,
  output logic [5:0]          rd1_en,
  output logic [7:0]          rd1_addr,
  output logic [5:0]          rd2_en,
  output logic [7:0]          rd2_addr,

  // Pass 1
  output logic                p1_start,
  output logic [15:0]         p1_theta_h,
  output logic [15:0]         p1_delta,
  output logic [2:0]          p1_tag,
  input  logic                eq1_valid,
  input  logic                eq1_sob,
  input  logic [2:0]          eq1_tag,

  // Decision path
  output logic                beat_valid,
  output logic [7:0]          beat_index,
  output logic                proj_start,
  output logic                proj_abort,
  input  logic                proj_done,
  input  logic [K*16-1:0]     proj_coef,

  // Pass 2
  output logic                p2_start,
  output logic [15:0]         p2_theta_h,
  output logic [15:0]         p2_delta,
  output logic [2:0]          p2_tag,
  output logic [K*16-1:0]     p2_coef,
  input  logic                eq2_valid,

  // Core commands
  input  logic                cmd_wake,
  input  logic                cmd_valid,
  input  logic                cmd_write,
  input  logic [11:0]         cmd_addr,
  input  logic [31:0]         cmd_wdata,
  output logic                rsp_valid,
  output logic [31:0]         rsp_rdata,
  output logic                rsp_err,
  output logic                basis_cmd_valid,
  input  logic                basis_rsp_valid,
  input  logic [31:0]         basis_rsp_rdata,

  // Log write side
  output logic                log_wr_valid,
  output logic [63:0]         log_wr_data,
  input  logic [6:0]          log_wr_space,

  // Unit gate enables, one cycle ahead
  output logic                en_seq,
  output logic                en_input,
  output logic                en_pilot,
  output logic                en_rd1,
  output logic                en_rd2,
  output logic                en_pass1,
  output logic                en_detect,
  output logic                en_proj,
  output logic                en_pass2
);

  localparam int SLOTS = BUFFERS;
  localparam int COEF_BITS = K * COEF_W;
  localparam int AGE_W = 11;
  localparam int LOG_ENTRIES = (K > 4) ? 2 : 1;
  localparam int HOLD = 15;

  // Register map seen by the core
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_DROP = 12'h010;
  localparam logic [11:0] ADDR_ABANDON = 12'h014;
  localparam logic [11:0] ADDR_TAG = 12'h018;
  localparam logic [11:0] ADDR_LOG_DROP = 12'h01C;
  localparam logic [11:0] ADDR_BASIS_WRITE = 12'h028;
  localparam logic [11:0] ADDR_BASIS_READ = 12'h02C;

  // Block schedule in cycles of the block
  localparam int HEAD_LAST = 31;
  localparam int TAIL_FIRST = 256;
  localparam int TAIL_LAST = 287;
  localparam int WORD_LAST = WORDS - 1;

  typedef enum logic [3:0] {
    SLOT_FREE,
    SLOT_RX,
    SLOT_P1_WAIT,
    SLOT_P1_READ,
    SLOT_EQ1_WAIT,
    SLOT_DEC_WAIT,
    SLOT_STREAM,
    SLOT_PROJ,
    SLOT_P2_WAIT,
    SLOT_P2_READ
  } slot_state_t;

  function automatic logic slot_bit(input logic [SLOTS-1:0] vector, input logic [2:0] index);
    logic [7:0] padded;
    padded = 8'(vector);
    slot_bit = padded[index];
  endfunction

  function automatic logic [2:0] lowest_index(input logic [SLOTS-1:0] vector);
    lowest_index = 3'd0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (vector[i]) begin
        lowest_index = 3'(i);
      end
    end
  endfunction

  function automatic logic [SLOTS-1:0] lowest_onehot(input logic [SLOTS-1:0] vector);
    lowest_onehot = vector & (~vector + 1'b1);
  endfunction

  function automatic logic [2:0] onehot_index(input logic [SLOTS-1:0] vector);
    onehot_index = 3'd0;
    for (int i = 0; i < SLOTS; i++) begin
      if (vector[i]) begin
        onehot_index = onehot_index | 3'(i);
      end
    end
  endfunction

  function automatic logic [2:0] count_ones(input logic [SLOTS:0] vector);
    count_ones = 3'd0;
    for (int i = 0; i <= SLOTS; i++) begin
      count_ones = count_ones + 3'(vector[i]);
    end
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [2:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(step);
    saturating_add = sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [1:0] mode_max(input logic [1:0] a, input logic [1:0] b);
    mode_max = (a > b) ? a : b;
  endfunction

  // ---------------------------------------------------------------------
  // Always-on port capture

  logic       rx_valid_q;
  logic       rx_sob_q;
  logic       dec_valid_q;
  logic       dec_sob_q;
  logic [2:0] dec_tag_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q <= 1'b0;
      rx_sob_q <= 1'b0;
      dec_valid_q <= 1'b0;
      dec_sob_q <= 1'b0;
      dec_tag_q <= 3'd0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_sob_q <= rx_sob;
      dec_valid_q <= dec_valid;
      dec_sob_q <= dec_sob;
      if (dec_valid) begin
        dec_tag_q <= dec_tag;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Block state behind the block-level gate

  slot_state_t           slot_state [SLOTS];
  logic                  slot_full [SLOTS];
  logic [SLOTS-1:0]      full_vector;
  logic [AGE_W-1:0]      slot_age [SLOTS];
  logic [ANGLE_W-1:0]    slot_theta [SLOTS];
  logic [ANGLE_W-1:0]    slot_delta [SLOTS];
  logic                  slot_head_ok [SLOTS];
  logic [COEF_BITS-1:0]  slot_coef [SLOTS];
  logic [14:0]           slot_seq [SLOTS];

  logic [1:0]            mode_req;
  logic [1:0]            mode_port;
  logic [7:0]            log_interval;
  logic [7:0]            log_phase;
  logic [14:0]           seq_next;

  logic                  frame_active;
  logic [8:0]            frame_pos;
  logic                  rx_writing;
  logic [2:0]            rx_slot;
  logic [7:0]            rx_word;

  logic                  pend_valid;
  logic [SLOTS-1:0]      pend_head;
  logic [SLOTS-1:0]      pend_tail;

  logic                  eq1_prev_valid;
  logic [2:0]            eq1_prev_tag;

  logic                  stream_active;
  logic [2:0]            stream_slot;
  logic [7:0]            beat_count;
  logic                  proj_pending;
  logic [2:0]            proj_slot;

  logic                  rd1_first_d1;
  logic                  rd1_issue_d1;
  logic                  rd2_first_d1;
  logic                  rd2_issue_d1;

  logic [15:0]           drop_count;
  logic [15:0]           abandon_count;
  logic [15:0]           tag_count;
  logic [15:0]           log_drop_count;

  logic                  log_second;
  logic [14:0]           log_seq;

  logic                  rsp_local_valid;
  logic [31:0]           rsp_local_rdata;
  logic                  rsp_local_err;
  logic                  basis_busy;

  logic [3:0]            detect_hold;
  logic [3:0]            proj_hold;

  // Per-slot views
  logic [SLOTS-1:0] is_free;
  logic [SLOTS-1:0] is_rx;
  logic [SLOTS-1:0] is_p1_wait;
  logic [SLOTS-1:0] is_eq1_wait;
  logic [SLOTS-1:0] is_dec_wait;
  logic [SLOTS-1:0] is_stream;
  logic [SLOTS-1:0] is_proj;
  logic [SLOTS-1:0] is_p2_wait;
  logic [SLOTS-1:0] is_full;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      is_free[i] = slot_state[i] == SLOT_FREE;
      is_rx[i] = slot_state[i] == SLOT_RX;
      is_p1_wait[i] = slot_state[i] == SLOT_P1_WAIT;
      is_eq1_wait[i] = slot_state[i] == SLOT_EQ1_WAIT;
      is_dec_wait[i] = slot_state[i] == SLOT_DEC_WAIT;
      is_stream[i] = slot_state[i] == SLOT_STREAM;
      is_proj[i] = slot_state[i] == SLOT_PROJ;
      is_p2_wait[i] = slot_state[i] == SLOT_P2_WAIT;
      is_full[i] = slot_full[i] && slot_state[i] != SLOT_FREE;
      full_vector[i] = slot_full[i];
    end
  end

  logic any_busy;
  logic any_full;
  logic any_pass1;

  assign any_busy = ~&is_free;
  assign any_full = |is_full;
  assign any_pass1 = |(~is_free & ~is_full);

  // ---------------------------------------------------------------------
  // Receive frame and pilot windows

  logic       pair_valid;
  logic       pair_sob;
  logic       in_frame;
  logic [8:0] pair_pos;

  assign pair_valid = rx_valid_q;
  assign pair_sob = rx_valid_q & rx_sob_q;
  assign in_frame = pair_sob | (pair_valid & frame_active);
  assign pair_pos = pair_sob ? 9'd0 : frame_pos;

  always_comb begin
    uw_valid = 1'b0;
    uw_first = 1'b0;
    uw_last = 1'b0;
    if (in_frame) begin
      uw_valid = pair_pos <= 9'(HEAD_LAST) || (pair_pos >= 9'(TAIL_FIRST) && pair_pos <= 9'(TAIL_LAST));
      uw_first = pair_pos == 9'd0 || pair_pos == 9'(TAIL_FIRST);
      uw_last = pair_pos == 9'(HEAD_LAST) || pair_pos == 9'(TAIL_LAST);
    end
  end

  // ---------------------------------------------------------------------
  // Admission in the block's cycle 0

  logic             admit_request;
  logic             admit;
  logic             admit_refused;
  logic [2:0]       admit_slot;

  assign admit_request = pair_sob && mode_port != MODE_IDLE;
  assign admit = admit_request & |is_free;
  assign admit_refused = admit_request & ~|is_free;
  assign admit_slot = lowest_index(is_free);

  // Buffer write, one word a cycle
  always_comb begin
    wr_en = '0;
    wr_addr = rx_word;
    if (admit) begin
      wr_en[admit_slot] = 1'b1;
      wr_addr = 8'd0;
    end else if (rx_writing && pair_valid && !pair_sob) begin
      wr_en[rx_slot] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Drops, head and tail angles

  logic [SLOTS-1:0] drop;
  logic [SLOTS-1:0] head_match;
  logic [SLOTS-1:0] tail_match;
  logic [SLOTS-1:0] head_now;
  logic [SLOTS-1:0] tail_now;
  logic [SLOTS-1:0] deadline;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic in_window;
      in_window = is_rx[i] && slot_age[i] <= AGE_W'(TAIL_LAST);
      head_now[i] = angle_valid && pend_valid && pend_head[i] && is_rx[i];
      tail_now[i] = angle_valid && pend_valid && pend_tail[i] && is_rx[i] && slot_head_ok[i];
      drop[i] = (in_window && !pair_valid)
              || (in_window && pair_sob && slot_age[i] != AGE_W'(TAIL_FIRST))
              || (is_rx[i] && slot_age[i] == AGE_W'(TAIL_DEADLINE) && !tail_now[i]);
      head_match[i] = is_rx[i] && slot_age[i] == AGE_W'(HEAD_LAST) && !drop[i];
      tail_match[i] = is_rx[i] && slot_age[i] == AGE_W'(TAIL_LAST) && !drop[i];
      deadline[i] = slot_age[i] == AGE_W'(PROJ_DEADLINE) && !is_free[i] && slot_state[i] != SLOT_P2_READ;
    end
  end

  // ---------------------------------------------------------------------
  // Pass-1 read port

  logic [SLOTS-1:0] p1_ready;
  logic [SLOTS-1:0] p1_pick;
  logic             p1_busy;
  logic             p1_last;
  logic             p1_go;
  logic [2:0]       p1_slot;

  assign p1_ready = is_p1_wait | tail_now;
  assign p1_busy = |rd1_en;
  assign p1_last = p1_busy && rd1_addr == 8'(WORD_LAST);
  assign p1_go = (!p1_busy || p1_last) && |p1_ready;
  assign p1_pick = p1_go ? lowest_onehot(p1_ready) : '0;
  assign p1_slot = onehot_index(rd1_en);

  // Pass-1 view of the eq1 stream: a block's output ends when valid falls or
  // the next block starts.
  logic eq1_end;

  assign eq1_end = eq1_prev_valid && (!eq1_valid || eq1_sob);

  // ---------------------------------------------------------------------
  // Decision streams

  logic             beat_in;
  logic             sob_in;
  logic [SLOTS-1:0] accept_vector;
  logic             tag_accept;
  logic             tag_error;
  logic             stream_beat;
  logic             stream_done;
  logic [SLOTS-1:0] stream_abandon;
  logic [SLOTS-1:0] abandon;

  assign beat_in = dec_valid_q;
  assign sob_in = dec_valid_q & dec_sob_q;
  assign accept_vector = is_dec_wait & ~deadline;
  assign tag_accept = sob_in && dec_tag_q < 3'(SLOTS) && slot_bit(accept_vector, dec_tag_q);
  assign tag_error = sob_in && !tag_accept;
  assign stream_beat = beat_in && !dec_sob_q && stream_active && !slot_bit(deadline, stream_slot);
  assign stream_done = stream_beat && beat_count == 8'(WORD_LAST);

  always_comb begin
    stream_abandon = '0;
    if (sob_in && stream_active) begin
      stream_abandon[stream_slot] = 1'b1;
    end
  end

  assign abandon = stream_abandon | deadline;

  assign beat_valid = tag_accept | stream_beat;
  assign beat_index = tag_accept ? 8'd0 : beat_count;
  assign proj_start = tag_accept;

  // Abort the running projection unless a new stream restarts it anyway
  logic abort_stream;
  logic abort_pending;

  assign abort_stream = stream_active && slot_bit(abandon, stream_slot);
  assign abort_pending = proj_pending && !stream_active && slot_bit(deadline, proj_slot);
  assign proj_abort = (abort_stream || abort_pending) && !tag_accept;

  // ---------------------------------------------------------------------
  // Projection result and pass-2 read port

  logic [SLOTS-1:0] done_now;
  logic [SLOTS-1:0] p2_ready;
  logic [SLOTS-1:0] p2_pick;
  logic             p2_busy;
  logic             p2_last;
  logic             p2_go;
  logic [2:0]       p2_slot;

  always_comb begin
    done_now = '0;
    if (proj_done && proj_pending && slot_bit(is_proj, proj_slot)) begin
      done_now[proj_slot] = 1'b1;
    end
    // A block that meets its deadline in the cycle of its result is abandoned, not
    // finished: no pass 2, log entry, log drop or step of the log count. (A stream
    // abandon cannot fall on a pending projection's slot.)
    done_now = done_now & ~deadline;
  end

  assign p2_ready = (is_p2_wait | done_now) & ~deadline;
  assign p2_busy = |rd2_en;
  assign p2_last = p2_busy && rd2_addr == 8'(WORD_LAST);
  assign p2_go = (!p2_busy || p2_last) && |p2_ready;
  assign p2_pick = p2_go ? lowest_onehot(p2_ready) : '0;
  assign p2_slot = onehot_index(rd2_en);

  // ---------------------------------------------------------------------
  // Buffers freed this cycle

  logic [SLOTS-1:0] release_now;

  always_comb begin
    release_now = drop | abandon;
    if (p1_last && !slot_bit(full_vector, p1_slot)) begin
      release_now[p1_slot] = 1'b1;
    end
    if (p2_last) begin
      release_now[p2_slot] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------
  // Core commands

  logic       cmd_take;
  logic       cmd_config;
  logic       cmd_counter;
  logic       cmd_basis;
  logic       basis_allowed;
  logic       config_valid;
  logic [1:0] mode_in_force;
  logic [31:0] local_rdata;
  logic       event_q;
  logic       local_err;

  assign cmd_take = cmd_valid & ~apb_rst;
  assign cmd_config = cmd_write && cmd_addr == ADDR_CONFIG;
  assign cmd_counter = cmd_addr == ADDR_DROP || cmd_addr == ADDR_ABANDON || cmd_addr == ADDR_TAG
                    || cmd_addr == ADDR_LOG_DROP;
  assign cmd_basis = (cmd_write && cmd_addr == ADDR_BASIS_WRITE) || (!cmd_write && cmd_addr == ADDR_BASIS_READ);
  assign config_valid = cmd_wdata[1:0] != 2'd3;
  assign mode_in_force = mode_max(mode_req, any_full ? MODE_FULL : (any_pass1 ? MODE_PASS1 : MODE_IDLE));

  // Basis access and block admission are decided in the same cycle
  assign basis_allowed = mode_req == MODE_IDLE && mode_port == MODE_IDLE && !any_busy && !admit;
  assign basis_cmd_valid = cmd_take && cmd_basis && basis_allowed;

  always_comb begin
    local_rdata = 32'd0;
    local_err = 1'b0;
    if (cmd_write) begin
      local_err = !((cmd_config && config_valid) || cmd_counter);
    end else begin
      case (cmd_addr)
        ADDR_STATUS: local_rdata = {28'd0, event_q, any_busy, mode_in_force};
        ADDR_DROP: local_rdata = {16'd0, drop_count};
        ADDR_ABANDON: local_rdata = {16'd0, abandon_count};
        ADDR_TAG: local_rdata = {16'd0, tag_count};
        ADDR_LOG_DROP: local_rdata = {16'd0, log_drop_count};
        default: local_err = 1'b1;
      endcase
    end
    if (cmd_basis) begin
      local_rdata = 32'd0;
      local_err = 1'b1;
    end
  end

  assign rsp_valid = rsp_local_valid | basis_rsp_valid;
  assign rsp_rdata = basis_rsp_valid ? basis_rsp_rdata : rsp_local_rdata;
  assign rsp_err = rsp_local_err;

  // Mode register and log selection
  logic [1:0] mode_req_next;
  logic       log_pick;
  logic       log_fits;

  assign mode_req_next = (cmd_take && cmd_config && config_valid) ? cmd_wdata[1:0] : mode_req;
  assign log_pick = |done_now && log_interval != 8'd0 && log_phase == 8'd0;
  assign log_fits = log_wr_space >= 7'(LOG_ENTRIES);

  // ---------------------------------------------------------------------
  // Slot registers

  always_ff @(posedge gclk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rst) begin
        slot_state[i] <= SLOT_FREE;
        slot_full[i] <= 1'b0;
        slot_age[i] <= '0;
        slot_head_ok[i] <= 1'b0;
      end else if (admit && admit_slot == 3'(i)) begin
        slot_state[i] <= SLOT_RX;
        slot_full[i] <= mode_port == MODE_FULL;
        slot_age[i] <= AGE_W'(1);
        slot_head_ok[i] <= 1'b0;
      end else if (release_now[i]) begin
        slot_state[i] <= SLOT_FREE;
        slot_head_ok[i] <= 1'b0;
      end else begin
        if (!is_free[i] && slot_age[i] != '1) begin
          slot_age[i] <= slot_age[i] + 1'b1;
        end
        if (head_now[i]) begin
          slot_head_ok[i] <= 1'b1;
        end
        if (p1_pick[i]) begin
          slot_state[i] <= SLOT_P1_READ;
        end else if (tail_now[i]) begin
          slot_state[i] <= SLOT_P1_WAIT;
        end else if (p1_last && p1_slot == 3'(i)) begin
          slot_state[i] <= SLOT_EQ1_WAIT;
        end else if (eq1_end && eq1_prev_tag == 3'(i) && is_eq1_wait[i]) begin
          slot_state[i] <= SLOT_DEC_WAIT;
        end else if (tag_accept && dec_tag_q == 3'(i)) begin
          slot_state[i] <= SLOT_STREAM;
        end else if (stream_done && stream_slot == 3'(i)) begin
          slot_state[i] <= SLOT_PROJ;
        end else if (p2_pick[i]) begin
          slot_state[i] <= SLOT_P2_READ;
        end else if (done_now[i]) begin
          slot_state[i] <= SLOT_P2_WAIT;
        end
      end
    end
  end

  // Angles, coefficients and sequence numbers
  always_ff @(posedge gclk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (head_now[i]) begin
        slot_theta[i] <= angle;
      end
      if (tail_now[i]) begin
        slot_delta[i] <= angle - slot_theta[i];
      end
      if (done_now[i]) begin
        slot_coef[i] <= proj_coef;
      end
      if (admit && admit_slot == 3'(i)) begin
        slot_seq[i] <= seq_next;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Configuration

  always_ff @(posedge gclk) begin
    if (rst || apb_rst) begin
      mode_req <= MODE_IDLE;
      mode_port <= MODE_IDLE;
      log_interval <= 8'd0;
      log_phase <= 8'd0;
    end else begin
      mode_req <= mode_req_next;
      mode_port <= mode_req;
      if (cmd_take && cmd_config && config_valid) begin
        log_interval <= cmd_wdata[15:8];
      end
      // Only a restart takes precedence over the step of a projection that ends in
      // the same cycle; the step counts against the interval in force until then
      if (cmd_take && cmd_config && config_valid && cmd_wdata[16]) begin
        log_phase <= 8'd0;
      end else if (|done_now && log_interval != 8'd0) begin
        if (log_phase + 8'd1 >= log_interval) begin
          log_phase <= 8'd0;
        end else begin
          log_phase <= log_phase + 8'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Frame, write pointer and pilot bookkeeping

  always_ff @(posedge gclk) begin
    if (rst) begin
      frame_active <= 1'b0;
      frame_pos <= 9'd0;
      rx_writing <= 1'b0;
      rx_slot <= 3'd0;
      rx_word <= 8'd0;
      pend_valid <= 1'b0;
      pend_head <= '0;
      pend_tail <= '0;
      seq_next <= 15'd0;
    end else begin
      // Follow the frame through its tail window
      if (!in_frame) begin
        frame_active <= 1'b0;
      end else begin
        frame_active <= pair_pos < 9'(TAIL_LAST);
        frame_pos <= pair_pos + 9'd1;
      end

      // Advance the write pointer of the block being received
      if (admit) begin
        rx_writing <= 1'b1;
        rx_slot <= admit_slot;
        rx_word <= 8'd1;
        seq_next <= seq_next + 15'd1;
      end else if (!pair_valid || pair_sob || slot_bit(release_now, rx_slot)) begin
        rx_writing <= 1'b0;
      end else if (rx_writing) begin
        rx_word <= rx_word + 8'd1;
        rx_writing <= rx_word != 8'(WORD_LAST);
      end

      // Record whose head and tail the window in the pilot serves. A window that
      // serves no block is not waited for, since the pilot's gate may already
      // have closed on it and its angle would then never come.
      if (uw_last) begin
        pend_valid <= |(head_match | tail_match);
        pend_head <= head_match;
        pend_tail <= tail_match;
      end else if (angle_valid) begin
        pend_valid <= 1'b0;
        pend_head <= '0;
        pend_tail <= '0;
      end else begin
        pend_head <= pend_head & ~release_now;
        pend_tail <= pend_tail & ~release_now;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Read ports and pass starts

  always_ff @(posedge gclk) begin
    if (rst) begin
      rd1_en <= '0;
      rd1_addr <= 8'd0;
      rd2_en <= '0;
      rd2_addr <= 8'd0;
      rd1_first_d1 <= 1'b0;
      rd1_issue_d1 <= 1'b0;
      rd2_first_d1 <= 1'b0;
      rd2_issue_d1 <= 1'b0;
      p1_start <= 1'b0;
      p2_start <= 1'b0;
      p1_tag <= 3'd0;
      p2_tag <= 3'd0;
    end else begin
      // Pass 1
      if (p1_go) begin
        rd1_en <= p1_pick;
        rd1_addr <= 8'd0;
        p1_tag <= lowest_index(p1_ready);
      end else if (p1_busy && !p1_last) begin
        rd1_addr <= rd1_addr + 8'd1;
      end else begin
        rd1_en <= '0;
      end
      rd1_first_d1 <= p1_busy && rd1_addr == 8'd0;
      rd1_issue_d1 <= p1_busy;
      p1_start <= rd1_first_d1;

      // Pass 2
      if (p2_go) begin
        rd2_en <= p2_pick;
        rd2_addr <= 8'd0;
        p2_tag <= lowest_index(p2_ready);
      end else if (p2_busy && !p2_last) begin
        rd2_addr <= rd2_addr + 8'd1;
      end else begin
        rd2_en <= '0;
      end
      rd2_first_d1 <= p2_busy && rd2_addr == 8'd0;
      rd2_issue_d1 <= p2_busy;
      p2_start <= rd2_first_d1;
    end
  end

  // Block parameters stay in their slot for the whole pass
  // Pad the slot fields to eight entries, so a 3-bit tag never reads past them
  logic [ANGLE_W-1:0]   theta_by_tag [8];
  logic [ANGLE_W-1:0]   delta_by_tag [8];
  logic [COEF_BITS-1:0] coef_by_tag [8];
  logic [14:0]          seq_by_tag [8];

  for (genvar i = 0; i < 8; i++) begin : g_by_tag
    if (i < SLOTS) begin : g_slot
      assign theta_by_tag[i] = slot_theta[i];
      assign delta_by_tag[i] = slot_delta[i];
      assign coef_by_tag[i] = slot_coef[i];
      assign seq_by_tag[i] = slot_seq[i];
    end else begin : g_none
      assign theta_by_tag[i] = '0;
      assign delta_by_tag[i] = '0;
      assign coef_by_tag[i] = '0;
      assign seq_by_tag[i] = '0;
    end
  end

  assign p1_theta_h = theta_by_tag[p1_tag];
  assign p1_delta = delta_by_tag[p1_tag];
  assign p2_theta_h = theta_by_tag[p2_tag];
  assign p2_delta = delta_by_tag[p2_tag];
  assign p2_coef = coef_by_tag[p2_tag];

  // ---------------------------------------------------------------------
  // Streams and projection

  always_ff @(posedge gclk) begin
    if (rst) begin
      eq1_prev_valid <= 1'b0;
      eq1_prev_tag <= 3'd0;
      stream_active <= 1'b0;
      stream_slot <= 3'd0;
      beat_count <= 8'd0;
      proj_pending <= 1'b0;
      proj_slot <= 3'd0;
    end else begin
      eq1_prev_valid <= eq1_valid;
      if (eq1_valid) begin
        eq1_prev_tag <= eq1_tag;
      end

      if (tag_accept) begin
        stream_active <= 1'b1;
        stream_slot <= dec_tag_q;
        beat_count <= 8'd1;
      end else if (sob_in || (stream_active && slot_bit(deadline, stream_slot))) begin
        stream_active <= 1'b0;
      end else if (stream_beat) begin
        beat_count <= beat_count + 8'd1;
        stream_active <= !stream_done;
      end

      if (stream_done) begin
        proj_pending <= 1'b1;
        proj_slot <= stream_slot;
      end else if (proj_done || (proj_pending && slot_bit(deadline, proj_slot))) begin
        proj_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Counters

  logic [2:0] drop_step;
  logic [2:0] abandon_step;
  logic [2:0] log_drop_step;

  assign drop_step = count_ones({admit_refused, drop});
  assign abandon_step = count_ones({1'b0, abandon});
  assign log_drop_step = (log_pick && !log_fits) ? 3'(LOG_ENTRIES) : 3'd0;

  // A write clears the counter, and an event of the same cycle counts from zero
  logic clear_drop;
  logic clear_abandon;
  logic clear_tag;
  logic clear_log_drop;

  assign clear_drop = cmd_take && cmd_write && cmd_addr == ADDR_DROP;
  assign clear_abandon = cmd_take && cmd_write && cmd_addr == ADDR_ABANDON;
  assign clear_tag = cmd_take && cmd_write && cmd_addr == ADDR_TAG;
  assign clear_log_drop = cmd_take && cmd_write && cmd_addr == ADDR_LOG_DROP;

  always_ff @(posedge gclk) begin
    if (rst) begin
      drop_count <= 16'd0;
      abandon_count <= 16'd0;
      tag_count <= 16'd0;
      log_drop_count <= 16'd0;
    end else begin
      drop_count <= saturating_add(clear_drop ? 16'd0 : drop_count, drop_step);
      abandon_count <= saturating_add(clear_abandon ? 16'd0 : abandon_count, abandon_step);
      tag_count <= saturating_add(clear_tag ? 16'd0 : tag_count, {2'd0, tag_error});
      log_drop_count <= saturating_add(clear_log_drop ? 16'd0 : log_drop_count, log_drop_step);
    end
  end

  // Event flag
  // A read of STATUS returns the flag and clears it, and an event of the read's own
  // cycle sets it again. A counter clear leaves it alone.
  logic any_step;
  logic status_read;

  assign any_step = drop_step != 3'd0 || abandon_step != 3'd0 || tag_error || log_drop_step != 3'd0;
  assign status_read = cmd_take && !cmd_write && cmd_addr == ADDR_STATUS;

  always_ff @(posedge gclk) begin
    if (rst) begin
      event_q <= 1'b0;
    end else begin
      event_q <= any_step || (event_q && !status_read);
    end
  end

  // ---------------------------------------------------------------------
  // Log entries

  function automatic logic [63:0] log_entry(input logic [COEF_BITS-1:0] coef, input logic [14:0] seq, input logic second);
    logic [63:0] entry;
    entry = 64'd0;
    entry[14:0] = seq;
    entry[15] = second;
    if (K == 4) begin
      for (int m = 0; m < 4; m++) begin
        entry[16 + 12*m +: 12] = coef[16*m + 4 +: 12];
      end
    end else begin
      for (int m = 0; m < 3; m++) begin
        if (3*32'(second) + m < K) begin
          entry[16 + 16*m +: 16] = coef[16*(3*32'(second) + m) +: 16];
        end
      end
    end
    log_entry = entry;
  endfunction

  always_ff @(posedge gclk) begin
    if (rst) begin
      log_wr_valid <= 1'b0;
      log_wr_data <= 64'd0;
      log_second <= 1'b0;
      log_seq <= 15'd0;
    end else begin
      log_wr_valid <= 1'b0;
      log_second <= 1'b0;
      if (log_pick && log_fits) begin
        log_wr_valid <= 1'b1;
        log_wr_data <= log_entry(proj_coef, seq_by_tag[proj_slot], 1'b0);
        log_seq <= seq_by_tag[proj_slot];
        log_second <= LOG_ENTRIES > 1;
      end else if (log_second) begin
        log_wr_valid <= 1'b1;
        log_wr_data <= log_entry(proj_coef, log_seq, 1'b1);
      end
    end
  end

  // ---------------------------------------------------------------------
  // Command responses

  always_ff @(posedge gclk) begin
    if (rst || apb_rst) begin
      rsp_local_valid <= 1'b0;
      rsp_local_rdata <= 32'd0;
      rsp_local_err <= 1'b0;
      basis_busy <= 1'b0;
    end else begin
      rsp_local_valid <= cmd_take && !basis_cmd_valid;
      rsp_local_rdata <= (cmd_take && !basis_cmd_valid) ? local_rdata : 32'd0;
      rsp_local_err <= cmd_take && !basis_cmd_valid && local_err;
      if (basis_cmd_valid) begin
        basis_busy <= 1'b1;
      end else if (basis_rsp_valid) begin
        basis_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Gate enables on the free-running clock

  logic need_input;
  logic need_pilot;
  logic need_pass1;
  logic need_pass2;
  logic need_detect;
  logic need_proj;
  logic need_seq;

  // A block is received from its admission, which reads the mode one cycle late
  assign need_input = mode_req_next != MODE_IDLE || mode_req != MODE_IDLE || admit || |is_rx;
  assign need_pilot = need_input || pend_valid;
  assign need_pass1 = rd1_issue_d1 || eq1_valid;
  assign need_pass2 = rd2_issue_d1 || eq2_valid;
  assign need_detect = |((is_eq1_wait & is_full) | is_dec_wait | is_stream | is_proj) || detect_hold != 4'd0;
  // A stream may open in the cycle that the block's eq1 output is seen to end
  assign need_proj = (dec_valid && |(is_eq1_wait | is_dec_wait)) || tag_accept || stream_active || proj_pending || proj_hold != 4'd0;

  // Keep the detector and projection clocked until their pipelines drain
  always_ff @(posedge gclk) begin
    if (rst) begin
      detect_hold <= 4'd0;
      proj_hold <= 4'd0;
    end else begin
      if (|(is_dec_wait | is_stream | is_proj)) begin
        detect_hold <= 4'(HOLD);
      end else if (detect_hold != 4'd0) begin
        detect_hold <= detect_hold - 4'd1;
      end
      if (tag_accept || stream_active || proj_pending) begin
        proj_hold <= 4'(HOLD);
      end else if (proj_hold != 4'd0) begin
        proj_hold <= proj_hold - 4'd1;
      end
    end
  end

  assign need_seq = rx_valid || rx_valid_q || dec_valid || dec_valid_q
                 || any_busy || mode_req != MODE_IDLE || mode_port != MODE_IDLE
                 || cmd_wake || cmd_valid || rsp_local_valid || basis_busy || apb_rst
                 || pend_valid || log_wr_valid || log_second
                 || need_pilot || need_pass1 || need_pass2 || need_detect || need_proj
                 || p1_busy || p2_busy || p1_start || p2_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      en_seq <= 1'b0;
      en_input <= 1'b0;
      en_pilot <= 1'b0;
      en_rd1 <= 1'b0;
      en_rd2 <= 1'b0;
      en_pass1 <= 1'b0;
      en_detect <= 1'b0;
      en_proj <= 1'b0;
      en_pass2 <= 1'b0;
    end else begin
      en_seq <= need_seq;
      en_input <= need_input;
      en_pilot <= need_pilot;
      en_rd1 <= p1_busy;
      en_rd2 <= p2_busy;
      en_pass1 <= need_pass1;
      en_detect <= need_detect;
      en_proj <= need_proj;
      en_pass2 <= need_pass2;
    end
  end

endmodule
