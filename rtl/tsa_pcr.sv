module tsa_pcr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hdr_valid,
  input  logic        hdr_pcr,
  input  logic [3:0]  hdr_tag,
  input  logic [12:0] hdr_pid,
  input  logic        lk_valid,
  input  logic        lk_refused,
  input  logic        lk_prog_valid,
  input  logic [5:0]  lk_prog,
  input  logic        lk_prog_fresh,
  output logic        fresh_done,
  output logic [5:0]  fresh_program,
  output logic [5:0]  stale_program,
  input  logic        stale,
  input  logic        pcr_valid,
  input  logic [41:0] pcr_value,
  input  logic [63:0] pcr_time,
  input  logic        pcr_disc,
  input  logic        pcr_drop,
  input  logic [63:0] tod_time,
  input  logic        cfg_pcr_enable,
  input  logic        cfg_absence_scan,
  output logic        pcr_rec_valid,
  output logic [63:0] pcr_rec_data,
  input  logic        pcr_rec_ready,
  input  logic        win_valid,
  input  logic        win_write,
  input  logic [1:0]  win_sel,
  input  logic [8:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic        win_ack,
  output logic [63:0] win_rdata,
  output logic        init_done,
  input  logic        cnt_clear,
  output logic [31:0] cnt_pcr_samples,
  output logic [31:0] cnt_pcr_errors
);

  localparam logic [47:0] ABSENCE_LIMIT = 48'd100_000_000;

  localparam logic [1:0] SCAN_IDLE = 2'd0;
  localparam logic [1:0] SCAN_WORD0 = 2'd1;
  localparam logic [1:0] SCAN_WORD1 = 2'd2;
  localparam logic [1:0] SCAN_WAIT = 2'd3;

  logic        state_request;
  logic        state_write;
  logic [7:0]  state_address;
  logic [63:0] state_wdata;
  logic [63:0] state_rdata;
  logic        histogram_request;
  logic        histogram_write;
  logic [7:0]  histogram_address;
  logic [63:0] histogram_wdata;
  logic [63:0] histogram_wmask;
  logic [63:0] histogram_rdata;

  // table clear after reset
  logic       clear_active_q;
  logic [7:0] clear_address_q;
  logic       clear_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active_q <= 1'b1;
      init_done      <= 1'b0;
    end else if (clear_active_q && clear_address_q == 8'hFF) begin
      clear_active_q <= 1'b0;
      init_done      <= 1'b1;
    end
  end

  tsa_clock_gate u_gate_clear (
    .clk     (clk),
    .enable  (clear_active_q),
    .test_en (scan_en),
    .gclk    (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address_q <= '0;
    end else begin
      clear_address_q <= clear_address_q + 8'd1;
    end
  end

  // packet capture
  logic        pending_q;
  logic        lookup_done_q;
  logic        sample_done_q;
  logic [5:0]  program_q;
  logic        fresh_q;
  logic        fresh_load_q;
  logic [3:0]  header_tag_q;
  logic [12:0] header_pid_q;
  logic [41:0] sample_value_q;
  logic [47:0] sample_time_q;
  logic        sample_disc_q;
  logic        lookup_ok;
  logic        lookup_ready;
  logic        sample_load;
  logic        loop_idle;
  logic        loop_start;
  logic [5:0]  start_program;
  logic        header_load;
  logic        header_clk;
  logic        sample_clk;

  assign lookup_ok = lk_valid & ~lk_refused & lk_prog_valid;

  assign lookup_ready = lookup_done_q | (pending_q & lookup_ok);

  assign sample_load = pending_q & ~sample_done_q & pcr_valid;

  assign loop_start = pending_q & lookup_ready & (sample_done_q | pcr_valid) & loop_idle & ~clear_active_q;

  assign start_program = lookup_done_q ? program_q : lk_prog;

  assign header_load = hdr_valid & hdr_pcr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      lookup_done_q <= 1'b0;
      sample_done_q <= 1'b0;
      program_q     <= '0;
    end else if (hdr_valid) begin
      pending_q     <= hdr_pcr & cfg_pcr_enable;
      lookup_done_q <= 1'b0;
      sample_done_q <= 1'b0;
    end else begin
      if (loop_start | pcr_drop | (pending_q & lk_valid & ~lookup_ok)) begin
        pending_q <= 1'b0;
      end
      if (pending_q & lookup_ok) begin
        lookup_done_q <= 1'b1;
        program_q     <= lk_prog;
      end
      if (sample_load) begin
        sample_done_q <= 1'b1;
      end
    end
  end

  // the lookup gives the stale mark a cycle after the program, well before the loop reads word 0 at P+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_load_q <= 1'b0;
      fresh_q      <= 1'b0;
    end else begin
      fresh_load_q <= ~hdr_valid & pending_q & lookup_ok;
      if (fresh_load_q) begin
        fresh_q <= lk_prog_fresh;
      end
    end
  end

  tsa_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (header_load),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_tag_q <= '0;
      header_pid_q <= '0;
    end else begin
      header_tag_q <= hdr_tag;
      header_pid_q <= hdr_pid;
    end
  end

  tsa_clock_gate u_gate_sample (
    .clk     (clk),
    .enable  (sample_load),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_value_q <= '0;
      sample_time_q  <= '0;
      sample_disc_q  <= 1'b0;
    end else begin
      sample_value_q <= pcr_value;
      sample_time_q  <= pcr_time[63:16];
      sample_disc_q  <= pcr_disc;
    end
  end

  // loop steps, counted from the cycle after the first state read
  logic [4:0] loop_step_q;
  logic       loop_read;
  logic       loop_write;
  logic [1:0] loop_word;
  logic       loop_result;

  assign loop_idle = loop_step_q == 5'd0;

  assign loop_read = loop_start | ((loop_step_q >= 5'd1) & (loop_step_q <= 5'd3));

  assign loop_write = loop_step_q >= 5'd13;

  assign loop_result = loop_step_q == 5'd13;

  always_comb begin
    case (loop_step_q)
      5'd1: loop_word = 2'd1;
      5'd2: loop_word = 2'd2;
      5'd3: loop_word = 2'd3;
      5'd14: loop_word = 2'd1;
      5'd15: loop_word = 2'd2;
      5'd16: loop_word = 2'd3;
      default: loop_word = 2'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_step_q <= '0;
    end else if (loop_start) begin
      loop_step_q <= 5'd1;
    end else if (loop_step_q == 5'd16) begin
      loop_step_q <= '0;
    end else if (!loop_idle) begin
      loop_step_q <= loop_step_q + 5'd1;
    end
  end

  // loop state words as read
  logic        locked_q;
  logic [41:0] last_value_q;
  logic [47:0] last_time_q;
  logic [31:0] frequency_q;
  logic [31:0] phase_q;
  logic        word0_clk;
  logic        word1_clk;
  logic        word2_clk;

  tsa_clock_gate u_gate_word0 (
    .clk     (clk),
    .enable  (loop_step_q == 5'd3),
    .test_en (scan_en),
    .gclk    (word0_clk)
  );

  always_ff @(posedge word0_clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_q     <= 1'b0;
      last_value_q <= '0;
    end else begin
      locked_q     <= state_rdata[63] & ~fresh_q;
      last_value_q <= state_rdata[41:0];
    end
  end

  tsa_clock_gate u_gate_word1 (
    .clk     (clk),
    .enable  (loop_step_q == 5'd4),
    .test_en (scan_en),
    .gclk    (word1_clk)
  );

  always_ff @(posedge word1_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_time_q <= '0;
    end else begin
      last_time_q <= state_rdata[47:0];
    end
  end

  tsa_clock_gate u_gate_word2 (
    .clk     (clk),
    .enable  (loop_step_q == 5'd5),
    .test_en (scan_en),
    .gclk    (word2_clk)
  );

  always_ff @(posedge word2_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency_q <= '0;
      phase_q     <= '0;
    end else begin
      frequency_q <= state_rdata[63:32];
      phase_q     <= state_rdata[31:0];
    end
  end

  // loop update
  logic [31:0] next_frequency;
  logic [31:0] next_phase;
  logic [31:0] next_drift;
  logic [30:0] phase_error;
  logic [3:0]  histogram_bin;
  logic        histogram_count;
  logic        record_send;
  logic        accuracy_error;
  logic        repetition_error;
  logic        discontinuity_error;
  logic        lock_lost;
  logic        frequency_error;

  tsa_pcr_update u_update (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .start               (loop_step_q == 5'd6),
    .locked              (locked_q),
    .sample_value        (sample_value_q),
    .sample_time         (sample_time_q),
    .sample_disc         (sample_disc_q),
    .last_value          (last_value_q),
    .last_time           (last_time_q),
    .frequency           (frequency_q),
    .phase               (phase_q),
    .next_frequency      (next_frequency),
    .next_phase          (next_phase),
    .next_drift          (next_drift),
    .phase_error         (phase_error),
    .histogram_bin       (histogram_bin),
    .histogram_count     (histogram_count),
    .record_send         (record_send),
    .accuracy_error      (accuracy_error),
    .repetition_error    (repetition_error),
    .discontinuity_error (discontinuity_error),
    .lock_lost           (lock_lost),
    .frequency_error     (frequency_error)
  );

  // the count is taken from the read register, which still holds word 3 because no state read is issued until the loop ends
  logic [31:0] sample_count;

  always_comb begin
    if (!locked_q) begin
      sample_count = 32'd1;
    end else if (state_rdata[31:0] == 32'hFFFF_FFFF) begin
      sample_count = 32'hFFFF_FFFF;
    end else begin
      sample_count = state_rdata[31:0] + 32'd1;
    end
  end

  // histogram bin increment
  logic [15:0] bin_value;
  logic [15:0] bin_next;

  assign bin_value = histogram_rdata[16 * histogram_bin[1:0] +: 16];

  assign bin_next = (bin_value == 16'hFFFF) ? bin_value : bin_value + 16'd1;

  // window access
  logic [2:0] window_pipe_q;
  logic       window_sel_q;
  logic       window_start;

  assign window_start = win_valid & ~(|window_pipe_q) & ~clear_active_q & loop_idle & ~loop_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pipe_q <= '0;
      window_sel_q  <= 1'b0;
    end else begin
      window_pipe_q <= {window_pipe_q[1:0], window_start};
      if (window_start) begin
        window_sel_q <= win_sel[0];
      end
    end
  end

  assign win_ack = window_pipe_q[2];

  assign win_rdata = window_sel_q ? histogram_rdata : state_rdata;

  // absence scan
  logic [4:0]  scan_timer_q;
  logic [1:0]  scan_state_q;
  logic [5:0]  scan_program_q;
  logic [2:0]  scan_word0_pipe_q;
  logic [2:0]  scan_word1_pipe_q;
  logic        scan_locked_q;
  logic        scan_absent_q;
  logic        scan_decide_q;
  logic [47:0] scan_time_q;
  logic        scan_want;
  logic        scan_grant;
  logic        scan_push;
  logic        scan_time_clk;
  logic [63:0] absent_flag_q;
  logic        loop_push;
  logic        record_room;

  assign scan_want = (scan_state_q == SCAN_WORD0) | (scan_state_q == SCAN_WORD1);

  assign scan_grant = scan_want & ~clear_active_q & loop_idle & ~loop_start & ~(window_start & ~win_sel[0]);

  assign scan_push = scan_decide_q & scan_absent_q & ~absent_flag_q[scan_program_q] & cfg_absence_scan & record_room & ~loop_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_timer_q      <= '0;
      scan_state_q      <= SCAN_IDLE;
      scan_program_q    <= '0;
      scan_word0_pipe_q <= '0;
      scan_word1_pipe_q <= '0;
      scan_locked_q     <= 1'b0;
      scan_absent_q     <= 1'b0;
      scan_decide_q     <= 1'b0;
    end else begin
      scan_timer_q      <= scan_timer_q + 5'd1;
      scan_word0_pipe_q <= {scan_word0_pipe_q[1:0], scan_grant & (scan_state_q == SCAN_WORD0)};
      scan_word1_pipe_q <= {scan_word1_pipe_q[1:0], scan_grant & (scan_state_q == SCAN_WORD1)};
      scan_decide_q     <= scan_word1_pipe_q[2];

      if (scan_word0_pipe_q[2]) begin
        scan_locked_q <= state_rdata[63];
      end

      if (scan_word1_pipe_q[2]) begin
        scan_absent_q <= scan_locked_q & ~stale & (scan_time_q - state_rdata[47:0] > ABSENCE_LIMIT);
      end

      case (scan_state_q)
        SCAN_IDLE: begin
          if (scan_timer_q == 5'd31 && cfg_absence_scan && !clear_active_q) begin
            scan_state_q <= SCAN_WORD0;
          end
        end
        SCAN_WORD0: begin
          if (scan_grant) begin
            scan_state_q <= SCAN_WORD1;
          end
        end
        SCAN_WORD1: begin
          if (scan_grant) begin
            scan_state_q <= SCAN_WAIT;
          end
        end
        default: begin
          if (scan_decide_q) begin
            scan_state_q   <= SCAN_IDLE;
            scan_program_q <= scan_program_q + 6'd1;
          end
        end
      endcase
    end
  end

  tsa_clock_gate u_gate_scan_time (
    .clk     (clk),
    .enable  (scan_grant & (scan_state_q == SCAN_WORD1)),
    .test_en (scan_en),
    .gclk    (scan_time_clk)
  );

  always_ff @(posedge scan_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_time_q <= '0;
    end else begin
      scan_time_q <= tod_time[63:16];
    end
  end

  // a released program's old owner is not seen by its new one
  assign stale_program = scan_program_q;

  assign fresh_done = (loop_step_q == 5'd3) & fresh_q;

  assign fresh_program = program_q;

  // per-program flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      absent_flag_q <= '0;
    end else begin
      if (scan_push) begin
        absent_flag_q[scan_program_q] <= 1'b1;
      end
      if (loop_result) begin
        absent_flag_q[program_q] <= 1'b0;
      end
    end
  end

  // state memory
  always_comb begin
    state_request = 1'b0;
    state_write   = 1'b0;
    state_address = {scan_program_q, 1'b0, scan_state_q == SCAN_WORD1};
    state_wdata   = win_wdata;
    if (clear_active_q) begin
      state_request = 1'b1;
      state_write   = 1'b1;
      state_address = clear_address_q;
      state_wdata   = '0;
    end else if (loop_start) begin
      state_request = 1'b1;
      state_address = {start_program, 2'd0};
    end else if (loop_read) begin
      state_request = 1'b1;
      state_address = {program_q, loop_word};
    end else if (loop_write) begin
      state_request = 1'b1;
      state_write   = 1'b1;
      state_address = {program_q, loop_word};
      case (loop_word)
        2'd0: state_wdata = {1'b1, 21'd0, sample_value_q};
        2'd1: state_wdata = {16'd0, sample_time_q};
        2'd2: state_wdata = {next_frequency, next_phase};
        default: state_wdata = {next_drift, sample_count};
      endcase
    end else if (window_start & ~win_sel[0]) begin
      state_request = 1'b1;
      state_write   = win_write;
      state_address = win_addr[7:0];
    end else if (scan_grant) begin
      state_request = 1'b1;
    end
  end

  tsa_sram_256x64 u_pcr_state (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (state_request),
    .write   (state_write),
    .addr    (state_address),
    .wdata   (state_wdata),
    .wmask   ({64{1'b1}}),
    .rdata   (state_rdata)
  );

  // histogram memory
  always_comb begin
    histogram_request = 1'b0;
    histogram_write   = 1'b0;
    histogram_address = {program_q, histogram_bin[3:2]};
    histogram_wdata   = {4{bin_next}};
    for (int lane = 0; lane < 4; lane++) begin
      histogram_wmask[16 * lane +: 16] = {16{histogram_bin[1:0] == 2'(lane)}};
    end
    if (clear_active_q) begin
      histogram_request = 1'b1;
      histogram_write   = 1'b1;
      histogram_address = clear_address_q;
      histogram_wdata   = '0;
      histogram_wmask   = '1;
    end else if (loop_write & fresh_q) begin
      histogram_request = 1'b1;
      histogram_write   = 1'b1;
      histogram_address = {program_q, loop_word};
      histogram_wdata   = '0;
      histogram_wmask   = '1;
    end else if (loop_result & histogram_count) begin
      histogram_request = 1'b1;
    end else if ((loop_step_q == 5'd16) & histogram_count) begin
      histogram_request = 1'b1;
      histogram_write   = 1'b1;
    end else if (window_start & win_sel[0]) begin
      histogram_request = 1'b1;
      histogram_write   = win_write;
      histogram_address = win_addr[7:0];
      histogram_wdata   = win_wdata;
      histogram_wmask   = '1;
    end
  end

  tsa_sram_256x64 u_pcr_hist (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (histogram_request),
    .write   (histogram_write),
    .addr    (histogram_address),
    .wdata   (histogram_wdata),
    .wmask   (histogram_wmask),
    .rdata   (histogram_rdata)
  );

  // records
  logic [63:0] loop_record;
  logic [63:0] scan_record;
  logic [63:0] push_record;
  logic        record_push;
  logic        record_pop;
  logic        head_load;
  logic        spare_load;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        head_clk;
  logic        spare_clk;

  assign loop_push = loop_result & record_send;

  assign loop_record = {4'd6, header_tag_q, header_pid_q, accuracy_error, repetition_error, discontinuity_error, lock_lost, frequency_error, sample_disc_q, program_q, phase_error};

  assign scan_record = {4'd7, 17'd0, 1'b1, 5'd0, scan_program_q, 31'd0};

  // a scan record waits for an empty buffer, which keeps room for the next loop record while the queue takes a record within 24 cycles
  assign record_room = ~pcr_rec_valid;

  assign record_push = loop_push | scan_push;

  assign push_record = loop_push ? loop_record : scan_record;

  assign record_pop = pcr_rec_valid & pcr_rec_ready;

  assign head_load = (record_pop & (spare_valid_q | record_push)) | (~pcr_rec_valid & record_push);

  assign spare_load = record_push & ((record_pop & spare_valid_q) | (~record_pop & pcr_rec_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pcr_rec_valid <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (record_pop & ~spare_valid_q & ~record_push) begin
        pcr_rec_valid <= 1'b0;
      end else if (record_push) begin
        pcr_rec_valid <= 1'b1;
      end
      if (spare_load) begin
        spare_valid_q <= 1'b1;
      end else if (record_pop) begin
        spare_valid_q <= 1'b0;
      end
    end
  end

  tsa_clock_gate u_gate_head (
    .clk     (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      pcr_rec_data <= '0;
    end else if (record_pop & spare_valid_q) begin
      pcr_rec_data <= spare_data_q;
    end else begin
      pcr_rec_data <= push_record;
    end
  end

  tsa_clock_gate u_gate_spare (
    .clk     (clk),
    .enable  (spare_load),
    .test_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_data_q <= '0;
    end else begin
      spare_data_q <= push_record;
    end
  end

  // counters
  logic samples_load;
  logic errors_load;
  logic samples_clk;
  logic errors_clk;

  assign samples_load = cnt_clear | (loop_result & (cnt_pcr_samples != 32'hFFFF_FFFF));

  assign errors_load = cnt_clear | (loop_result & accuracy_error & (cnt_pcr_errors != 32'hFFFF_FFFF));

  tsa_clock_gate u_gate_samples (
    .clk     (clk),
    .enable  (samples_load),
    .test_en (scan_en),
    .gclk    (samples_clk)
  );

  always_ff @(posedge samples_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_pcr_samples <= '0;
    end else if (cnt_clear) begin
      cnt_pcr_samples <= '0;
    end else begin
      cnt_pcr_samples <= cnt_pcr_samples + 32'd1;
    end
  end

  tsa_clock_gate u_gate_errors (
    .clk     (clk),
    .enable  (errors_load),
    .test_en (scan_en),
    .gclk    (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_pcr_errors <= '0;
    end else if (cnt_clear) begin
      cnt_pcr_errors <= '0;
    end else begin
      cnt_pcr_errors <= cnt_pcr_errors + 32'd1;
    end
  end

endmodule
