module tsa_apb_regs (
  input  logic              pclk,
  input  logic              p_rst_n,
  input  logic              presetn,
  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              core_ready,
  output logic              cfg_absence_scan,
  output logic              cfg_section_enable,
  output logic              cfg_pcr_enable,
  output logic [23:0]       cfg_pid_period,
  output logic [15:0][31:0] cfg_filter_a,
  output logic [15:0][23:0] cfg_filter_b,
  output logic [15:0]       cfg_streams,
  output logic [23:0]       cfg_release_time,
  output logic [7:0][17:0]  cfg_mandatory,
  output logic              cfg_apply,
  output logic              pid_release_valid,
  output logic [16:0]       pid_release_key,
  input  logic              pid_release_ack,
  input  logic              pid_release_error,
  output logic              win_valid,
  output logic              win_write,
  output logic [3:0]        win_mem,
  output logic [8:0]        win_addr,
  output logic [63:0]       win_wdata,
  input  logic              win_ack,
  input  logic [63:0]       win_rdata,
  output logic              ctx_release_valid,
  output logic [15:0]       ctx_release,
  input  logic [15:0]       ctx_held,
  output logic              cnt_clear,
  input  logic [31:0]       cnt_packets,
  input  logic [31:0]       cnt_sync_errors,
  input  logic [31:0]       cnt_malformed,
  input  logic [31:0]       cnt_discarded,
  input  logic [31:0]       cnt_refused,
  input  logic [31:0]       cnt_dropped,
  input  logic [31:0]       cnt_cc_errors,
  input  logic [31:0]       cnt_tei_packets,
  input  logic [31:0]       cnt_pcr_samples,
  input  logic [31:0]       cnt_pcr_errors,
  input  logic [31:0]       cnt_crc_errors,
  input  logic [31:0]       cnt_sections,
  input  logic [31:0]       cnt_slots_used,
  input  logic [31:0]       cnt_programs_used,
  input  logic [31:0]       cnt_section_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h5453_4131;

  // request kinds
  localparam logic [2:0] KIND_APPLY        = 3'd0;
  localparam logic [2:0] KIND_CLEAR        = 3'd1;
  localparam logic [2:0] KIND_RELEASE      = 3'd2;
  localparam logic [2:0] KIND_READ         = 3'd3;
  localparam logic [2:0] KIND_WINDOW_READ  = 3'd4;
  localparam logic [2:0] KIND_WINDOW_WRITE = 3'd5;
  localparam logic [2:0] KIND_PID_RELEASE  = 3'd6;

  // register read index of CTX_HELD, after the counters
  localparam logic [3:0] HELD_INDEX = 4'd15;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_CHECK
  } state_t;

  // applied registers
  logic [2:0]        ctrl_q;
  logic [23:0]       pid_period_q;
  logic [15:0][19:0] filter_a;
  logic [15:0][23:0] filter_b;
  logic [15:0]       streams_q;
  logic [23:0]       release_time_q;
  logic [7:0][17:0]  mandatory;

  // window registers
  logic [3:0]        window_memory_q;
  logic [8:0]        window_word_q;
  logic [31:0]       window_low_q;
  logic [31:0]       window_high_q;

  // bus side control
  state_t            state_q;
  logic              request_q;
  logic [1:0]        check_count_q;
  logic [1:0]        fill_count_q;
  logic              synchronizers_filled;
  logic              ack_seen;
  logic              ready_seen;
  logic              release_error_q;

  // request holding registers
  logic [2:0]        hold_kind_q;
  logic [12:0]       hold_address_q;
  logic [63:0]       hold_data_q;

  // address decode
  logic [9:0]        word;
  logic [3:0]        filter_index;
  logic              setup;
  logic              write_done;
  logic              decode_core;
  logic              decode_error;
  logic [31:0]       decode_data;
  logic [2:0]        decode_kind;
  logic [12:0]       decode_address;
  logic [63:0]       decode_hold_data;

  // bus side next values
  logic              finish;
  logic              finish_error;
  logic              abandon;
  logic              request_start;
  logic              response_capture;
  logic              load_prdata;
  logic [31:0]       prdata_next;

  // core side
  logic              presetn_seen;
  logic              request_seen;
  logic              armed_q;
  logic              cut_q;
  logic              ack_q;
  logic              core_start;
  logic              hold_window;
  logic              window_done;
  logic [63:0]       response_q;
  logic [15:0][31:0] register_view;
  logic [2:0]        core_ctrl_q;
  logic [23:0]       core_pid_period_q;
  logic [15:0][19:0] core_filter_a_q;
  logic [15:0][23:0] core_filter_b_q;
  logic [15:0]       core_streams_q;
  logic [23:0]       core_release_time_q;
  logic [7:0][17:0]  core_mandatory_q;

  logic              gclk_hold;
  logic              gclk_prdata;
  logic              gclk_pid_period;
  logic              gclk_streams;
  logic              gclk_release_time;
  logic              gclk_pid_release;
  logic              gclk_window_select;
  logic              gclk_window_low;
  logic              gclk_window_high;
  logic              gclk_apply;
  logic              gclk_response;
  logic              gclk_window;
  logic              gclk_release;

  // synchronizers
  tsa_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  tsa_sync u_sync_ready (
    .clk   (pclk),
    .rst_n (p_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  tsa_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  tsa_sync u_sync_presetn (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn),
    .q     (presetn_seen)
  );

  // address decode
  assign word = apb_paddr[11:2];

  // an access phase whose setup phase fell inside the APB reset starts here as well
  assign setup = apb_psel & (~apb_penable | ~apb_pready);

  assign filter_index = {~word[4], word[3:1]};

  always_comb begin
    decode_core = 1'b0;
    decode_error = 1'b0;
    decode_data = '0;
    decode_kind = KIND_READ;
    decode_address = '0;
    decode_hold_data = '0;

    if (word >= 10'h010 && word <= 10'h02F) begin
      if (word[0]) begin
        decode_data = {8'd0, filter_b[filter_index]};
      end else begin
        decode_data = {filter_a[filter_index][19:17], 9'd0, filter_a[filter_index][16:13], 3'd0, filter_a[filter_index][12:0]};
      end
    end else if (word >= 10'h030 && word <= 10'h037) begin
      decode_data = {mandatory[word[2:0]][17], 11'd0, mandatory[word[2:0]][16:13], 3'd0, mandatory[word[2:0]][12:0]};
    end else if (word >= 10'h040 && word <= 10'h04E) begin
      decode_core = ~apb_pwrite;
      decode_address = {9'd0, word[3:0]};
    end else begin
      case (word)
        10'h000: begin
          decode_data = ID_VALUE;
        end
        10'h001: begin
          decode_data = {30'd0, request_q | ack_seen, ready_seen};
        end
        10'h002: begin
          decode_data = {29'd0, ctrl_q};
        end
        10'h003: begin
          decode_data = {8'd0, pid_period_q};
        end
        10'h004: begin
          decode_core = apb_pwrite & apb_pwdata[0];
          decode_kind = KIND_APPLY;
        end
        10'h005: begin
          decode_data = {12'd0, window_memory_q, 7'd0, window_word_q};
        end
        10'h006: begin
          decode_data = window_low_q;
        end
        10'h007: begin
          decode_data = window_high_q;
        end
        10'h008: begin
          if (apb_pwrite) begin
            decode_core = ~window_memory_q[3] | ~window_memory_q[2];
            decode_error = ~decode_core | (apb_pwdata[1:0] == 2'b00) | (apb_pwdata[1:0] == 2'b11);
            decode_kind = apb_pwdata[1] ? KIND_WINDOW_WRITE : KIND_WINDOW_READ;
            decode_address = {window_memory_q, window_word_q};
            decode_hold_data = {window_high_q, window_low_q};
          end
        end
        10'h009: begin
          decode_core = apb_pwrite;
          decode_kind = KIND_RELEASE;
          decode_hold_data = {32'd0, apb_pwdata};
        end
        10'h00A: begin
          decode_core = ~apb_pwrite;
          decode_address = {9'd0, HELD_INDEX};
        end
        10'h00B: begin
          decode_data = {16'd0, streams_q};
        end
        10'h00C: begin
          decode_core = apb_pwrite;
          decode_kind = KIND_PID_RELEASE;
          decode_hold_data = {47'd0, apb_pwdata[19:16], apb_pwdata[12:0]};
        end
        10'h00D: begin
          decode_data = {8'd0, release_time_q};
        end
        10'h04F: begin
          decode_core = apb_pwrite & apb_pwdata[0];
          decode_kind = KIND_CLEAR;
        end
        default: begin
          decode_error = 1'b1;
        end
      endcase
    end
  end

  // bus side sequence
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    abandon = 1'b0;
    request_start = 1'b0;
    response_capture = 1'b0;
    load_prdata = 1'b0;
    prdata_next = '0;

    case (state_q)
      STATE_IDLE: begin
        if (setup) begin
          load_prdata = 1'b1;
          if (decode_error | ~decode_core) begin
            finish = 1'b1;
            finish_error = decode_error;
            prdata_next = decode_error ? 32'd0 : decode_data;
          end
        end
      end
      STATE_START: begin
        if (synchronizers_filled) begin
          if (!ready_seen) begin
            finish = 1'b1;
            finish_error = 1'b1;
          end else if (!(apb_psel & apb_penable)) begin
            abandon = 1'b1;
          end else if (!ack_seen) begin
            request_start = 1'b1;
          end
        end
      end
      STATE_WAIT: begin
        if (!ready_seen) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (ack_seen) begin
          response_capture = 1'b1;
          load_prdata = hold_kind_q == KIND_READ;
          prdata_next = response_q[31:0];
        end
      end
      default: begin
        if (!ready_seen) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (check_count_q == 2'd2) begin
          finish = 1'b1;
          finish_error = release_error_q;
        end
      end
    endcase
  end

  // the ready and acknowledge synchronizers read low for two cycles after reset
  assign synchronizers_filled = fill_count_q == 2'd2;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      fill_count_q <= 2'd0;
    end else if (!synchronizers_filled) begin
      fill_count_q <= fill_count_q + 2'd1;
    end
  end

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      state_q       <= STATE_IDLE;
      request_q     <= 1'b0;
      check_count_q <= 2'd0;
      apb_pready    <= 1'b0;
      apb_pslverr   <= 1'b0;
    end else begin
      apb_pready  <= finish;
      apb_pslverr <= finish_error;

      if (finish | abandon) begin
        state_q <= STATE_IDLE;
      end else if (state_q == STATE_IDLE && setup) begin
        state_q <= STATE_START;
      end else if (request_start) begin
        state_q <= STATE_WAIT;
      end else if (response_capture) begin
        state_q <= STATE_CHECK;
      end

      if (request_start) begin
        request_q <= 1'b1;
      end else if (state_q == STATE_WAIT && (response_capture || finish)) begin
        request_q <= 1'b0;
      end

      // hold the result until a reset could have reached the ready synchronizer
      if (response_capture) begin
        check_count_q <= 2'd0;
      end else if (state_q == STATE_CHECK) begin
        check_count_q <= check_count_q + 2'd1;
      end
    end
  end

  // a refused key release ends with an error after the usual check
  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      release_error_q <= 1'b0;
    end else if (response_capture) begin
      release_error_q <= (hold_kind_q == KIND_PID_RELEASE) & response_q[0];
    end
  end

  tsa_clock_gate u_gate_prdata (
    .clk     (pclk),
    .enable  (load_prdata),
    .test_en (scan_en),
    .gclk    (gclk_prdata)
  );

  always_ff @(posedge gclk_prdata or negedge p_rst_n) begin
    if (!p_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= prdata_next;
    end
  end

  // request holding registers, not reset: the core reads them while the request is high
  tsa_clock_gate u_gate_hold (
    .clk     (pclk),
    .enable  (request_start),
    .test_en (scan_en),
    .gclk    (gclk_hold)
  );

  always_ff @(posedge gclk_hold) begin
    hold_kind_q    <= decode_kind;
    hold_address_q <= decode_address;
    hold_data_q    <= decode_hold_data;
  end

  // applied and window register writes
  assign write_done = apb_psel & apb_penable & apb_pwrite & apb_pready;

  always_ff @(posedge pclk or negedge p_rst_n) begin
    if (!p_rst_n) begin
      ctrl_q <= 3'b111;
    end else if (write_done && word == 10'h002) begin
      ctrl_q <= apb_pwdata[2:0];
    end
  end

  tsa_clock_gate u_gate_pid_period (
    .clk     (pclk),
    .enable  (write_done && word == 10'h003),
    .test_en (scan_en),
    .gclk    (gclk_pid_period)
  );

  always_ff @(posedge gclk_pid_period or negedge p_rst_n) begin
    if (!p_rst_n) begin
      pid_period_q <= '0;
    end else begin
      pid_period_q <= apb_pwdata[23:0];
    end
  end

  tsa_clock_gate u_gate_streams (
    .clk     (pclk),
    .enable  (write_done && word == 10'h00B),
    .test_en (scan_en),
    .gclk    (gclk_streams)
  );

  always_ff @(posedge gclk_streams or negedge p_rst_n) begin
    if (!p_rst_n) begin
      streams_q <= '0;
    end else begin
      streams_q <= apb_pwdata[15:0];
    end
  end

  tsa_clock_gate u_gate_release_time (
    .clk     (pclk),
    .enable  (write_done && word == 10'h00D),
    .test_en (scan_en),
    .gclk    (gclk_release_time)
  );

  always_ff @(posedge gclk_release_time or negedge p_rst_n) begin
    if (!p_rst_n) begin
      release_time_q <= '0;
    end else begin
      release_time_q <= apb_pwdata[23:0];
    end
  end

  tsa_clock_gate u_gate_window_select (
    .clk     (pclk),
    .enable  (write_done && word == 10'h005),
    .test_en (scan_en),
    .gclk    (gclk_window_select)
  );

  always_ff @(posedge gclk_window_select or negedge p_rst_n) begin
    if (!p_rst_n) begin
      window_memory_q <= '0;
      window_word_q   <= '0;
    end else begin
      window_memory_q <= apb_pwdata[19:16];
      window_word_q   <= apb_pwdata[8:0];
    end
  end

  // window data, written by software or by a window read
  tsa_clock_gate u_gate_window_low (
    .clk     (pclk),
    .enable  ((write_done && word == 10'h006) || (response_capture && hold_kind_q == KIND_WINDOW_READ)),
    .test_en (scan_en),
    .gclk    (gclk_window_low)
  );

  always_ff @(posedge gclk_window_low or negedge p_rst_n) begin
    if (!p_rst_n) begin
      window_low_q <= '0;
    end else begin
      window_low_q <= response_capture ? response_q[31:0] : apb_pwdata;
    end
  end

  tsa_clock_gate u_gate_window_high (
    .clk     (pclk),
    .enable  ((write_done && word == 10'h007) || (response_capture && hold_kind_q == KIND_WINDOW_READ)),
    .test_en (scan_en),
    .gclk    (gclk_window_high)
  );

  always_ff @(posedge gclk_window_high or negedge p_rst_n) begin
    if (!p_rst_n) begin
      window_high_q <= '0;
    end else begin
      window_high_q <= response_capture ? response_q[63:32] : apb_pwdata;
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_filter
    logic        gclk_a;
    logic        gclk_b;
    logic [19:0] a_q;
    logic [23:0] b_q;

    tsa_clock_gate u_gate_a (
      .clk     (pclk),
      .enable  (write_done && word == 10'h010 + 10'(2 * n)),
      .test_en (scan_en),
      .gclk    (gclk_a)
    );

    always_ff @(posedge gclk_a or negedge p_rst_n) begin
      if (!p_rst_n) begin
        a_q <= '0;
      end else begin
        a_q <= {apb_pwdata[31:29], apb_pwdata[19:16], apb_pwdata[12:0]};
      end
    end

    tsa_clock_gate u_gate_b (
      .clk     (pclk),
      .enable  (write_done && word == 10'h011 + 10'(2 * n)),
      .test_en (scan_en),
      .gclk    (gclk_b)
    );

    always_ff @(posedge gclk_b or negedge p_rst_n) begin
      if (!p_rst_n) begin
        b_q <= '0;
      end else begin
        b_q <= apb_pwdata[23:0];
      end
    end

    assign filter_a[n] = a_q;

    assign filter_b[n] = b_q;
  end

  for (genvar n = 0; n < 8; n++) begin : g_mandatory
    logic        gclk_entry;
    logic [17:0] entry_q;

    tsa_clock_gate u_gate_entry (
      .clk     (pclk),
      .enable  (write_done && word == 10'h030 + 10'(n)),
      .test_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry or negedge p_rst_n) begin
      if (!p_rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {apb_pwdata[31], apb_pwdata[19:16], apb_pwdata[12:0]};
      end
    end

    assign mandatory[n] = entry_q;
  end

  // core side: act on a request only after seeing it low since reset and since presetn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= presetn_seen & (armed_q | ~request_seen);
    end
  end

  assign core_start = request_seen & armed_q & presetn_seen & core_ready & ~ack_q & ~win_valid & ~pid_release_valid;

  assign hold_window = hold_kind_q[2] & ~hold_kind_q[1];

  assign window_done = win_valid & win_ack;

  // an access whose request fell before its end was cut by presetn, and its end must not answer the next request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_q <= 1'b0;
    end else if (window_done | pid_release_ack) begin
      cut_q <= 1'b0;
    end else if ((win_valid | pid_release_valid) & ~request_seen) begin
      cut_q <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q             <= 1'b0;
      win_valid         <= 1'b0;
      pid_release_valid <= 1'b0;
      cnt_clear         <= 1'b0;
      ctx_release_valid <= 1'b0;
      cfg_apply         <= 1'b0;
    end else begin
      cnt_clear         <= core_start & (hold_kind_q == KIND_CLEAR);
      ctx_release_valid <= core_start & (hold_kind_q == KIND_RELEASE);
      cfg_apply         <= core_start & (hold_kind_q == KIND_APPLY);

      if (core_start & ~hold_kind_q[2]) begin
        ack_q <= 1'b1;
      end else if ((window_done | pid_release_ack) & request_seen & ~cut_q) begin
        ack_q <= 1'b1;
      end else if (!request_seen) begin
        ack_q <= 1'b0;
      end

      if (core_start & hold_window) begin
        win_valid <= 1'b1;
      end else if (window_done) begin
        win_valid <= 1'b0;
      end

      if (core_start & (hold_kind_q == KIND_PID_RELEASE)) begin
        pid_release_valid <= 1'b1;
      end else if (pid_release_ack) begin
        pid_release_valid <= 1'b0;
      end
    end
  end

  // apply: every copy loads at one edge
  tsa_clock_gate u_gate_apply (
    .clk     (clk),
    .enable  (core_start & (hold_kind_q == KIND_APPLY)),
    .test_en (scan_en),
    .gclk    (gclk_apply)
  );

  always_ff @(posedge gclk_apply or negedge rst_n) begin
    if (!rst_n) begin
      core_ctrl_q         <= 3'b111;
      core_pid_period_q   <= '0;
      core_filter_a_q     <= '0;
      core_filter_b_q     <= '0;
      core_streams_q      <= '0;
      core_release_time_q <= '0;
      core_mandatory_q    <= '0;
    end else begin
      core_ctrl_q         <= ctrl_q;
      core_pid_period_q   <= pid_period_q;
      core_filter_a_q     <= filter_a;
      core_filter_b_q     <= filter_b;
      core_streams_q      <= streams_q;
      core_release_time_q <= release_time_q;
      core_mandatory_q    <= mandatory;
    end
  end

  assign cfg_absence_scan = core_ctrl_q[0];

  assign cfg_section_enable = core_ctrl_q[1];

  assign cfg_pcr_enable = core_ctrl_q[2];

  assign cfg_pid_period = core_pid_period_q;

  assign cfg_streams = core_streams_q;

  assign cfg_release_time = core_release_time_q;

  assign cfg_mandatory = core_mandatory_q;

  for (genvar n = 0; n < 16; n++) begin : g_filter_copy
    assign cfg_filter_a[n] = {core_filter_a_q[n][19:17], 9'd0, core_filter_a_q[n][16:13], 3'd0, core_filter_a_q[n][12:0]};

    assign cfg_filter_b[n] = core_filter_b_q[n];
  end

  // register reads
  assign register_view[0] = cnt_packets;

  assign register_view[1] = cnt_sync_errors;

  assign register_view[2] = cnt_malformed;

  assign register_view[3] = cnt_discarded;

  assign register_view[4] = cnt_refused;

  assign register_view[5] = cnt_dropped;

  assign register_view[6] = cnt_cc_errors;

  assign register_view[7] = cnt_tei_packets;

  assign register_view[8] = cnt_pcr_samples;

  assign register_view[9] = cnt_pcr_errors;

  assign register_view[10] = cnt_crc_errors;

  assign register_view[11] = cnt_sections;

  assign register_view[12] = cnt_slots_used;

  assign register_view[13] = cnt_programs_used;

  assign register_view[14] = cnt_section_dropped;

  assign register_view[15] = {16'd0, ctx_held};

  // response, held while the acknowledge is high
  tsa_clock_gate u_gate_response (
    .clk     (clk),
    .enable  ((core_start & (hold_kind_q == KIND_READ)) | (window_done & ~win_write) | pid_release_ack),
    .test_en (scan_en),
    .gclk    (gclk_response)
  );

  always_ff @(posedge gclk_response or negedge rst_n) begin
    if (!rst_n) begin
      response_q <= '0;
    end else if (win_valid) begin
      response_q <= win_rdata;
    end else if (pid_release_valid) begin
      response_q <= {63'd0, pid_release_error};
    end else begin
      response_q <= {32'd0, register_view[hold_address_q[3:0]]};
    end
  end

  // window access
  tsa_clock_gate u_gate_window (
    .clk     (clk),
    .enable  (core_start & hold_window),
    .test_en (scan_en),
    .gclk    (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      win_write <= 1'b0;
      win_mem   <= '0;
      win_addr  <= '0;
      win_wdata <= '0;
    end else begin
      win_write <= hold_kind_q == KIND_WINDOW_WRITE;
      win_mem   <= hold_address_q[12:9];
      win_addr  <= hold_address_q[8:0];
      win_wdata <= hold_data_q;
    end
  end

  // context release
  tsa_clock_gate u_gate_release (
    .clk     (clk),
    .enable  (core_start & (hold_kind_q == KIND_RELEASE)),
    .test_en (scan_en),
    .gclk    (gclk_release)
  );

  always_ff @(posedge gclk_release or negedge rst_n) begin
    if (!rst_n) begin
      ctx_release <= '0;
    end else begin
      ctx_release <= hold_data_q[15:0];
    end
  end

  // key release
  tsa_clock_gate u_gate_pid_release (
    .clk     (clk),
    .enable  (core_start & (hold_kind_q == KIND_PID_RELEASE)),
    .test_en (scan_en),
    .gclk    (gclk_pid_release)
  );

  always_ff @(posedge gclk_pid_release or negedge rst_n) begin
    if (!rst_n) begin
      pid_release_key <= '0;
    end else begin
      pid_release_key <= hold_data_q[16:0];
    end
  end

endmodule
