module tsa_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_ready,
  input  logic        ts_valid,
  input  logic [63:0] ts_data,
  input  logic [3:0]  ts_tag,
  input  logic        ts_sop,
  input  logic        ts_eop,
  input  logic [63:0] tod_time,
  output logic        ts_ready,
  output logic        hdr_valid,
  output logic [3:0]  hdr_tag,
  output logic [12:0] hdr_pid,
  output logic        hdr_tei,
  output logic        hdr_pusi,
  output logic [1:0]  hdr_tsc,
  output logic [1:0]  hdr_afc,
  output logic [3:0]  hdr_cc,
  output logic        hdr_disc,
  output logic        hdr_pcr,
  output logic [63:0] hdr_time,
  output logic        pcr_valid,
  output logic [41:0] pcr_value,
  output logic [63:0] pcr_time,
  output logic        pcr_disc,
  output logic        pcr_drop,
  output logic        pay_valid,
  output logic [63:0] pay_data,
  output logic [4:0]  pay_beat,
  output logic [7:0]  pay_start,
  output logic        pay_end,
  output logic        pay_abort,
  output logic        ing_rec_valid,
  output logic [63:0] ing_rec_data,
  input  logic        ing_rec_ready,
  input  logic        cnt_clear,
  output logic [31:0] cnt_packets,
  output logic [31:0] cnt_sync_errors,
  output logic [31:0] cnt_malformed,
  output logic [31:0] cnt_discarded
);

  localparam logic [3:0] RECORD_TYPE = 4'd1;

  // two-entry input buffer
  logic [1:0][63:0] buffer_data;
  logic [1:0][3:0]  buffer_tag;
  logic [1:0]       buffer_sop;
  logic [1:0]       buffer_eop;
  logic [1:0][63:0] buffer_time;
  logic [1:0]       buffer_count_q;
  logic             buffer_read_q;
  logic             buffer_write_q;

  logic             port_accept;
  logic             buffer_empty;
  logic             buffer_push;
  logic             buffer_pop;
  logic [1:0]       buffer_count_next;

  // beat offered to the framing logic
  logic             beat_valid;
  logic [63:0]      beat_data;
  logic [3:0]       beat_tag;
  logic             beat_sop;
  logic             beat_eop;
  logic [63:0]      beat_time;

  // framing state
  logic             packet_open_q;
  logic [4:0]       beat_number_q;
  logic [4:0]       hold_count_q;
  logic             pcr_pending_q;
  logic [15:0]      pcr_high_q;
  logic             end_pending_q;
  logic             end_abort_q;
  logic             end_drop_q;

  // header parse
  logic             sync_good;
  logic [1:0]       parse_afc;
  logic [7:0]       parse_adaptation_length;
  logic             parse_adaptation_flags;
  logic             parse_disc;
  logic             parse_pcr;
  logic [7:0]       parse_start;

  // framing decisions
  logic [4:0]       beat_next;
  logic             sop_wait;
  logic             close_step;
  logic             launch;
  logic             sync_error;
  logic             launch_short;
  logic             continue_beat;
  logic             continue_last;
  logic             continue_malformed;
  logic             stray_beat;
  logic             record_needed;
  logic             record_blocked;
  logic             consume;
  logic             close_now;
  logic [32:0]      pcr_base;
  logic [8:0]       pcr_extension;
  logic [63:0]      record_next;

  logic [3:0]       count_event;
  logic [3:0][31:0] count_value;

  logic             gclk_header;
  logic             gclk_payload;
  logic             gclk_pcr;
  logic             gclk_pcr_value;
  logic             pcr_sample_q;
  logic [32:0]      pcr_base_q;
  logic [8:0]       pcr_extension_q;
  logic             gclk_record;

  // input buffer
  assign port_accept = ts_valid & ts_ready;

  assign buffer_empty = buffer_count_q == 2'd0;

  assign beat_valid = buffer_empty ? port_accept : 1'b1;

  assign beat_data = buffer_empty ? ts_data : buffer_data[buffer_read_q];

  assign beat_tag = buffer_empty ? ts_tag : buffer_tag[buffer_read_q];

  assign beat_sop = buffer_empty ? ts_sop : buffer_sop[buffer_read_q];

  assign beat_eop = buffer_empty ? ts_eop : buffer_eop[buffer_read_q];

  assign beat_time = buffer_empty ? tod_time : buffer_time[buffer_read_q];

  assign buffer_push = port_accept & ~(buffer_empty & consume);

  assign buffer_pop = ~buffer_empty & consume;

  assign buffer_count_next = buffer_count_q + {1'b0, buffer_push} - {1'b0, buffer_pop};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        gclk_entry;
    logic [63:0] data_q;
    logic [3:0]  tag_q;
    logic        sop_q;
    logic        eop_q;
    logic [63:0] time_q;

    tsa_clock_gate u_gate (
      .clk     (clk),
      .enable  (buffer_push & (buffer_write_q == 1'(i))),
      .test_en (scan_en),
      .gclk    (gclk_entry)
    );

    always_ff @(posedge gclk_entry or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        tag_q  <= '0;
        sop_q  <= 1'b0;
        eop_q  <= 1'b0;
        time_q <= '0;
      end else begin
        data_q <= ts_data;
        tag_q  <= ts_tag;
        sop_q  <= ts_sop;
        eop_q  <= ts_eop;
        time_q <= tod_time;
      end
    end

    assign buffer_data[i] = data_q;

    assign buffer_tag[i] = tag_q;

    assign buffer_sop[i] = sop_q;

    assign buffer_eop[i] = eop_q;

    assign buffer_time[i] = time_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count_q <= 2'd0;
      buffer_read_q  <= 1'b0;
      buffer_write_q <= 1'b0;
      ts_ready       <= 1'b0;
    end else begin
      buffer_count_q <= buffer_count_next;
      buffer_read_q  <= buffer_read_q ^ buffer_pop;
      buffer_write_q <= buffer_write_q ^ buffer_push;
      ts_ready       <= core_ready & (buffer_count_next != 2'd2);
    end
  end

  // header and adaptation field parse
  assign sync_good = beat_data[63:56] == 8'h47;

  assign parse_afc = beat_data[37:36];

  assign parse_adaptation_length = beat_data[31:24];

  assign parse_adaptation_flags = parse_afc[1] & (parse_adaptation_length != 8'd0);

  assign parse_disc = parse_adaptation_flags & beat_data[23];

  assign parse_pcr = parse_adaptation_flags & (parse_adaptation_length >= 8'd7) & beat_data[20];

  always_comb begin
    parse_start = 8'd188;
    if (parse_afc == 2'b01) begin
      parse_start = 8'd4;
    end else if (parse_afc == 2'b11 && parse_adaptation_length < 8'd183) begin
      parse_start = parse_adaptation_length + 8'd5;
    end
  end

  // framing
  assign beat_next = beat_number_q + 5'd1;

  assign sop_wait = hold_count_q != 5'd0;

  assign close_step = beat_valid & beat_sop & packet_open_q;

  assign launch = beat_valid & beat_sop & ~packet_open_q & ~sop_wait & sync_good;

  assign sync_error = beat_valid & beat_sop & ~packet_open_q & ~sop_wait & ~sync_good;

  assign launch_short = launch & beat_eop;

  assign continue_beat = beat_valid & ~beat_sop & packet_open_q;

  assign continue_last = continue_beat & (beat_eop | beat_next == 5'd23);

  assign continue_malformed = continue_beat & (beat_eop ^ (beat_next == 5'd23));

  assign stray_beat = beat_valid & ~beat_sop & ~packet_open_q;

  assign record_needed = close_step | sync_error | launch_short | continue_malformed;

  // one record at a time: a beat that needs a record waits for the previous one to leave
  assign record_blocked = record_needed & ing_rec_valid;

  assign consume = (launch | sync_error | continue_beat | stray_beat) & ~record_blocked;

  assign close_now = close_step & ~ing_rec_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open_q <= 1'b0;
      beat_number_q <= 5'd0;
      hold_count_q  <= 5'd0;
      pcr_pending_q <= 1'b0;
      end_pending_q <= 1'b0;
      end_abort_q   <= 1'b0;
      end_drop_q    <= 1'b0;
    end else begin
      end_pending_q <= 1'b0;
      end_abort_q   <= 1'b0;
      end_drop_q    <= 1'b0;

      if (close_now) begin
        packet_open_q <= 1'b0;
        pcr_pending_q <= 1'b0;
      end

      if (consume & launch) begin
        packet_open_q <= ~beat_eop;
        beat_number_q <= 5'd0;
        pcr_pending_q <= parse_pcr & ~beat_eop;
        end_pending_q <= beat_eop;
        end_abort_q   <= beat_eop;
        end_drop_q    <= parse_pcr & beat_eop;
      end

      if (consume & continue_beat) begin
        beat_number_q <= beat_next;
        pcr_pending_q <= 1'b0;
        packet_open_q <= ~continue_last;
        end_pending_q <= continue_last;
        end_abort_q   <= continue_malformed;
      end

      // header spacing: 24 cycles from beat 0 and 23 from beat 1 to the next beat 0
      if (consume & (launch | sync_error)) begin
        hold_count_q <= 5'd23;
      end else if (consume & continue_beat & (beat_next == 5'd1)) begin
        hold_count_q <= 5'd22;
      end else if (sop_wait) begin
        hold_count_q <= hold_count_q - 5'd1;
      end
    end
  end

  // header launch
  tsa_clock_gate u_gate_header (
    .clk     (clk),
    .enable  (consume & launch),
    .test_en (scan_en),
    .gclk    (gclk_header)
  );

  always_ff @(posedge gclk_header or negedge rst_n) begin
    if (!rst_n) begin
      hdr_tag    <= '0;
      hdr_pid    <= '0;
      hdr_tei    <= 1'b0;
      hdr_pusi   <= 1'b0;
      hdr_tsc    <= '0;
      hdr_afc    <= '0;
      hdr_cc     <= '0;
      hdr_disc   <= 1'b0;
      hdr_pcr    <= 1'b0;
      hdr_time   <= '0;
      pay_start  <= '0;
      pcr_high_q <= '0;
    end else begin
      hdr_tag    <= beat_tag;
      hdr_pid    <= beat_data[52:40];
      hdr_tei    <= beat_data[55];
      hdr_pusi   <= beat_data[54];
      hdr_tsc    <= beat_data[39:38];
      hdr_afc    <= parse_afc;
      hdr_cc     <= beat_data[35:32];
      hdr_disc   <= parse_disc;
      hdr_pcr    <= parse_pcr;
      hdr_time   <= beat_time;
      pay_start  <= parse_start;
      pcr_high_q <= beat_data[15:0];
    end
  end

  assign pcr_disc = hdr_disc;

  // payload beats
  tsa_clock_gate u_gate_payload (
    .clk     (clk),
    .enable  (consume & (launch | continue_beat)),
    .test_en (scan_en),
    .gclk    (gclk_payload)
  );

  always_ff @(posedge gclk_payload or negedge rst_n) begin
    if (!rst_n) begin
      pay_data <= '0;
      pay_beat <= '0;
    end else begin
      pay_data <= beat_data;
      pay_beat <= launch ? 5'd0 : beat_next;
    end
  end

  // pcr sample with beat 1
  assign pcr_base = {pcr_high_q, beat_data[63:48], beat_data[47]};

  assign pcr_extension = {beat_data[40], beat_data[39:32]};

  tsa_clock_gate u_gate_pcr (
    .clk     (clk),
    .enable  (consume & continue_beat & pcr_pending_q),
    .test_en (scan_en),
    .gclk    (gclk_pcr)
  );

  // the multiply by 300 takes a cycle of its own, away from the port's input delay
  always_ff @(posedge gclk_pcr or negedge rst_n) begin
    if (!rst_n) begin
      pcr_base_q      <= '0;
      pcr_extension_q <= '0;
      pcr_time        <= '0;
    end else begin
      pcr_base_q      <= pcr_base;
      pcr_extension_q <= pcr_extension;
      pcr_time        <= beat_time;
    end
  end

  tsa_clock_gate u_gate_pcr_value (
    .clk     (clk),
    .enable  (pcr_sample_q),
    .test_en (scan_en),
    .gclk    (gclk_pcr_value)
  );

  always_ff @(posedge gclk_pcr_value or negedge rst_n) begin
    if (!rst_n) begin
      pcr_value <= '0;
    end else begin
      pcr_value <= pcr_base_q * 42'd300 + {33'd0, pcr_extension_q};
    end
  end

  // pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      pay_valid <= 1'b0;
      pcr_sample_q <= 1'b0;
      pcr_valid <= 1'b0;
      pcr_drop  <= 1'b0;
      pay_end   <= 1'b0;
      pay_abort <= 1'b0;
    end else begin
      hdr_valid <= consume & launch;
      pay_valid <= consume & (launch | continue_beat);
      pcr_sample_q <= consume & continue_beat & pcr_pending_q;
      pcr_valid <= pcr_sample_q;
      pcr_drop  <= (close_now & pcr_pending_q) | end_drop_q;
      pay_end   <= close_now | end_pending_q;
      pay_abort <= close_now | end_abort_q;
    end
  end

  // ingress record
  always_comb begin
    record_next = '0;
    record_next[63:60] = RECORD_TYPE;
    if (close_step) begin
      record_next[59:56] = hdr_tag;
      record_next[55:43] = hdr_pid;
      record_next[41] = 1'b1;
      record_next[4:0] = beat_number_q;
    end else if (continue_beat) begin
      record_next[59:56] = hdr_tag;
      record_next[55:43] = hdr_pid;
      record_next[41] = 1'b1;
      record_next[4:0] = beat_next;
    end else begin
      record_next[59:56] = beat_tag;
      record_next[55:43] = beat_data[52:40];
      record_next[42] = ~sync_good;
      record_next[41] = sync_good;
    end
  end

  tsa_clock_gate u_gate_record (
    .clk     (clk),
    .enable  (record_needed & ~ing_rec_valid),
    .test_en (scan_en),
    .gclk    (gclk_record)
  );

  always_ff @(posedge gclk_record or negedge rst_n) begin
    if (!rst_n) begin
      ing_rec_data <= '0;
    end else begin
      ing_rec_data <= record_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_rec_valid <= 1'b0;
    end else if (record_needed & ~ing_rec_valid) begin
      ing_rec_valid <= 1'b1;
    end else if (ing_rec_ready) begin
      ing_rec_valid <= 1'b0;
    end
  end

  // counters
  assign count_event[0] = consume & launch;

  assign count_event[1] = consume & sync_error;

  assign count_event[2] = close_now | (consume & (launch_short | continue_malformed));

  assign count_event[3] = consume & stray_beat;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        gclk_count;
    logic [31:0] value_q;

    tsa_clock_gate u_gate (
      .clk     (clk),
      .enable  (cnt_clear | (count_event[i] & ~&value_q)),
      .test_en (scan_en),
      .gclk    (gclk_count)
    );

    always_ff @(posedge gclk_count or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else if (cnt_clear) begin
        value_q <= '0;
      end else begin
        value_q <= value_q + 32'd1;
      end
    end

    assign count_value[i] = value_q;
  end

  assign cnt_packets = count_value[0];

  assign cnt_sync_errors = count_value[1];

  assign cnt_malformed = count_value[2];

  assign cnt_discarded = count_value[3];

endmodule
