module tsa_section (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              hdr_valid,
  input  logic [3:0]        hdr_tag,
  input  logic [12:0]       hdr_pid,
  input  logic              hdr_tei,
  input  logic              hdr_pusi,
  input  logic [1:0]        hdr_tsc,
  input  logic [1:0]        hdr_afc,
  input  logic [3:0]        hdr_cc,
  input  logic              hdr_disc,
  input  logic              pay_valid,
  input  logic [63:0]       pay_data,
  input  logic [4:0]        pay_beat,
  input  logic [7:0]        pay_start,
  input  logic              pay_end,
  input  logic              pay_abort,
  input  logic              cfg_section_enable,
  input  logic [15:0][31:0] cfg_filter_a,
  input  logic [15:0][23:0] cfg_filter_b,
  input  logic              ctx_release_valid,
  input  logic [15:0]       ctx_release,
  output logic [15:0]       ctx_held,
  output logic              sec_rec_valid,
  output logic [63:0]       sec_rec_data,
  input  logic              sec_rec_ready,
  input  logic              win_valid,
  input  logic              win_write,
  input  logic [1:0]        win_sel,
  input  logic [8:0]        win_addr,
  input  logic [63:0]       win_wdata,
  output logic              win_ack,
  output logic [63:0]       win_rdata,
  input  logic              cnt_clear,
  output logic [31:0]       cnt_crc_errors,
  output logic [31:0]       cnt_sections,
  output logic [31:0]       cnt_section_dropped
);

  logic [15:0]       context_enable;
  logic [15:0]       filter_hit;
  logic              match;
  logic [3:0]        match_context;
  logic              eligible;

  logic              header_q;
  logic              header_eligible_q;
  logic [3:0]        header_context_q;
  logic              header_unit_start_q;
  logic [3:0]        header_cc_q;
  logic              header_disc_q;
  logic [3:0]        header_tag_q;
  logic [12:0]       header_pid_q;
  logic [7:0]        payload_start_q;
  logic              beat_valid_q;
  logic [4:0]        beat_number_q;
  logic [63:0]       beat_data_q;

  logic [15:0][3:0]  cc_last_q;
  logic [15:0]       cc_known_q;
  logic [3:0]        cc_last;
  logic              duplicate;
  logic              jump;

  logic              slot_start_q;
  logic              slot_accept_q;
  logic              slot_jump_q;
  logic [3:0]        slot_context_q;
  logic              slot_unit_start_q;
  logic              slot_end_q;
  logic              slot_abort_q;
  logic [3:0]        slot_tag_q;
  logic [12:0]       slot_pid_q;
  logic [3:0]        align_tag_q;
  logic [12:0]       align_pid_q;
  logic [3:0]        verdict_tag_q;
  logic [12:0]       verdict_pid_q;

  logic              lane_valid;
  logic [63:0]       lane_data;
  logic              lane_last;
  logic              lane_any;
  logic [2:0]        lane_low;
  logic              pointer_here;
  logic              finish_here;
  logic [2:0]        finish_lane;
  logic              finish_after;
  logic              one_byte_known;
  logic [12:0]       one_byte_remaining;
  logic [8:0]        two_byte_base;
  logic [3:0]        tail_nibble;
  logic [7:0]        start_known;
  logic [7:0]        start_short;
  logic [5:0]        start_oversize;
  logic [7:0]        start_stuffing;
  logic [7:0][3:0]   start_end;
  logic [5:0][12:0]  start_remaining;

  logic              track_start;
  logic [3:0]        track_context;
  logic              track_bypass;
  logic              track_start_abandon;
  logic              track_last;
  logic [63:0]       track_data;
  logic              track_a_here;
  logic              track_a_complete;
  logic              track_a_cut;
  logic              track_a_abort;
  logic              track_a_oversize;
  logic              track_a_oversize_found;
  logic [3:0]        track_a_bytes;
  logic [3:0]        track_a_shift;
  logic [2:0]        track_a_offset;
  logic [10:0]       track_a_index;
  logic              track_b_start;
  logic              track_b_complete;
  logic              track_b_abort;
  logic              track_b_oversize;
  logic [2:0]        track_b_lane;
  logic [3:0]        track_b_bytes;

  logic              align_start;
  logic [3:0]        align_context;
  logic              align_last;
  logic              align_start_abandon;
  logic              align_a_write;
  logic              align_a_complete;
  logic              align_a_cut;
  logic              align_a_abort;
  logic              align_a_oversize;
  logic              align_a_oversize_found;
  logic [10:0]       align_a_index;
  logic [3:0]        align_a_bytes;
  logic              align_a_too_long;
  logic              align_a_short;
  logic              align_a_crc_zero;
  logic [30:0]       align_a_fields;
  logic [63:0]       align_a_rotated;
  logic              align_b_start;
  logic              align_b_complete;
  logic              align_b_abort;
  logic              align_b_oversize;
  logic [3:0]        align_b_bytes;
  logic [29:0]       align_b_fields;
  logic [63:0]       align_b_rotated;
  logic [1:0]        align_filter_match;
  logic [23:0]       align_filter_value;

  logic [3:0]        record_valid;
  logic [3:0][63:0]  record;
  logic              write0_valid;
  logic [1:0]        write0_memory;
  logic [8:0]        write0_address;
  logic [63:0]       write0_data;
  logic [7:0]        write0_mask;
  logic              write1_valid;
  logic [1:0]        write1_memory;
  logic [8:0]        write1_address;
  logic [63:0]       write1_data;
  logic [7:0]        write1_mask;
  logic [2:0]        write_free;

  logic [3:0]        mem_req;
  logic [3:0]        mem_write;
  logic [3:0][8:0]   mem_addr;
  logic [63:0]       mem_wdata;
  logic [63:0]       mem_wmask;
  logic [3:0][63:0]  mem_rdata;

  logic              gclk_header;
  logic              gclk_beat;
  logic              gclk_slot;
  logic              gclk_align;
  logic              gclk_verdict;

  // filter match, lowest context first
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      context_enable[i] = cfg_filter_a[i][31];
      filter_hit[i] = context_enable[i] & (cfg_filter_a[i][19:16] == hdr_tag) & (cfg_filter_a[i][12:0] == hdr_pid);
    end
  end

  always_comb begin
    match = 1'b0;
    match_context = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (filter_hit[i]) begin
        match = 1'b1;
        match_context = 4'(i);
      end
    end
  end

  assign eligible = match & cfg_section_enable & ~hdr_tei & (hdr_tsc == 2'd0) & hdr_afc[0] & (pay_start < 8'd188);

  // header and beat registers
  tsa_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (hdr_valid),
    .test_en (scan_en),
    .gclk    (gclk_header)
  );

  always_ff @(posedge gclk_header or negedge rst_n) begin
    if (!rst_n) begin
      header_eligible_q <= 1'b0;
      header_context_q <= '0;
      header_unit_start_q <= 1'b0;
      header_cc_q <= '0;
      header_disc_q <= 1'b0;
      header_tag_q <= '0;
      header_pid_q <= '0;
      payload_start_q <= '0;
    end else begin
      header_eligible_q <= eligible;
      header_context_q <= match_context;
      header_unit_start_q <= hdr_pusi;
      header_cc_q <= hdr_cc;
      header_disc_q <= hdr_disc;
      header_tag_q <= hdr_tag;
      header_pid_q <= hdr_pid;
      payload_start_q <= pay_start;
    end
  end

  tsa_clock_gate u_gate_beat (
    .clk     (clk),
    .enable  (pay_valid),
    .test_en (scan_en),
    .gclk    (gclk_beat)
  );

  always_ff @(posedge gclk_beat or negedge rst_n) begin
    if (!rst_n) begin
      beat_number_q <= '0;
      beat_data_q <= '0;
    end else begin
      beat_number_q <= pay_beat;
      beat_data_q <= pay_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_q <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      header_q <= hdr_valid;
      beat_valid_q <= pay_valid;
    end
  end

  // continuity per context
  assign cc_last = cc_last_q[header_context_q];

  assign duplicate = cc_known_q[header_context_q] & (header_cc_q == cc_last);

  assign jump = cc_known_q[header_context_q] & (header_cc_q != cc_last) & (header_cc_q != cc_last + 4'd1) & ~header_disc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cc_last_q <= '0;
      cc_known_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (~context_enable[i]) begin
          cc_known_q[i] <= 1'b0;
        end
      end
      if (header_q & header_eligible_q) begin
        cc_last_q[header_context_q] <= header_cc_q;
        cc_known_q[header_context_q] <= 1'b1;
      end
    end
  end

  // pay_end takes one register less than the beats, so it reaches the tracker with the packet's last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start_q <= 1'b0;
      slot_end_q <= 1'b0;
      slot_abort_q <= 1'b0;
    end else begin
      slot_start_q <= header_q;
      slot_end_q <= pay_end;
      slot_abort_q <= pay_end & pay_abort;
    end
  end

  tsa_clock_gate u_gate_slot (
    .clk     (clk),
    .enable  (header_q),
    .test_en (scan_en),
    .gclk    (gclk_slot)
  );

  always_ff @(posedge gclk_slot or negedge rst_n) begin
    if (!rst_n) begin
      slot_accept_q <= 1'b0;
      slot_jump_q <= 1'b0;
      slot_context_q <= '0;
      slot_unit_start_q <= 1'b0;
      slot_tag_q <= '0;
      slot_pid_q <= '0;
    end else begin
      slot_accept_q <= header_eligible_q & ~duplicate;
      slot_jump_q <= jump;
      slot_context_q <= header_context_q;
      slot_unit_start_q <= header_unit_start_q;
      slot_tag_q <= header_tag_q;
      slot_pid_q <= header_pid_q;
    end
  end

  tsa_section_prepare u_prepare (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid_q),
    .beat_number        (beat_number_q),
    .beat_data          (beat_data_q),
    .payload_start      (payload_start_q),
    .unit_start         (header_unit_start_q),
    .lane_valid         (lane_valid),
    .lane_data          (lane_data),
    .lane_last          (lane_last),
    .lane_any           (lane_any),
    .lane_low           (lane_low),
    .pointer_here       (pointer_here),
    .finish_here        (finish_here),
    .finish_lane        (finish_lane),
    .finish_after       (finish_after),
    .one_byte_known     (one_byte_known),
    .one_byte_remaining (one_byte_remaining),
    .two_byte_base      (two_byte_base),
    .tail_nibble        (tail_nibble),
    .start_known        (start_known),
    .start_short        (start_short),
    .start_oversize     (start_oversize),
    .start_stuffing     (start_stuffing),
    .start_end          (start_end),
    .start_remaining    (start_remaining)
  );

  tsa_section_track u_track (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .context_enable     (context_enable),
    .load_enable        (header_q),
    .load_context       (header_context_q),
    .slot_start         (slot_start_q),
    .slot_accept        (slot_accept_q),
    .slot_jump          (slot_jump_q),
    .slot_context       (slot_context_q),
    .slot_unit_start    (slot_unit_start_q),
    .slot_end           (slot_end_q),
    .slot_abort         (slot_abort_q),
    .lane_valid         (lane_valid),
    .lane_data          (lane_data),
    .lane_last          (lane_last),
    .lane_any           (lane_any),
    .lane_low           (lane_low),
    .pointer_here       (pointer_here),
    .finish_here        (finish_here),
    .finish_lane        (finish_lane),
    .finish_after       (finish_after),
    .one_byte_known     (one_byte_known),
    .one_byte_remaining (one_byte_remaining),
    .two_byte_base      (two_byte_base),
    .tail_nibble        (tail_nibble),
    .start_known        (start_known),
    .start_short        (start_short),
    .start_oversize     (start_oversize),
    .start_stuffing     (start_stuffing),
    .start_end          (start_end),
    .start_remaining    (start_remaining),
    .out_start          (track_start),
    .out_context        (track_context),
    .out_bypass         (track_bypass),
    .out_start_abandon  (track_start_abandon),
    .out_last           (track_last),
    .out_data           (track_data),
    .a_here             (track_a_here),
    .a_complete         (track_a_complete),
    .a_cut              (track_a_cut),
    .a_abort            (track_a_abort),
    .a_oversize         (track_a_oversize),
    .a_oversize_found   (track_a_oversize_found),
    .a_bytes            (track_a_bytes),
    .a_shift            (track_a_shift),
    .a_offset           (track_a_offset),
    .a_index            (track_a_index),
    .b_start            (track_b_start),
    .b_complete         (track_b_complete),
    .b_abort            (track_b_abort),
    .b_oversize         (track_b_oversize),
    .b_lane             (track_b_lane),
    .b_bytes            (track_b_bytes)
  );

  // packet identity for the records
  tsa_clock_gate u_gate_align (
    .clk     (clk),
    .enable  (slot_start_q & slot_accept_q),
    .test_en (scan_en),
    .gclk    (gclk_align)
  );

  always_ff @(posedge gclk_align or negedge rst_n) begin
    if (!rst_n) begin
      align_tag_q <= '0;
      align_pid_q <= '0;
    end else begin
      align_tag_q <= slot_tag_q;
      align_pid_q <= slot_pid_q;
    end
  end

  tsa_clock_gate u_gate_verdict (
    .clk     (clk),
    .enable  (track_start),
    .test_en (scan_en),
    .gclk    (gclk_verdict)
  );

  always_ff @(posedge gclk_verdict or negedge rst_n) begin
    if (!rst_n) begin
      verdict_tag_q <= '0;
      verdict_pid_q <= '0;
    end else begin
      verdict_tag_q <= align_tag_q;
      verdict_pid_q <= align_pid_q;
    end
  end

  tsa_section_align u_align (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .cfg_filter_a        (cfg_filter_a),
    .cfg_filter_b        (cfg_filter_b),
    .load_enable         (slot_start_q & slot_accept_q),
    .load_context        (slot_context_q),
    .in_start            (track_start),
    .in_context          (track_context),
    .in_bypass           (track_bypass),
    .in_start_abandon    (track_start_abandon),
    .in_last             (track_last),
    .in_data             (track_data),
    .in_a_here           (track_a_here),
    .in_a_complete       (track_a_complete),
    .in_a_cut            (track_a_cut),
    .in_a_abort          (track_a_abort),
    .in_a_oversize       (track_a_oversize),
    .in_a_oversize_found (track_a_oversize_found),
    .in_a_bytes          (track_a_bytes),
    .in_a_shift          (track_a_shift),
    .in_a_offset         (track_a_offset),
    .in_a_index          (track_a_index),
    .in_b_start          (track_b_start),
    .in_b_complete       (track_b_complete),
    .in_b_abort          (track_b_abort),
    .in_b_oversize       (track_b_oversize),
    .in_b_lane           (track_b_lane),
    .in_b_bytes          (track_b_bytes),
    .out_start           (align_start),
    .out_context         (align_context),
    .out_last            (align_last),
    .start_abandon       (align_start_abandon),
    .a_write             (align_a_write),
    .a_complete          (align_a_complete),
    .a_cut               (align_a_cut),
    .a_abort             (align_a_abort),
    .a_oversize          (align_a_oversize),
    .a_oversize_found    (align_a_oversize_found),
    .a_index             (align_a_index),
    .a_bytes             (align_a_bytes),
    .a_too_long          (align_a_too_long),
    .a_short             (align_a_short),
    .a_crc_zero          (align_a_crc_zero),
    .a_fields            (align_a_fields),
    .a_rotated           (align_a_rotated),
    .b_start             (align_b_start),
    .b_complete          (align_b_complete),
    .b_abort             (align_b_abort),
    .b_oversize          (align_b_oversize),
    .b_bytes             (align_b_bytes),
    .b_fields            (align_b_fields),
    .b_rotated           (align_b_rotated),
    .filter_match        (align_filter_match),
    .filter_value        (align_filter_value)
  );

  tsa_section_verdict u_verdict (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .context_enable   (context_enable),
    .release_valid    (ctx_release_valid),
    .release_mask     (ctx_release),
    .in_tag           (verdict_tag_q),
    .in_pid           (verdict_pid_q),
    .in_start         (align_start),
    .in_context       (align_context),
    .in_last          (align_last),
    .start_abandon    (align_start_abandon),
    .a_write          (align_a_write),
    .a_complete       (align_a_complete),
    .a_cut            (align_a_cut),
    .a_abort          (align_a_abort),
    .a_oversize       (align_a_oversize),
    .a_oversize_found (align_a_oversize_found),
    .a_index          (align_a_index),
    .a_bytes          (align_a_bytes),
    .a_too_long       (align_a_too_long),
    .a_short          (align_a_short),
    .a_crc_zero       (align_a_crc_zero),
    .a_fields         (align_a_fields),
    .a_rotated        (align_a_rotated),
    .b_start          (align_b_start),
    .b_complete       (align_b_complete),
    .b_abort          (align_b_abort),
    .b_oversize       (align_b_oversize),
    .b_bytes          (align_b_bytes),
    .b_fields         (align_b_fields),
    .b_rotated        (align_b_rotated),
    .filter_match     (align_filter_match),
    .filter_value     (align_filter_value),
    .write_free       (write_free),
    .a_record_valid   (record_valid[0]),
    .a_record         (record[0]),
    .a_abandon_valid  (record_valid[1]),
    .a_abandon_record (record[1]),
    .b_record_valid   (record_valid[2]),
    .b_record         (record[2]),
    .b_abandon_valid  (record_valid[3]),
    .b_abandon_record (record[3]),
    .write0_valid     (write0_valid),
    .write0_memory    (write0_memory),
    .write0_address   (write0_address),
    .write0_data      (write0_data),
    .write0_mask      (write0_mask),
    .write1_valid     (write1_valid),
    .write1_memory    (write1_memory),
    .write1_address   (write1_address),
    .write1_data      (write1_data),
    .write1_mask      (write1_mask),
    .held             (ctx_held),
    .cnt_clear        (cnt_clear),
    .cnt_crc_errors   (cnt_crc_errors),
    .cnt_sections     (cnt_sections)
  );

  tsa_section_records u_records (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .first_valid        (record_valid[0]),
    .first              (record[0]),
    .first_after_valid  (record_valid[1]),
    .first_after        (record[1]),
    .second_valid       (record_valid[2]),
    .second             (record[2]),
    .second_after_valid (record_valid[3]),
    .second_after       (record[3]),
    .rec_valid          (sec_rec_valid),
    .rec_data           (sec_rec_data),
    .rec_ready          (sec_rec_ready),
    .cnt_clear          (cnt_clear),
    .cnt_dropped        (cnt_section_dropped)
  );

  tsa_section_store u_store (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .write0_valid   (write0_valid),
    .write0_memory  (write0_memory),
    .write0_address (write0_address),
    .write0_data    (write0_data),
    .write0_mask    (write0_mask),
    .write1_valid   (write1_valid),
    .write1_memory  (write1_memory),
    .write1_address (write1_address),
    .write1_data    (write1_data),
    .write1_mask    (write1_mask),
    .write_free     (write_free),
    .win_valid      (win_valid),
    .win_write      (win_write),
    .win_sel        (win_sel),
    .win_addr       (win_addr),
    .win_wdata      (win_wdata),
    .win_ack        (win_ack),
    .win_rdata      (win_rdata),
    .mem_req        (mem_req),
    .mem_write      (mem_write),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_wmask      (mem_wmask),
    .mem_rdata      (mem_rdata)
  );

  // section buffers, contexts 4m to 4m+3 in macro m
  tsa_sram_512x64 u_section_ram0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[0]),
    .write   (mem_write[0]),
    .addr    (mem_addr[0]),
    .wdata   (mem_wdata),
    .wmask   (mem_wmask),
    .rdata   (mem_rdata[0])
  );

  tsa_sram_512x64 u_section_ram1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[1]),
    .write   (mem_write[1]),
    .addr    (mem_addr[1]),
    .wdata   (mem_wdata),
    .wmask   (mem_wmask),
    .rdata   (mem_rdata[1])
  );

  tsa_sram_512x64 u_section_ram2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[2]),
    .write   (mem_write[2]),
    .addr    (mem_addr[2]),
    .wdata   (mem_wdata),
    .wmask   (mem_wmask),
    .rdata   (mem_rdata[2])
  );

  tsa_sram_512x64 u_section_ram3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (mem_req[3]),
    .write   (mem_write[3]),
    .addr    (mem_addr[3]),
    .wdata   (mem_wdata),
    .wmask   (mem_wmask),
    .rdata   (mem_rdata[3])
  );

endmodule
