module tsa_crc32_x64 (
  input  logic [31:0] crc_in,
  input  logic [63:0] data,
  input  logic [3:0]  count,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // remainder of x^power modulo the polynomial
  function automatic logic [31:0] power_remainder(input int power);
    logic [31:0] value;
    value = 32'd1;
    for (int k = 0; k < power; k++) begin
      value = {value[30:0], 1'b0} ^ (value[31] ? POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  logic [95:0] shifted;
  logic [63:0] data_mask;
  logic [63:0] folded;
  logic [31:0] remainder;

  // the message is the low count bytes of data, first byte highest
  always_comb begin
    shifted = {64'd0, crc_in} << {count, 3'b000};
    data_mask = (count >= 4'd8) ? '1 : ~({64{1'b1}} << {count[2:0], 3'b000});
    folded = shifted[95:32] ^ (data & data_mask);
  end

  // folded times x^32, one xor of constant taps per result bit
  always_comb begin
    remainder = 32'd0;
    for (int j = 0; j < 64; j++) begin
      remainder = remainder ^ ({32{folded[j]}} & power_remainder(j + 32));
    end
  end

  assign crc_out = remainder ^ shifted[31:0];

endmodule
