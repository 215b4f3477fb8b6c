module tsa_section_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write0_valid,
  input  logic [1:0]       write0_memory,
  input  logic [8:0]       write0_address,
  input  logic [63:0]      write0_data,
  input  logic [7:0]       write0_mask,
  input  logic             write1_valid,
  input  logic [1:0]       write1_memory,
  input  logic [8:0]       write1_address,
  input  logic [63:0]      write1_data,
  input  logic [7:0]       write1_mask,
  output logic [2:0]       write_free,
  input  logic             win_valid,
  input  logic             win_write,
  input  logic [1:0]       win_sel,
  input  logic [8:0]       win_addr,
  input  logic [63:0]      win_wdata,
  output logic             win_ack,
  output logic [63:0]      win_rdata,
  output logic [3:0]       mem_req,
  output logic [3:0]       mem_write,
  output logic [3:0][8:0]  mem_addr,
  output logic [63:0]      mem_wdata,
  output logic [63:0]      mem_wmask,
  input  logic [3:0][63:0] mem_rdata
);

  localparam int DEPTH = 6;

  logic [DEPTH-1:0][82:0] queue;
  logic [2:0]             head_q;
  logic [2:0]             count_q;
  logic                   issued_q;
  logic                   waiting_q;
  logic                   ack_q;
  logic [1:0]             window_memory_q;
  logic [4:0]             patience_q;

  logic [82:0]            lead;
  logic [82:0]            next;
  logic [82:0]            even_data;
  logic [82:0]            odd_data;
  logic [2:0]             tail;
  logic [2:0]             tail_next;
  logic [3:0]             tail_sum;
  logic                   push_one;
  logic                   push_two;
  logic                   pop;
  logic [DEPTH-1:0]       load;
  logic [DEPTH-1:0]       occupied_q;
  logic                   conflict;
  logic                   idle;
  logic                   overdue;
  logic                   issue;
  logic [82:0]            head_entry;
  logic [1:0]             head_memory;
  logic [8:0]             head_address;
  logic [63:0]            head_data;
  logic [7:0]             head_mask;
  logic [DEPTH-1:0]       gclk_entry;
  logic                   gclk_window;

  // queue of word writes, two in and one out a cycle; the entry that leaves makes room in the same cycle
  assign write_free = 3'(DEPTH) - count_q + {2'd0, pop};

  assign lead = write0_valid ? {write0_memory, write0_address, write0_data, write0_mask} : {write1_memory, write1_address, write1_data, write1_mask};

  assign next = {write1_memory, write1_address, write1_data, write1_mask};

  assign push_one = write0_valid | write1_valid;

  assign push_two = write0_valid & write1_valid;

  // positions run modulo the depth
  assign tail_sum = {1'b0, head_q} + {1'b0, count_q};

  assign tail = (tail_sum >= 4'(DEPTH)) ? 3'(tail_sum - 4'(DEPTH)) : tail_sum[2:0];

  assign tail_next = (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;

  // consecutive writes land in different banks, so each bank takes one of two inputs
  assign even_data = tail[0] ? next : lead;

  assign odd_data = tail[0] ? lead : next;

  assign pop = (count_q != 3'd0) & ~(overdue & (win_write | (head_memory == win_sel)));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = (push_one & (tail == 3'(i))) | (push_two & (tail_next == 3'(i)));
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [82:0] write_q;

    tsa_clock_gate u_gate_entry (
      .clk     (clk),
      .enable  (load[i]),
      .test_en (scan_en),
      .gclk    (gclk_entry[i])
    );

    always_ff @(posedge gclk_entry[i] or negedge rst_n) begin
      if (!rst_n) begin
        write_q <= '0;
      end else begin
        write_q <= (i % 2 == 0) ? even_data : odd_data;
      end
    end

    assign queue[i] = write_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q <= '0;
      count_q <= '0;
      occupied_q <= '0;
    end else begin
      head_q <= (pop & (head_q == 3'(DEPTH - 1))) ? 3'd0 : head_q + {2'd0, pop};
      count_q <= count_q - {2'd0, pop} + {2'd0, push_one} + {2'd0, push_two};
      for (int i = 0; i < DEPTH; i++) begin
        if (load[i]) begin
          occupied_q[i] <= 1'b1;
        end else if (pop & (head_q == 3'(i))) begin
          occupied_q[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    head_entry = queue[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (head_q == 3'(i)) begin
        head_entry = queue[i];
      end
    end
  end

  assign {head_memory, head_address, head_data, head_mask} = head_entry;

  // a window access waits until no queued write is for its macro, and a window write for a cycle without traffic
  always_comb begin
    conflict = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (occupied_q[i] & (queue[i][82:81] == win_sel)) begin
        conflict = 1'b1;
      end
    end
  end

  assign idle = win_valid & ~issued_q & ~waiting_q & ~ack_q;

  // after 16 cycles of waiting the window holds the queue for one cycle, once the queue has room for that
  assign overdue = idle & patience_q[4] & (count_q <= 3'd3);

  assign issue = (idle & ~conflict & ~(win_write & (count_q != 3'd0))) | overdue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      waiting_q <= 1'b0;
      ack_q <= 1'b0;
      patience_q <= '0;
    end else begin
      issued_q <= issue;
      waiting_q <= issued_q;
      ack_q <= waiting_q;
      if (issue | ~idle) begin
        patience_q <= '0;
      end else if (~patience_q[4]) begin
        patience_q <= patience_q + 5'd1;
      end
    end
  end

  tsa_clock_gate u_gate_window (
    .clk     (clk),
    .enable  (issue),
    .test_en (scan_en),
    .gclk    (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_memory_q <= '0;
    end else begin
      window_memory_q <= win_sel;
    end
  end

  assign win_ack = ack_q;

  assign win_rdata = mem_rdata[window_memory_q];

  // macro ports, with write data shared because at most one macro is written a cycle
  assign mem_wdata = pop ? head_data : win_wdata;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      mem_wmask[63 - 8 * b -: 8] = {8{head_mask[b] | ~pop}};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mem_req[m] = 1'b0;
      mem_write[m] = win_write;
      mem_addr[m] = win_addr;
      if (pop & (head_memory == 2'(m))) begin
        mem_req[m] = 1'b1;
        mem_write[m] = 1'b1;
        mem_addr[m] = head_address;
      end else if (issue & (win_sel == 2'(m))) begin
        mem_req[m] = 1'b1;
      end
    end
  end

endmodule
