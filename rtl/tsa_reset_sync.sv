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

  // test-mode bypass as a kit cell, so that synthesis keeps it
  sg13g2_mux2_1 u_test_mux (
    .A0 (stage_q[STAGES-1]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
