`timescale 1ns/1ps

module reset_x_tb;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic [11:0] apb_paddr = '0;
  wire ts_ready;
  wire evt_valid;
  wire pt_o_valid;
  wire apb_pready;
  wire apb_pslverr;
  wire [31:0] apb_prdata;

  tsa dut (
    .clk, .rst_n, .pclk, .presetn,
    .ts_valid(1'b0), .ts_ready, .ts_data(64'd0), .ts_tag(4'd0), .ts_sop(1'b0), .ts_eop(1'b0),
    .tod_time(64'd0),
    .evt_valid, .evt_ready(1'b1), .evt_data(),
    .pt_i_valid(1'b0), .pt_i_data(144'd0), .pt_o_valid, .pt_o_data(),
    .apb_psel, .apb_penable, .apb_pwrite(1'b0), .apb_paddr, .apb_pwdata(32'd0), .apb_prdata, .apb_pready,
    .apb_pslverr,
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'd0), .scan_out()
  );

  always #4.255 clk = ~clk;
  always #10 pclk = ~pclk;

  bit released = 0;
  int core_edges = 0;
  int unknown [string];
  realtime first_unknown [string];
  int samples [string];

  function automatic void sample(string name, logic value);
    samples[name]++;
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // the pass-through is not reset, so its valid is judged once two edges have passed
  always @(negedge clk) begin
    core_edges++;
    if (core_edges >= 2)
      sample("pt_o_valid", pt_o_valid);
    if (released) begin
      sample("ts_ready", ts_ready);
      sample("evt_valid", evt_valid);
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      sample("apb_pready", apb_pready);
      sample("apb_pslverr", apb_pslverr);
    end
  end

  task automatic apb_read(input logic [11:0] address);
    int waits = 0;
    @(posedge pclk);
    apb_paddr <= address;
    apb_psel <= 1;
    @(posedge pclk);
    apb_penable <= 1;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 2000);
    if (apb_pready !== 1'b1)
      $error("read 0x%03x not answered within %0d pclk cycles", address, waits);
    $display("note  read 0x%03x gave %h, pslverr %b, after %0d pclk cycles", address, apb_prdata, apb_pslverr,
             waits);
    apb_psel <= 0;
    apb_penable <= 0;
  endtask

  initial begin
    realtime ready_at;
    int failures;
    failures = 0;

    // both resets held over several edges of each clock, then released together
    #200;
    rst_n = 1;
    presetn = 1;
    repeat (4) @(posedge pclk);
    released = 1;

    // the core is ready once its tables are cleared
    fork
      wait (ts_ready === 1'b1);
      #200us;
    join_any
    disable fork;
    ready_at = $realtime;
    if (ts_ready === 1'b1)
      $display("note  ts_ready high %0.1f ns after the release", ready_at - 200.0);
    else begin
      $display("FAIL  ts_ready not high within 200 us of the release");
      failures++;
    end

    // one read on each side of the crossing, and one of an unlisted address
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h100);
    apb_read(12'hffc);
    repeat (100) @(posedge clk);

    if (samples.num() != 5) begin
      $display("FAIL  %0d of 5 outputs sampled", samples.num());
      failures++;
    end
    foreach (samples[name]) begin
      if (unknown.exists(name)) begin
        $display("FAIL  %s unknown in %0d of %0d samples, first at %0.1f ns", name, unknown[name], samples[name],
                 first_unknown[name]);
        failures++;
      end else
        $display("ok    %s known in all %0d samples", name, samples[name]);
    end
    if (failures > 0)
      $error("reset x: %0d failures", failures);
    else
      $display("reset x: pass");
    $finish;
  end
endmodule
