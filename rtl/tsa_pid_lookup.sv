module tsa_pid_lookup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hdr_valid,
  input  logic [3:0]  hdr_tag,
  input  logic [12:0] hdr_pid,
  input  logic        hdr_tei,
  input  logic        hdr_pcr,
  output logic        lk_valid,
  output logic [9:0]  lk_slot,
  output logic        lk_new,
  output logic        lk_refused,
  output logic        lk_prog_valid,
  output logic [5:0]  lk_prog,
  output logic        lk_rec_valid,
  output logic [63:0] lk_rec_data,
  input  logic        lk_rec_ready,
  input  logic        win_valid,
  input  logic        win_write,
  input  logic [1:0]  win_sel,
  input  logic [8:0]  win_addr,
  input  logic [63:0] win_wdata,
  output logic        win_ack,
  output logic [63:0] win_rdata,
  output logic        init_done,
  input  logic        cnt_clear,
  output logic [31:0] cnt_refused,
  output logic [31:0] cnt_slots_used,
  output logic [31:0] cnt_programs_used
);

  localparam logic [8:0]  HashWay0 = 9'h1A7;
  localparam logic [8:0]  HashWay1 = 9'h0D3;
  localparam logic [16:0] RecordGap = 17'd117500;

  // key hash, cycle 0
  logic [7:0] key_high;
  logic [8:0] key_low;
  logic [8:0] product0;
  logic [8:0] product1;
  logic [8:0] bucket0;
  logic [8:0] bucket1;

  assign key_high = {hdr_tag, hdr_pid[12:9]};

  assign key_low = hdr_pid[8:0];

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

  // header held for the packet
  logic       header_clk;
  logic [7:0] held_key_high;
  logic [8:0] held_key_low;
  logic [8:0] held_bucket0;
  logic [8:0] held_bucket1;
  logic       held_tei;
  logic       held_pcr;

  tsa_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (hdr_valid),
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
      held_tei      <= hdr_tei;
      held_pcr      <= hdr_pcr;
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

  // placement of a miss
  logic [1:0]  way0_count;
  logic [1:0]  way1_count;
  logic        place_way;
  logic        place_half;
  logic        place_full;
  logic [10:0] slot_count_q;
  logic [6:0]  program_count_q;
  logic        slots_full;
  logic        programs_full;
  logic        take;
  logic        no_slot;
  logic        no_place;
  logic        want_program;
  logic        assign_program;
  logic        no_program;
  logic        refusal;

  assign way0_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  assign way1_count = {1'b0, entry_valid[2]} + {1'b0, entry_valid[3]};

  assign place_way = way1_count < way0_count;

  assign place_half = place_way ? entry_valid[2] : entry_valid[0];

  assign place_full = &entry_valid;

  assign slots_full = slot_count_q[10];

  assign programs_full = program_count_q[6];

  assign take = ~hit & ~held_tei & ~slots_full & ~place_full;

  assign no_slot = ~hit & ~held_tei & slots_full;

  assign no_place = ~hit & ~held_tei & place_full;

  assign want_program = held_pcr & ~held_tei & (hit | take) & ~hit_program_valid;

  assign assign_program = want_program & ~programs_full;

  assign no_program = want_program & programs_full;

  assign refusal = stage_q[3] & (no_slot | no_place | no_program);

  // lookup result
  assign lk_valid = stage_q[3];

  assign lk_slot = hit_slot | ({10{take}} & slot_count_q[9:0]);

  assign lk_new = stage_q[3] & take;

  assign lk_refused = stage_q[3] & ~hit & (held_tei | slots_full | place_full);

  assign lk_prog_valid = stage_q[3] & held_pcr & ~held_tei & (hit_program_valid | assign_program);

  assign lk_prog = hit_program_valid ? hit_program : program_count_q[5:0];

  // entry write-back, cycle 4
  logic        result_clk;
  logic        update_q;
  logic        update_way_q;
  logic        update_half_q;
  logic [9:0]  update_slot_q;
  logic        update_program_valid_q;
  logic [5:0]  update_program_q;
  logic        update_now;
  logic [8:0]  update_bucket;
  logic [31:0] update_entry;

  tsa_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (stage_q[3]),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_q               <= 1'b0;
      update_way_q           <= 1'b0;
      update_half_q          <= 1'b0;
      update_slot_q          <= '0;
      update_program_valid_q <= 1'b0;
      update_program_q       <= '0;
    end else begin
      update_q               <= take | assign_program;
      update_way_q           <= hit ? hit_way : place_way;
      update_half_q          <= hit ? hit_half : place_half;
      update_slot_q          <= lk_slot;
      update_program_valid_q <= hit_program_valid | assign_program;
      update_program_q       <= lk_prog;
    end
  end

  assign update_now = stage_q[4] & update_q;

  assign update_bucket = update_way_q ? held_bucket1 : held_bucket0;

  assign update_entry = {1'b1, held_key_high, update_slot_q, update_program_valid_q, update_program_q, 6'd0};

  // slot and program allocation
  logic slot_clk;

  tsa_clock_gate u_gate_slot (
    .clk     (clk),
    .enable  (lk_new),
    .test_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count_q <= '0;
    end else begin
      slot_count_q <= slot_count_q + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      program_count_q <= '0;
    end else if (stage_q[3] & assign_program) begin
      program_count_q <= program_count_q + 7'd1;
    end
  end

  assign cnt_slots_used = {21'd0, slot_count_q};

  assign cnt_programs_used = {25'd0, program_count_q};

  // refusals since the last record
  logic        gap_clk;
  logic [16:0] gap_count_q;
  logic        record_open;
  logic        make_record;
  logic        pending_clk;
  logic [31:0] pending_count_q;
  logic [2:0]  pending_flags_q;
  logic [31:0] pending_count_next;
  logic [2:0]  refusal_flags;

  assign record_open = gap_count_q == RecordGap;

  assign make_record = refusal & record_open & ~lk_rec_valid;

  assign refusal_flags = {no_slot, no_place, no_program};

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

  assign window_go = win_valid & ~window_busy_q & init_done & ~hdr_valid & ~update_now;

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
      end else if (window_go) begin
        way_req[w] = win_sel[0] == w[0];
        way_write[w] = win_write;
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
