module tsa_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage_q;

  // assertion and release both pass the flops, so the reset moves only at clock edges
  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], rst_in_n};
  end

  assign rst_out_n = test_mode ? rst_in_n : stage_q[STAGES-1];

endmodule
