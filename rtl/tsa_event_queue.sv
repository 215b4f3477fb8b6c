module tsa_event_queue #(
  parameter int EVQ_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [4:0]       src_valid,
  input  logic [4:0][63:0] src_data,
  output logic [4:0]       src_ready,
  output logic             evt_valid,
  output logic [63:0]      evt_data,
  input  logic             evt_ready,
  input  logic             cnt_clear,
  output logic [31:0]      cnt_dropped
);

  localparam logic [3:0] LOST_TYPE = 4'd15;

  // arbiter
  logic [2:0]  first_q;
  logic [2:0]  winner;
  logic        any_valid;
  logic        stage_free;
  logic        take;

  // stage between arbiter and queue
  logic        stage_valid_q;
  logic [63:0] stage_data_q;
  logic        gclk_stage;

  // lost records
  logic        lost_pending_q;
  logic [31:0] lost_count_q;
  logic        gclk_lost;

  // queue, entry 0 drives the output
  logic [EVQ_DEPTH-1:0]       entry_valid_q;
  logic [EVQ_DEPTH-1:0][63:0] entry_data;
  logic [EVQ_DEPTH-1:0]       write_here;
  logic                       pop;
  logic                       room;
  logic                       lost_write;
  logic                       stage_write;
  logic                       stage_drop;
  logic                       write;
  logic [63:0]                write_data;

  logic        gclk_dropped;
  logic [7:0]  valid_padded;
  logic [63:0] winner_data;

  // padded to eight so that no index runs past the last source
  assign valid_padded = {3'b000, src_valid};

  always_comb begin
    winner_data = src_data[0];
    for (int source = 1; source < 5; source++) begin
      if (winner == 3'(source)) begin
        winner_data = src_data[source];
      end
    end
  end

  // round robin: the first valid source from first_q wins
  always_comb begin
    winner = first_q;
    any_valid = 1'b0;
    for (int k = 4; k >= 0; k--) begin
      logic [3:0] candidate;
      candidate = {1'b0, first_q} + 4'(k);
      if (candidate >= 4'd5) begin
        candidate = candidate - 4'd5;
      end
      if (valid_padded[candidate[2:0]]) begin
        winner = candidate[2:0];
        any_valid = 1'b1;
      end
    end
  end

  // a stage record waits behind a pending lost-records record, unless it is dropped in this cycle
  assign stage_free = ~stage_valid_q | ~lost_pending_q | ~room;

  assign take = any_valid & stage_free;

  always_comb begin
    src_ready = '0;
    src_ready[winner] = take;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 3'd0;
    end else if (take) begin
      first_q <= (winner == 3'd4) ? 3'd0 : winner + 3'd1;
    end
  end

  // stage
  assign pop = entry_valid_q[0] & evt_ready;

  assign room = ~entry_valid_q[EVQ_DEPTH-1] | pop;

  assign lost_write = lost_pending_q & room;

  assign stage_write = stage_valid_q & ~lost_pending_q & room;

  assign stage_drop = stage_valid_q & ~room;

  tsa_clock_gate u_gate_stage (
    .clk     (clk),
    .enable  (take),
    .test_en (scan_en),
    .gclk    (gclk_stage)
  );

  always_ff @(posedge gclk_stage or negedge rst_n) begin
    if (!rst_n) begin
      stage_data_q <= '0;
    end else begin
      stage_data_q <= winner_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (take) begin
      stage_valid_q <= 1'b1;
    end else if (stage_write | stage_drop) begin
      stage_valid_q <= 1'b0;
    end
  end

  // lost-records count
  tsa_clock_gate u_gate_lost (
    .clk     (clk),
    .enable  (lost_write | stage_drop),
    .test_en (scan_en),
    .gclk    (gclk_lost)
  );

  always_ff @(posedge gclk_lost or negedge rst_n) begin
    if (!rst_n) begin
      lost_pending_q <= 1'b0;
      lost_count_q   <= '0;
    end else if (lost_write) begin
      lost_pending_q <= 1'b0;
      lost_count_q   <= '0;
    end else begin
      lost_pending_q <= 1'b1;
      lost_count_q   <= lost_count_q + {31'd0, ~&lost_count_q};
    end
  end

  // queue write
  assign write = lost_write | stage_write;

  assign write_data = lost_write ? {LOST_TYPE, 28'd0, lost_count_q} : stage_data_q;

  for (genvar i = 0; i < EVQ_DEPTH; i++) begin : g_entry
    logic        previous_valid;
    logic        next_valid;
    logic        gclk_entry;
    logic [63:0] data_q;

    if (i == 0) begin : g_head
      assign previous_valid = 1'b1;
    end else begin : g_after_head
      assign previous_valid = entry_valid_q[i-1];
    end

    if (i == EVQ_DEPTH - 1) begin : g_tail
      assign next_valid = 1'b0;
    end else begin : g_before_tail
      assign next_valid = entry_valid_q[i+1];
    end

    // with a pop every entry moves down one place first
    assign write_here[i] = write & (pop ? entry_valid_q[i] & ~next_valid : previous_valid & ~entry_valid_q[i]);

    tsa_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_here[i] | (pop & next_valid)),
      .test_en (scan_en),
      .gclk    (gclk_entry)
    );

    if (i == EVQ_DEPTH - 1) begin : g_load_last
      always_ff @(posedge gclk_entry or negedge rst_n) begin
        if (!rst_n) begin
          data_q <= '0;
        end else begin
          data_q <= write_data;
        end
      end
    end else begin : g_load_inner
      always_ff @(posedge gclk_entry or negedge rst_n) begin
        if (!rst_n) begin
          data_q <= '0;
        end else begin
          data_q <= write_here[i] ? write_data : entry_data[i+1];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[i] <= 1'b0;
      end else if (pop) begin
        entry_valid_q[i] <= next_valid | write_here[i];
      end else if (write_here[i]) begin
        entry_valid_q[i] <= 1'b1;
      end
    end

    assign entry_data[i] = data_q;
  end

  assign evt_valid = entry_valid_q[0];

  assign evt_data = entry_data[0];

  // dropped records
  tsa_clock_gate u_gate_dropped (
    .clk     (clk),
    .enable  (cnt_clear | (stage_drop & ~&cnt_dropped)),
    .test_en (scan_en),
    .gclk    (gclk_dropped)
  );

  always_ff @(posedge gclk_dropped or negedge rst_n) begin
    if (!rst_n) begin
      cnt_dropped <= '0;
    end else if (cnt_clear) begin
      cnt_dropped <= '0;
    end else begin
      cnt_dropped <= cnt_dropped + 32'd1;
    end
  end

endmodule
