module tsa_section_track (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      context_enable,
  input  logic             load_enable,
  input  logic [3:0]       load_context,
  input  logic             slot_start,
  input  logic             slot_accept,
  input  logic             slot_jump,
  input  logic [3:0]       slot_context,
  input  logic             slot_unit_start,
  input  logic             slot_end,
  input  logic             slot_abort,
  input  logic             lane_valid,
  input  logic [63:0]      lane_data,
  input  logic             lane_last,
  input  logic             lane_any,
  input  logic [2:0]       lane_low,
  input  logic             pointer_here,
  input  logic             finish_here,
  input  logic [2:0]       finish_lane,
  input  logic             finish_after,
  input  logic             one_byte_known,
  input  logic [12:0]      one_byte_remaining,
  input  logic [8:0]       two_byte_base,
  input  logic [3:0]       tail_nibble,
  input  logic [7:0]       start_known,
  input  logic [7:0]       start_short,
  input  logic [5:0]       start_oversize,
  input  logic [7:0]       start_stuffing,
  input  logic [7:0][3:0]  start_end,
  input  logic [5:0][12:0] start_remaining,
  output logic             out_start,
  output logic [3:0]       out_context,
  output logic             out_bypass,
  output logic             out_start_abandon,
  output logic             out_last,
  output logic [63:0]      out_data,
  output logic             a_here,
  output logic             a_complete,
  output logic             a_cut,
  output logic             a_abort,
  output logic             a_oversize,
  output logic             a_oversize_found,
  output logic [3:0]       a_bytes,
  output logic [3:0]       a_shift,
  output logic [2:0]       a_offset,
  output logic [10:0]      a_index,
  output logic             b_start,
  output logic             b_complete,
  output logic             b_abort,
  output logic             b_oversize,
  output logic [2:0]       b_lane,
  output logic [3:0]       b_bytes
);

  localparam logic [2:0] MODE_POINTER = 3'd0;
  localparam logic [2:0] MODE_FINISH = 3'd1;
  localparam logic [2:0] MODE_CHAIN = 3'd2;
  localparam logic [2:0] MODE_CONTINUE = 3'd3;
  localparam logic [2:0] MODE_SKIP = 3'd4;

  localparam logic [10:0] COUNT_LIMIT = 11'd2047;

  logic [3:0]        owner_q;
  logic              owner_valid_q;
  logic              active_q;
  logic [2:0]        mode_q;
  logic              open_q;
  logic              known_q;
  logic              oversize_q;
  logic [12:0]       remaining_q;
  logic [10:0]       count_q;

  logic [15:0][26:0] saved;
  logic [26:0]       loaded;
  logic [26:0]       loaded_q;

  logic              start_accept;
  logic              bypass;
  logic              current_open_raw;
  logic              current_open;
  logic              current_known;
  logic              current_oversize;
  logic [12:0]       current_remaining;
  logic [10:0]       current_count;
  logic              start_abandon;
  logic              active_now;
  logic [2:0]        mode_now;
  logic [2:0]        mode;
  logic              beat;
  logic              section_beat;
  logic [3:0]        high;
  logic [3:0]        available;
  logic              a_open;
  logic [12:0]       a_remaining;
  logic              a_known;
  logic              a_fits;
  logic [3:0]        a_end_lane;
  logic              finish_cut;
  logic              finish_edge;
  logic              a_done;
  logic              a_abandon;
  logic              a_continue;
  logic [3:0]        a_count;
  logic [3:0]        a_reach;
  logic              a_found;
  logic              a_found_oversize;
  logic              a_too_long;
  logic [11:0]       a_sum;
  logic              from_finish;
  logic              from_end;
  logic              from_idle;
  logic              b_try;
  logic [2:0]        b_position;
  logic              b_stuffing;
  logic              b_begin;
  logic              b_short;
  logic [3:0]        b_end_lane;
  logic [3:0]        b_available;
  logic [3:0]        b_count;
  logic              b_third;
  logic              b_too_long;
  logic [12:0]       b_remaining;
  logic              abort;

  logic [2:0]        mode_next;
  logic              open_next;
  logic              known_next;
  logic              oversize_next;
  logic [12:0]       remaining_next;
  logic [10:0]       count_next;
  logic [3:0]        owner_next;
  logic              owner_valid_next;

  logic              gclk_work;
  logic              gclk_load;
  logic              gclk_out;
  logic [15:0]       gclk_saved;

  // the saved copy lags the working state by one cycle, so a packet of the context just served takes the working state
  assign start_accept = slot_start & slot_accept;

  assign bypass = owner_valid_q & (owner_q == slot_context);

  always_comb begin
    current_open_raw = open_q;
    current_known = known_q;
    current_oversize = oversize_q;
    current_remaining = remaining_q;
    current_count = count_q;
    if (start_accept & ~bypass) begin
      current_open_raw = loaded_q[26];
      current_known = loaded_q[25];
      current_oversize = loaded_q[24];
      current_remaining = loaded_q[23:11];
      current_count = loaded_q[10:0];
    end
  end

  assign start_abandon = start_accept & slot_jump & current_open_raw;

  assign current_open = current_open_raw & ~(start_accept & slot_jump);

  assign active_now = slot_start ? slot_accept : active_q;

  always_comb begin
    mode_now = mode_q;
    if (start_accept) begin
      mode_now = slot_unit_start ? MODE_POINTER : MODE_CONTINUE;
    end
  end

  // lanes of this beat
  assign beat = lane_valid & active_now;

  assign mode = ((mode_now == MODE_POINTER) & pointer_here) ? MODE_FINISH : mode_now;

  assign section_beat = beat & lane_any & ((mode == MODE_FINISH) | (mode == MODE_CHAIN) | (mode == MODE_CONTINUE));

  assign high = lane_last ? 4'd3 : 4'd7;

  assign available = high + 4'd1 - {1'b0, lane_low};

  // section a, open at the start of the beat; while its length is unknown, remaining holds the high nibble
  assign a_open = section_beat & current_open;

  always_comb begin
    a_remaining = current_remaining;
    a_known = current_known;
    if (~current_known) begin
      if (current_count == 11'd1) begin
        a_remaining = one_byte_remaining;
        a_known = one_byte_known;
      end else begin
        a_remaining = {1'b0, current_remaining[3:0], 8'd0} + {4'd0, two_byte_base};
        a_known = 1'b1;
      end
    end
  end

  assign a_fits = a_known & (a_remaining <= {9'd0, available});

  assign a_end_lane = {1'b0, lane_low} + a_remaining[3:0];

  assign finish_cut = (mode == MODE_FINISH) & finish_here;

  // the pointer's bytes end with this beat, which may be the packet's last, so the cut is taken now
  assign finish_edge = beat & (mode == MODE_FINISH) & finish_after;

  assign a_done = a_open & a_fits & (~finish_cut | (a_end_lane <= {1'b0, finish_lane}));

  assign a_abandon = ~a_done & ((a_open & finish_cut) | (current_open & finish_edge));

  assign a_continue = a_open & ~a_done & ~a_abandon;

  assign a_reach = finish_cut ? ({1'b0, finish_lane} - {1'b0, lane_low}) : available;

  assign a_count = a_done ? a_remaining[3:0] : a_reach;

  // a length found in this beat can show a section longer than 1,024 bytes, if the pointer leaves it those bytes
  assign a_found = a_open & ~current_known & a_known & (a_reach >= ((current_count == 11'd1) ? 4'd2 : 4'd1));

  assign a_found_oversize = a_found & (a_remaining > ((current_count == 11'd1) ? 13'd1023 : 13'd1022));

  assign a_too_long = current_oversize | a_found_oversize;

  assign a_sum = {1'b0, current_count} + {8'd0, available};

  // section b, starting in the beat
  assign from_finish = section_beat & finish_cut;

  assign from_end = section_beat & (mode == MODE_CHAIN) & a_done & (a_end_lane <= high);

  assign from_idle = section_beat & (mode == MODE_CHAIN) & ~current_open;

  assign b_try = from_finish | from_end | from_idle;

  always_comb begin
    b_position = lane_low;
    if (from_finish) begin
      b_position = finish_lane;
    end else if (from_end) begin
      b_position = a_end_lane[2:0];
    end
  end

  assign b_stuffing = start_stuffing[b_position];

  assign b_begin = b_try & ~b_stuffing;

  assign b_short = start_short[b_position];

  assign b_end_lane = start_end[b_position];

  assign b_available = high + 4'd1 - {1'b0, b_position};

  assign b_count = b_short ? (b_end_lane - {1'b0, b_position}) : b_available;

  // a section after one that began and ended in this beat is not taken
  assign b_third = b_begin & b_short & (b_end_lane <= high);

  always_comb begin
    b_too_long = 1'b0;
    for (int lane = 0; lane < 6; lane++) begin
      if ((b_position == 3'(lane)) & start_known[lane] & start_oversize[lane]) begin
        b_too_long = 1'b1;
      end
    end
  end

  always_comb begin
    b_remaining = {9'd0, tail_nibble};
    for (int lane = 0; lane < 6; lane++) begin
      if ((b_position == 3'(lane)) & start_known[lane]) begin
        b_remaining = start_remaining[lane];
      end
    end
  end

  // a malformed packet drops the section still open, also when its end comes cycles after its last beat
  assign abort = slot_end & slot_abort & active_now;

  // next state
  always_comb begin
    mode_next = mode_now;
    if (beat) begin
      mode_next = mode;
      if ((b_try & b_stuffing) | b_third) begin
        mode_next = MODE_SKIP;
      end else if (b_try) begin
        mode_next = MODE_CHAIN;
      end
    end
  end

  always_comb begin
    open_next = current_open;
    known_next = current_known;
    oversize_next = current_oversize;
    remaining_next = current_remaining;
    count_next = current_count;
    if (b_begin & ~b_short) begin
      open_next = 1'b1;
      known_next = start_known[b_position];
      oversize_next = b_too_long;
      remaining_next = b_remaining;
      count_next = {7'd0, b_available};
    end else if (b_try | a_done | a_abandon) begin
      open_next = 1'b0;
    end else if (a_continue) begin
      known_next = a_known;
      oversize_next = a_too_long;
      remaining_next = a_known ? (a_remaining - {9'd0, available}) : {9'd0, tail_nibble};
      count_next = a_sum[11] ? COUNT_LIMIT : a_sum[10:0];
    end
    if (abort) begin
      open_next = 1'b0;
    end
  end

  always_comb begin
    owner_next = owner_q;
    owner_valid_next = owner_valid_q & context_enable[owner_q];
    if (start_accept) begin
      owner_next = slot_context;
      owner_valid_next = 1'b1;
    end
  end

  // working state of the active context
  tsa_clock_gate u_gate_work (
    .clk     (clk),
    .enable  (slot_start | lane_valid | slot_end),
    .test_en (scan_en),
    .gclk    (gclk_work)
  );

  always_ff @(posedge gclk_work or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      mode_q <= MODE_SKIP;
      open_q <= 1'b0;
      known_q <= 1'b0;
      oversize_q <= 1'b0;
      remaining_q <= '0;
      count_q <= '0;
    end else begin
      active_q <= active_now & ~slot_end;
      mode_q <= mode_next;
      open_q <= open_next;
      known_q <= known_next;
      oversize_q <= oversize_next;
      remaining_q <= remaining_next;
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q <= '0;
      owner_valid_q <= 1'b0;
    end else begin
      owner_q <= owner_next;
      owner_valid_q <= owner_valid_next;
    end
  end

  // saved state of every context, one cycle behind the working state
  for (genvar i = 0; i < 16; i++) begin : g_saved
    logic [26:0] saved_q;

    tsa_clock_gate u_gate_saved (
      .clk     (clk),
      .enable  ((owner_valid_q & (owner_q == 4'(i))) | ~context_enable[i]),
      .test_en (scan_en),
      .gclk    (gclk_saved[i])
    );

    always_ff @(posedge gclk_saved[i] or negedge rst_n) begin
      if (!rst_n) begin
        saved_q <= '0;
      end else begin
        saved_q <= {open_q & context_enable[i], known_q, oversize_q, remaining_q, count_q};
      end
    end

    assign saved[i] = saved_q;
  end

  // context read for the next packet
  assign loaded = saved[load_context];

  tsa_clock_gate u_gate_load (
    .clk     (clk),
    .enable  (load_enable),
    .test_en (scan_en),
    .gclk    (gclk_load)
  );

  always_ff @(posedge gclk_load or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= '0;
    end else begin
      loaded_q <= loaded;
    end
  end

  // events toward the align stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_bypass <= 1'b0;
      out_start_abandon <= 1'b0;
      out_last <= 1'b0;
      a_here <= 1'b0;
      a_complete <= 1'b0;
      a_cut <= 1'b0;
      a_abort <= 1'b0;
      a_oversize <= 1'b0;
      a_oversize_found <= 1'b0;
      b_start <= 1'b0;
      b_complete <= 1'b0;
      b_abort <= 1'b0;
      b_oversize <= 1'b0;
    end else begin
      out_start <= start_accept;
      out_bypass <= bypass;
      out_start_abandon <= start_abandon;
      out_last <= beat & lane_last;
      a_here <= a_open;
      a_complete <= a_done;
      a_cut <= a_abandon;
      a_abort <= abort & current_open & ~a_done & ~a_abandon & ~b_try;
      a_oversize <= a_open & a_too_long;
      a_oversize_found <= a_found_oversize;
      b_start <= b_begin;
      b_complete <= b_begin & b_short;
      b_abort <= abort & b_begin & ~b_short;
      b_oversize <= b_begin & b_too_long;
    end
  end

  tsa_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (slot_start | lane_valid),
    .test_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_context <= '0;
      out_data <= '0;
      a_bytes <= '0;
      a_shift <= '0;
      a_offset <= '0;
      a_index <= '0;
      b_lane <= '0;
      b_bytes <= '0;
    end else begin
      out_context <= owner_next;
      out_data <= lane_data;
      a_bytes <= a_count;
      a_shift <= 4'd8 - {1'b0, lane_low} - a_count;
      a_offset <= current_count[2:0] - lane_low;
      a_index <= current_count;
      b_lane <= b_position;
      b_bytes <= b_count;
    end
  end

endmodule
