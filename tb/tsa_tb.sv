`timescale 1ns/1ps

module tsa_tb;

  localparam int IMAGE_WORDS = 1 << 17;
  localparam int MAX_ERRORS = 10;
  localparam int BEAT_TIMEOUT = 2000;
  localparam int APB_TIMEOUT = 200;
  localparam int READY_LIMIT = 520;

  // command codes, kept equal to model/case_writer.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PACKET = 8'h01;
  localparam logic [7:0] OP_PACKET_PCR = 8'h02;
  localparam logic [7:0] OP_PACKET_FULL = 8'h03;
  localparam logic [7:0] OP_IDLE = 8'h04;
  localparam logic [7:0] OP_EXPECT = 8'h05;
  localparam logic [7:0] OP_EXPECT_BLOCK = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_APB = 8'h08;
  localparam logic [7:0] OP_APB_SYNC = 8'h09;
  localparam logic [7:0] OP_RESET_CORE = 8'h0A;
  localparam logic [7:0] OP_RESET_APB = 8'h0B;
  localparam logic [7:0] OP_WAIT_READY = 8'h0C;
  localparam logic [7:0] OP_EVENT_MODE = 8'h0D;
  localparam logic [7:0] OP_TOD_SET = 8'h0E;
  localparam logic [7:0] OP_TOD_STEP = 8'h0F;
  localparam logic [7:0] OP_MEASURE_START = 8'h10;
  localparam logic [7:0] OP_MEASURE_STOP = 8'h11;
  localparam logic [7:0] OP_LATENCY_ARM = 8'h12;
  localparam logic [7:0] OP_LATENCY_CHECK = 8'h13;
  localparam logic [7:0] OP_CHECK_GROUPS = 8'h14;
  localparam logic [7:0] OP_CHECK_DROPS = 8'h15;
  localparam logic [7:0] OP_STEP = 8'h16;
  localparam logic [7:0] OP_WAIT_PCLK = 8'h17;
  localparam logic [7:0] OP_TEST_MODE = 8'h18;
  localparam logic [7:0] OP_CHECK_ORDERS = 8'h19;
  localparam logic [7:0] OP_ALIGN_CLOCKS = 8'h1A;
  localparam logic [7:0] OP_APB_PCLK_STOP = 8'h1B;
  localparam logic [7:0] OP_MARK = 8'h1C;
  localparam logic [7:0] OP_IDLE_PAST_MARK = 8'h1D;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_ERROR = 2'd1;
  localparam logic [1:0] RESP_ANY = 2'd2;
  localparam logic [1:0] RESP_ANY_OR_CUT = 2'd3;

  localparam logic [2:0] CHECK_NONE = 3'd0;
  localparam logic [2:0] CHECK_EXACT = 3'd1;
  localparam logic [2:0] CHECK_MASKED = 3'd2;
  localparam logic [2:0] CHECK_EITHER = 3'd3;
  localparam logic [2:0] CHECK_VARIABLE = 3'd4;
  localparam logic [2:0] CHECK_UNREPORTED = 3'd5;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic ts_valid;
  logic ts_ready;
  logic [63:0] ts_data;
  logic [3:0] ts_tag;
  logic ts_sop;
  logic ts_eop;
  logic [63:0] tod_time;
  logic evt_valid;
  logic evt_ready;
  logic [63:0] evt_data;
  logic pt_i_valid;
  logic [143:0] pt_i_data;
  logic pt_o_valid;
  logic [143:0] pt_o_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tsa dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .ts_valid(ts_valid),
    .ts_ready(ts_ready),
    .ts_data(ts_data),
    .ts_tag(ts_tag),
    .ts_sop(ts_sop),
    .ts_eop(ts_eop),
    .tod_time(tod_time),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .evt_data(evt_data),
    .pt_i_valid(pt_i_valid),
    .pt_i_data(pt_i_data),
    .pt_o_valid(pt_o_valid),
    .pt_o_data(pt_o_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // timing
  real clk_period;
  real pclk_period;
  real clk_half;
  real pclk_half;
  real clk_sample;
  real pclk_sample;
  bit pclk_stopped;

  // case image and program state
  logic [63:0] image [0:IMAGE_WORDS-1];
  string test_name;
  int pc;
  int step;
  int errors;
  bit finishing;
  longint edge_count;
  longint mark_edge;

  // expected records
  typedef struct {
    logic [63:0] value;
    logic [63:0] mask;
    bit optional;
    bit unordered;
    int group;
    int step;
  } expect_t;

  expect_t expected[$];
  int group_expected[16];
  int group_received[16];
  int group_chosen[16];
  int records_matched;
  int records_skipped;
  int records_dropped;
  longint lost_reported;
  bit lossy;
  int evt_mode;
  int evt_probability;
  int quiet_cycles;
  bit record_seen;

  // apb requests
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    logic [2:0] check;
    logic [31:0] alternative;
    logic [31:0] mask;
    int max_cycles;
    int stop_cycles;
    int stop_low_cycles;
    int step;
  } apb_request_t;

  apb_request_t apb_queue[$];
  bit apb_busy;

  // ingress and time of day
  logic [63:0] tod_current;
  logic [63:0] tod_step_packet;
  logic [63:0] tod_step_beat;
  logic [63:0] tod_step_idle;
  bit packet_aborted;

  // port rule monitors
  bit initialized;
  bit core_reset_edge;
  int reset_low_edges;
  int cycles_since_release;
  int background_resets;
  int apb_reset_edges;

  // figures
  bit measure_on;
  longint measure_first;
  longint measure_last;
  int measure_packets;
  bit latency_armed;
  bit latency_waiting;
  longint latency_accept_edge;
  int latency_value;
  bit head_new;

  // pass-through history
  logic pt_history_valid [0:2];
  logic [143:0] pt_history_data [0:2];
  int pt_cycles;
  logic [31:0] pt_counter;

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  task automatic fail(string message);
    if (finishing) return;
    errors++;
    $display("ERROR [%0t] step %0d: %s", $time, step, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    if (errors == 0) begin
      $display("records matched %0d, optional records not seen %0d, dropped %0d", records_matched,
               records_skipped, records_dropped);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // clk-domain cycle: from one falling edge to the next, with the outputs
  // sampled just before the rising edge in between
  task automatic clk_cycle();
    #(clk_sample);
    @(negedge clk);
  endtask

  task automatic pclk_cycle();
    #(pclk_sample);
    @(negedge pclk);
  endtask

  always @(posedge clk) edge_count <= edge_count + 1;

  // expected record list

  function automatic int mandatory_pending();
    int count;
    count = 0;
    if (!lossy) begin
      foreach (expected[index]) begin
        if (!expected[index].optional) count++;
      end
    end
    return count;
  endfunction

  function automatic void push_expect(logic [63:0] value, logic [63:0] mask, bit optional, bit unordered,
                                      int group);
    expect_t entry;
    entry.value = value;
    entry.mask = mask;
    entry.optional = optional;
    entry.unordered = unordered;
    entry.group = group;
    entry.step = step;
    expected.push_back(entry);
    group_expected[group]++;
  endfunction

  task automatic take_record(logic [63:0] record);
    logic [3:0] record_type;
    int index;
    bit done;
    record_type = record[63:60];
    if (^record === 1'bx) begin
      fail($sformatf("record with unknown bits: %s", hex64(record)));
      return;
    end
    if (lossy && record_type == 4'hF) begin
      if (record[59:32] != 0) fail($sformatf("type-15 record with nonzero fields: %s", hex64(record)));
      lost_reported += longint'(record[31:0]);
      return;
    end
    index = 0;
    done = 0;
    while (!done && index < expected.size()) begin
      if (expected[index].value[63:60] != record_type) begin
        index++;
      end else if (((record ^ expected[index].value) & expected[index].mask) == 0) begin
        group_received[expected[index].group]++;
        records_matched++;
        expected.delete(index);
        done = 1;
      end else if (expected[index].unordered) begin
        index++;
      end else if (expected[index].optional || lossy) begin
        if (lossy) records_dropped++;
        else records_skipped++;
        expected.delete(index);
      end else begin
        fail($sformatf("type-%0d record differs: expected %s (mask %s, from step %0d), got %s", record_type,
                       hex64(expected[index].value), hex64(expected[index].mask), expected[index].step,
                       hex64(record)));
        expected.delete(index);
        done = 1;
      end
    end
    if (!done) fail($sformatf("unexpected type-%0d record %s", record_type, hex64(record)));
  endtask

  task automatic report_pending();
    int shown;
    shown = 0;
    foreach (expected[index]) begin
      if (!expected[index].optional && shown < 8) begin
        $display("  missing type-%0d record %s (mask %s, from step %0d)", expected[index].value[63:60],
                 hex64(expected[index].value), hex64(expected[index].mask), expected[index].step);
        shown++;
      end
    end
  endtask

  task automatic drain(int timeout, int quiet);
    int waited;
    waited = 0;
    while (mandatory_pending() > 0) begin
      clk_cycle();
      waited++;
      if (waited > timeout) begin
        fail($sformatf("%0d expected records did not arrive within %0d cycles", mandatory_pending(), timeout));
        report_pending();
        expected.delete();
        return;
      end
    end
    while (quiet_cycles < quiet) begin
      clk_cycle();
      waited++;
      if (waited > timeout + quiet * 4) begin
        fail("event output did not go quiet");
        return;
      end
    end
    foreach (expected[index]) begin
      if (lossy) records_dropped++;
      else records_skipped++;
    end
    expected.delete();
  endtask

  // event output, pass-through and reset rules, sampled every clk cycle

  task automatic clk_monitor();
    logic [3:0] record_type;
    bit taken;
    forever begin
      @(negedge clk);
      case (evt_mode)
        0: evt_ready = 1'b1;
        1: evt_ready = 1'b0;
        default: evt_ready = ($urandom_range(255) < evt_probability);
      endcase

      pt_counter = pt_counter * 32'd1664525 + 32'd1013904223;
      pt_history_valid[2] = pt_history_valid[1];
      pt_history_data[2] = pt_history_data[1];
      pt_history_valid[1] = pt_history_valid[0];
      pt_history_data[1] = pt_history_data[0];
      pt_i_valid = pt_counter[17];
      pt_i_data = {pt_counter[15:0], pt_counter, ~pt_counter, pt_counter ^ 32'h5A5A_0F0F, pt_counter + 32'd7};
      pt_history_valid[0] = pt_i_valid;
      pt_history_data[0] = pt_i_data;

      #(clk_sample);

      pt_cycles++;
      if (pt_cycles > 2) begin
        if (pt_o_valid !== pt_history_valid[2] || pt_o_data !== pt_history_data[2]) begin
          fail($sformatf("pass-through output %b %h, expected %b %h", pt_o_valid, pt_o_data,
                         pt_history_valid[2], pt_history_data[2]));
        end
      end

      // the reset synchronizer has two stages, so the outputs fall at the second edge
      if (reset_low_edges >= 2) core_reset_edge = 1;
      reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
      if (core_reset_edge) begin
        if (rst_n) cycles_since_release++;
        if ((ts_ready === 1'b1) && rst_n && cycles_since_release > 0) begin
          if (initialized && cycles_since_release > READY_LIMIT + 1) begin
            fail($sformatf("ts_ready rose %0d cycles after rst_n was released", cycles_since_release - 1));
          end
          core_reset_edge = 0;
          cycles_since_release = 0;
        end else if (initialized) begin
          if (ts_ready !== 1'b0) fail("ts_ready is not low during reset or table clear");
          if (evt_valid !== 1'b0) fail("evt_valid is not low during reset or table clear");
          if (cycles_since_release > READY_LIMIT + 1) begin
            fail("ts_ready did not rise within 520 cycles of the reset release");
            cycles_since_release = 0;
          end
        end
      end else if (initialized) begin
        if (ts_ready === 1'bx || ts_ready === 1'bz) fail("ts_ready is unknown");
        if (evt_valid === 1'bx || evt_valid === 1'bz) fail("evt_valid is unknown");
      end

      taken = 0;
      if (initialized && evt_valid === 1'b1 && !core_reset_edge) begin
        if (head_new) begin
          head_new = 0;
          record_type = evt_data[63:60];
          if (latency_waiting && record_type == 4'd3) begin
            latency_value = int'(edge_count - (latency_accept_edge + 1));
            latency_waiting = 0;
          end
        end
        if (evt_ready) begin
          take_record(evt_data);
          taken = 1;
        end
      end
      if (evt_valid !== 1'b1 || taken) head_new = 1;
      record_seen = (evt_valid === 1'b1);
      if (record_seen) quiet_cycles = 0;
      else quiet_cycles++;
    end
  endtask

  task automatic pclk_monitor();
    forever begin
      @(negedge pclk);
      #(pclk_sample);
      if (!presetn) begin
        apb_reset_edges++;
        if (initialized && apb_reset_edges > 3 && apb_pready !== 1'b0) begin
          fail("apb_pready is not low while the APB side is in reset");
        end
      end else begin
        apb_reset_edges = 0;
      end
    end
  endtask

  // apb master

  task automatic apb_transfer(apb_request_t request);
    int cycles;
    bit cut;
    bit error;
    logic [31:0] read_data;
    string name;
    if (request.write) name = $sformatf("write 0x%03h", request.address);
    else name = $sformatf("read 0x%03h", request.address);
    if (!presetn && request.response == RESP_ANY_OR_CUT) return;
    while (!presetn) pclk_cycle();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request.write;
    apb_paddr = request.address;
    apb_pwdata = request.write ? request.data : 32'h0;
    pclk_cycle();
    apb_penable = 1'b1;
    cycles = 0;
    cut = 0;
    error = 0;
    read_data = 0;
    forever begin
      #(pclk_sample);
      if (!presetn) begin
        cut = 1;
        @(negedge pclk);
        break;
      end
      cycles++;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        if (apb_pslverr === 1'bx) fail($sformatf("%s: apb_pslverr is unknown", name));
        @(negedge pclk);
        break;
      end
      if (apb_pready !== 1'b0 && presetn) fail($sformatf("%s: apb_pready is unknown", name));
      @(negedge pclk);
      if (cycles == request.stop_cycles) begin
        stopped_apb_reset(request.stop_low_cycles);
        cut = 1;
        break;
      end
      if (cycles > APB_TIMEOUT) begin
        fail($sformatf("%s: no apb_pready within %0d cycles", name, APB_TIMEOUT));
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;

    if (cut) begin
      if (request.response != RESP_ANY_OR_CUT) fail($sformatf("%s was cut by presetn", name));
      return;
    end
    if (request.stop_cycles > 0) fail($sformatf("%s ended before pclk was to stop", name));
    if (request.max_cycles > 0 && cycles > request.max_cycles) begin
      fail($sformatf("%s took %0d access cycles, at most %0d expected", name, cycles, request.max_cycles));
    end
    if (request.response == RESP_OKAY && error) fail($sformatf("%s ended with apb_pslverr", name));
    if (request.response == RESP_ERROR && !error) fail($sformatf("%s ended without apb_pslverr", name));
    if (request.write || (error && request.response != RESP_ERROR)) return;
    case (request.check)
      CHECK_EXACT: begin
        if (read_data !== request.data) begin
          fail($sformatf("%s returned %08h, expected %08h", name, read_data, request.data));
        end
      end
      CHECK_MASKED: begin
        if (((read_data ^ request.data) & request.mask) !== 32'h0) begin
          fail($sformatf("%s returned %08h, expected %08h under mask %08h", name, read_data, request.data,
                         request.mask));
        end
      end
      CHECK_EITHER: begin
        if (((read_data ^ request.data) & request.mask) !== 32'h0
            && ((read_data ^ request.alternative) & request.mask) !== 32'h0) begin
          fail($sformatf("%s returned %08h, expected %08h or %08h under mask %08h", name, read_data,
                         request.data, request.alternative, request.mask));
        end
      end
      CHECK_VARIABLE: begin
        if (read_data !== 32'(records_dropped)) begin
          fail($sformatf("%s returned %0d, the testbench counted %0d dropped records", name, read_data,
                         records_dropped));
        end
      end
      CHECK_UNREPORTED: begin
        if (read_data !== 32'(longint'(records_dropped) - lost_reported) || read_data == 0) begin
          fail($sformatf("%s returned %0d, the testbench counted %0d records lost and not in type-15 records",
                         name, read_data, longint'(records_dropped) - lost_reported));
        end
      end
      default: ;
    endcase
  endtask

  // Only test mode passes presetn to the flops while pclk is held low. pclk starts again a cycle after the release,
  // so that the setup phase of the next transfer meets its first edge.
  task automatic stopped_apb_reset(int low_cycles);
    if (!test_mode) fail("pclk stopped for presetn outside test mode");
    pclk_stopped = 1;
    #(pclk_half / 2.0);
    presetn = 1'b0;
    #(pclk_period * low_cycles);
    presetn = 1'b1;
    fork
      #(pclk_period) pclk_stopped = 0;
    join_none
  endtask

  task automatic apb_master();
    apb_request_t request;
    @(negedge pclk);
    forever begin
      if (apb_queue.size() == 0) begin
        apb_busy = 0;
        pclk_cycle();
      end else begin
        apb_busy = 1;
        request = apb_queue[0];
        step = request.step;
        apb_transfer(request);
        void'(apb_queue.pop_front());
        if (apb_queue.size() == 0) apb_busy = 0;
      end
    end
  endtask

  task automatic apb_sync();
    @(negedge pclk);
    while (apb_busy || apb_queue.size() != 0) @(negedge pclk);
    @(negedge clk);
  endtask

  // resets

  task automatic core_reset(int delay, int low_cycles, int phase_ps);
    repeat (delay) clk_cycle();
    if (phase_ps > 0) #(phase_ps / 1000.0);
    rst_n = 1'b0;
    cycles_since_release = 0;
    repeat (low_cycles) @(posedge clk);
    @(negedge clk);
    if (phase_ps > 0) #(phase_ps / 1000.0);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int delay, int low_cycles, int phase_ps);
    @(negedge pclk);
    repeat (delay) pclk_cycle();
    if (phase_ps > 0) #(phase_ps / 1000.0);
    presetn = 1'b0;
    repeat (low_cycles) @(posedge pclk);
    @(negedge pclk);
    if (phase_ps > 0) #(phase_ps / 1000.0);
    presetn = 1'b1;
  endtask

  task automatic background_core_reset(int delay, int low_cycles, int phase_ps);
    background_resets++;
    fork
      begin
        core_reset(delay, low_cycles, phase_ps);
        background_resets--;
      end
    join_none
  endtask

  task automatic background_apb_reset(int delay, int low_cycles, int phase_ps);
    background_resets++;
    fork
      begin
        apb_reset(delay, low_cycles, phase_ps);
        background_resets--;
      end
    join_none
  endtask

  // clk phase to pclk
  // The window of 3 ns is wider than the 2.98 ns that the phase moves in one pclk cycle at the 8.51 ns clk period,
  // so a few pclk cycles always find it.
  task automatic align_clocks(int lag_ps);
    realtime pclk_fall;
    realtime lag;
    for (int tries = 0; tries < 32; tries++) begin
      @(negedge pclk);
      pclk_fall = $realtime;
      @(negedge clk);
      lag = $realtime - pclk_fall;
      if (lag >= lag_ps / 1000.0 && lag < lag_ps / 1000.0 + 3.0) return;
    end
    fail($sformatf("no clk falling edge %0d ps after a pclk falling edge", lag_ps));
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (background_resets > 0) clk_cycle();
    while (!(rst_n && ts_ready === 1'b1 && !core_reset_edge)) begin
      clk_cycle();
      waited++;
      if (waited > 4 * READY_LIMIT) begin
        fail("ts_ready did not rise after reset");
        return;
      end
    end
    initialized = 1;

    // the APB side sees the core ready through its own synchronizer
    repeat (4) pclk_cycle();
    @(negedge clk);
  endtask

  // packets

  task automatic present_beat(logic [63:0] data, logic sop, logic eop, logic [3:0] tag, logic [63:0] tod,
                              bit abortable, int beat);
    int waited;
    bit accepted;
    ts_valid = 1'b1;
    ts_data = data;
    ts_sop = sop;
    ts_eop = eop;
    ts_tag = tag;
    tod_time = tod;
    waited = 0;
    forever begin
      #(clk_sample);
      if (abortable && !rst_n) begin
        packet_aborted = 1;
        @(negedge clk);
        ts_valid = 1'b0;
        return;
      end
      accepted = (ts_ready === 1'b1);
      if (accepted) beat_accepted(sop);
      @(negedge clk);
      if (accepted) return;
      waited++;
      if (waited > BEAT_TIMEOUT) begin
        fail($sformatf("beat %0d not accepted within %0d cycles", beat, BEAT_TIMEOUT));
        packet_aborted = 1;
        ts_valid = 1'b0;
        return;
      end
    end
  endtask

  // figures and latency mark
  task automatic beat_accepted(logic sop);
    longint accept_edge;
    accept_edge = edge_count + 1;
    if (!sop) return;
    if (measure_on) begin
      if (measure_packets == 0) measure_first = accept_edge;
      measure_last = accept_edge;
      measure_packets++;
    end
    if (latency_armed) begin
      latency_armed = 0;
      latency_waiting = 1;
      latency_accept_edge = accept_edge - 1;
    end
  endtask

  function automatic logic [7:0] body_byte(int body, int index);
    logic [63:0] word;
    word = image[body + index / 8];
    return word[63 - 8 * (index % 8) -: 8];
  endfunction

  task automatic send_packet(logic [63:0] command, logic [63:0] options, logic [47:0] pcr_field, bit pcr_present,
                             logic [63:0] tod0, logic [63:0] tod1);
    logic [7:0] bytes [0:191];
    logic [3:0] tag;
    logic [63:0] beat_data;
    logic [63:0] tod;
    int body;
    int beats;
    int eop_beat;
    bit eop_present;
    bit no_sop;
    bit abortable;
    int gap_before;
    int gap01;
    tag = command[55:52];
    body = int'(command[19:0]);
    bytes[0] = options[55:48];
    bytes[1] = command[51:44];
    bytes[2] = command[43:36];
    bytes[3] = command[35:28];
    for (int index = 0; index < 184; index++) bytes[4 + index] = body_byte(body, index);
    for (int index = 188; index < 192; index++) bytes[index] = 8'hA5;
    if (pcr_present) begin
      for (int index = 0; index < 6; index++) bytes[6 + index] = pcr_field[47 - 8 * index -: 8];
    end
    beats = int'(options[44:40]);
    eop_beat = int'(options[39:35]);
    eop_present = options[34];
    no_sop = options[61];
    abortable = options[60];
    gap_before = int'(options[31:24]);
    gap01 = int'(options[23:16]);
    packet_aborted = 0;

    ts_valid = 1'b0;
    repeat (gap_before) clk_cycle();
    for (int beat = 0; beat < beats && !packet_aborted; beat++) begin
      for (int index = 0; index < 8; index++) beat_data[63 - 8 * index -: 8] = bytes[8 * beat + index];
      tod = (beat == 0) ? tod0 : tod1;
      present_beat(beat_data, beat == 0 && !no_sop, eop_present && beat == eop_beat,
                   beat == 0 ? tag : ~tag, tod, abortable, beat);
      if (beat == 0 && gap01 > 0 && !packet_aborted) begin
        ts_valid = 1'b0;
        for (int idle = 0; idle < gap01; idle++) begin
          tod_time = tod0 + tod_step_idle * 64'(idle + 1);
          clk_cycle();
        end
      end
    end
    ts_valid = 1'b0;
    ts_sop = 1'b0;
    ts_eop = 1'b0;
  endtask

  task automatic run_packet(logic [7:0] opcode);
    logic [63:0] command;
    logic [63:0] options;
    logic [47:0] pcr_field;
    logic [63:0] tod0;
    logic [63:0] tod1;
    bit pcr_present;
    command = image[pc];
    pc++;
    options = {2'b00, 1'b0, 1'b0, 2'b00, 2'b00, 8'h47, 3'b000, 5'd24, 5'd23, 1'b1, 2'b00, command[27:20], 24'h0};
    pcr_present = 0;
    pcr_field = 0;
    if (opcode == OP_PACKET_FULL) begin
      options = image[pc];
      pc++;
      pcr_present = options[63];
    end else if (opcode == OP_PACKET_PCR) begin
      pcr_present = 1;
    end
    if (pcr_present) begin
      pcr_field = image[pc][47:0];
      pc++;
    end
    if (opcode == OP_PACKET_FULL && options[62]) begin
      tod0 = image[pc];
      tod1 = image[pc + 1];
      pc += 2;
      tod_current = tod0;
    end else begin
      tod_current = tod_current + tod_step_packet;
      tod0 = tod_current;
      tod1 = tod_current + tod_step_beat;
    end
    send_packet(command, options, pcr_field, pcr_present, tod0, tod1);
  endtask

  // apb command

  task automatic queue_apb(logic [63:0] command);
    apb_request_t request;
    request.write = command[55];
    request.response = command[53:52];
    request.address = command[51:40];
    request.check = command[39:37];
    request.max_cycles = int'(command[36:32]);
    request.data = command[31:0];
    request.alternative = 0;
    request.mask = 32'hFFFF_FFFF;
    request.stop_cycles = 0;
    request.stop_low_cycles = 0;
    request.step = step;
    pc++;
    if (request.check == CHECK_MASKED || request.check == CHECK_EITHER) begin
      request.alternative = image[pc][31:0];
      request.mask = image[pc][63:32];
      pc++;
    end
    if (command[63:56] == OP_APB_PCLK_STOP) begin
      request.stop_cycles = int'(image[pc][31:16]);
      request.stop_low_cycles = int'(image[pc][15:0]);
      pc++;
    end
    apb_queue.push_back(request);
    if (!command[54]) apb_sync();
  endtask

  // program

  task automatic run_program();
    logic [63:0] command;
    logic [7:0] opcode;
    int count;
    real figure;
    forever begin
      command = image[pc];
      opcode = command[63:56];
      case (opcode)
        OP_END: begin
          apb_sync();
          drain(2000, 64);
          finish_run();
        end
        OP_PACKET, OP_PACKET_PCR, OP_PACKET_FULL: run_packet(opcode);
        OP_IDLE: begin
          pc++;
          repeat (int'(command[31:0])) clk_cycle();
        end
        OP_MARK: begin
          pc++;
          mark_edge = edge_count;
        end
        OP_IDLE_PAST_MARK: begin
          pc++;
          while (edge_count < mark_edge + longint'(command[31:0])) clk_cycle();
        end
        OP_EXPECT: begin
          push_expect(image[pc + 1], command[47] ? image[pc + 2] : 64'hFFFF_FFFF_FFFF_FFFF, command[55],
                      command[54], int'(command[51:48]));
          pc += command[47] ? 3 : 2;
        end
        OP_EXPECT_BLOCK: begin
          count = int'(command[15:0]);
          for (int index = 0; index < count; index++) begin
            push_expect(image[pc + 1 + index], 64'hFFFF_FFFF_FFFF_FFFF, 0, 0, 0);
          end
          pc += count + 1;
        end
        OP_DRAIN: begin
          pc++;
          drain(int'(command[31:0]), int'(command[47:32]));
        end
        OP_APB, OP_APB_PCLK_STOP: queue_apb(command);
        OP_APB_SYNC: begin
          pc++;
          apb_sync();
        end
        OP_RESET_CORE: begin
          pc++;
          if (command[55]) background_core_reset(int'(command[47:32]), int'(command[31:16]), int'(command[15:0]));
          else core_reset(0, int'(command[31:16]), int'(command[15:0]));
        end
        OP_RESET_APB: begin
          pc++;
          if (command[55]) background_apb_reset(int'(command[47:32]), int'(command[31:16]), int'(command[15:0]));
          else apb_reset(0, int'(command[31:16]), int'(command[15:0]));
          @(negedge clk);
        end
        OP_WAIT_READY: begin
          pc++;
          wait_ready();
        end
        OP_EVENT_MODE: begin
          pc++;
          evt_mode = int'(command[55:48]);
          evt_probability = int'(command[47:40]);
          lossy = command[39];
        end
        OP_TOD_SET: begin
          tod_current = image[pc + 1];
          tod_time = tod_current;
          pc += 2;
        end
        OP_TOD_STEP: begin
          tod_step_packet = image[pc + 1];
          tod_step_beat = image[pc + 2];
          tod_step_idle = image[pc + 3];
          pc += 4;
        end
        OP_MEASURE_START: begin
          pc++;
          measure_on = 1;
          measure_packets = 0;
        end
        OP_MEASURE_STOP: begin
          pc++;
          measure_on = 0;
          if (measure_packets < 2) begin
            fail("too few packets in the measurement window");
          end else begin
            figure = real'(measure_last - measure_first) / real'(measure_packets - 1);
            $display("FIGURE cycles_per_packet %0.2f", figure);
            if (figure > 24.0) fail($sformatf("%0.2f cycles per packet, at most 24 expected", figure));
          end
        end
        OP_LATENCY_ARM: begin
          pc++;
          latency_armed = 1;
          latency_waiting = 0;
          latency_value = -1;
        end
        OP_LATENCY_CHECK: begin
          pc++;
          if (latency_value < 0) fail("no type-3 record was seen for the latency packet");
          else if (latency_value != int'(command[7:0])) begin
            fail($sformatf("type-3 record appeared %0d edges after beat 0, %0d expected", latency_value,
                           command[7:0]));
          end
          if (command[8]) $display("FIGURE verdict_latency %0d", latency_value);
        end
        OP_CHECK_GROUPS: begin
          pc++;
          check_groups(int'(command[15:8]), int'(command[7:0]));
        end
        OP_CHECK_ORDERS: begin
          pc++;
          check_orders(int'(command[15:8]), int'(command[7:0]));
        end
        OP_CHECK_DROPS: begin
          pc++;
          $display("records dropped by the queue: %0d, reported in type-15 records: %0d", records_dropped,
                   lost_reported);
          if (longint'(records_dropped) != lost_reported) begin
            fail($sformatf("%0d records were lost but type-15 records report %0d", records_dropped, lost_reported));
          end
        end
        OP_STEP: begin
          pc++;
          step = int'(command[31:0]);
        end
        OP_WAIT_PCLK: begin
          pc++;
          repeat (int'(command[31:0])) pclk_cycle();
          @(negedge clk);
        end
        OP_TEST_MODE: begin
          pc++;
          if (rst_n || presetn) fail("test_mode changed outside reset");
          test_mode = command[0];
        end
        OP_ALIGN_CLOCKS: begin
          pc++;
          align_clocks(int'(command[15:0]));
        end
        default: begin
          fail($sformatf("unknown command %016h at word %0d", command, pc));
          finish_run();
        end
      endcase
    end
  endtask

  task automatic check_groups(int first, int second);
    bit first_whole;
    bit second_whole;
    first_whole = group_received[first] == group_expected[first] && group_expected[first] > 0;
    second_whole = group_received[second] == group_expected[second] && group_expected[second] > 0;
    if (!((first_whole && group_received[second] == 0) || (second_whole && group_received[first] == 0))) begin
      fail($sformatf("records of groups %0d (%0d of %0d) and %0d (%0d of %0d) do not match one configuration",
                     first, group_received[first], group_expected[first], second, group_received[second],
                     group_expected[second]));
    end else if (first_whole) begin
      group_chosen[first]++;
    end else begin
      group_chosen[second]++;
    end
    group_expected[first] = 0;
    group_received[first] = 0;
    group_expected[second] = 0;
    group_received[second] = 0;
  endtask

  // a sweep over timings must have reached both outcomes
  task automatic check_orders(int first, int second);
    $display("step %0d: group %0d chosen %0d times, group %0d %0d times", step, first, group_chosen[first], second,
             group_chosen[second]);
    if (group_chosen[first] == 0 || group_chosen[second] == 0) begin
      fail($sformatf("groups %0d and %0d were not both chosen over the sweep", first, second));
    end
    group_chosen[first] = 0;
    group_chosen[second] = 0;
  endtask

  // start

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    ts_valid = 1'b0;
    ts_data = 64'h0;
    ts_tag = 4'h0;
    ts_sop = 1'b0;
    ts_eop = 1'b0;
    tod_time = 64'h0;
    evt_ready = 1'b0;
    pt_i_valid = 1'b0;
    pt_i_data = 144'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;

    pc = 0;
    step = 0;
    errors = 0;
    finishing = 0;
    edge_count = 0;
    mark_edge = 0;
    records_matched = 0;
    records_skipped = 0;
    records_dropped = 0;
    lost_reported = 0;
    lossy = 0;
    evt_mode = 0;
    evt_probability = 255;
    quiet_cycles = 0;
    record_seen = 0;
    apb_busy = 0;
    tod_current = 64'h0;
    tod_step_packet = 64'h0;
    tod_step_beat = 64'h0;
    tod_step_idle = 64'h0;
    packet_aborted = 0;
    initialized = 0;
    core_reset_edge = 0;
    reset_low_edges = 0;
    cycles_since_release = 0;
    background_resets = 0;
    apb_reset_edges = 0;
    measure_on = 0;
    measure_first = 0;
    measure_last = 0;
    measure_packets = 0;
    latency_armed = 0;
    latency_waiting = 0;
    latency_accept_edge = 0;
    latency_value = -1;
    head_new = 1;
    pt_cycles = 0;
    pt_counter = 32'h1234_5678;
    for (int index = 0; index < 3; index++) begin
      pt_history_valid[index] = 1'b0;
      pt_history_data[index] = 144'h0;
    end
    for (int index = 0; index < 16; index++) begin
      group_expected[index] = 0;
      group_received[index] = 0;
      group_chosen[index] = 0;
    end
    for (int index = 0; index < IMAGE_WORDS; index++) image[index] = 64'h0;

    clk_period = 8.51;
    pclk_period = 20.0;
    pclk_stopped = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_half = clk_period / 2.0;
    pclk_half = pclk_period / 2.0;
    clk_sample = clk_half - 0.05;
    pclk_sample = pclk_half - 0.05;

    $readmemh({"tests/cases/", test_name, ".hex"}, image);
    if (image[0][63:32] != 32'h5453_4143) begin
      $display("BENCH FAIL: no case file for test %s", test_name);
      $finish;
    end
    pc = int'(image[0][31:0]);
    $display("test %s, clk %0.3f ns, pclk %0.3f ns", test_name, clk_period, pclk_period);

    fork
      forever begin
        #(clk_half);
        clk = ~clk;
      end
      begin
        #(1.3);
        forever begin
          #(pclk_half);
          if (pclk || !pclk_stopped) pclk = ~pclk;
        end
      end
    join_none

    // both resets fall after time 0: a two-state simulator resets a flop behind a stopped clock gate only on an
    // edge of its reset, and the synchronizers must hold a known 1 before that edge
    repeat (4) @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;

    @(negedge clk);
    fork
      clk_monitor();
      pclk_monitor();
      apb_master();
      run_program();
    join_none
  end

  // watchdog
  initial begin
    #(200_000_000.0);
    $display("BENCH FAIL: watchdog expired in test %s at step %0d", test_name, step);
    $finish;
  end

endmodule
