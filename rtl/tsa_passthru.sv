module tsa_passthru (
  input  logic         clk,
  input  logic         pt_i_valid,
  input  logic [143:0] pt_i_data,
  output logic         pt_o_valid,
  output logic [143:0] pt_o_data
);

  logic         stage1_valid_q;
  logic [143:0] stage1_data_q;

  // no reset: the bus keeps its two-cycle latency through either reset
  always_ff @(posedge clk) begin
    stage1_valid_q <= pt_i_valid;
    stage1_data_q  <= pt_i_data;
    pt_o_valid     <= stage1_valid_q;
    pt_o_data      <= stage1_data_q;
  end

endmodule
