module tsa_pid_lookup (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             hdr_valid,
  input  logic [3:0]       hdr_tag,
  input  logic [12:0]      hdr_pid,
  input  logic             hdr_tei,
  input  logic             hdr_pcr,
  output logic             lk_valid,
  output logic [9:0]       lk_slot,
  output logic             lk_new,
  output logic             lk_refused,
  output logic             lk_prog_valid,
  output logic [5:0]       lk_prog,
  output logic             lk_prog_fresh,
  output logic             lk_rec_valid,
  output logic [63:0]      lk_rec_data,
  input  logic             lk_rec_ready,
  input  logic             cfg_absence_scan,
  input  logic [15:0]      cfg_streams,
  input  logic [7:0][17:0] cfg_mandatory,
  input  logic             cfg_apply,
  input  logic             pid_release_valid,
  input  logic [16:0]      pid_release_key,
  output logic             pid_release_ack,
  output logic             pid_release_error,
  output logic             place_valid,
  output logic [9:0]       place_slot,
  output logic [3:0]       place_tag,
  output logic [12:0]      place_pid,
  input  logic             place_done,
  input  logic             scan_release,
  input  logic             scan_release_absent,
  output logic             scan_release_done,
  output logic             seq_busy,
  output logic             create_valid,
  output logic [9:0]       create_slot,
  output logic             notice_valid,
  output logic [9:0]       notice_slot,
  output logic [3:0]       notice_tag,
  output logic [12:0]      notice_pid,
  output logic             notice_absent,
  output logic             notice_released,
  input  logic             notice_taken,
  input  logic             fresh_done,
  input  logic [5:0]       fresh_program,
  input  logic [5:0]       stale_program,
  output logic             stale,
  input  logic             win_valid,
  input  logic             win_write,
  input  logic [1:0]       win_sel,
  input  logic [8:0]       win_addr,
  input  logic [63:0]      win_wdata,
  output logic             win_ack,
  output logic [63:0]      win_rdata,
  output logic             init_done,
  input  logic             cnt_clear,
  output logic [31:0]      cnt_refused,
  output logic [31:0]      cnt_slots_used,
  output logic [31:0]      cnt_programs_used
);

  localparam logic [8:0]  HashWay0 = 9'h1A7;
  localparam logic [8:0]  HashWay1 = 9'h0D3;
  localparam logic [16:0] RecordGap = 17'd117500;
  localparam logic [4:0]  LastSource = 5'd23;

  // sequencer key and operation
  logic        seq_loaded_q;
  logic [16:0] seq_key_q;
  logic [9:0]  seq_slot_q;
  logic        seq_create_q;
  logic        seq_command_q;
  logic        seq_scan_q;
  logic        seq_absent_q;
  logic        seq_start;
  logic [4:1]  op_q;

  // key hash, cycle 0; a sequencer operation borrows it in a cycle without a header
  logic [7:0] key_high;
  logic [8:0] key_low;
  logic [8:0] product0;
  logic [8:0] product1;
  logic [8:0] bucket0;
  logic [8:0] bucket1;

  assign key_high = hdr_valid ? {hdr_tag, hdr_pid[12:9]} : seq_key_q[16:9];

  assign key_low = hdr_valid ? hdr_pid[8:0] : seq_key_q[8:0];

  assign product0 = {1'b0, key_high} * HashWay0;

  assign product1 = {1'b0, key_high} * HashWay1;

  assign bucket0 = key_low ^ product0;

  assign bucket1 = key_low ^ product1;

  // packet stages
  logic [4:1] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[3:1], hdr_valid};
    end
  end

  // header held for the packet or the operation
  logic       header_clk;
  logic [7:0] held_key_high;
  logic [8:0] held_key_low;
  logic [8:0] held_bucket0;
  logic [8:0] held_bucket1;
  logic       held_tei;
  logic       held_pcr;

  tsa_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (hdr_valid | seq_start),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_key_high <= '0;
      held_key_low  <= '0;
      held_bucket0  <= '0;
      held_bucket1  <= '0;
      held_tei      <= 1'b0;
      held_pcr      <= 1'b0;
    end else begin
      held_key_high <= key_high;
      held_key_low  <= key_low;
      held_bucket0  <= bucket0;
      held_bucket1  <= bucket1;
      held_tei      <= hdr_valid & hdr_tei;
      held_pcr      <= hdr_valid & hdr_pcr;
    end
  end

  // bucket compare, cycle 3
  logic [63:0]      way0_rdata;
  logic [63:0]      way1_rdata;
  logic [3:0][31:0] entry;
  logic [3:0]       entry_valid;
  logic [3:0]       entry_hit;
  logic [3:0]       hit_first;
  logic             hit;
  logic [9:0]       hit_slot;
  logic             hit_program_valid;
  logic [5:0]       hit_program;
  logic             hit_way;
  logic             hit_half;

  assign entry = {way1_rdata, way0_rdata};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_valid[i] = entry[i][31];
      entry_hit[i] = entry[i][31] & (entry[i][30:23] == held_key_high);
    end
  end

  assign hit_first[0] = entry_hit[0];

  assign hit_first[1] = entry_hit[1] & ~entry_hit[0];

  assign hit_first[2] = entry_hit[2] & ~|entry_hit[1:0];

  assign hit_first[3] = entry_hit[3] & ~|entry_hit[2:0];

  assign hit = |entry_hit;

  always_comb begin
    hit_slot = '0;
    hit_program_valid = 1'b0;
    hit_program = '0;
    for (int i = 0; i < 4; i++) begin
      hit_slot = hit_slot | ({10{hit_first[i]}} & entry[i][22:13]);
      hit_program_valid = hit_program_valid | (hit_first[i] & entry[i][12]);
      hit_program = hit_program | ({6{hit_first[i]}} & entry[i][11:6]);
    end
  end

  assign hit_way = hit_first[2] | hit_first[3];

  assign hit_half = hit_first[1] | hit_first[3];

  // free slots: a stack of released slots, then the never-used counter
  logic [10:0]      slot_count_q;
  logic [4:0]       free_count_q;
  logic [15:0][9:0] free_slot;
  logic [4:0]       free_top;
  logic             list_empty;
  logic             list_full;
  logic [9:0]       next_slot;

  assign free_top = free_count_q - 5'd1;

  assign list_empty = free_count_q == 5'd0;

  assign list_full = free_count_q[4];

  assign next_slot = list_empty ? slot_count_q[9:0] : free_slot[free_top[3:0]];

  // free programs, lowest first; the mask changes at least four cycles before a packet's compare
  logic [63:0] free_program_q;
  logic [63:0] stale_q;
  logic [5:0]  lowest_free;
  logic [5:0]  next_program_q;

  always_comb begin
    lowest_free = '0;
    for (int i = 63; i >= 0; i--) begin
      if (free_program_q[i]) begin
        lowest_free = 6'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_program_q <= '0;
    end else begin
      next_program_q <= lowest_free;
    end
  end

  // placement of a miss
  logic [1:0]  way0_count;
  logic [1:0]  way1_count;
  logic        place_way;
  logic        place_half;
  logic        place_full;
  logic        slots_full;
  logic        programs_full;
  logic        take;
  logic        no_slot;
  logic        no_place;
  logic        want_program;
  logic        assign_program;
  logic        no_program;
  logic        refusal;
  logic [2:0]  refusal_flags;

  assign way0_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  assign way1_count = {1'b0, entry_valid[2]} + {1'b0, entry_valid[3]};

  assign place_way = way1_count < way0_count;

  assign place_half = place_way ? entry_valid[2] : entry_valid[0];

  assign place_full = &entry_valid;

  assign slots_full = list_empty & slot_count_q[10];

  assign programs_full = ~|free_program_q;

  assign take = ~hit & ~held_tei & ~slots_full & ~place_full;

  assign no_slot = ~hit & ~held_tei & slots_full;

  assign no_place = ~hit & ~held_tei & place_full;

  assign want_program = held_pcr & ~held_tei & (hit | take) & ~hit_program_valid;

  assign assign_program = want_program & ~programs_full;

  assign no_program = want_program & programs_full;

  // lookup result
  assign lk_valid = stage_q[3];

  assign lk_slot = hit_slot | ({10{take}} & next_slot);

  assign lk_new = stage_q[3] & take;

  assign lk_refused = stage_q[3] & ~hit & (held_tei | slots_full | place_full);

  assign lk_prog_valid = stage_q[3] & held_pcr & ~held_tei & (hit_program_valid | assign_program);

  assign lk_prog = hit_program_valid ? hit_program : next_program_q;

  // a cycle after the result, from the registered program
  assign lk_prog_fresh = stale_q[update_program_q];

  // mandatory keys, for a release
  logic       seq_mandatory;
  logic [7:0] mandatory_match;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      mandatory_match[n] = cfg_mandatory[n][17] & (cfg_mandatory[n][16:0] == seq_key_q);
    end
  end

  assign seq_mandatory = cfg_streams[seq_key_q[16:13]] & ((seq_key_q[12:0] == 13'd0) | (|mandatory_match));

  logic release_ok;

  assign release_ok = hit & ~seq_mandatory & ~list_full & (~seq_scan_q | (hit_slot == seq_slot_q));

  // results registered in cycle 3, written in cycle 4
  logic        result_clk;
  logic        update_q;
  logic        update_valid_q;
  logic        update_way_q;
  logic        update_half_q;
  logic [9:0]  update_slot_q;
  logic        update_program_valid_q;
  logic [5:0]  update_program_q;
  logic        seq_take_q;
  logic        seq_release_q;
  logic        seq_refuse_q;
  logic [1:0]  seq_flags_q;
  logic        seq_commit;
  logic        seq_take_now;
  logic        seq_release_now;
  logic        update_now;
  logic [8:0]  update_bucket;
  logic [31:0] update_entry;

  tsa_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (stage_q[3] | op_q[3]),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q               <= 1'b0;
      update_valid_q         <= 1'b0;
      update_way_q           <= 1'b0;
      update_half_q          <= 1'b0;
      update_slot_q          <= '0;
      update_program_valid_q <= 1'b0;
      update_program_q       <= '0;
      seq_take_q             <= 1'b0;
      seq_release_q          <= 1'b0;
      seq_refuse_q           <= 1'b0;
      seq_flags_q            <= '0;
    end else if (op_q[3]) begin
      update_q               <= seq_create_q ? take : release_ok;
      update_valid_q         <= seq_create_q;
      update_way_q           <= hit ? hit_way : place_way;
      update_half_q          <= hit ? hit_half : place_half;
      update_slot_q          <= lk_slot;
      update_program_valid_q <= hit_program_valid;
      update_program_q       <= hit_program;
      seq_take_q             <= seq_create_q & take;
      seq_release_q          <= ~seq_create_q & release_ok;
      seq_refuse_q           <= seq_create_q & (no_slot | no_place);
      seq_flags_q            <= {no_slot, no_place};
    end else begin
      update_q               <= take | assign_program;
      update_valid_q         <= 1'b1;
      update_way_q           <= hit ? hit_way : place_way;
      update_half_q          <= hit ? hit_half : place_half;
      update_slot_q          <= lk_slot;
      update_program_valid_q <= hit_program_valid | assign_program;
      update_program_q       <= lk_prog;
      seq_take_q             <= 1'b0;
      seq_release_q          <= 1'b0;
      seq_refuse_q           <= 1'b0;
      seq_flags_q            <= '0;
    end
  end

  // a header in cycles k+1 to k+4 cancels the operation before it changes anything
  assign seq_commit = op_q[4] & ~hdr_valid;

  assign seq_take_now = seq_commit & seq_take_q;

  assign seq_release_now = seq_commit & seq_release_q;

  assign update_now = update_q & (stage_q[4] | seq_commit);

  assign update_bucket = update_way_q ? held_bucket1 : held_bucket0;

  assign update_entry = update_valid_q ? {1'b1, held_key_high, update_slot_q, update_program_valid_q, update_program_q, 6'd0} : 32'd0;

  // slot allocation
  logic taken_now;
  logic counter_clk;

  assign taken_now = lk_new | seq_take_now;

  tsa_clock_gate u_gate_slot (
    .clk     (clk),
    .enable  (taken_now & list_empty),
    .test_en (scan_en),
    .gclk    (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_q <= '0;
    end else begin
      slot_count_q <= slot_count_q + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count_q <= '0;
    end else if (seq_release_now) begin
      free_count_q <= free_count_q + 5'd1;
    end else if (taken_now & ~list_empty) begin
      free_count_q <= free_top;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_free
    logic       gclk_free;
    logic [9:0] slot_q;

    tsa_clock_gate u_gate_free (
      .clk     (clk),
      .enable  (seq_release_now & (free_count_q[3:0] == 4'(i))),
      .test_en (scan_en),
      .gclk    (gclk_free)
    );

    always_ff @(posedge gclk_free or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= update_slot_q;
      end
    end

    assign free_slot[i] = slot_q;
  end

  assign cnt_slots_used = {21'd0, slot_count_q - {6'd0, free_count_q}};

  // program allocation and release
  logic       program_take;
  logic       program_free;
  logic [6:0] programs_used_q;

  assign program_take = stage_q[3] & assign_program;

  assign program_free = seq_release_now & update_program_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_program_q  <= '1;
      stale_q         <= '0;
      programs_used_q <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (program_free & (update_program_q == 6'(i))) begin
          free_program_q[i] <= 1'b1;
          stale_q[i]        <= 1'b1;
        end else begin
          if (program_take & (next_program_q == 6'(i))) begin
            free_program_q[i] <= 1'b0;
          end
          // a loop of the old owner may report after the release; the program stays stale while free
          if (fresh_done & (fresh_program == 6'(i)) & ~free_program_q[i]) begin
            stale_q[i] <= 1'b0;
          end
        end
      end
      if (program_take) begin
        programs_used_q <= programs_used_q + 7'd1;
      end else if (program_free) begin
        programs_used_q <= programs_used_q - 7'd1;
      end
    end
  end

  assign cnt_programs_used = {25'd0, programs_used_q};

  assign stale = stale_q[stale_program];

  // creation walks the PAT of each stream, then the mandatory entries
  logic        create_run_q;
  logic [4:0]  source_q;
  logic [17:0] source_entry;
  logic        source_in_force;
  logic [16:0] source_key;
  logic        create_request;
  logic        seq_pick;
  logic        pick_create;
  logic        pick_command;
  logic        pick_scan;

  assign source_entry = cfg_mandatory[source_q[2:0]];

  assign source_in_force = source_q[4] ? (source_entry[17] & cfg_streams[source_entry[16:13]]) : cfg_streams[source_q[3:0]];

  assign source_key = source_q[4] ? source_entry[16:0] : {source_q[3:0], 13'd0};

  assign create_request = create_run_q & source_in_force;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      create_run_q <= 1'b1;
      source_q     <= '0;
    end else if (cfg_apply) begin
      create_run_q <= 1'b1;
      source_q     <= '0;
    end else if (create_run_q & init_done & (~source_in_force | pick_create)) begin
      create_run_q <= source_q != LastSource;
      source_q     <= source_q + 5'd1;
    end
  end

  // sequencer: creation first, then a command, then a release asked by the scan
  logic seq_clk;
  logic scan_hold;

  assign seq_pick = ~seq_loaded_q & init_done;

  assign pick_create = seq_pick & create_request;

  assign pick_command = seq_pick & ~create_request & pid_release_valid;

  assign pick_scan = seq_pick & ~create_request & ~pid_release_valid & scan_release;

  // a release waits until its record has gone to the checker
  assign seq_start = seq_loaded_q & ~(|op_q) & ~hdr_valid & ~(|stage_q) & (seq_create_q | ~notice_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_loaded_q <= 1'b0;
      op_q         <= '0;
    end else begin
      if (pick_create | pick_command | pick_scan) begin
        seq_loaded_q <= 1'b1;
      end else if (seq_commit) begin
        seq_loaded_q <= 1'b0;
      end
      if (hdr_valid) begin
        op_q <= '0;
      end else begin
        op_q <= {op_q[3:1], seq_start};
      end
    end
  end

  tsa_clock_gate u_gate_seq (
    .clk     (clk),
    .enable  (pick_create | pick_command | pick_scan),
    .test_en (scan_en),
    .gclk    (seq_clk)
  );

  always_ff @(posedge seq_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_key_q     <= '0;
      seq_slot_q    <= '0;
      seq_create_q  <= 1'b0;
      seq_command_q <= 1'b0;
      seq_scan_q    <= 1'b0;
      seq_absent_q  <= 1'b0;
    end else begin
      seq_create_q  <= pick_create;
      seq_command_q <= pick_command;
      seq_scan_q    <= pick_scan;
      seq_absent_q  <= scan_release_absent;
      seq_slot_q    <= place_slot;
      if (pick_create) begin
        seq_key_q <= source_key;
      end else if (pick_command) begin
        seq_key_q <= pid_release_key;
      end else begin
        seq_key_q <= {place_tag, place_pid};
      end
    end
  end

  assign seq_busy = (|op_q) | create_valid;

  assign pid_release_ack = seq_commit & seq_command_q;

  assign pid_release_error = ~seq_release_q;

  assign scan_release_done = seq_commit & seq_scan_q;

  assign scan_hold = scan_release | seq_scan_q;

  // created slot's checker words, written in cycle k+5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      create_valid    <= 1'b0;
      create_slot     <= '0;
    end else begin
      create_valid <= seq_take_now;
      if (seq_take_now) begin
        create_slot <= update_slot_q;
      end
    end
  end

  // type-4 record handed to the checker
  logic notice_load;
  logic notice_clk;

  assign notice_load = seq_release_now | (seq_commit & seq_scan_q & seq_absent_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_valid <= 1'b0;
    end else if (notice_load) begin
      notice_valid <= 1'b1;
    end else if (notice_taken) begin
      notice_valid <= 1'b0;
    end
  end

  tsa_clock_gate u_gate_notice (
    .clk     (clk),
    .enable  (notice_load),
    .test_en (scan_en),
    .gclk    (notice_clk)
  );

  always_ff @(posedge notice_clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_slot     <= '0;
      notice_tag      <= '0;
      notice_pid      <= '0;
      notice_absent   <= 1'b0;
      notice_released <= 1'b0;
    end else begin
      notice_slot     <= seq_scan_q ? seq_slot_q : update_slot_q;
      notice_tag      <= seq_key_q[16:13];
      notice_pid      <= seq_key_q[12:0];
      notice_absent   <= seq_scan_q & seq_absent_q;
      notice_released <= seq_release_q;
    end
  end

  // refusals since the last record
  logic        gap_clk;
  logic [16:0] gap_count_q;
  logic        record_open;
  logic        make_record;
  logic        pending_clk;
  logic [31:0] pending_count_q;
  logic [2:0]  pending_flags_q;
  logic [31:0] pending_count_next;

  assign refusal = (stage_q[3] & (no_slot | no_place | no_program)) | (seq_commit & seq_refuse_q);

  assign refusal_flags = op_q[4] ? {seq_flags_q, 1'b0} : {no_slot, no_place, no_program};

  assign record_open = gap_count_q == RecordGap;

  assign make_record = refusal & record_open & ~lk_rec_valid;

  assign pending_count_next = (&pending_count_q) ? pending_count_q : pending_count_q + 32'd1;

  tsa_clock_gate u_gate_gap (
    .clk     (clk),
    .enable  (make_record | ~record_open),
    .test_en (scan_en),
    .gclk    (gap_clk)
  );

  // cycles since the last record, open from reset
  always_ff @(posedge gap_clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count_q <= RecordGap;
    end else if (make_record) begin
      gap_count_q <= 17'd1;
    end else begin
      gap_count_q <= gap_count_q + 17'd1;
    end
  end

  tsa_clock_gate u_gate_pending (
    .clk     (clk),
    .enable  (refusal),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count_q <= '0;
      pending_flags_q <= '0;
    end else if (make_record) begin
      pending_count_q <= '0;
      pending_flags_q <= '0;
    end else begin
      pending_count_q <= pending_count_next;
      pending_flags_q <= pending_flags_q | refusal_flags;
    end
  end

  // type-2 record
  logic        record_clk;
  logic [16:0] record_key_q;
  logic [2:0]  record_flags_q;
  logic [31:0] record_count_q;

  tsa_clock_gate u_gate_record (
    .clk     (clk),
    .enable  (make_record),
    .test_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_key_q   <= '0;
      record_flags_q <= '0;
      record_count_q <= '0;
    end else begin
      record_key_q   <= {held_key_high, held_key_low};
      record_flags_q <= pending_flags_q | refusal_flags;
      record_count_q <= pending_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lk_rec_valid <= 1'b0;
    end else if (make_record) begin
      lk_rec_valid <= 1'b1;
    end else if (lk_rec_ready) begin
      lk_rec_valid <= 1'b0;
    end
  end

  assign lk_rec_data = {4'd2, record_key_q, record_flags_q, 8'd0, record_count_q};

  // refused counter
  logic refused_clk;

  tsa_clock_gate u_gate_refused (
    .clk     (clk),
    .enable  (refusal | cnt_clear),
    .test_en (scan_en),
    .gclk    (refused_clk)
  );

  always_ff @(posedge refused_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_refused <= '0;
    end else if (cnt_clear) begin
      cnt_refused <= {31'd0, refusal};
    end else if (!(&cnt_refused)) begin
      cnt_refused <= cnt_refused + 32'd1;
    end
  end

  // table clear after reset
  logic       init_clk;
  logic [8:0] init_word_q;

  tsa_clock_gate u_gate_init (
    .clk     (clk),
    .enable  (~init_done),
    .test_en (scan_en),
    .gclk    (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_word_q <= '0;
    end else begin
      init_word_q <= init_word_q + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else if (&init_word_q) begin
      init_done <= 1'b1;
    end
  end

  // memory window
  logic       window_go;
  logic       window_busy_q;
  logic [3:1] window_read_q;
  logic       window_way_q;
  logic       window_clk;

  assign window_go = win_valid & ~window_busy_q & init_done & ~hdr_valid & ~update_now & ~seq_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_busy_q <= 1'b0;
      window_read_q <= '0;
      window_way_q  <= 1'b0;
      win_ack       <= 1'b0;
    end else begin
      if (window_go) begin
        window_busy_q <= 1'b1;
      end else if (win_ack) begin
        window_busy_q <= 1'b0;
      end
      window_read_q <= {window_read_q[2:1], window_go & ~win_write};
      if (window_go) begin
        window_way_q <= win_sel[0];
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
      win_rdata <= window_way_q ? way1_rdata : way0_rdata;
    end
  end

  // places for the absence scan: word, way, entry
  logic [10:0] place_q;
  logic        walk_fetch_q;
  logic [3:1]  walk_read_q;
  logic        walk_hold_q;
  logic        place_entry_valid_q;
  logic        walk_read;
  logic        walk_advance;
  logic        walk_restart;
  logic        walk_clk;
  logic [31:13] walk_entry;
  logic [8:0]  walk_product0;
  logic [8:0]  walk_product1;

  assign walk_read = walk_fetch_q & cfg_absence_scan & init_done & ~hdr_valid & ~update_now & ~seq_start & ~window_go;

  assign walk_advance = walk_hold_q & (~place_entry_valid_q | place_done | scan_release_done);

  // a release on command may have taken the held place away
  assign walk_restart = seq_release_now & ~scan_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_q      <= '0;
      walk_fetch_q <= 1'b1;
      walk_read_q  <= '0;
      walk_hold_q  <= 1'b0;
    end else begin
      if (walk_advance) begin
        place_q <= place_q + 11'd1;
      end
      if (walk_restart | walk_advance) begin
        walk_fetch_q <= 1'b1;
      end else if (walk_read) begin
        walk_fetch_q <= 1'b0;
      end
      if (walk_restart) begin
        walk_read_q <= '0;
      end else begin
        walk_read_q <= {walk_read_q[2:1], walk_read};
      end
      if (walk_restart | walk_advance) begin
        walk_hold_q <= 1'b0;
      end else if (walk_read_q[3]) begin
        walk_hold_q <= 1'b1;
      end
    end
  end

  always_comb begin
    case (place_q[1:0])
      2'd0: walk_entry = way0_rdata[31:13];
      2'd1: walk_entry = way0_rdata[63:45];
      2'd2: walk_entry = way1_rdata[31:13];
      default: walk_entry = way1_rdata[63:45];
    endcase
  end

  assign walk_product0 = {1'b0, walk_entry[30:23]} * HashWay0;

  assign walk_product1 = {1'b0, walk_entry[30:23]} * HashWay1;

  tsa_clock_gate u_gate_walk (
    .clk     (clk),
    .enable  (walk_read_q[3] & ~walk_restart),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  // the key comes back from the bucket and the entry's key tag
  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      place_entry_valid_q <= 1'b0;
      place_slot          <= '0;
      place_tag           <= '0;
      place_pid           <= '0;
    end else begin
      place_entry_valid_q <= walk_entry[31];
      place_slot          <= walk_entry[22:13];
      place_tag           <= walk_entry[30:27];
      place_pid           <= {walk_entry[26:23], place_q[10:2] ^ (place_q[1] ? walk_product1 : walk_product0)};
    end
  end

  assign place_valid = walk_hold_q & place_entry_valid_q & cfg_absence_scan;

  // way access
  logic [1:0]       way_req;
  logic [1:0]       way_write;
  logic [1:0][8:0]  way_addr;
  logic [1:0][63:0] way_wdata;
  logic [1:0][63:0] way_wmask;
  logic [1:0][8:0]  hash_bucket;

  assign hash_bucket = {bucket1, bucket0};

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_req[w] = 1'b0;
      way_write[w] = 1'b0;
      way_addr[w] = win_addr;
      way_wdata[w] = win_wdata;
      way_wmask[w] = '1;
      if (!init_done) begin
        way_req[w] = 1'b1;
        way_write[w] = 1'b1;
        way_addr[w] = init_word_q;
        way_wdata[w] = '0;
      end else if (hdr_valid) begin
        way_req[w] = 1'b1;
        way_addr[w] = hash_bucket[w];
      end else if (update_now) begin
        way_req[w] = update_way_q == w[0];
        way_write[w] = 1'b1;
        way_addr[w] = update_bucket;
        way_wdata[w] = {update_entry, update_entry};
        way_wmask[w] = update_half_q ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      end else if (seq_start) begin
        way_req[w] = 1'b1;
        way_addr[w] = hash_bucket[w];
      end else if (window_go) begin
        way_req[w] = win_sel[0] == w[0];
        way_write[w] = win_write;
      end else if (walk_read) begin
        way_req[w] = place_q[1] == w[0];
        way_addr[w] = place_q[10:2];
      end
    end
  end

  tsa_sram_512x64 u_lookup_way0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (way_req[0]),
    .write   (way_write[0]),
    .addr    (way_addr[0]),
    .wdata   (way_wdata[0]),
    .wmask   (way_wmask[0]),
    .rdata   (way0_rdata)
  );

  tsa_sram_512x64 u_lookup_way1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (way_req[1]),
    .write   (way_write[1]),
    .addr    (way_addr[1]),
    .wdata   (way_wdata[1]),
    .wmask   (way_wmask[1]),
    .rdata   (way1_rdata)
  );

endmodule
