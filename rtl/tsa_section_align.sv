module tsa_section_align (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [15:0][31:0] cfg_filter_a,
  input  logic [15:0][23:0] cfg_filter_b,
  input  logic              load_enable,
  input  logic [3:0]        load_context,
  input  logic              in_start,
  input  logic [3:0]        in_context,
  input  logic              in_bypass,
  input  logic              in_start_abandon,
  input  logic              in_last,
  input  logic [63:0]       in_data,
  input  logic              in_a_here,
  input  logic              in_a_complete,
  input  logic              in_a_cut,
  input  logic              in_a_abort,
  input  logic              in_a_oversize,
  input  logic              in_a_oversize_found,
  input  logic [3:0]        in_a_bytes,
  input  logic [3:0]        in_a_shift,
  input  logic [2:0]        in_a_offset,
  input  logic [10:0]       in_a_index,
  input  logic              in_b_start,
  input  logic              in_b_complete,
  input  logic              in_b_abort,
  input  logic              in_b_oversize,
  input  logic [2:0]        in_b_lane,
  input  logic [3:0]        in_b_bytes,
  output logic              out_start,
  output logic [3:0]        out_context,
  output logic              out_last,
  output logic              start_abandon,
  output logic              a_write,
  output logic              a_complete,
  output logic              a_cut,
  output logic              a_abort,
  output logic              a_oversize,
  output logic              a_oversize_found,
  output logic [10:0]       a_index,
  output logic [3:0]        a_bytes,
  output logic              a_too_long,
  output logic              a_short,
  output logic              a_crc_zero,
  output logic [30:0]       a_fields,
  output logic [63:0]       a_rotated,
  output logic              b_start,
  output logic              b_complete,
  output logic              b_abort,
  output logic              b_oversize,
  output logic [3:0]        b_bytes,
  output logic [29:0]       b_fields,
  output logic [63:0]       b_rotated,
  output logic [1:0]        filter_match,
  output logic [23:0]       filter_value
);

  localparam int HEADER_BYTE [5] = '{0, 1, 3, 4, 5};

  logic [3:0]        owner_q;
  logic [31:0]       crc_q;
  logic [30:0]       fields_q;
  logic [15:0][62:0] saved;
  logic [62:0]       loaded_q;

  logic              bypass;
  logic [31:0]       current_crc;
  logic [30:0]       current_fields;
  logic              a_take;
  logic [63:0]       a_aligned;
  logic [31:0]       a_crc;
  logic [63:0]       a_rotate;
  logic [4:0]        a_capture;
  logic [30:0]       a_merged;
  logic [11:0]       a_total;
  logic [63:0]       b_aligned;
  logic [31:0]       b_crc;
  logic [2:0]        b_offset;
  logic [63:0]       b_rotate;
  logic [4:0]        b_capture;
  logic [30:0]       b_merged;
  logic [31:0]       crc_next;
  logic [30:0]       fields_next;

  logic              gclk_work;
  logic              gclk_load;
  logic              gclk_out;
  logic [15:0]       gclk_saved;

  // open section of the active context
  assign bypass = in_bypass;

  always_comb begin
    current_crc = crc_q;
    current_fields = fields_q;
    if (in_start & ~bypass) begin
      current_crc = loaded_q[62:31];
      current_fields = loaded_q[30:0];
    end
  end

  // section a, right-aligned for the crc and rotated to buffer lanes
  assign a_take = in_a_here & ~in_a_cut;

  assign a_aligned = in_data >> {in_a_shift, 3'b000};

  tsa_crc32_x64 u_crc_open (
    .crc_in  (current_crc),
    .data    (a_aligned),
    .count   (in_a_bytes),
    .crc_out (a_crc)
  );

  assign a_rotate = (in_data >> {in_a_offset, 3'b000}) | (in_data << {3'd0 - in_a_offset, 3'b000});

  assign a_total = {1'b0, in_a_index} + {8'd0, in_a_bytes};

  // header bytes 0, 1, 3, 4 and 5 carry the fields
  always_comb begin
    for (int f = 0; f < 5; f++) begin
      a_capture[f] = in_a_here & ({1'b0, in_a_index} <= 12'(HEADER_BYTE[f])) & (12'(HEADER_BYTE[f]) < a_total);
    end
  end

  // section b needs no shifter: it runs to the end of the beat, and when it ends inside the beat its crc is not used
  assign b_aligned = in_last ? (in_data >> 32) : in_data;

  tsa_crc32_x64 u_crc_new (
    .crc_in  (32'hFFFF_FFFF),
    .data    (b_aligned),
    .count   (in_b_bytes),
    .crc_out (b_crc)
  );

  assign b_offset = 3'd0 - in_b_lane;

  assign b_rotate = (in_data >> {b_offset, 3'b000}) | (in_data << {in_b_lane, 3'b000});

  always_comb begin
    for (int f = 0; f < 5; f++) begin
      b_capture[f] = 4'(HEADER_BYTE[f]) < in_b_bytes;
    end
  end

  // header fields: table_id, syntax indicator, extension, version, current_next
  always_comb begin
    a_merged = current_fields;
    if (a_capture[0]) begin
      a_merged[30:23] = a_rotate[63:56];
    end
    if (a_capture[1]) begin
      a_merged[22] = a_rotate[55];
    end
    if (a_capture[2]) begin
      a_merged[21:14] = a_rotate[39:32];
    end
    if (a_capture[3]) begin
      a_merged[13:6] = a_rotate[31:24];
    end
    if (a_capture[4]) begin
      a_merged[5:0] = a_rotate[21:16];
    end
  end

  always_comb begin
    b_merged = '0;
    if (b_capture[0]) begin
      b_merged[30:23] = b_rotate[63:56];
    end
    if (b_capture[1]) begin
      b_merged[22] = b_rotate[55];
    end
    if (b_capture[2]) begin
      b_merged[21:14] = b_rotate[39:32];
    end
    if (b_capture[3]) begin
      b_merged[13:6] = b_rotate[31:24];
    end
    if (b_capture[4]) begin
      b_merged[5:0] = b_rotate[21:16];
    end
  end

  always_comb begin
    crc_next = current_crc;
    fields_next = current_fields;
    if (in_b_start) begin
      crc_next = b_crc;
      fields_next = b_merged;
    end else if (a_take) begin
      crc_next = a_crc;
      fields_next = a_merged;
    end
  end

  tsa_clock_gate u_gate_work (
    .clk     (clk),
    .enable  (in_start | in_a_here | in_b_start),
    .test_en (scan_en),
    .gclk    (gclk_work)
  );

  always_ff @(posedge gclk_work or negedge rst_n) begin
    if (!rst_n) begin
      owner_q <= '0;
      crc_q <= '0;
      fields_q <= '0;
    end else begin
      owner_q <= in_start ? in_context : owner_q;
      crc_q <= crc_next;
      fields_q <= fields_next;
    end
  end

  // saved state of every context, one cycle behind
  for (genvar i = 0; i < 16; i++) begin : g_saved
    logic [62:0] saved_q;

    tsa_clock_gate u_gate_saved (
      .clk     (clk),
      .enable  (owner_q == 4'(i)),
      .test_en (scan_en),
      .gclk    (gclk_saved[i])
    );

    always_ff @(posedge gclk_saved[i] or negedge rst_n) begin
      if (!rst_n) begin
        saved_q <= '0;
      end else begin
        saved_q <= {crc_q, fields_q};
      end
    end

    assign saved[i] = saved_q;
  end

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
      loaded_q <= saved[load_context];
    end
  end

  // results toward the verdict stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_start <= 1'b0;
      out_last <= 1'b0;
      start_abandon <= 1'b0;
      a_write <= 1'b0;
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
      out_start <= in_start;
      out_last <= in_last;
      start_abandon <= in_start_abandon;
      a_write <= a_take & (in_a_bytes != 4'd0);
      a_complete <= in_a_complete;
      a_cut <= in_a_cut;
      a_abort <= in_a_abort;
      a_oversize <= in_a_oversize;
      a_oversize_found <= in_a_oversize_found;
      b_start <= in_b_start;
      b_complete <= in_b_complete;
      b_abort <= in_b_abort;
      b_oversize <= in_b_oversize;
    end
  end

  tsa_clock_gate u_gate_out (
    .clk     (clk),
    .enable  (in_start | in_start_abandon | in_a_here | in_a_abort | in_b_start | in_last),
    .test_en (scan_en),
    .gclk    (gclk_out)
  );

  always_ff @(posedge gclk_out or negedge rst_n) begin
    if (!rst_n) begin
      out_context <= '0;
      a_index <= '0;
      a_bytes <= '0;
      a_too_long <= 1'b0;
      a_short <= 1'b0;
      a_crc_zero <= 1'b0;
      a_fields <= '0;
      a_rotated <= '0;
      b_bytes <= '0;
      b_fields <= '0;
      b_rotated <= '0;
      filter_match <= '0;
      filter_value <= '0;
    end else begin
      out_context <= in_context;
      a_index <= in_a_index;
      a_bytes <= in_a_bytes;
      a_too_long <= (a_total > 12'd1024);
      a_short <= (a_total < 12'd12);
      a_crc_zero <= (a_crc == 32'd0);
      a_fields <= a_merged;
      a_rotated <= a_rotate;
      b_bytes <= in_b_bytes;
      b_fields <= b_merged[30:1];
      b_rotated <= b_rotate;
      filter_match <= cfg_filter_a[in_context][30:29];
      filter_value <= cfg_filter_b[in_context];
    end
  end

endmodule
