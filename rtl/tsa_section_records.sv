module tsa_section_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_valid,
  input  logic [63:0] first,
  input  logic        first_after_valid,
  input  logic [63:0] first_after,
  input  logic        second_valid,
  input  logic [63:0] second,
  input  logic        second_after_valid,
  input  logic [63:0] second_after,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  input  logic        rec_ready,
  input  logic        cnt_clear,
  output logic [31:0] cnt_dropped
);

  logic [7:0][63:0] entry;
  logic [2:0]       head_q;
  logic [3:0]       count_q;

  logic [3:0]       space;
  logic [3:0]       incoming;
  logic [3:0]       room;
  logic [3:0]       kept;
  logic [2:0]       taken;
  logic [1:0]       second_rank;
  logic [2:0]       tail;
  logic [7:0][2:0]  offset;
  logic [7:0][3:0]  pick;
  logic [7:0][63:0] arrival;
  logic             pop;
  logic [7:0]       load;
  logic [7:0]       gclk_entry;

  // up to four records a cycle, in order; a record that finds the buffer full is dropped. A record after first or
  // second comes only with it
  assign space = 4'd8 - count_q;

  // bit n is set when at least n + 1 records come, and when the buffer has room for n + 1
  assign incoming[0] = first_valid | second_valid;

  assign incoming[1] = (first_valid & (first_after_valid | second_valid)) | (second_valid & second_after_valid);

  assign incoming[2] = (first_after_valid & second_valid) | (first_valid & second_after_valid);

  assign incoming[3] = first_after_valid & second_after_valid;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      room[n] = (space > 4'(n));
    end
  end

  assign kept = incoming & room;

  assign taken = 3'(kept[0]) + 3'(kept[1]) + 3'(kept[2]) + 3'(kept[3]);

  assign tail = head_q + count_q[2:0];

  assign second_rank = 2'(first_valid) + 2'(first_after_valid);

  // each entry takes the record of its place after the tail through one and-or, because the records come late
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      offset[i] = 3'(i) - tail;
      load[i] = ~offset[i][2] & kept[offset[i][1:0]];
      pick[i][0] = first_valid & (offset[i] == 3'd0);
      pick[i][1] = first_after_valid & (offset[i] == 3'd1);
      pick[i][2] = second_valid & (offset[i] == {1'b0, second_rank});
      pick[i][3] = second_after_valid & (offset[i] == {1'b0, second_rank} + 3'd1);
      arrival[i] = ({64{pick[i][0]}} & first) | ({64{pick[i][1]}} & first_after) | ({64{pick[i][2]}} & second) |
                   ({64{pick[i][3]}} & second_after);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [63:0] record_q;

    tsa_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (load[i]),
      .test_en (scan_en),
      .gclk    (gclk_entry[i])
    );

    always_ff @(posedge gclk_entry[i] or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
      end else begin
        record_q <= arrival[i];
      end
    end

    assign entry[i] = record_q;
  end

  assign pop = rec_valid & rec_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + {2'd0, pop};
      count_q <= count_q - {3'd0, pop} + {1'd0, taken};
    end
  end

  assign rec_valid = (count_q != 4'd0);

  assign rec_data = entry[head_q];

  // records that found the buffer full
  logic [3:0]  lost;
  logic [2:0]  dropped;
  logic [32:0] dropped_sum;
  logic        gclk_dropped;

  assign lost = incoming & ~room;

  assign dropped = 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(lost[3]);

  assign dropped_sum = {1'b0, cnt_dropped} + {30'd0, dropped};

  tsa_clock_gate u_gate_dropped (
    .clk     (clk),
    .enable  (cnt_clear | (|lost)),
    .test_en (scan_en),
    .gclk    (gclk_dropped)
  );

  always_ff @(posedge gclk_dropped or negedge rst_n) begin
    if (!rst_n) begin
      cnt_dropped <= '0;
    end else if (cnt_clear) begin
      cnt_dropped <= {29'd0, dropped};
    end else if (dropped_sum[32]) begin
      cnt_dropped <= '1;
    end else begin
      cnt_dropped <= dropped_sum[31:0];
    end
  end

endmodule
