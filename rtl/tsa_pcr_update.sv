module tsa_pcr_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        locked,
  input  logic [41:0] sample_value,
  input  logic [47:0] sample_time,
  input  logic        sample_disc,
  input  logic [41:0] last_value,
  input  logic [47:0] last_time,
  input  logic [31:0] frequency,
  input  logic [31:0] phase,
  output logic [31:0] next_frequency,
  output logic [31:0] next_phase,
  output logic [31:0] next_drift,
  output logic [30:0] phase_error,
  output logic [3:0]  histogram_bin,
  output logic        histogram_count,
  output logic        record_send,
  output logic        accuracy_error,
  output logic        repetition_error,
  output logic        discontinuity_error,
  output logic        lock_lost,
  output logic        frequency_error
);

  localparam logic [41:0] PCR_MODULUS = 42'h258_0000_0000;
  localparam logic [21:0] NS_PER_TICK = 22'd2427259;
  localparam logic [47:0] REPETITION_LIMIT = 48'd40_000_000;
  localparam logic [47:0] DISCONTINUITY_LIMIT = 48'd100_000_000;

  // intervals
  logic [47:0] interval_q;
  logic [41:0] value_step_q;
  logic [42:0] value_difference;
  logic [41:0] value_step;
  logic        interval_clk;

  assign value_difference = {1'b0, sample_value} - {1'b0, last_value};

  assign value_step = value_difference[42] ? value_difference[41:0] + PCR_MODULUS : value_difference[41:0];

  tsa_clock_gate u_gate_interval (
    .clk     (clk),
    .enable  (start),
    .test_en (scan_en),
    .gclk    (interval_clk)
  );

  always_ff @(posedge interval_clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_q   <= '0;
      value_step_q <= '0;
    end else begin
      interval_q   <= sample_time - last_time;
      value_step_q <= value_step;
    end
  end

  // products over three steps of ten bits of dT and two of sixteen bits of dP
  // the dT sum drops ten settled bits each step and ends as the product >> 30
  logic [2:0]  multiply_step_q;
  logic [33:0] advance_sum_q;
  logic [37:0] step_sum_q;
  logic        out_of_range_q;
  logic        repetition_q;
  logic        gap_q;
  logic [32:0] gain;
  logic [9:0]  interval_digit;
  logic [33:0] advance_carry;
  logic [43:0] advance_product;
  logic [15:0] value_digit;
  logic [37:0] step_product;
  logic        advance_clk;
  logic        step_clk;

  // dT + ((dT x F) >>> 32) is taken as one unsigned product of dT and F + 2^32
  assign gain = {~frequency[31], frequency};

  always_comb begin
    if (multiply_step_q[0]) begin
      interval_digit = interval_q[9:0];
    end else if (multiply_step_q[1]) begin
      interval_digit = interval_q[19:10];
    end else begin
      interval_digit = interval_q[29:20];
    end
  end

  assign advance_carry = multiply_step_q[0] ? 34'd0 : advance_sum_q;

  assign advance_product = interval_digit * gain + {10'd0, advance_carry};

  assign value_digit = multiply_step_q[0] ? value_step_q[15:0] : value_step_q[31:16];

  assign step_product = value_digit * NS_PER_TICK;

  tsa_clock_gate u_gate_advance (
    .clk     (clk),
    .enable  (|multiply_step_q),
    .test_en (scan_en),
    .gclk    (advance_clk)
  );

  always_ff @(posedge advance_clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_sum_q <= '0;
    end else begin
      advance_sum_q <= advance_product[43:10];
    end
  end

  tsa_clock_gate u_gate_step (
    .clk     (clk),
    .enable  (multiply_step_q[0] | multiply_step_q[1]),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_range_q <= 1'b0;
      repetition_q   <= 1'b0;
      gap_q          <= 1'b0;
      step_sum_q     <= '0;
    end else begin
      out_of_range_q <= (|interval_q[47:30]) | (|value_step_q[41:32]);
      repetition_q   <= interval_q > REPETITION_LIMIT;
      gap_q          <= interval_q > DISCONTINUITY_LIMIT;
      step_sum_q     <= multiply_step_q[0] ? {16'd0, step_product[37:16]} : step_product + step_sum_q;
    end
  end

  // phase error
  logic               error_step_q;
  logic signed [39:0] error_q;
  logic               error_clk;

  tsa_clock_gate u_gate_error (
    .clk     (clk),
    .enable  (error_step_q),
    .test_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= $signed({{8{phase[31]}}, phase}) + $signed({9'd0, advance_sum_q[32:2]}) - $signed({2'd0, step_sum_q});
    end
  end

  // error checks and frequency step
  logic               check_step_q;
  logic               check_lost_q;
  logic               check_accuracy_q;
  logic [30:0]        check_error_q;
  logic [3:0]         check_bin_q;
  logic [31:0]        check_frequency_q;
  logic               error_large;
  logic [30:0]        error_saturated;
  logic [3:0]         error_bin;
  logic signed [33:0] frequency_raw;
  logic [31:0]        frequency_saturated;
  logic               check_clk;

  assign error_large = (error_q >= 40'sd1048576) | (error_q <= -40'sd1048576);

  always_comb begin
    if (error_q > 40'sd1073741823) begin
      error_saturated = 31'h3FFF_FFFF;
    end else if (error_q < -40'sd1073741824) begin
      error_saturated = 31'h4000_0000;
    end else begin
      error_saturated = error_q[30:0];
    end
  end

  always_comb begin
    if (error_q < -40'sd512) begin
      error_bin = 4'd0;
    end else if (error_q > 40'sd511) begin
      error_bin = 4'd15;
    end else begin
      error_bin = {~error_q[9], error_q[8:6]};
    end
  end

  // the error fits 21 bits whenever the result is used
  assign frequency_raw = $signed({{2{frequency[31]}}, frequency}) - $signed({{8{error_q[20]}}, error_q[20:0], 5'd0});

  always_comb begin
    if (frequency_raw > 34'sd2147483647) begin
      frequency_saturated = 32'h7FFF_FFFF;
    end else if (frequency_raw < -34'sd2147483648) begin
      frequency_saturated = 32'h8000_0000;
    end else begin
      frequency_saturated = frequency_raw[31:0];
    end
  end

  tsa_clock_gate u_gate_check (
    .clk     (clk),
    .enable  (check_step_q),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_lost_q      <= 1'b0;
      check_accuracy_q  <= 1'b0;
      check_error_q     <= '0;
      check_bin_q       <= '0;
      check_frequency_q <= '0;
    end else begin
      check_lost_q      <= out_of_range_q | error_large;
      check_accuracy_q  <= (error_q > 40'sd500) | (error_q < -40'sd500);
      check_error_q     <= error_saturated;
      check_bin_q       <= error_bin;
      check_frequency_q <= frequency_saturated;
    end
  end

  // drift, frequency check and result
  logic [31:0]        drift;
  logic               frequency_over;
  logic               frequency_was_over;
  logic               discontinuity;
  logic               result_step_q;
  logic               result_clk;

  // the frequency moves by at most 2^25 a sample, so the drift never reaches its saturation limits
  assign drift = check_frequency_q - frequency;

  assign frequency_over = ($signed(check_frequency_q) > 32'sd128849) | ($signed(check_frequency_q) < -32'sd128849);
  assign frequency_was_over = ($signed(frequency) > 32'sd128849) | ($signed(frequency) < -32'sd128849);

  assign discontinuity = gap_q & ~sample_disc;

  tsa_clock_gate u_gate_result (
    .clk     (clk),
    .enable  (result_step_q),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_frequency      <= '0;
      next_phase          <= '0;
      next_drift          <= '0;
      phase_error         <= '0;
      histogram_bin       <= '0;
      histogram_count     <= 1'b0;
      record_send         <= 1'b0;
      accuracy_error      <= 1'b0;
      repetition_error    <= 1'b0;
      discontinuity_error <= 1'b0;
      lock_lost           <= 1'b0;
      frequency_error     <= 1'b0;
    end else if (!locked) begin
      next_frequency      <= '0;
      next_phase          <= '0;
      next_drift          <= '0;
      phase_error         <= '0;
      histogram_bin       <= '0;
      histogram_count     <= 1'b0;
      record_send         <= 1'b0;
      accuracy_error      <= 1'b0;
      repetition_error    <= 1'b0;
      discontinuity_error <= 1'b0;
      lock_lost           <= 1'b0;
      frequency_error     <= 1'b0;
    end else if (check_lost_q) begin
      next_frequency      <= '0;
      next_phase          <= '0;
      next_drift          <= '0;
      phase_error         <= out_of_range_q ? 31'd0 : check_error_q;
      histogram_bin       <= '0;
      histogram_count     <= 1'b0;
      record_send         <= 1'b1;
      accuracy_error      <= 1'b0;
      repetition_error    <= repetition_q;
      discontinuity_error <= discontinuity;
      lock_lost           <= 1'b1;
      frequency_error     <= 1'b0;
    end else begin
      next_frequency      <= check_frequency_q;
      next_phase          <= {{3{check_error_q[30]}}, check_error_q[30:2]};
      next_drift          <= drift;
      phase_error         <= check_error_q;
      histogram_bin       <= check_bin_q;
      histogram_count     <= 1'b1;
      record_send         <= check_accuracy_q | repetition_q | discontinuity | (frequency_over & ~frequency_was_over);
      accuracy_error      <= check_accuracy_q;
      repetition_error    <= repetition_q;
      discontinuity_error <= discontinuity;
      lock_lost           <= 1'b0;
      frequency_error     <= frequency_over & ~frequency_was_over;
    end
  end

  // step sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_step_q <= '0;
      error_step_q    <= 1'b0;
      check_step_q    <= 1'b0;
      result_step_q   <= 1'b0;
    end else begin
      multiply_step_q <= {multiply_step_q[1:0], start};
      error_step_q    <= multiply_step_q[2];
      check_step_q    <= error_step_q;
      result_step_q   <= check_step_q;
    end
  end

endmodule
