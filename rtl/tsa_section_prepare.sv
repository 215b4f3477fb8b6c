module tsa_section_prepare (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             beat_valid,
  input  logic [4:0]       beat_number,
  input  logic [63:0]      beat_data,
  input  logic [7:0]       payload_start,
  input  logic             unit_start,
  output logic             lane_valid,
  output logic [63:0]      lane_data,
  output logic             lane_last,
  output logic             lane_any,
  output logic [2:0]       lane_low,
  output logic             pointer_here,
  output logic             finish_here,
  output logic [2:0]       finish_lane,
  output logic             finish_after,
  output logic             one_byte_known,
  output logic [12:0]      one_byte_remaining,
  output logic [8:0]       two_byte_base,
  output logic [3:0]       tail_nibble,
  output logic [7:0]       start_known,
  output logic [7:0]       start_short,
  output logic [5:0]       start_oversize,
  output logic [7:0]       start_stuffing,
  output logic [7:0][3:0]  start_end,
  output logic [5:0][12:0] start_remaining
);

  logic [7:0][7:0]  bytes;
  logic             last;
  logic [3:0]       high;
  logic [8:0]       section_start;
  logic             any;
  logic [2:0]       low;
  logic             pointer;
  logic [7:0]       pointer_value;
  logic [8:0]       finish;
  logic [8:0]       finish_q;
  logic [8:0]       finish_now;
  logic             finish_in_beat;
  logic             finish_after_beat;
  logic [7:0]       low_byte;
  logic [7:0]       next_byte;
  logic [12:0]      remaining_one;
  logic [8:0]       base_two;
  logic [7:0]       known;
  logic [7:0]       short;
  logic [5:0]       oversize;
  logic [7:0]       stuffing;
  logic [7:0][3:0]  end_lane;
  logic [5:0][12:0] remaining;
  logic [5:0][11:0] length;
  logic [5:0][3:0]  limit;
  logic             gclk_lane;
  logic             gclk_finish;

  // lane 0 is the first byte, in bits 63:56
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bytes[i] = beat_data[63 - 8 * i -: 8];
    end
  end

  // section lanes of this beat
  assign last = (beat_number == 5'd23);

  assign high = last ? 4'd3 : 4'd7;

  assign section_start = {1'b0, payload_start} + {8'd0, unit_start};

  always_comb begin
    any = 1'b0;
    low = 3'd0;
    if (section_start[8:3] == {1'b0, beat_number}) begin
      low = section_start[2:0];
      any = ({1'b0, section_start[2:0]} <= high);
    end else if (section_start[8:3] < {1'b0, beat_number}) begin
      any = 1'b1;
    end
  end

  // pointer field and the end of the bytes it counts
  assign pointer = unit_start & (payload_start[7:3] == beat_number);

  assign pointer_value = bytes[payload_start[2:0]];

  assign finish = {1'b0, payload_start} + {1'b0, pointer_value} + 9'd1;

  assign finish_now = pointer ? finish : finish_q;

  assign finish_in_beat = (finish_now[8:3] == {1'b0, beat_number}) & (finish_now < 9'd188);

  assign finish_after_beat = ~last & (finish_now == {1'b0, beat_number + 5'd1, 3'd0});

  tsa_clock_gate u_gate_finish (
    .clk     (clk),
    .enable  (beat_valid & pointer),
    .test_en (scan_en),
    .gclk    (gclk_finish)
  );

  always_ff @(posedge gclk_finish or negedge rst_n) begin
    if (!rst_n) begin
      finish_q <= 9'd0;
    end else begin
      finish_q <= finish;
    end
  end

  // a section that has one or two bytes before this beat finds its length at lane low; the tracker adds the
  // stored high nibble for the second case, because that byte may have come in an earlier packet
  assign low_byte = bytes[low];

  assign next_byte = bytes[3'(low + 3'd1)];

  assign remaining_one = {1'b0, low_byte[3:0], next_byte} + 13'd2;

  assign base_two = {1'b0, low_byte} + 9'd1;

  // length of a section starting at each lane, and whether it ends in this beat
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      known[lane] = ((lane + 2) <= int'(high));
      stuffing[lane] = (bytes[lane] == 8'hFF);
    end

    for (int lane = 0; lane < 6; lane++) begin
      length[lane] = {bytes[lane + 1][3:0], bytes[lane + 2]};
      limit[lane] = 4'(int'(high) - 2 - lane);
      remaining[lane] = {1'b0, length[lane]} - {9'd0, limit[lane]};
      short[lane] = known[lane] & (length[lane] <= {8'd0, limit[lane]});
      oversize[lane] = (length[lane] > 12'd1021);
      end_lane[lane] = 4'(lane + 3) + {1'b0, length[lane][2:0]};
    end

    short[7:6] = 2'b00;
    end_lane[7:6] = '0;
  end

  // registers toward the tracker
  tsa_clock_gate u_gate_lane (
    .clk     (clk),
    .enable  (beat_valid),
    .test_en (scan_en),
    .gclk    (gclk_lane)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= beat_valid;
    end
  end

  always_ff @(posedge gclk_lane or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
      lane_last <= 1'b0;
      lane_any <= 1'b0;
      lane_low <= '0;
      pointer_here <= 1'b0;
      finish_here <= 1'b0;
      finish_lane <= '0;
      finish_after <= 1'b0;
      one_byte_known <= 1'b0;
      one_byte_remaining <= '0;
      two_byte_base <= '0;
      tail_nibble <= '0;
      start_known <= '0;
      start_short <= '0;
      start_oversize <= '0;
      start_stuffing <= '0;
      start_end <= '0;
      start_remaining <= '0;
    end else begin
      lane_data <= beat_data;
      lane_last <= last;
      lane_any <= any;
      lane_low <= low;
      pointer_here <= pointer;
      finish_here <= finish_in_beat;
      finish_lane <= finish_now[2:0];
      finish_after <= finish_after_beat;
      one_byte_known <= ({1'b0, low} < high);
      one_byte_remaining <= remaining_one;
      two_byte_base <= base_two;
      tail_nibble <= bytes[high[2:0]][3:0];
      start_known <= known;
      start_short <= short;
      start_oversize <= oversize;
      start_stuffing <= stuffing;
      start_end <= end_lane;
      start_remaining <= remaining;
    end
  end

endmodule
