module tsa_pid_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hdr_valid,
  input  logic [3:0]  hdr_tag,
  input  logic [12:0] hdr_pid,
  input  logic        hdr_tei,
  input  logic [1:0]  hdr_tsc,
  input  logic [1:0]  hdr_afc,
  input  logic [3:0]  hdr_cc,
  input  logic        hdr_disc,
  input  logic [63:0] hdr_time,
  input  logic        lk_valid,
  input  logic [9:0]  lk_slot,
  input  logic        lk_new,
  input  logic        lk_refused,
  input  logic [63:0] tod_time,
  input  logic        cfg_absence_scan,
  input  logic [23:0] cfg_pid_period,
  input  logic [23:0] cfg_release_time,
  input  logic        place_valid,
  input  logic [9:0]  place_slot,
  input  logic [3:0]  place_tag,
  input  logic [12:0] place_pid,
  output logic        place_done,
  output logic        scan_release,
  output logic        scan_release_absent,
  input  logic        scan_release_done,
  input  logic        seq_busy,
  input  logic        create_valid,
  input  logic [9:0]  create_slot,
  input  logic        notice_valid,
  input  logic [9:0]  notice_slot,
  input  logic [3:0]  notice_tag,
  input  logic [12:0] notice_pid,
  input  logic        notice_absent,
  input  logic        notice_released,
  output logic        notice_taken,
  output logic        chk_rec_valid,
  output logic [63:0] chk_rec_data,
  input  logic        chk_rec_ready,
  input  logic        win_valid,
  input  logic        win_write,
  input  logic [1:0]  win_sel,
  input  logic [8:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic        win_ack,
  output logic [63:0] win_rdata,
  input  logic        cnt_clear,
  output logic [31:0] cnt_cc_errors,
  output logic [31:0] cnt_tei_packets
);

  localparam logic [23:0] PatLimit = 24'd488281;

  // packet stages
  logic [2:1] header_q;
  logic [8:4] packet_q;
  logic       packet_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= '0;
      packet_q <= '0;
    end else begin
      header_q <= {header_q[1], hdr_valid};
      packet_q <= {packet_q[7:4], lk_valid};
    end
  end

  assign packet_busy = lk_valid | (|packet_q);

  // header held for the packet
  logic        header_clk;
  logic [3:0]  held_tag;
  logic [12:0] held_pid;
  logic        held_tei;
  logic        held_scrambled;
  logic        held_payload;
  logic [3:0]  held_cc;
  logic        held_disc;
  logic [23:0] held_arrival;

  tsa_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (hdr_valid),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_tag       <= '0;
      held_pid       <= '0;
      held_tei       <= 1'b0;
      held_scrambled <= 1'b0;
      held_payload   <= 1'b0;
      held_cc        <= '0;
      held_disc      <= 1'b0;
      held_arrival   <= '0;
    end else begin
      held_tag       <= hdr_tag;
      held_pid       <= hdr_pid;
      held_tei       <= hdr_tei;
      held_scrambled <= |hdr_tsc;
      held_payload   <= hdr_afc[0];
      held_cc        <= hdr_cc;
      held_disc      <= hdr_disc;
      held_arrival   <= hdr_time[49:26];
    end
  end

  // lookup result
  logic       slot_clk;
  logic [9:0] slot_q;
  logic       new_q;
  logic       refused_q;
  logic       has_slot;

  tsa_clock_gate u_gate_slot (
    .clk     (clk),
    .enable  (lk_valid),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q    <= '0;
      new_q     <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      slot_q    <= lk_slot;
      new_q     <= lk_new;
      refused_q <= lk_refused;
    end
  end

  assign has_slot = ~refused_q;

  // slot state, cycles 6 to 8
  logic [3:0][63:0] macro_rdata;
  logic [63:0]      bank_lo;
  logic [63:0]      bank_hi;
  logic [63:0]      state_lo;
  logic [63:0]      state_hi;
  logic [3:0]       last_cc;
  logic             duplicate_seen;
  logic [23:0]      last_arrival;
  logic             pid_zero;
  logic             fresh;

  assign bank_lo = slot_q[9] ? macro_rdata[2] : macro_rdata[0];

  assign bank_hi = slot_q[9] ? macro_rdata[3] : macro_rdata[1];

  assign state_lo = new_q ? 64'd0 : bank_lo;

  assign state_hi = new_q ? 64'd0 : bank_hi;

  // the checks of cycle 6 ignore these on a new slot, so they skip the zero mask
  assign last_cc = bank_lo[62:59];

  assign duplicate_seen = bank_lo[58];

  assign last_arrival = bank_lo[56:33];

  assign pid_zero = held_pid == 13'd0;

  // bit 32 of the low word is set by the slot's first packet without TEI and by nothing else, so a slot whose every packet so far carried TEI (a created slot has none) takes its next packet as a new slot's first whatever its counts
  assign fresh = new_q | ~bank_lo[32];

  // continuity and scrambling, cycle 6
  logic       checking;
  logic       cc_check;
  logic       cc_same;
  logic       cc_next;
  logic       update_cc;
  logic       cc_error;
  logic       duplicate;
  logic [3:0] expected_cc;

  assign checking = has_slot & ~held_tei;

  assign cc_check = checking & ~fresh & held_payload & ~held_disc;

  assign cc_same = held_cc == last_cc;

  assign cc_next = held_cc == last_cc + 4'd1;

  assign cc_error = cc_check & (cc_same ? duplicate_seen : ~cc_next);

  assign duplicate = cc_check & cc_same & ~duplicate_seen;

  assign update_cc = checking & (held_payload | fresh);

  always_comb begin
    if (!has_slot) begin
      expected_cc = 4'd0;
    end else if (fresh) begin
      expected_cc = held_cc;
    end else if (held_payload) begin
      expected_cc = last_cc + 4'd1;
    end else begin
      expected_cc = last_cc;
    end
  end

  logic        check_clk;
  logic        cc_error_q;
  logic        duplicate_q;
  logic        scrambled_q;
  logic        scrambled_psi_q;
  logic [3:0]  next_cc_q;
  logic        next_duplicate_q;
  logic [3:0]  expected_cc_q;
  logic        interval_armed_q;
  logic [23:0] elapsed_q;
  logic [31:0] packets_q;

  tsa_clock_gate u_gate_check (
    .clk     (clk),
    .enable  (packet_q[6]),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_error_q       <= 1'b0;
      duplicate_q      <= 1'b0;
      scrambled_q      <= 1'b0;
      scrambled_psi_q  <= 1'b0;
      next_cc_q        <= '0;
      next_duplicate_q <= 1'b0;
      expected_cc_q    <= '0;
      interval_armed_q <= 1'b0;
      elapsed_q        <= '0;
      packets_q        <= '0;
    end else begin
      cc_error_q       <= cc_error;
      duplicate_q      <= duplicate;
      scrambled_q      <= checking & held_scrambled;
      scrambled_psi_q  <= checking & held_scrambled & (held_pid[12:1] == 12'd0);
      next_cc_q        <= update_cc ? held_cc : last_cc;
      next_duplicate_q <= update_cc ? (cc_check & cc_same) : duplicate_seen;
      expected_cc_q    <= expected_cc;
      interval_armed_q <= checking & ~fresh;
      elapsed_q        <= held_arrival - last_arrival;
      packets_q        <= (&state_lo[31:0]) ? state_lo[31:0] : state_lo[31:0] + 32'd1;
    end
  end

  // interval, cycle 7
  logic [23:0] interval_limit;
  logic        interval_error_q;

  assign interval_limit = pid_zero ? PatLimit : cfg_pid_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_error_q <= 1'b0;
    end else if (packet_q[7]) begin
      interval_error_q <= interval_armed_q & (|interval_limit) & (elapsed_q > interval_limit);
    end
  end

  // write-back and verdict, cycle 8
  logic        write_back;
  logic [63:0] write_lo;
  logic [63:0] write_hi;
  logic        verdict_send;
  logic [42:0] verdict;

  function automatic logic [15:0] bump(input logic [15:0] value, input logic step);
    bump = (step & ~&value) ? value + 16'd1 : value;
  endfunction

  assign write_back = packet_q[8] & has_slot;

  assign write_lo = held_tei ? {state_lo[63:32], packets_q} : {1'b1, next_cc_q, next_duplicate_q, 1'b0, held_arrival, 1'b1, packets_q};

  assign write_hi = {bump(state_hi[63:48], cc_error_q), bump(state_hi[47:32], held_tei), bump(state_hi[31:16], scrambled_q), bump(state_hi[15:0], interval_error_q)};

  assign verdict_send = packet_q[8] & (has_slot ? (new_q | cc_error_q | held_tei | scrambled_psi_q | interval_error_q) : held_tei);

  // buffered record holds kind, tag, pid, flags, counters and slot
  assign verdict = {1'b0, held_tag, held_pid, new_q, cc_error_q, duplicate_q, held_tei, scrambled_psi_q, interval_error_q, refused_q, expected_cc_q, held_cc, has_slot ? slot_q : 10'd0};

  // unit counters
  logic cc_count_clk;
  logic tei_count_clk;
  logic count_cc;
  logic count_tei;

  assign count_cc = packet_q[8] & cc_error_q;

  assign count_tei = packet_q[8] & held_tei;

  tsa_clock_gate u_gate_cc_count (
    .clk     (clk),
    .enable  (count_cc | cnt_clear),
    .test_en (scan_en),
    .gclk    (cc_count_clk)
  );

  always_ff @(posedge cc_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_cc_errors <= '0;
    end else if (cnt_clear) begin
      cnt_cc_errors <= {31'd0, count_cc};
    end else if (!(&cnt_cc_errors)) begin
      cnt_cc_errors <= cnt_cc_errors + 32'd1;
    end
  end

  tsa_clock_gate u_gate_tei_count (
    .clk     (clk),
    .enable  (count_tei | cnt_clear),
    .test_en (scan_en),
    .gclk    (tei_count_clk)
  );

  always_ff @(posedge tei_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_tei_packets <= '0;
    end else if (cnt_clear) begin
      cnt_tei_packets <= {31'd0, count_tei};
    end else if (!(&cnt_tei_packets)) begin
      cnt_tei_packets <= cnt_tei_packets + 32'd1;
    end
  end

  // absence scan
  logic [23:0] now_q;
  logic [4:0]  scan_timer_q;
  logic        scan_due_q;
  logic        scan_start;
  logic [4:1]  scan_q;
  logic        buffer_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now_q <= '0;
      scan_timer_q <= '0;
    end else begin
      now_q <= tod_time[49:26];
      scan_timer_q <= scan_timer_q + 5'd1;
    end
  end

  // a step uses the bank at k and k+3 and must miss each packet's read at h+3 and write-back at h+8, which holds when no header came from k-8 to k
  assign scan_start = scan_due_q & cfg_absence_scan & place_valid & buffer_empty & ~(|scan_q) & ~scan_release & ~seq_busy & ~hdr_valid & ~(|header_q) & ~packet_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_due_q <= 1'b0;
      scan_q <= '0;
    end else begin
      if (!cfg_absence_scan) begin
        scan_due_q <= 1'b0;
      end else if (&scan_timer_q) begin
        scan_due_q <= 1'b1;
      end else if (scan_start) begin
        scan_due_q <= 1'b0;
      end
      scan_q <= {scan_q[3:1], scan_start};
    end
  end

  // arrival windows of the step, set up before the read data lands
  logic        floor_clk;
  logic [23:0] scan_now_q;
  logic [23:0] pat_floor_q;
  logic [23:0] period_floor_q;
  logic        pat_wrap_q;
  logic        period_wrap_q;
  logic        period_on_q;
  logic [23:0] release_floor_q;
  logic        release_wrap_q;
  logic        release_on_q;

  tsa_clock_gate u_gate_floor (
    .clk     (clk),
    .enable  (scan_q[2]),
    .test_en (scan_en),
    .gclk    (floor_clk)
  );

  always_ff @(posedge floor_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_now_q      <= '0;
      pat_floor_q     <= '0;
      period_floor_q  <= '0;
      pat_wrap_q      <= 1'b0;
      period_wrap_q   <= 1'b0;
      period_on_q     <= 1'b0;
      release_floor_q <= '0;
      release_wrap_q  <= 1'b0;
      release_on_q    <= 1'b0;
    end else begin
      scan_now_q      <= now_q;
      pat_floor_q     <= now_q - PatLimit;
      period_floor_q  <= now_q - cfg_pid_period;
      pat_wrap_q      <= now_q < PatLimit;
      period_wrap_q   <= now_q < cfg_pid_period;
      period_on_q     <= |cfg_pid_period;
      release_floor_q <= now_q - cfg_release_time;
      release_wrap_q  <= now_q < cfg_release_time;
      release_on_q    <= |cfg_release_time;
    end
  end

  // a slot is present while its last arrival lies in [now - limit, now], modulo 2^24
  logic [63:0] scan_lo;
  logic [23:0] scan_arrival;
  logic        after_pat_floor;
  logic        after_period_floor;
  logic        after_release_floor;
  logic        before_now;
  logic        within_pat;
  logic        within_period;
  logic        within_release;
  logic        scan_pid_zero;
  logic        scan_found;
  logic        release_due;
  logic        found_q;
  logic        due_q;
  logic        scan_push;
  logic [42:0] absence;
  logic [42:0] notice;

  assign scan_lo = place_slot[9] ? macro_rdata[2] : macro_rdata[0];

  assign scan_arrival = scan_lo[56:33];

  // the scanned entry's own PID chooses the limit
  assign scan_pid_zero = place_pid == 13'd0;

  assign after_pat_floor = scan_arrival >= pat_floor_q;

  assign after_period_floor = scan_arrival >= period_floor_q;

  assign after_release_floor = scan_arrival >= release_floor_q;

  assign before_now = scan_arrival <= scan_now_q;

  assign within_pat = pat_wrap_q ? (after_pat_floor | before_now) : (after_pat_floor & before_now);

  assign within_period = period_wrap_q ? (after_period_floor | before_now) : (after_period_floor & before_now);

  assign within_release = release_wrap_q ? (after_release_floor | before_now) : (after_release_floor & before_now);

  assign scan_found = scan_q[3] & scan_lo[63] & ~scan_lo[57] & (scan_pid_zero ? ~within_pat : (period_on_q & ~within_period));

  assign release_due = scan_q[3] & scan_lo[63] & release_on_q & ~within_release;

  // the step's decision is acted on a cycle later, after the absent bit is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_q <= 1'b0;
      due_q   <= 1'b0;
    end else begin
      found_q <= scan_found;
      due_q   <= release_due;
    end
  end

  // a slot due for release gets its record from the lookup once the release is done or refused
  assign scan_push = scan_q[4] & found_q & ~due_q;

  assign place_done = scan_q[4] & ~due_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_release        <= 1'b0;
      scan_release_absent <= 1'b0;
    end else if (scan_q[4] & due_q) begin
      scan_release        <= 1'b1;
      scan_release_absent <= found_q;
    end else if (scan_release_done) begin
      scan_release        <= 1'b0;
    end
  end

  assign absence = {1'b1, place_tag, place_pid, 1'b1, 1'b0, 13'd0, place_slot};

  assign notice = {1'b1, notice_tag, notice_pid, notice_absent, notice_released, 13'd0, notice_slot};

  // record buffer, two entries
  logic        push;
  logic [42:0] push_record;
  logic        pop;
  logic        head_clk;
  logic        tail_clk;
  logic        head_load;
  logic        tail_load;
  logic        tail_valid_q;
  logic [42:0] head_q;
  logic [42:0] tail_q;

  // a notice, like an absence record, goes only into an empty buffer so that the next verdict finds room
  assign notice_taken = notice_valid & buffer_empty & ~verdict_send & ~(|scan_q) & ~scan_start;

  assign push = verdict_send | scan_push | notice_taken;

  always_comb begin
    if (verdict_send) begin
      push_record = verdict;
    end else if (scan_push) begin
      push_record = absence;
    end else begin
      push_record = notice;
    end
  end

  assign pop = chk_rec_valid & chk_rec_ready;

  assign buffer_empty = ~chk_rec_valid;

  assign head_load = (~chk_rec_valid & push) | (pop & (tail_valid_q | push));

  assign tail_load = push & chk_rec_valid & (tail_valid_q == pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_rec_valid <= 1'b0;
      tail_valid_q  <= 1'b0;
    end else begin
      chk_rec_valid <= push | tail_valid_q | (chk_rec_valid & ~pop);
      tail_valid_q  <= chk_rec_valid & (tail_valid_q ? (~pop | push) : (~pop & push));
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
      head_q <= '0;
    end else begin
      head_q <= tail_valid_q ? tail_q : push_record;
    end
  end

  tsa_clock_gate u_gate_tail (
    .clk     (clk),
    .enable  (tail_load),
    .test_en (scan_en),
    .gclk    (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else begin
      tail_q <= push_record;
    end
  end

  assign chk_rec_data = {1'b0, head_q[42], ~head_q[42], ~head_q[42], head_q[41:10], 2'd0, head_q[9:0], 16'd0};

  // memory window
  logic       window_go;
  logic       window_busy_q;
  logic [3:1] window_read_q;
  logic [1:0] window_sel_q;
  logic       window_clk;

  assign window_go = win_valid & ~window_busy_q & ~packet_busy & ~create_valid & ~scan_start & ~scan_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy_q <= 1'b0;
      window_read_q <= '0;
      window_sel_q  <= '0;
      win_ack       <= 1'b0;
    end else begin
      if (window_go) begin
        window_busy_q <= 1'b1;
      end else if (win_ack) begin
        window_busy_q <= 1'b0;
      end
      window_read_q <= {window_read_q[2:1], window_go & ~win_write};
      if (window_go) begin
        window_sel_q <= win_sel;
      end
      win_ack <= (window_go & win_write) | window_read_q[3];
    end
  end

  tsa_clock_gate u_gate_window (
    .clk     (clk),
    .enable  (window_read_q[3]),
    .test_en (scan_en),
    .gclk    (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_rdata <= '0;
    end else begin
      win_rdata <= macro_rdata[window_sel_q];
    end
  end

  // bank access, macro m is bank m[1] and word half m[0]
  logic [3:0]       macro_req;
  logic [3:0]       macro_write;
  logic [3:0][8:0]  macro_addr;
  logic [3:0][63:0] macro_wdata;
  logic [3:0][63:0] macro_wmask;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_req[m] = 1'b0;
      macro_write[m] = 1'b0;
      macro_addr[m] = win_addr;
      macro_wdata[m] = win_wdata;
      macro_wmask[m] = '1;
      if (lk_valid) begin
        macro_req[m] = 1'b1;
        macro_addr[m] = lk_slot[8:0];
      end else if (write_back) begin
        macro_req[m] = slot_q[9] == m[1];
        macro_write[m] = 1'b1;
        macro_addr[m] = slot_q[8:0];
        macro_wdata[m] = m[0] ? write_hi : write_lo;
      end else if (create_valid) begin
        macro_req[m] = create_slot[9] == m[1];
        macro_write[m] = 1'b1;
        macro_addr[m] = create_slot[8:0];
        macro_wdata[m] = m[0] ? 64'd0 : {1'b1, 6'd0, now_q, 1'b0, 32'd0};
      end else if (scan_start) begin
        macro_req[m] = ~m[0] & (place_slot[9] == m[1]);
        macro_addr[m] = place_slot[8:0];
      end else if (scan_q[3]) begin
        macro_req[m] = ~m[0] & (place_slot[9] == m[1]);
        macro_write[m] = 1'b1;
        macro_addr[m] = place_slot[8:0];
        macro_wdata[m] = {6'd0, 1'b1, 57'd0};
        macro_wmask[m] = {6'd0, scan_found, 57'd0};
      end else if (window_go) begin
        macro_req[m] = win_sel == m[1:0];
        macro_write[m] = win_write;
      end
    end
  end

  tsa_sram_512x64 u_check_bank0_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (macro_req[0]),
    .write   (macro_write[0]),
    .addr    (macro_addr[0]),
    .wdata   (macro_wdata[0]),
    .wmask   (macro_wmask[0]),
    .rdata   (macro_rdata[0])
  );

  tsa_sram_512x64 u_check_bank0_hi (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (macro_req[1]),
    .write   (macro_write[1]),
    .addr    (macro_addr[1]),
    .wdata   (macro_wdata[1]),
    .wmask   (macro_wmask[1]),
    .rdata   (macro_rdata[1])
  );

  tsa_sram_512x64 u_check_bank1_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (macro_req[2]),
    .write   (macro_write[2]),
    .addr    (macro_addr[2]),
    .wdata   (macro_wdata[2]),
    .wmask   (macro_wmask[2]),
    .rdata   (macro_rdata[2])
  );

  tsa_sram_512x64 u_check_bank1_hi (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (macro_req[3]),
    .write   (macro_write[3]),
    .addr    (macro_addr[3]),
    .wdata   (macro_wdata[3]),
    .wmask   (macro_wmask[3]),
    .rdata   (macro_rdata[3])
  );

endmodule
