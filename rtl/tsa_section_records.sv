module tsa_section_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        first_valid,
  input  logic [63:0] first,
  input  logic        second_valid,
  input  logic [63:0] second,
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
  logic             push_one;
  logic             push_two;
  logic [63:0]      lead;
  logic [63:0]      next;
  logic [2:0]       tail;
  logic [63:0]      even_data;
  logic [63:0]      odd_data;
  logic             pop;
  logic [7:0]       load;
  logic [7:0]       gclk_entry;

  // two records a cycle, in order; a record that finds the buffer full is dropped
  assign space = 4'd8 - count_q;

  assign lead = first_valid ? first : second;

  assign next = second;

  assign push_one = (first_valid | second_valid) & (space != 4'd0);

  assign push_two = first_valid & second_valid & (space >= 4'd2);

  assign tail = head_q + count_q[2:0];

  // consecutive records land in different banks, so each bank takes one of two inputs
  assign even_data = tail[0] ? next : lead;

  assign odd_data = tail[0] ? lead : next;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      load[i] = (push_one & (tail == 3'(i))) | (push_two & ((tail + 3'd1) == 3'(i)));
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
        record_q <= (i % 2 == 0) ? even_data : odd_data;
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
      count_q <= count_q - {3'd0, pop} + {3'd0, push_one} + {3'd0, push_two};
    end
  end

  assign rec_valid = (count_q != 4'd0);

  assign rec_data = entry[head_q];

  // records that found the buffer full
  logic [1:0]  dropped;
  logic [32:0] dropped_sum;
  logic        gclk_dropped;

  assign dropped = {1'b0, (first_valid | second_valid) & ~push_one} + {1'b0, first_valid & second_valid & ~push_two};

  assign dropped_sum = {1'b0, cnt_dropped} + {31'd0, dropped};

  tsa_clock_gate u_gate_dropped (
    .clk     (clk),
    .enable  (cnt_clear | (|dropped)),
    .test_en (scan_en),
    .gclk    (gclk_dropped)
  );

  always_ff @(posedge gclk_dropped or negedge rst_n) begin
    if (!rst_n) begin
      cnt_dropped <= '0;
    end else if (cnt_clear) begin
      cnt_dropped <= {30'd0, dropped};
    end else if (dropped_sum[32]) begin
      cnt_dropped <= '1;
    end else begin
      cnt_dropped <= dropped_sum[31:0];
    end
  end

endmodule
