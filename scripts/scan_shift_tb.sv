`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;

  logic clk = 0;
  logic pclk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  tsa dut (
    .clk, .pclk, .rst_n(1'b1), .presetn(1'b1), .test_mode(1'b1), .scan_en(1'b1),
    .scan_in, .scan_out,
    .ts_valid(1'b0), .ts_data(64'd0), .ts_tag(4'd0), .ts_sop(1'b0), .ts_eop(1'b0), .ts_ready(),
    .tod_time(64'd0),
    .evt_valid(), .evt_data(), .evt_ready(1'b0),
    .pt_i_valid(1'b0), .pt_i_data(144'd0), .pt_o_valid(), .pt_o_data(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr()
  );

  int limit = 2000;
  int flops = 0;
  int failures = 0;

  // one shift, with scan_out sampled before the edge
  task automatic shift(input logic [CHAINS-1:0] data, input bit core, input bit apb,
                       output logic [CHAINS-1:0] seen);
    scan_in = data;
    #10;
    seen = scan_out;
    clk = core;
    pclk = apb;
    #20;
    clk = 0;
    pclk = 0;
    #10;
  endtask

  // a single 1 after a flush of zeros, timed to each scan_out
  task automatic marker(input bit core, input bit apb, output int length [CHAINS], output bit unknown [CHAINS]);
    logic [CHAINS-1:0] seen;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      unknown[chain] = 0;
    end
    for (int step = 0; step < limit; step++)
      shift('0, 1, 1, seen);
    for (int step = 0; step <= limit; step++) begin
      shift(step == 0 ? '1 : '0, core, apb, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($isunknown(seen[chain]))
          unknown[chain] = 1;
        else if (seen[chain] && length[chain] == 0 && step > 0)
          length[chain] = step;
      end
    end
  endtask

  int length [CHAINS];
  int core_length [CHAINS];
  int apb_length [CHAINS];
  bit unknown [CHAINS];
  bit core_unknown [CHAINS];
  bit apb_unknown [CHAINS];
  int mismatches [CHAINS];
  string domain [CHAINS];

  initial begin
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] history [$];
    logic [31:0] state [CHAINS];
    int total;

    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("flops=%d", flops));

    total = 0;

    // lengths with both clocks, then with each clock alone
    marker(1, 1, length, unknown);
    marker(1, 0, core_length, core_unknown);
    marker(0, 1, apb_length, apb_unknown);

    // pseudo-random data through every chain, due at scan_out after its length
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1 + chain * 32'h9e3779b9;
      mismatches[chain] = 0;
    end
    for (int step = 0; step < 2 * limit; step++) begin
      logic [CHAINS-1:0] data;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        data[chain] = state[chain][0];
      end
      history.push_back(data);
      shift(data, 1, 1, seen);
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] > 0 && step >= length[chain] && seen[chain] !== history[step - length[chain]][chain])
          mismatches[chain]++;
    end

    // report
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      unknown[chain] |= core_unknown[chain] | apb_unknown[chain];
      if (core_length[chain] > 0 && apb_length[chain] == 0)
        domain[chain] = "clk";
      else if (apb_length[chain] > 0 && core_length[chain] == 0)
        domain[chain] = "pclk";
      else if (length[chain] > 0)
        domain[chain] = "mixed";
      else
        domain[chain] = "none";
      good = length[chain] > 0 && !unknown[chain] && mismatches[chain] == 0 &&
             (domain[chain] == "clk" && core_length[chain] == length[chain] ||
              domain[chain] == "pclk" && apb_length[chain] == length[chain]);
      if (length[chain] > 0)
        $display("%s  chain %2d: %4d flops on %s, %0d of %0d bits wrong%s", good ? "ok  " : "FAIL", chain,
                 length[chain], domain[chain], mismatches[chain], 2 * limit - length[chain],
                 unknown[chain] ? ", X seen at scan_out" : "");
      else
        $display("FAIL  chain %2d: no marker at scan_out[%0d] within %0d shifts%s", chain, chain, limit,
                 unknown[chain] ? ", X seen at scan_out" : "");
      if (!good)
        failures++;
      total += length[chain];
    end
    if (flops > 0) begin
      if (total == flops)
        $display("ok    %0d chains hold all %0d scan flops", CHAINS, flops);
      else begin
        $display("FAIL  %0d chains hold %0d of %0d scan flops", CHAINS, total, flops);
        failures++;
      end
    end
    if (failures > 0)
      $error("scan shift: %0d failures", failures);
    else
      $display("scan shift: pass");
    $finish;
  end
endmodule
