module tsa_section_verdict (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] context_enable,
  input  logic        release_valid,
  input  logic [15:0] release_mask,
  input  logic [3:0]  in_tag,
  input  logic [12:0] in_pid,
  input  logic        in_start,
  input  logic [3:0]  in_context,
  input  logic        in_last,
  input  logic        start_abandon,
  input  logic        a_write,
  input  logic        a_complete,
  input  logic        a_cut,
  input  logic        a_abort,
  input  logic        a_oversize,
  input  logic        a_oversize_found,
  input  logic [10:0] a_index,
  input  logic [3:0]  a_bytes,
  input  logic        a_too_long,
  input  logic        a_short,
  input  logic        a_crc_zero,
  input  logic [30:0] a_fields,
  input  logic [63:0] a_rotated,
  input  logic        b_start,
  input  logic        b_complete,
  input  logic        b_abort,
  input  logic        b_oversize,
  input  logic [3:0]  b_bytes,
  input  logic [29:0] b_fields,
  input  logic [63:0] b_rotated,
  input  logic [1:0]  filter_match,
  input  logic [23:0] filter_value,
  input  logic [2:0]  write_free,
  output logic        a_record_valid,
  output logic [63:0] a_record,
  output logic        a_abandon_valid,
  output logic [63:0] a_abandon_record,
  output logic        b_record_valid,
  output logic [63:0] b_record,
  output logic        b_abandon_valid,
  output logic [63:0] b_abandon_record,
  output logic        write0_valid,
  output logic [1:0]  write0_memory,
  output logic [8:0]  write0_address,
  output logic [63:0] write0_data,
  output logic [7:0]  write0_mask,
  output logic        write1_valid,
  output logic [1:0]  write1_memory,
  output logic [8:0]  write1_address,
  output logic [63:0] write1_data,
  output logic [7:0]  write1_mask,
  output logic [15:0] held,
  input  logic        cnt_clear,
  output logic [31:0] cnt_crc_errors,
  output logic [31:0] cnt_sections
);

  localparam logic [3:0] RECORD_TYPE = 4'd5;

  logic [3:0]       owner_tag_q;
  logic [12:0]      owner_pid_q;
  logic [15:0][4:0] version_q;
  logic [15:0]      version_valid_q;
  logic [15:0]      whole_q;
  logic             partial_valid_q;
  logic [6:0]       partial_word_q;
  logic [63:0]      partial_data_q;
  logic [7:0]       partial_mask_q;

  logic [3:0]       record_tag;
  logic [12:0]      record_pid;
  logic [4:0]       old_version;
  logic [4:0]       b_old_version;
  logic             a_syntax;
  logic [7:0]       a_table;
  logic [15:0]      a_extension;
  logic [4:0]       a_version;
  logic             a_bad;
  logic             a_good;
  logic             tracked;
  logic             new_version;
  logic             version_event;
  logic             capture;
  logic             lost;
  logic [2:0]       a_kind;
  logic [1:0]       a_reason;
  logic             b_bad;
  logic [2:0]       b_kind;
  logic [1:0]       b_reason;
  logic             held_after;
  logic             b_write;

  logic             partial_valid;
  logic [63:0]      partial_data;
  logic [7:0]       partial_mask;
  logic [3:0]       a_count;
  logic             a_take;
  logic [7:0]       a_word;
  logic [2:0]       a_low;
  logic [3:0]       a_end;
  logic [7:0]       a_mask_first;
  logic [7:0]       a_mask_second;
  logic [63:0]      a_merged_data;
  logic [7:0]       a_merged_mask;
  logic             a_full;
  logic             a_in_range;
  logic             word_valid;
  logic [6:0]       word_address;
  logic [63:0]      word_data;
  logic [7:0]       word_mask;
  logic             after_a_valid;
  logic [6:0]       after_a_word;
  logic [63:0]      after_a_data;
  logic [7:0]       after_a_mask;
  logic             a_final;
  logic             a_tail;
  logic [1:0]       a_writes;
  logic             a_fit;
  logic [3:0]       b_count;
  logic [7:0]       b_mask;
  logic             b_word;
  logic             b_keep;
  logic             b_final;
  logic             b_tail;
  logic             a_tail_kept;
  logic             partial_valid_next;
  logic [6:0]       partial_word_next;
  logic [63:0]      partial_data_next;
  logic [7:0]       partial_mask_next;
  logic             a_optional;
  logic             b_optional;
  logic             write0_wanted;
  logic             write0_optional;
  logic             write1_wanted;
  logic             write1_optional;
  logic [2:0]       free_after;
  logic             dropped;
  logic [1:0]       sections_step;
  logic [1:0]       errors_step;

  logic             gclk_owner;
  logic             gclk_partial;

  // a is the section open at the start of the beat, b the one that starts in it
  assign old_version = version_valid_q[in_context] ? version_q[in_context] : 5'd31;

  assign record_tag = in_start ? in_tag : owner_tag_q;

  assign record_pid = in_start ? in_pid : owner_pid_q;

  // verdict on section a
  assign a_syntax = a_fields[22];

  assign a_table = a_fields[30:23];

  assign a_extension = a_fields[21:6];

  assign a_version = a_fields[5:1];

  assign a_bad = a_syntax & (a_short | ~a_crc_zero);

  assign a_good = ~a_too_long & ~a_bad;

  assign tracked = a_syntax & a_fields[0] & (~filter_match[1] | (a_table == filter_value[23:16])) & (~filter_match[0] | (a_extension == filter_value[15:0]));

  assign new_version = ~version_valid_q[in_context] | (version_q[in_context] != a_version);

  assign version_event = a_complete & a_good & tracked & new_version;

  assign capture = version_event & whole_q[in_context] & a_fit;

  assign lost = version_event & ~capture;

  // a section too long is reported when its length is seen
  always_comb begin
    a_kind = 3'd2;
    a_reason = 2'd0;
    if (a_oversize_found) begin
      a_kind = 3'd3;
    end else if (a_complete & a_bad) begin
      a_kind = 3'd0;
    end else if (capture) begin
      a_kind = 3'd1;
    end else if (lost) begin
      a_reason = 2'd2;
    end else if (a_abort) begin
      a_reason = 2'd1;
    end
  end

  assign a_record_valid = a_oversize_found | start_abandon | a_cut | a_abort | (a_complete & a_bad & ~a_too_long) | version_event;

  assign a_record = {RECORD_TYPE, record_tag, record_pid, a_kind, in_context, a_table, a_extension, a_version, old_version, a_reason};

  // an abandon in the beat that shows the length too long follows the kind-3 record
  assign a_abandon_valid = a_oversize_found & (a_cut | a_abort);

  assign a_abandon_record = {RECORD_TYPE, record_tag, record_pid, 3'd2, in_context, a_table, a_extension, a_version, old_version, 1'b0, a_abort};

  // section b can end only inside its first beat, too short for a crc; it sees a version that a stores now
  assign b_old_version = capture ? a_version : old_version;

  assign b_bad = b_fields[21];

  always_comb begin
    b_kind = 3'd0;
    b_reason = 2'd0;
    if (b_oversize) begin
      b_kind = 3'd3;
    end else if (b_abort) begin
      b_kind = 3'd2;
      b_reason = 2'd1;
    end
  end

  assign b_record_valid = b_oversize | b_abort | (b_complete & b_bad);

  assign b_record = {RECORD_TYPE, record_tag, record_pid, b_kind, in_context, b_fields[29:22], b_fields[20:0], b_old_version, b_reason};

  assign b_abandon_valid = b_oversize & b_abort;

  assign b_abandon_record = {RECORD_TYPE, record_tag, record_pid, 3'd2, in_context, b_fields[29:22], b_fields[20:0], b_old_version, 2'd1};

  // bytes are written while the buffer is not held, and a section that was never held is whole
  assign held_after = held[in_context] | capture;

  assign b_write = b_start & ~held_after;

  always_comb begin
    partial_valid = partial_valid_q & ~in_start;
    partial_data = partial_data_q;
    partial_mask = partial_valid ? partial_mask_q : 8'd0;
  end

  // of a section too long only the three bytes before its length was known are written
  always_comb begin
    a_count = a_bytes;
    if (a_oversize) begin
      a_count = (a_index < 11'd3) ? 4'(3 - int'(a_index[1:0])) : 4'd0;
      if (a_bytes < a_count) begin
        a_count = a_bytes;
      end
    end
  end

  assign a_take = a_write & ~held[in_context] & (a_count != 4'd0);

  assign a_word = a_index[10:3];

  assign a_low = a_index[2:0];

  assign a_end = {1'b0, a_low} + a_count;

  assign a_in_range = ~a_word[7];

  assign a_full = a_end[3];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      a_mask_first[b] = (4'(b) >= {1'b0, a_low}) & (4'(b) < a_end);
      a_mask_second[b] = (4'(b + 8) < a_end);
      a_merged_data[63 - 8 * b -: 8] = a_mask_first[b] ? a_rotated[63 - 8 * b -: 8] : partial_data[63 - 8 * b -: 8];
    end
  end

  assign a_merged_mask = partial_mask | a_mask_first;

  always_comb begin
    word_valid = 1'b0;
    word_address = a_word[6:0];
    word_data = a_merged_data;
    word_mask = a_merged_mask;
    after_a_valid = partial_valid;
    after_a_word = partial_word_q;
    after_a_data = partial_data;
    after_a_mask = partial_mask;
    if (a_take) begin
      if (a_full) begin
        word_valid = a_in_range;
        after_a_valid = (a_mask_second != 8'd0) & (a_word < 8'd127);
        after_a_word = 7'(a_word + 8'd1);
        after_a_data = a_rotated;
        after_a_mask = a_mask_second;
      end else begin
        after_a_valid = a_in_range;
        after_a_word = a_word[6:0];
        after_a_data = a_merged_data;
        after_a_mask = a_merged_mask;
      end
    end
  end

  // the last partial word goes out when the section ends, stops being written or reaches the packet end
  assign a_final = a_complete | a_oversize | in_last;

  assign a_tail = a_take & a_final & after_a_valid;

  assign a_writes = {1'b0, word_valid} + {1'b0, a_tail & a_complete};

  assign a_fit = ({1'b0, a_writes} <= write_free);

  // section b from byte 0
  assign b_count = (b_oversize & (b_bytes > 4'd3)) ? 4'd3 : b_bytes;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      b_mask[b] = (4'(b) < b_count);
    end
  end

  assign b_word = b_write & (b_count == 4'd8);

  assign b_keep = b_write & ~b_word;

  assign b_final = b_complete | b_oversize | in_last;

  assign b_tail = b_keep & b_final;

  // three words in one beat leave out the tail of a, which is complete and not held because b is written
  assign a_tail_kept = a_tail & ~(word_valid & b_tail);

  always_comb begin
    partial_valid_next = after_a_valid;
    partial_word_next = after_a_word;
    partial_data_next = after_a_data;
    partial_mask_next = after_a_mask;
    if ((a_take & a_final) | a_cut | a_abort | start_abandon) begin
      partial_valid_next = 1'b0;
    end
    if (b_write) begin
      partial_valid_next = b_keep & ~b_final & ~b_abort;
      partial_word_next = 7'd0;
      partial_data_next = b_rotated;
      partial_mask_next = b_mask;
    end
  end

  // words of a section that can no longer be held are left out when the queue is short of room, which it
  // keeps for the words of open sections
  assign a_optional = a_oversize | (a_complete & ~capture);

  assign b_optional = b_complete | b_oversize;

  always_comb begin
    write0_wanted = 1'b0;
    write0_optional = a_optional;
    write0_address = {in_context[1:0], word_address};
    write0_data = word_data;
    write0_mask = word_mask;
    write1_wanted = 1'b0;
    write1_optional = a_optional;
    write1_address = {in_context[1:0], after_a_word};
    write1_data = after_a_data;
    write1_mask = after_a_mask;
    if (word_valid) begin
      write0_wanted = 1'b1;
      if (a_tail_kept) begin
        write1_wanted = 1'b1;
      end else if (b_tail) begin
        write1_wanted = 1'b1;
        write1_optional = b_optional;
        write1_address = {in_context[1:0], 7'd0};
        write1_data = b_rotated;
        write1_mask = b_mask;
      end
    end else if (a_tail_kept) begin
      write0_wanted = 1'b1;
      write0_address = {in_context[1:0], after_a_word};
      write0_data = after_a_data;
      write0_mask = after_a_mask;
      if (b_tail) begin
        write1_wanted = 1'b1;
        write1_optional = b_optional;
        write1_address = {in_context[1:0], 7'd0};
        write1_data = b_rotated;
        write1_mask = b_mask;
      end
    end else if (b_word | b_tail) begin
      write0_wanted = 1'b1;
      write0_optional = b_tail & b_optional;
      write0_address = {in_context[1:0], 7'd0};
      write0_data = b_rotated;
      write0_mask = b_word ? 8'hFF : b_mask;
    end
  end

  always_comb begin
    write0_valid = write0_wanted & (write_free >= (write0_optional ? 3'd3 : 3'd1));
    free_after = write_free - 3'(write0_valid);
    write1_valid = write1_wanted & (free_after >= (write1_optional ? 3'd3 : 3'd1));
  end

  assign dropped = (write0_wanted & ~write0_optional & ~write0_valid) | (write1_wanted & ~write1_optional & ~write1_valid);

  assign write0_memory = in_context[3:2];

  assign write1_memory = in_context[3:2];

  // per context flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      version_valid_q <= '0;
      held <= '0;
      whole_q <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (release_valid & release_mask[i]) begin
          held[i] <= 1'b0;
        end
        if (~context_enable[i]) begin
          version_valid_q[i] <= 1'b0;
        end
      end
      if (capture) begin
        held[in_context] <= 1'b1;
        version_valid_q[in_context] <= 1'b1;
      end
      if (b_start) begin
        whole_q[in_context] <= b_write & ~dropped;
      end else if (dropped) begin
        whole_q[in_context] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      version_q <= '0;
    end else if (capture) begin
      version_q[in_context] <= a_version;
    end
  end

  // identity of the packet that owns the pipeline
  tsa_clock_gate u_gate_owner (
    .clk     (clk),
    .enable  (in_start),
    .test_en (scan_en),
    .gclk    (gclk_owner)
  );

  always_ff @(posedge gclk_owner or negedge rst_n) begin
    if (!rst_n) begin
      owner_tag_q <= '0;
      owner_pid_q <= '0;
    end else begin
      owner_tag_q <= in_tag;
      owner_pid_q <= in_pid;
    end
  end

  // partial buffer word
  tsa_clock_gate u_gate_partial (
    .clk     (clk),
    .enable  (in_start | a_write | a_cut | a_abort | start_abandon | b_start | in_last),
    .test_en (scan_en),
    .gclk    (gclk_partial)
  );

  always_ff @(posedge gclk_partial or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid_q <= 1'b0;
      partial_word_q <= '0;
      partial_data_q <= '0;
      partial_mask_q <= '0;
    end else begin
      partial_valid_q <= partial_valid_next;
      partial_word_q <= partial_word_next;
      partial_data_q <= partial_data_next;
      partial_mask_q <= partial_mask_next;
    end
  end

  // counters
  assign sections_step = {1'b0, a_complete & a_good} + {1'b0, b_complete & ~b_bad};

  assign errors_step = {1'b0, a_complete & a_bad & ~a_too_long} + {1'b0, b_complete & b_bad};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_sections <= '0;
      cnt_crc_errors <= '0;
    end else if (cnt_clear) begin
      cnt_sections <= '0;
      cnt_crc_errors <= '0;
    end else begin
      cnt_sections <= saturate(cnt_sections, sections_step);
      cnt_crc_errors <= saturate(cnt_crc_errors, errors_step);
    end
  end

  function automatic logic [31:0] saturate(input logic [31:0] value, input logic [1:0] step);
    logic [32:0] sum;
    sum = {1'b0, value} + {31'd0, step};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

endmodule
